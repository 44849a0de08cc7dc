// Spy buffer of one link: circular record of received characters, read from rclk.
module spy_buffer (
  input  logic        clk,             // wclk
  input  logic        rst,
  input  logic        char_valid,
  input  logic        char_k,
  input  logic [7:0]  char_data,
  input  logic        char_error,
  input  logic        freeze,
  input  logic        restart,
  output logic [11:0] write_pointer,   // next entry to be written
  output logic        wrapped,

  input  logic        read_clk,
  input  logic [11:0] read_address,
  output logic [8:0]  read_data        // two read_clk cycles after read_address
);

  logic [8:0] memory [4096];
  logic [8:0] fetched;

  // WRITE SIDE
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      write_pointer <= '0;
      wrapped       <= 1'b0;
    end else if (restart) begin
      write_pointer <= '0;
      wrapped       <= 1'b0;
    end else if (char_valid && !freeze) begin
      write_pointer <= write_pointer + 12'd1;
      if (write_pointer == 12'hFFF) wrapped <= 1'b1;
    end
  end

  // A code error is recorded as K with byte 0x00.
  always_ff @(posedge clk) begin
    if (char_valid && !freeze && !restart)
      memory[write_pointer] <= {char_k || char_error, char_error ? 8'h00 : char_data};
  end

  // READ SIDE
  always_ff @(posedge read_clk) begin
    fetched   <= memory[read_address];
    read_data <= fetched;
  end

endmodule
