// Sector merger: builds one sector frame from twelve source FIFOs at every slot close.
module merger
  import barwing_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  // CLOSE
  input  logic        close,
  input  logic [31:0] close_frame,
  input  logic [3:0]  close_missing,   // this sector's layers
  input  logic [3:0]  close_flags,     // invalid, truncated, lost sync, lost lock

  // SOURCES, layer l at 3 l (origin left), 3 l + 1 (own) and 3 l + 2 (origin right)
  input  logic [11:0]            source_settled,
  input  logic [11:0][4:0]       source_count,
  input  logic [11:0][8:0]       source_base,
  output logic [7:0]             source_pair,
  input  logic [11:0][1:0][14:0] source_data,

  // SECTOR FRAME FIFO
  output logic        frame_valid,
  input  logic        frame_ready,
  output logic [35:0] frame_data,
  input  logic [9:0]  frame_space
);

  localparam logic [13:0] RIGHT_BASE = 14'(SECTOR_SPAN - 2048);

  typedef enum logic [2:0] {IDLE, SETTLE, SIZE, LENGTH, START, DATA, TRAILER} state_t;

  state_t      state;
  logic [31:0] frame;
  logic [3:0]  missing;
  logic [3:0]  flags;
  logic [11:0][4:0] count;
  logic [11:0][8:0] base;
  logic [3:0][5:0]  layer_count;
  logic [7:0]  total;
  logic [7:0]  length;
  logic        abort;

  // A refused word means the far side went into reset, so the rest of the frame is dropped.
  assign abort = frame_valid && !frame_ready;

  // ISSUE
  logic [3:0]  source;
  logic [4:0]  index;
  logic        issuing;
  logic [8:0]  address;
  logic [4:0]  remaining;
  logic        take_two;
  logic [4:0]  index_next;
  logic [11:0] later;
  logic [3:0]  source_next;
  logic        source_found;

  always_comb begin
    address    = base[source] + 9'(index);
    remaining  = count[source] - index;
    take_two   = !address[0] && remaining >= 5'd2;
    index_next = index + (take_two ? 5'd2 : 5'd1);
    for (int k = 0; k < 12; k++)
      later[k] = k > int'(source) && count[k] != 5'd0;
    source_next  = 4'd0;
    source_found = 1'b0;
    for (int k = 11; k >= 0; k--)
      if (later[k]) begin
        source_next  = 4'(k);
        source_found = 1'b1;
      end
  end

  // READ PIPELINE
  logic       request_valid, response_valid;
  logic [3:0] request_source, response_source;
  logic       request_odd, response_odd;
  logic       request_two, response_two;

  always_ff @(posedge clk) begin
    if (rst || abort) begin
      request_valid  <= 1'b0;
      response_valid <= 1'b0;
    end else begin
      request_valid  <= state == DATA && issuing;
      response_valid <= request_valid;
    end
    request_source  <= source;
    request_odd     <= address[0];
    request_two     <= take_two;
    source_pair     <= address[8:1];
    response_source <= request_source;
    response_odd    <= request_odd;
    response_two    <= request_two;
  end

  // RECORDS FROM THE RESPONSE
  function automatic record_t rebuild(input logic [3:0] source_index, input logic [14:0] stored);
    record_t value;
    value.long_flag = stored[14];
    case (source_index % 4'd3)
      4'd0: begin
        value.origin   = ORIGIN_LEFT;
        value.position = RIGHT_BASE + {3'd0, stored[10:0]};
      end
      4'd1: begin
        value.origin   = ORIGIN_OWN;
        value.position = stored[13:0];
      end
      default: begin
        value.origin   = ORIGIN_RIGHT;
        value.position = {3'd0, stored[10:0]};
      end
    endcase
    return value;
  endfunction

  logic [1:0][14:0] response_pair;
  record_t          landed_first, landed_second;
  logic [1:0]       landed;

  always_comb begin
    response_pair = source_data[response_source];
    landed_first  = rebuild(response_source, response_odd ? response_pair[1] : response_pair[0]);
    landed_second = rebuild(response_source, response_pair[1]);
    landed        = !response_valid ? 2'd0 : response_two ? 2'd2 : 2'd1;
  end

  // PACKER
  logic    held_valid;
  record_t held;
  logic    word_ready;
  record_t word_first, word_second;
  logic    held_valid_next;
  record_t held_next;
  logic    drained;

  always_comb begin
    word_ready      = 1'b0;
    word_first      = held;
    word_second     = landed_first;
    held_valid_next = held_valid;
    held_next       = held;
    if (held_valid) begin
      if (landed != 2'd0) begin
        word_ready      = 1'b1;
        held_valid_next = landed == 2'd2;
        held_next       = landed_second;
      end
    end else begin
      word_first  = landed_first;
      word_second = landed_second;
      if (landed == 2'd2)
        word_ready = 1'b1;
      else if (landed == 2'd1) begin
        held_valid_next = 1'b1;
        held_next       = landed_first;
      end
    end
  end

  assign drained = !issuing && !request_valid && !response_valid;

  // SEQUENCE
  always_ff @(posedge clk) begin
    if (rst) begin
      state       <= IDLE;
      issuing     <= 1'b0;
      held_valid  <= 1'b0;
      frame_valid <= 1'b0;
    end else begin
      if (frame_valid && frame_ready)
        frame_valid <= 1'b0;

      case (state)
        IDLE: begin
          if (close) begin
            frame   <= close_frame;
            missing <= close_missing;
            flags   <= close_flags;
            state   <= SETTLE;
          end
        end

        // Routers update their heads in the cycle after the close.
        SETTLE: begin
          if (&source_settled) begin
            count <= source_count;
            base  <= source_base;
            state <= SIZE;
          end
        end

        SIZE: begin
          for (int l = 0; l < LAYERS; l++)
            layer_count[l] <= 6'(count[3 * l]) + 6'(count[3 * l + 1]) + 6'(count[3 * l + 2]);
          state <= LENGTH;
        end

        LENGTH: begin
          total  <= 8'(layer_count[0]) + 8'(layer_count[1]) + 8'(layer_count[2])
                    + 8'(layer_count[3]);
          length <= 8'd2 + ((8'(layer_count[0]) + 8'(layer_count[1]) + 8'(layer_count[2])
                             + 8'(layer_count[3]) + 8'd1) >> 1);
          state  <= START;
        end

        START: begin
          if (frame_space < 10'(length)) begin
            state <= IDLE;
          end else begin
            frame_valid <= 1'b1;
            frame_data  <= {1'b1, CTRL_HEADER, frame[31:24], 1'b0, layer_count[3],
                            layer_count[2], layer_count[1], layer_count[0]};
            source      <= 4'd0;
            index       <= 5'd0;
            issuing     <= total != 8'd0;
            state       <= DATA;
            for (int k = 11; k >= 0; k--)
              if (count[k] != 5'd0)
                source <= 4'(k);
          end
        end

        DATA: begin
          if (issuing) begin
            if (index_next == count[source]) begin
              index   <= 5'd0;
              source  <= source_next;
              issuing <= source_found;
            end else begin
              index <= index_next;
            end
          end

          held_valid <= held_valid_next;
          held       <= held_next;
          if (word_ready) begin
            frame_valid <= 1'b1;
            frame_data  <= sram_data(word_first, 1'b1, word_second);
          end else if (drained && held_valid) begin
            frame_valid <= 1'b1;
            frame_data  <= sram_data(held, 1'b0, '0);
            held_valid  <= 1'b0;
          end else if (drained) begin
            state <= TRAILER;
          end
        end

        default: begin
          frame_valid <= 1'b1;
          frame_data  <= sram_trailer(frame, '{invalid_data: flags[3], truncated: flags[2],
                                               lost_sync: flags[1], lost_lock: flags[0],
                                               overflow: 1'b0}, missing);
          state       <= IDLE;
        end
      endcase

      if (abort) begin
        state       <= IDLE;
        issuing     <= 1'b0;
        held_valid  <= 1'b0;
        frame_valid <= 1'b0;
      end
    end
  end

endmodule
