// SPI master of the board controller, mode 0, most significant bit first.
`timescale 1ps/1ps

module tb_spi_master #(
  parameter longint HALF_PERIOD_PS = 100000  // 5 MHz SCK
) (
  output logic sck,
  output logic cs_n,
  output logic mosi,
  input  wire  miso
);

  localparam logic [7:0] COMMAND_WRITE = 8'h00;
  localparam logic [7:0] COMMAND_READ  = 8'h80;

  int          transactions;
  int          miso_errors;  // MISO unknown while sampled
  longint      last_rise_ps; // last rising SCK edge
  logic [31:0] burst [0:1023];  // words of the next or last burst

  initial begin
    sck = 1'b0;
    cs_n = 1'b1;
    mosi = 1'b0;
    transactions = 0;
    miso_errors = 0;
    last_rise_ps = 0;
  end

  // One bit: MOSI set in the low half, MISO taken at the rising edge.
  task automatic shift_bit(input logic out_bit, output logic in_bit);
    mosi = out_bit;
    #(HALF_PERIOD_PS);
    sck = 1'b1;
    last_rise_ps = $time;
    in_bit = miso;
    if (in_bit !== 1'b0 && in_bit !== 1'b1) miso_errors++;
    #(HALF_PERIOD_PS);
    sck = 1'b0;
  endtask

  task automatic shift_byte(input logic [7:0] out_byte);
    logic unused;
    for (int b = 7; b >= 0; b--) shift_bit(out_byte[b], unused);
  endtask

  task automatic start(input logic [7:0] command, input logic [15:0] address);
    cs_n = 1'b0;
    shift_byte(command);
    shift_byte(address[15:8]);
    shift_byte(address[7:0]);
  endtask

  task automatic stop();
    #(HALF_PERIOD_PS);
    cs_n = 1'b1;
    mosi = 1'b0;
    #(2 * HALF_PERIOD_PS);
    transactions++;
  endtask

  // Burst write of burst[0 .. count-1] from an incrementing address.
  task automatic write_burst(input logic [15:0] address, input int count);
    logic unused;
    start(COMMAND_WRITE, address);
    for (int i = 0; i < count; i++)
      for (int b = 31; b >= 0; b--) shift_bit(burst[i][b], unused);
    stop();
  endtask

  task automatic write(input logic [15:0] address, input logic [31:0] value);
    burst[0] = value;
    write_burst(address, 1);
  endtask

  // Burst read into burst[0 .. count-1].
  task automatic read_burst(input logic [15:0] address, input int count);
    logic in_bit;
    start(COMMAND_READ, address);
    shift_byte(8'h00);
    for (int i = 0; i < count; i++)
      for (int b = 31; b >= 0; b--) begin
        shift_bit(1'b0, in_bit);
        burst[i][b] = in_bit;
      end
    stop();
  endtask

  task automatic read(input logic [15:0] address, output logic [31:0] value);
    read_burst(address, 1);
    value = burst[0];
  endtask

endmodule
