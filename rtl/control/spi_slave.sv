// SPI slave in mode 0 that turns transactions into register word accesses.
module spi_slave (
  input  logic        clk,               // rclk, at least four times SCK
  input  logic        rst,

  input  logic        spi_sck,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        spi_miso_enable,

  output logic [15:0] address,           // next word to read or write
  output logic        write,             // pulse
  output logic [15:0] write_address,
  output logic [31:0] write_data,
  input  logic [31:0] read_data,         // word at address, settled 8 SCK periods after it changes
  output logic        read_done,         // pulse after the last bit of a read word
  output logic [15:0] read_address       // word of read_done
);

  typedef enum logic [2:0] {COMMAND, ADDRESS, DUMMY, DATA, IGNORE} phase_t;

  logic        sck, cs_n, mosi;
  logic        sck_last;
  logic        rising;
  phase_t      phase;
  logic        reading;
  logic [4:0]  bit_count;
  logic [30:0] shift_in;
  logic [31:0] shift_out;
  logic [31:0] received;
  logic [15:0] word_address;             // word being shifted out

  // PIN SYNCHRONISERS
  // These keep sampling through a register clock reset, which leaves the slave
  // ignoring the pins until cs_n is seen high. A transaction cut by the reset
  // is then dropped, and one that starts as the reset ends is taken whole.
  sync_bit #(.WIDTH(3)) pin_sync (
    .clk, .rst(1'b0),
    .async_in({spi_sck, spi_cs_n, spi_mosi}),
    .sync_out({sck, cs_n, mosi})
  );

  always_ff @(posedge clk or posedge rst) begin
    if (rst) sck_last <= 1'b0;
    else     sck_last <= sck;
  end

  assign rising   = sck && !sck_last && !cs_n;
  assign received = {shift_in[30:0], mosi};

  // TRANSACTION
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      phase         <= IGNORE;
      reading       <= 1'b0;
      bit_count     <= '0;
      shift_in      <= '0;
      shift_out     <= '0;
      address       <= '0;
      write         <= 1'b0;
      write_address <= '0;
      write_data    <= '0;
      read_done     <= 1'b0;
      read_address  <= '0;
      word_address  <= '0;
    end else begin
      write     <= 1'b0;
      read_done <= 1'b0;

      if (cs_n) begin
        phase       <= COMMAND;
        bit_count   <= '0;
        shift_out   <= '0;
      end else if (rising) begin
        shift_in  <= received[30:0];
        bit_count <= bit_count + 1'b1;
        shift_out <= {shift_out[30:0], 1'b0};

        unique case (phase)
          COMMAND: if (bit_count == 5'd7) begin
            bit_count <= '0;
            reading   <= received[7];
            phase     <= phase_t'((received[7:0] == 8'h00 || received[7:0] == 8'h80) ? ADDRESS : IGNORE);
          end
          ADDRESS: if (bit_count == 5'd15) begin
            bit_count <= '0;
            address   <= received[15:0];
            phase     <= phase_t'(reading ? DUMMY : DATA);
          end
          DUMMY: if (bit_count == 5'd7) begin
            bit_count    <= '0;
            phase        <= DATA;
            shift_out    <= read_data;
            word_address <= address;
            address      <= address + 1'b1;
          end
          DATA: if (bit_count == 5'd31) begin
            if (reading) begin
              shift_out    <= read_data;
              word_address <= address;
              read_address <= word_address;
              read_done    <= 1'b1;
            end else begin
              write         <= 1'b1;
              write_address <= address;
              write_data    <= received;
            end
            address <= address + 1'b1;
          end
          IGNORE: ;
          default: ;
        endcase
      end
    end
  end

  assign spi_miso        = shift_out[31];
  assign spi_miso_enable = !spi_cs_n;

endmodule
