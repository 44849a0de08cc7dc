// First-word-fall-through FIFO on a synchronous-read memory.
module match_fifo #(
  parameter int WIDTH = 32,
  parameter int DEPTH = 16,
  parameter bit BLOCK = 1'b0,
  parameter bit COMMIT = 1'b0
) (
  input  logic                   clk,
  input  logic                   reset,

  input  logic                   push,
  input  logic [WIDTH-1:0]       push_data,
  input  logic                   commit,      // with COMMIT, push ends a unit
  input  logic                   rewind,      // with COMMIT, discard the open unit

  input  logic                   pop,
  output logic                   head_valid,
  output logic [WIDTH-1:0]       head_data,

  output logic [$clog2(DEPTH):0] used
);

  localparam int AW = $clog2(DEPTH);

  logic [AW:0]      write_pointer;
  logic [AW:0]      commit_pointer;
  logic [AW:0]      read_pointer;
  logic             stored;
  logic             fetch;

  assign stored = commit_pointer != read_pointer;

  if (BLOCK) begin : g_block
    // Block RAM output is slow, so a fabric register holds the head.
    (* ram_style = "block" *) logic [WIDTH-1:0] memory [DEPTH];
    logic             read_valid;
    logic [WIDTH-1:0] read_data;
    logic             move;

    assign move  = read_valid && (!head_valid || pop);
    assign fetch = stored && (!read_valid || move);
    assign used  = write_pointer - read_pointer + {{AW{1'b0}}, read_valid}
                   + {{AW{1'b0}}, head_valid};

    always_ff @(posedge clk) begin
      if (push) memory[write_pointer[AW-1:0]] <= push_data;
      if (fetch) read_data <= memory[read_pointer[AW-1:0]];
      if (move) head_data <= read_data;
    end

    always_ff @(posedge clk or posedge reset) begin
      if (reset) begin
        read_valid <= 1'b0;
        head_valid <= 1'b0;
      end else begin
        if (fetch) read_valid <= 1'b1;
        else if (move) read_valid <= 1'b0;
        if (move) head_valid <= 1'b1;
        else if (pop) head_valid <= 1'b0;
      end
    end
  end else begin : g_distributed
    (* ram_style = "distributed" *) logic [WIDTH-1:0] memory [DEPTH];

    assign fetch = stored && (!head_valid || pop);
    assign used  = write_pointer - read_pointer + {{AW{1'b0}}, head_valid};

    always_ff @(posedge clk) begin
      if (push) memory[write_pointer[AW-1:0]] <= push_data;
      if (fetch) head_data <= memory[read_pointer[AW-1:0]];
    end

    always_ff @(posedge clk or posedge reset) begin
      if (reset) head_valid <= 1'b0;
      else if (fetch) head_valid <= 1'b1;
      else if (pop) head_valid <= 1'b0;
    end
  end

  // POINTERS
  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer  <= '0;
    end else begin
      if (COMMIT && rewind) write_pointer <= commit_pointer;
      else if (push) write_pointer <= write_pointer + 1'b1;
      if (fetch) read_pointer <= read_pointer + 1'b1;
    end
  end

  // Entries are written as they come but read only up to the last commit.
  if (COMMIT) begin : g_commit
    always_ff @(posedge clk or posedge reset)
      if (reset) commit_pointer <= '0;
      else if (push && commit && !rewind) commit_pointer <= write_pointer + 1'b1;
  end else begin : g_plain
    assign commit_pointer = write_pointer;

    /* verilator lint_off UNUSEDSIGNAL */
    logic unused_commit;
    assign unused_commit = commit ^ rewind;
    /* verilator lint_on UNUSEDSIGNAL */
  end

endmodule
