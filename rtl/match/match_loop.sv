// Sequential candidate loop of the tracklet matcher, one (u, v) pair per cycle.
module match_loop
  import barwing_pkg::*;
(
  input  logic            clk,
  input  logic            reset,

  input  logic            start_valid,
  output logic            start_ready,
  input  logic            start_bank,
  input  logic [5:0]      start_count [LAYERS],  // [0] counts own records only
  input  match_settings_t start_settings,

  input  logic            store_write,
  input  logic [1:0]      store_layer,
  input  logic            store_bank,
  input  logic [5:0]      store_index,
  input  logic [13:0]     store_position,

  input  logic            bin_write,
  input  logic [1:0]      bin_layer,
  input  logic            bin_bank,
  input  logic [3:0]      bin_word,
  input  logic [23:0]     bin_data,

  output logic            release_valid,
  output logic            release_bank,

  input  logic            result_room,
  output logic            result_valid,
  output logic            result_end,
  output logic [31:0]     result_word
);

  function automatic logic [5:0] lane(input logic [23:0] word, input logic [1:0] select);
    return word[6 * select +: 6];
  endfunction

  // STORES
  // x: layer 0 own records and layer 3. u: layer 1 and the layer 2 bins. v: layer 2 and the
  // layer 1 and 3 bins. The loader writes a record and a bin word of the same layer in one
  // cycle, so each layer keeps its bins in another memory than its records.
  (* ram_style = "block" *) logic [13:0] x_memory [256];
  (* ram_style = "block" *) logic [23:0] u_memory [256];
  (* ram_style = "block" *) logic [23:0] v_memory [512];

  logic        x_write, u_write, v_write;
  logic [7:0]  x_write_address, u_write_address;
  logic [8:0]  v_write_address;
  logic [23:0] u_write_data, v_write_data;

  assign x_write         = store_write && store_layer[1] == store_layer[0];
  assign x_write_address = {store_bank, store_layer[0], store_index};

  assign u_write         = (store_write && store_layer == 2'd1) || (bin_write && bin_layer == 2'd2);
  assign u_write_address = store_write && store_layer == 2'd1 ? {store_bank, 1'b0, store_index}
                                                              : {bin_bank, 3'b100, bin_word};
  assign u_write_data    = store_write && store_layer == 2'd1 ? {10'd0, store_position} : bin_data;

  assign v_write         = (store_write && store_layer == 2'd2)
                           || (bin_write && bin_layer[0]);
  assign v_write_address = store_write && store_layer == 2'd2
                           ? {store_bank, 2'b00, store_index}
                           : {bin_bank, bin_layer[1] ? 2'b10 : 2'b01, 2'b00, bin_word};
  assign v_write_data    = store_write && store_layer == 2'd2 ? {10'd0, store_position} : bin_data;

  logic        x_read, u_read, v_read;
  logic [7:0]  x_address, u_address;
  logic [8:0]  v_address;
  logic [13:0] x_out, x_data;
  logic [23:0] u_out, u_data, v_out, v_data;

  // block RAM outputs are slow, so each goes straight into a register
  always_ff @(posedge clk) begin
    if (x_write) x_memory[x_write_address] <= store_position;
    if (u_write) u_memory[u_write_address] <= u_write_data;
    if (v_write) v_memory[v_write_address] <= v_write_data;
    if (x_read) x_out <= x_memory[x_address];
    if (u_read) u_out <= u_memory[u_address];
    if (v_read) v_out <= v_memory[v_address];
    x_data <= x_out;
    u_data <= u_out;
    v_data <= v_out;
  end

  // STATE
  typedef enum logic [2:0] {IDLE, FIRST, X0, PREP, PAIR, DONE} state_t;

  state_t          state;
  logic [2:0]      step;
  logic            bank;
  match_settings_t setting;
  logic [5:0]      own, count_u, count_v;

  logic [5:0]  x0_index, x3_index, x3_end;
  logic [13:0] x0_ahead, x0;
  logic [5:0]  low3_ahead, end3_ahead;
  logic [1:0]  low3_lane, end3_lane;
  logic signed [16:0] base_low_ahead, base_high_ahead, base_low, base_high;

  logic signed [16:0] dx;
  logic               in_window;
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [24:0] product_u, product_v;
  logic signed [16:0] low_u, high_u, low_v, high_v;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [15:0]        pu, pv;
  logic [1:0]         low_lane_u, low_lane_v, end_lane_u, end_lane_v;
  logic               top_u, top_v;
  logic [5:0]         first_u, first_v, end_u, end_v;

  logic [5:0]  index_u, index_v;
  logic        pair_first, pair_last, row_last;
  logic        more_x3, more_x0, go;

  assign start_ready = state == IDLE;
  assign more_x3     = x3_index + 6'd1 != x3_end;
  assign more_x0     = x0_index + 6'd1 != own;
  assign go          = result_room;
  assign row_last    = index_v + 6'd1 == end_v;
  assign pair_last   = row_last && index_u + 6'd1 == end_u;

  // End of the u and v spans. Bin 64 wraps to word 0, and the layer count replaces it.
  logic [5:0] span_end_u, span_end_v;
  assign span_end_u = top_u ? count_u : lane(v_data, end_lane_u);
  assign span_end_v = top_v ? count_v : lane(u_data, end_lane_v);

  logic pairs_now;
  assign pairs_now = in_window && span_end_u != first_u && span_end_v != first_v;

  // x0 window and u, v bases for the record read two cycles earlier
  logic [15:0] x0_biased;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0] x3_low, x3_high;
  /* verilator lint_on UNUSEDSIGNAL */
  assign x0_biased = {2'b00, x_data} + 16'd2048;
  assign x3_low    = x0_biased - {9'd0, setting.dx_window};
  assign x3_high   = x0_biased + {9'd0, setting.dx_window};

  // window edges of the projections
  logic signed [16:0] shift_u, shift_v;
  assign shift_u = 17'(signed'(product_u[23:16]));
  assign shift_v = 17'(signed'(product_v[23:16]));

  // NEXT STATE
  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      state <= IDLE;
      step  <= 3'd0;
    end else begin
      step <= step + 3'd1;
      unique case (state)
        IDLE:
          if (start_valid) begin
            state <= FIRST;
            step  <= 3'd1;
          end
        FIRST:
          if (step == 3'd2) begin
            state <= state_t'(own == 6'd0 ? DONE : X0);
            step  <= 3'd0;
          end
        X0:
          if (step == 3'd4) begin
            step <= 3'd0;
            if (x3_index != x3_end) state <= PREP;
            else if (more_x0) state <= X0;
            else state <= DONE;
          end
        PREP:
          if (step == 3'd0 && !go) begin
            step <= 3'd0;
          end else if (step == 3'd6) begin
            step <= 3'd0;
            if (pairs_now) state <= PAIR;
            else if (more_x3) state <= PREP;
            else if (more_x0) state <= X0;
            else state <= DONE;
          end
        PAIR:
          if (pair_last) begin
            step <= 3'd0;
            if (more_x3) state <= PREP;
            else if (more_x0) state <= X0;
            else state <= DONE;
          end
        DONE:
          if (go) state <= IDLE;
        default: state <= IDLE;
      endcase
    end
  end

  // LOOP REGISTERS
  always_ff @(posedge clk) begin
    unique case (state)
      IDLE:
        if (start_valid) begin
          bank    <= start_bank;
          setting <= start_settings;
          own     <= start_count[0];
          count_u <= start_count[1];
          count_v <= start_count[2];
          x0_index <= 6'd0;
        end

      FIRST, X0: begin
        if (state == X0 && step == 3'd0) begin
          x0        <= x0_ahead;
          base_low  <= base_low_ahead;
          base_high <= base_high_ahead;
          low3_lane <= low3_ahead[1:0];
          end3_lane <= end3_ahead[1:0];
        end
        if (state == X0 && step == 3'd2) x3_index <= lane(v_data, low3_lane);
        if (state == X0 && step == 3'd3) x3_end <= lane(v_data, end3_lane);
        if (step == 3'd2 && state == FIRST || step == 3'd4 && state == X0) begin
          x0_ahead        <= x_data;
          low3_ahead      <= x3_low[13:8];
          end3_ahead      <= x3_high[13:8] + 6'd1;
          base_low_ahead  <= 17'(x0_biased) - 17'(setting.uv_window);
          base_high_ahead <= 17'(x0_biased) + 17'(setting.uv_window);
        end
        if (state == X0 && step == 3'd4 && x3_index == x3_end) x0_index <= x0_index + 6'd1;
      end

      PREP: begin
        if (step == 3'd0) dx <= 17'(x_data) - 17'(x0) - 17'd2048;
        if (step == 3'd1) begin
          in_window <= dx <= $signed({10'd0, setting.dx_window}) && dx >= -$signed({10'd0, setting.dx_window});
          product_u <= 25'(signed'(dx[7:0])) * 25'(setting.ku);
          product_v <= 25'(signed'(dx[7:0])) * 25'(setting.kv);
        end
        if (step == 3'd2) begin
          pu     <= 16'(17'(x0) + 17'd2048 + shift_u);
          pv     <= 16'(17'(x0) + 17'd2048 + shift_v);
          low_u  <= base_low + shift_u;
          high_u <= base_high + shift_u;
          low_v  <= base_low + shift_v;
          high_v <= base_high + shift_v;
        end
        if (step == 3'd3) begin
          low_lane_u <= low_u[16] ? 2'd0 : low_u[9:8];
          low_lane_v <= low_v[16] ? 2'd0 : low_v[9:8];
        end
        if (step == 3'd4) begin
          top_u      <= high_u[15:8] >= 8'd63;
          top_v      <= high_v[15:8] >= 8'd63;
          end_lane_u <= high_u[9:8] + 2'd1;
          end_lane_v <= high_v[9:8] + 2'd1;
        end
        if (step == 3'd5) begin
          first_u <= lane(v_data, low_lane_u);
          first_v <= lane(u_data, low_lane_v);
        end
        if (step == 3'd6) begin
          end_u      <= span_end_u;
          end_v      <= span_end_v;
          index_u    <= first_u;
          index_v    <= first_v;
          pair_first <= 1'b1;
        end
        if (step == 3'd6 && !pairs_now) begin
          if (more_x3) x3_index <= x3_index + 6'd1;
          else x0_index <= x0_index + 6'd1;
        end
      end

      PAIR: begin
        pair_first <= 1'b0;
        if (row_last) begin
          index_v <= first_v;
          index_u <= index_u + 6'd1;
        end else begin
          index_v <= index_v + 6'd1;
        end
        if (pair_last) begin
          if (more_x3) x3_index <= x3_index + 6'd1;
          else x0_index <= x0_index + 6'd1;
        end
      end

      default: ;
    endcase
  end

  // READS
  /* verilator lint_off UNUSEDSIGNAL */
  logic [5:0] low_bin_u, low_bin_v, end_bin_u, end_bin_v;
  /* verilator lint_on UNUSEDSIGNAL */
  assign low_bin_u = low_u[16] ? 6'd0 : low_u[13:8];
  assign low_bin_v = low_v[16] ? 6'd0 : low_v[13:8];
  assign end_bin_u = high_u[13:8] + 6'd1;
  assign end_bin_v = high_v[13:8] + 6'd1;

  always_comb begin
    x_read    = 1'b0;
    u_read    = 1'b0;
    v_read    = 1'b0;
    x_address = {bank, 1'b1, x3_index + 6'd1};
    u_address = {bank, 1'b0, index_u};
    v_address = {bank, 2'b00, index_v};
    unique case (state)
      IDLE: begin
        x_read    = start_valid;
        x_address = {start_bank, 7'd0};
      end
      X0: begin
        unique case (step)
          3'd0: begin
            v_read    = 1'b1;
            v_address = {bank, 4'b1000, low3_ahead[5:2]};
          end
          3'd1: begin
            v_read    = 1'b1;
            v_address = {bank, 4'b1000, end3_ahead[5:2]};
          end
          3'd2: begin
            x_read    = 1'b1;
            x_address = {bank, 1'b0, x0_index + 6'd1};
          end
          3'd3: begin
            x_read    = 1'b1;
            x_address = {bank, 1'b1, x3_index};
          end
          default: ;
        endcase
      end
      PREP: begin
        unique case (step)
          3'd0: x_read = go;
          3'd3: begin
            v_read    = 1'b1;
            u_read    = 1'b1;
            v_address = {bank, 4'b0100, low_bin_u[5:2]};
            u_address = {bank, 3'b100, low_bin_v[5:2]};
          end
          3'd4: begin
            v_read    = 1'b1;
            u_read    = 1'b1;
            v_address = {bank, 4'b0100, end_bin_u[5:2]};
            u_address = {bank, 3'b100, end_bin_v[5:2]};
          end
          default: ;
        endcase
      end
      PAIR: begin
        u_read = 1'b1;
        v_read = 1'b1;
      end
      default: ;
    endcase
  end

  assign release_valid = state == DONE && go;
  assign release_bank  = bank;

  // PAIR PIPELINE
  // q1 block RAM, q2 records, q3 differences, q4 products, q5 y difference, q6 magnitude,
  // q7 best, q8 result
  logic [15:0] pair_pu, pair_pv;
  logic [11:0] pair_window, pair_su, pair_sv, pair_y_window;
  logic [13:0] pair_x0;
  logic [7:0]  pair_dx;

  always_ff @(posedge clk)
    if (state == PREP && step == 3'd6) begin
      pair_pu       <= pu;
      pair_pv       <= pv;
      pair_window   <= setting.uv_window;
      pair_su       <= setting.su;
      pair_sv       <= setting.sv;
      pair_y_window <= setting.y_window;
      pair_x0       <= x0;
      pair_dx       <= dx[7:0];
    end

  logic [7:1] valid_q, last_q, end_q;
  logic [6:1] first_q;

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      valid_q <= '0;
      end_q   <= '0;
    end else begin
      valid_q <= {valid_q[6:1], state == PAIR};
      end_q   <= {end_q[6:1], state == DONE && go};
    end
  end

  always_ff @(posedge clk) begin
    first_q <= {first_q[5:1], pair_first};
    last_q  <= {last_q[6:1], pair_last};
  end

  logic signed [16:0] q3_du, q3_dv;
  logic               q4_in;
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [25:0] q4_yu, q4_yv;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [14:0] q5_yu, q5_yv, q6_yu, q6_yv;
  logic signed [15:0] q5_difference;
  logic               q5_in, q6_in;
  logic [15:0]        q6_magnitude;

  always_ff @(posedge clk) begin
    q3_du <= 17'(u_data[13:0]) - 17'(pair_pu);
    q3_dv <= 17'(pair_pv) - 17'(v_data[13:0]);

    q4_in <= q3_du <= $signed({5'd0, pair_window}) && q3_du >= -$signed({5'd0, pair_window})
             && q3_dv <= $signed({5'd0, pair_window}) && q3_dv >= -$signed({5'd0, pair_window});
    q4_yu <= 26'(signed'(q3_du[12:0])) * 26'(pair_su);
    q4_yv <= 26'(signed'(q3_dv[12:0])) * 26'(pair_sv);

    q5_yu         <= q4_yu[24:10];
    q5_yv         <= q4_yv[24:10];
    q5_difference <= 16'(signed'(q4_yu[24:10])) - 16'(signed'(q4_yv[24:10]));
    q5_in         <= q4_in;

    q6_yu        <= q5_yu;
    q6_yv        <= q5_yv;
    q6_in        <= q5_in;
    q6_magnitude <= q5_difference[15] ? 16'(-q5_difference) : q5_difference;
  end

  // BEST PAIR
  // Pairs arrive in u and then v store order, so a strict less-than keeps the lower indices.
  logic               candidate, found;
  logic [11:0]        best_distance;
  logic signed [14:0] best_yu, best_yv;
  logic [13:0]        best_x0;
  logic [7:0]         best_dx;

  assign candidate = valid_q[6] && q6_in && q6_magnitude <= 16'(pair_y_window);

  always_ff @(posedge clk) begin
    if (valid_q[6] && first_q[6]) begin
      best_x0 <= pair_x0;
      best_dx <= pair_dx;
    end
    if (valid_q[6] && (candidate && (first_q[6] || !found || q6_magnitude[11:0] < best_distance))) begin
      best_distance <= q6_magnitude[11:0];
      best_yu       <= q6_yu;
      best_yv       <= q6_yv;
    end
    if (valid_q[6] && first_q[6]) found <= candidate;
    else if (candidate) found <= 1'b1;
  end

  // TRACKLET WORD
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [15:0] sum;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [14:0] half;
  logic [7:0]         y;

  assign sum  = 16'(best_yu) + 16'(best_yv);
  assign half = sum[15:1];
  assign y    = half > 15'sd127 ? 8'd127 : half < -15'sd128 ? 8'h80 : half[7:0];

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      result_valid <= 1'b0;
      result_end   <= 1'b0;
    end else begin
      result_valid <= (valid_q[7] && last_q[7] && found) || end_q[7];
      result_end   <= end_q[7];
    end
  end

  always_ff @(posedge clk) result_word <= word_tracklet(best_x0, best_dx, y);

endmodule
