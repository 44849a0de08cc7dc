// Frame parser and receiver checks of one link's character stream.
module link_frame (
  input  logic        clk,
  input  logic        rst,
  input  logic        char_valid,
  input  logic        char_k,
  input  logic [7:0]  char_data,
  input  logic        char_error,
  input  logic        aligned,
  input  logic [4:0]  link_number,

  output logic        header_valid,
  output logic [15:0] header_frame,
  output logic        header_freeze,

  output logic        hit_valid,
  output logic [9:0]  hit_strip,
  output logic [7:0]  hit_height,

  output logic        end_valid,
  output logic        end_invalid,
  output logic        end_lost,

  output logic        frame_error
);

  import barwing_pkg::*;

  localparam int FRAME_CHARACTERS = 80;

  typedef enum logic [2:0] {
    IDLE,          // between packets
    HEADER,        // header bytes 1 to 3
    CHIP,          // chip ID expected
    STATUS,        // chip status byte
    STRIP,         // strip byte, next chip ID or end of frame
    HEIGHT,        // pulse height
    DISCARD,       // invalid frame, header sent, waiting for its end
    DROP           // broken header, nothing sent, waiting for a K character
  } state_t;

  state_t     state;
  logic [1:0] header_index;
  logic       invalid;
  logic [2:0] chip;
  logic [6:0] strip;
  logic [6:0] previous;
  logic       has_previous;
  logic [6:0] count;                   // characters since header byte 0

  logic       data;
  logic       eof;
  logic       other_k;
  logic       too_long;
  logic       in_frame;

  assign data     = char_valid && !char_error && !char_k;
  assign eof      = char_valid && !char_error && char_k && (char_data == K_EOF);
  assign other_k  = char_valid && !char_error && char_k && (char_data != K_EOF);
  assign too_long = char_valid && !eof && (count >= 7'(FRAME_CHARACTERS - 1));
  assign in_frame = (state != IDLE) && (state != DROP);

  // PARSER
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state         <= IDLE;
      header_index  <= '0;
      invalid       <= 1'b0;
      chip          <= '0;
      strip         <= '0;
      previous      <= '0;
      has_previous  <= 1'b0;
      count         <= '0;
      header_valid  <= 1'b0;
      header_frame  <= '0;
      header_freeze <= 1'b0;
      hit_valid     <= 1'b0;
      hit_strip     <= '0;
      hit_height    <= '0;
      end_valid     <= 1'b0;
      end_invalid   <= 1'b0;
      end_lost      <= 1'b0;
      frame_error   <= 1'b0;
    end else begin
      header_valid <= 1'b0;
      hit_valid    <= 1'b0;
      end_valid    <= 1'b0;
      frame_error  <= 1'b0;

      if (char_valid) count <= count + 7'd1;

      // Loss of alignment abandons the frame. A frame whose header was never
      // sent ends silently. A stopped link loses alignment within 160 characters.
      if (!aligned) begin
        if (in_frame && state != HEADER) begin
          end_valid   <= 1'b1;
          end_invalid <= invalid;
          end_lost    <= 1'b1;
        end
        state <= IDLE;
      end else begin
        case (state)
          IDLE: begin
            invalid      <= 1'b0;
            chip         <= '0;
            has_previous <= 1'b0;
            count        <= 7'd1;
            if (data) begin
              header_index  <= 2'd1;
              header_freeze <= char_data[7];
              state         <= HEADER;
              if (char_data[4:0] != link_number) begin
                invalid     <= 1'b1;
                frame_error <= 1'b1;
              end
            end else if (char_valid && char_error) begin
              frame_error <= 1'b1;
              state       <= DROP;
            end
          end

          HEADER: begin
            if (char_valid && char_error) begin
              frame_error <= !invalid;
              state       <= DROP;
            end else if (char_valid && char_k) begin
              frame_error <= !invalid;
              state       <= IDLE;
            end else if (data) begin
              header_index <= header_index + 2'd1;
              case (header_index)
                2'd1:    header_frame[7:0]  <= char_data;
                2'd2:    header_frame[15:8] <= char_data;
                default: begin
                  header_valid <= 1'b1;
                  state        <= state_t'(invalid ? DISCARD : CHIP);
                end
              endcase
            end
          end

          // After a lost end of frame, an idle past the frame length ends it.
          DISCARD: begin
            if (eof || (other_k && count >= 7'(FRAME_CHARACTERS - 1))) begin
              end_valid   <= 1'b1;
              end_invalid <= 1'b1;
              end_lost    <= 1'b0;
              state       <= IDLE;
            end
          end

          DROP: begin
            if (eof || other_k) state <= IDLE;
          end

          default: begin
            // CHIP, STATUS, STRIP and HEIGHT share the checks of a frame body
            if (eof && state == STRIP && chip == 3'd5) begin
              end_valid   <= 1'b1;
              end_invalid <= 1'b0;
              end_lost    <= 1'b0;
              state       <= IDLE;
            end else if (eof) begin
              end_valid   <= 1'b1;
              end_invalid <= 1'b1;
              end_lost    <= 1'b0;
              frame_error <= 1'b1;
              state       <= IDLE;
            end else if ((char_valid && char_error) || other_k || too_long) begin
              invalid     <= 1'b1;
              frame_error <= 1'b1;
              state       <= DISCARD;
            end else if (data) begin
              case (state)
                CHIP: begin
                  if (char_data == CHIP_ID_BASE) begin
                    state <= STATUS;
                  end else begin
                    invalid     <= 1'b1;
                    frame_error <= 1'b1;
                    state       <= DISCARD;
                  end
                end

                STATUS: state <= STRIP;

                STRIP: begin
                  if (chip != 3'd5 && char_data[7:3] == CHIP_ID_BASE[7:3] && char_data[2:0] == chip + 3'd1) begin
                    chip         <= chip + 3'd1;
                    has_previous <= 1'b0;
                    state        <= STATUS;
                  end else if (!char_data[7] && (!has_previous || char_data[6:0] > previous)) begin
                    strip <= char_data[6:0];
                    state <= HEIGHT;
                  end else begin
                    invalid     <= 1'b1;
                    frame_error <= 1'b1;
                    state       <= DISCARD;
                  end
                end

                default: begin
                  hit_valid    <= 1'b1;
                  hit_strip    <= {chip, strip};
                  hit_height   <= char_data;
                  previous     <= strip;
                  has_previous <= 1'b1;
                  state        <= STRIP;
                end
              endcase
            end
          end
        endcase
      end
    end
  end

endmodule
