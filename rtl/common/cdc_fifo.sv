// Asynchronous FIFO with Gray pointers and a flush on either side's reset.
module cdc_fifo #(
  parameter  int WIDTH = 36,
  parameter  int DEPTH = 512,
  parameter  bit OUTPUT_STAGE = 1'b1,   // register after the memory output
  localparam int ADDR  = $clog2(DEPTH)
) (
  input  logic             wr_clk,
  input  logic             wr_rst,
  input  logic             wr_valid,
  output logic             wr_ready,
  input  logic [WIDTH-1:0] wr_data,
  output logic [ADDR:0]    wr_space,       // free entries, 0 while not active
  output logic             wr_flushed,

  input  logic             rd_clk,
  input  logic             rd_rst,
  output logic             rd_valid,
  input  logic             rd_ready,
  output logic [WIDTH-1:0] rd_data,
  output logic [ADDR:0]    rd_count,       // entries readable, 0 while not active
  output logic             rd_flushed
);

  if (DEPTH < 2 || (DEPTH & (DEPTH - 1)) != 0) begin : g_depth_check
    $error("cdc_fifo DEPTH must be a power of two");
  end

  function automatic logic [ADDR:0] to_gray(input logic [ADDR:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  function automatic logic [ADDR:0] from_gray(input logic [ADDR:0] gray);
    logic [ADDR:0] binary;
    binary[ADDR] = gray[ADDR];
    for (int i = ADDR - 1; i >= 0; i--) binary[i] = binary[i + 1] ^ gray[i];
    return binary;
  endfunction

  logic [WIDTH-1:0] memory [DEPTH];

  logic [ADDR:0] wr_pointer, wr_gray, wr_gray_seen, wr_seen, wr_used;
  logic [ADDR:0] rd_pointer, rd_gray, rd_gray_seen, rd_seen, rd_stored;
  logic          wr_request, wr_acknowledge, wr_clear, wr_active, write;
  logic          rd_request, rd_acknowledge, rd_clear, rd_active, fetch;
  logic          rd_held;

  // WRITE SIDE
  cdc_flush wr_flush (
    .clk(wr_clk), .rst(wr_rst),
    .own_zero(wr_pointer == '0), .other_zero(rd_gray_seen == '0 && rd_seen == '0),
    .other_request(rd_request), .other_acknowledge(rd_acknowledge),
    .request(wr_request), .acknowledge(wr_acknowledge),
    .clear(wr_clear), .active(wr_active), .flushed(wr_flushed)
  );

  sync_bit #(.WIDTH(ADDR + 1)) rd_gray_sync (
    .clk(wr_clk), .rst(1'b0), .async_in(rd_gray), .sync_out(rd_gray_seen)
  );

  // The partner pointer is converted to binary a cycle late, which keeps the Gray decode
  // out of the paths to the writer's logic and only ever understates the free space.
  always_ff @(posedge wr_clk) rd_seen <= from_gray(rd_gray_seen);

  assign wr_used  = wr_pointer - rd_seen;
  assign wr_ready = wr_active && !wr_used[ADDR];
  assign wr_space = wr_active ? {~rd_seen[ADDR], rd_seen[ADDR-1:0]} - wr_pointer : '0;
  assign write    = wr_valid && wr_ready;

  // Pointers have no reset. They are cleared by the handshake, so a reset
  // never moves a pointer that the partner may still be comparing against.
  always_ff @(posedge wr_clk) begin
    if (wr_clear) begin
      wr_pointer <= '0;
      wr_gray    <= '0;
    end else if (write) begin
      wr_pointer <= wr_pointer + 1'b1;
      wr_gray    <= to_gray(wr_pointer + 1'b1);
    end
  end

  always_ff @(posedge wr_clk) begin
    if (write) memory[wr_pointer[ADDR-1:0]] <= wr_data;
  end

  // READ SIDE
  cdc_flush rd_flush (
    .clk(rd_clk), .rst(rd_rst),
    .own_zero(rd_pointer == '0), .other_zero(wr_gray_seen == '0 && wr_seen == '0),
    .other_request(wr_request), .other_acknowledge(wr_acknowledge),
    .request(rd_request), .acknowledge(rd_acknowledge),
    .clear(rd_clear), .active(rd_active), .flushed(rd_flushed)
  );

  sync_bit #(.WIDTH(ADDR + 1)) wr_gray_sync (
    .clk(rd_clk), .rst(1'b0), .async_in(wr_gray), .sync_out(wr_gray_seen)
  );

  always_ff @(posedge rd_clk) wr_seen <= from_gray(wr_gray_seen);

  assign rd_stored = wr_seen - rd_pointer;

  always_ff @(posedge rd_clk) begin
    if (rd_clear) begin
      rd_pointer <= '0;
      rd_gray    <= '0;
    end else if (fetch) begin
      rd_pointer <= rd_pointer + 1'b1;
      rd_gray    <= to_gray(rd_pointer + 1'b1);
    end
  end

  if (OUTPUT_STAGE) begin : g_output_stage
    // A block RAM output takes over 4 ns after the clock, so the word moves into a fabric
    // register before any logic sees it. rd_count counts the stored words only once the
    // memory output holds one, so that a count of two still promises a word in the cycle
    // after a read.
    logic             memory_held;
    logic             move;
    logic [WIDTH-1:0] memory_data;

    assign move     = memory_held && (!rd_held || rd_ready);
    assign fetch    = rd_active && rd_stored != '0 && (!memory_held || move);
    assign rd_valid = rd_active && rd_held;
    assign rd_count = !rd_active ? '0
                    : memory_held ? rd_stored + (ADDR + 1)'(rd_held) + (ADDR + 1)'(1)
                    : (ADDR + 1)'(rd_held);

    always_ff @(posedge rd_clk or posedge rd_rst) begin
      if (rd_rst) begin
        memory_held <= 1'b0;
        rd_held     <= 1'b0;
      end else if (!rd_active) begin
        memory_held <= 1'b0;
        rd_held     <= 1'b0;
      end else begin
        if (fetch)     memory_held <= 1'b1;
        else if (move) memory_held <= 1'b0;
        if (move)          rd_held <= 1'b1;
        else if (rd_ready) rd_held <= 1'b0;
      end
    end

    always_ff @(posedge rd_clk) begin
      if (fetch) memory_data <= memory[rd_pointer[ADDR-1:0]];
    end

    always_ff @(posedge rd_clk) begin
      if (move) rd_data <= memory_data;
    end
  end else begin : g_memory_output
    assign fetch    = rd_active && rd_stored != '0 && (!rd_held || rd_ready);
    assign rd_valid = rd_active && rd_held;
    assign rd_count = rd_active ? rd_stored + (ADDR + 1)'(rd_held) : '0;

    always_ff @(posedge rd_clk or posedge rd_rst) begin
      if (rd_rst)          rd_held <= 1'b0;
      else if (!rd_active) rd_held <= 1'b0;
      else if (fetch)      rd_held <= 1'b1;
      else if (rd_ready)   rd_held <= 1'b0;
    end

    always_ff @(posedge rd_clk) begin
      if (fetch) rd_data <= memory[rd_pointer[ADDR-1:0]];
    end
  end

endmodule
