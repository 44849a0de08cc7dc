// Position store of one layer, interleaved over banks by store index.
module match_store #(
  parameter int BANKS = 8,
  localparam int BB = $clog2(BANKS),
  localparam int ROWS = 64 / BANKS
) (
  input  logic               clk,

  input  logic               write_enable,
  input  logic               write_frame,
  input  logic [5:0]         write_index,
  input  logic [13:0]        write_position,

  input  logic [6-BB:0]      read_row [BANKS],  // frame and row
  output logic [13:0]        read_position [BANKS]
);

  for (genvar q = 0; q < BANKS; q++) begin : g_bank
    (* ram_style = "distributed" *) logic [13:0] memory [2 * ROWS];

    always_ff @(posedge clk)
      if (write_enable && write_index[BB-1:0] == BB'(q))
        memory[{write_frame, write_index[5:BB]}] <= write_position;

    assign read_position[q] = memory[read_row[q]];
  end

endmodule
