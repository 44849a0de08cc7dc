// Two-flop synchroniser for independent single-bit signals.
module sync_bit #(
  parameter int               WIDTH       = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] async_in,
  output logic [WIDTH-1:0] sync_out
);

  (* ASYNC_REG = "TRUE" *) logic [WIDTH-1:0] meta;
  (* ASYNC_REG = "TRUE" *) logic [WIDTH-1:0] stable;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      meta   <= RESET_VALUE;
      stable <= RESET_VALUE;
    end else begin
      meta   <= async_in;
      stable <= meta;
    end
  end

  assign sync_out = stable;

endmodule
