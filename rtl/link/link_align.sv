// Link alignment: gearbox, decoder, loss monitor and eye-scan control of the input delay.
module link_align (
  input  logic       clk,
  input  logic       rst,
  input  logic [3:0] bits,             // deserialised bits, bit 0 received first

  output logic       delay_load_n,
  output logic       delay_move,
  output logic       delay_direction,  // 0 increases the delay

  output logic       char_valid,
  output logic       char_k,
  output logic [7:0] char_data,
  output logic       char_error,
  output logic       aligned,
  output logic [6:0] delay_tap,
  output logic [7:0] code_errors,      // saturating
  output logic [7:0] realignments      // saturating
);

  localparam int STEPS          = 32;  // scan steps of four taps
  localparam int DWELL          = 40;  // characters per step
  localparam int SETTLE         = 4;   // characters dropped after a delay change
  localparam int IDLE_LIMIT     = 160;
  localparam int SEARCH_LIMIT   = 255; // characters to wait for a comma after centring

  typedef enum logic [2:0] {
    LOAD, SETTLING, DWELLING, MOVING, CHOOSING, CENTRING, SEARCHING, LOCKED
  } state_t;

  state_t     state;
  logic       search;
  logic       symbol_valid;
  logic [9:0] symbol;
  logic       slipped;
  logic       decoded_valid;
  logic       decoded_k;
  logic [7:0] decoded_data;
  logic       code_error;
  logic       disparity_error;
  logic       decoded_slipped;
  logic       bad;
  logic       idle;

  // GEARBOX AND DECODER
  assign search = (state != LOCKED);

  link_gearbox gearbox (
    .clk, .rst, .bits, .search,
    .symbol_valid, .symbol, .slipped
  );

  link_decoder decoder (
    .clk, .rst, .symbol_valid, .symbol,
    .char_valid(decoded_valid), .char_k(decoded_k), .char_data(decoded_data),
    .code_error, .disparity_error
  );

  always_ff @(posedge clk or posedge rst) begin
    if (rst) decoded_slipped <= 1'b0;
    else     decoded_slipped <= slipped;
  end

  assign bad  = code_error || disparity_error;
  assign idle = decoded_k && (decoded_data == barwing_pkg::K_IDLE) && !bad;

  // LOSS MONITOR
  // The history holds the error flags of the last 63 characters. The link is
  // left at the fourth error, so the count of errors in it fits two bits.
  logic [62:0] history;
  logic [1:0]  recent;
  logic [7:0]  characters;             // since the last idle when locked, else per scan phase
  logic        lost;

  assign lost = (state == LOCKED) && decoded_valid &&
                ((bad && recent == 2'd3) || (!idle && characters == 8'(IDLE_LIMIT - 1)));

  always_ff @(posedge clk) begin
    if (state != LOCKED) begin
      history <= '0;
      recent  <= '0;
    end else if (decoded_valid) begin
      history <= {history[61:0], bad};
      recent  <= recent + 2'(bad) - 2'(history[62]);
    end
  end

  // EYE SCAN
  logic [5:0] run_length;
  logic [5:0] best_length;
  logic [4:0] run_start;
  logic [6:0] best_centre;
  logic       step_bad;
  logic       pulse;                   // second half of a move pulse
  logic       last;                    // last character of a dwell
  logic       step_good;
  logic [4:0] step;

  assign step      = delay_tap[6:2];
  assign last      = decoded_valid && characters == 8'(DWELL - 1);
  assign step_good = !step_bad && !(decoded_valid && (bad || decoded_slipped));

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state           <= LOAD;
      delay_load_n    <= 1'b0;
      delay_move      <= 1'b0;
      delay_direction <= 1'b0;
      delay_tap       <= '0;
      characters      <= '0;
      step_bad        <= 1'b0;
      run_start       <= '0;
      run_length      <= '0;
      best_length     <= '0;
      best_centre     <= '0;
      pulse           <= 1'b0;
      realignments    <= '0;
    end else begin
      if (decoded_valid) characters <= characters + 8'd1;

      case (state)
        LOAD: begin
          delay_load_n    <= 1'b0;
          delay_move      <= 1'b0;
          delay_direction <= 1'b0;
          delay_tap       <= '0;
          run_length      <= '0;
          best_length     <= '0;
          pulse           <= 1'b0;
          characters      <= characters + 8'd1;
          if (characters[1:0] == 2'd3) begin
            delay_load_n <= 1'b1;
            characters   <= '0;
            state        <= SETTLING;
          end
        end

        SETTLING: begin
          if (decoded_valid && characters == 8'(SETTLE - 1)) begin
            characters <= '0;
            step_bad   <= 1'b0;
            state      <= DWELLING;
          end
        end

        DWELLING: begin
          if (decoded_valid && (bad || decoded_slipped)) step_bad <= 1'b1;
          if (last) begin
            characters <= '0;
            if (step_good) begin
              run_length <= run_length + 6'd1;
              if (run_length == 6'd0) run_start <= step;
              if (run_length >= best_length) begin
                best_length <= run_length + 6'd1;
                best_centre <= {6'(run_length == 6'd0 ? step : run_start) + 6'(step), 1'b0};
              end
            end else begin
              run_length <= '0;
            end
            state <= state_t'((step == 5'(STEPS - 1)) ? CHOOSING : MOVING);
          end
        end

        MOVING: begin
          pulse      <= !pulse;
          delay_move <= !pulse;
          if (pulse) begin
            delay_tap <= delay_tap + 7'd1;
            if (delay_tap[1:0] == 2'd3) begin
              characters <= '0;
              state      <= SETTLING;
            end
          end
        end

        CHOOSING: begin
          delay_direction <= 1'b1;
          characters      <= '0;
          state           <= state_t'((best_length == 6'd0) ? LOAD : CENTRING);
        end

        // The scan ends at tap 124, so the centre is always reached by moving down.
        CENTRING: begin
          if (!pulse && delay_tap == best_centre) begin
            characters <= '0;
            state      <= SEARCHING;
          end else begin
            pulse      <= !pulse;
            delay_move <= !pulse;
            if (pulse) delay_tap <= delay_tap - 7'd1;
          end
        end

        SEARCHING: begin
          if (decoded_valid && idle) begin
            characters <= '0;
            state      <= LOCKED;
          end else if (decoded_valid && characters == 8'(SEARCH_LIMIT - 1)) begin
            characters <= '0;
            state      <= LOAD;
          end
        end

        LOCKED: begin
          if (decoded_valid && idle) characters <= '0;
          if (lost) begin
            characters <= '0;
            state      <= LOAD;
            if (realignments != 8'hFF) realignments <= realignments + 8'd1;
          end
        end

        default: state <= LOAD;
      endcase
    end
  end

  // OUTPUT AND COUNTERS
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      char_valid  <= 1'b0;
      char_k      <= 1'b0;
      char_data   <= '0;
      char_error  <= 1'b0;
      aligned     <= 1'b0;
      code_errors <= '0;
    end else begin
      char_valid <= decoded_valid && (state == LOCKED);
      char_k     <= decoded_k || bad;
      char_data  <= bad ? 8'h00 : decoded_data;
      char_error <= bad;
      aligned    <= (state == LOCKED) && !lost;
      if (decoded_valid && state == LOCKED && bad && code_errors != 8'hFF)
        code_errors <= code_errors + 8'd1;
    end
  end

endmodule
