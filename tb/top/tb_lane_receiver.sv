// Downstream receiver of the 12 output lanes, with the hold response check.
`timescale 1ps/1ps

module tb_lane_receiver
  import tb_line_code_pkg::*;
#(
  parameter int     LANES = 12,
  parameter longint SAMPLE_DELAY_PS = 1250,  // bit centre after an edge of the forwarded clock
  parameter int     ALIGN_PERIOD = 256,
  parameter int     HOLD_PERIODS = 8,
  parameter int     MAX_REPORTS = 10
) (
  input wire [LANES-1:0] lane,
  input wire             fwd_clk,
  input wire             hold
);

  localparam int SLOTS = LANES / 4;
  localparam int RING  = 64;

  // DECODE TABLE
  logic [10:0] decode_table [0:2047];  // {valid, control, data, disparity after}

  initial begin
    logic [22:0] row;
    for (int index = 0; index < 2048; index++) decode_table[index] = '0;
    for (int n = 0; n < 1024; n++) begin
      row = decode_row(n[9:0]);
      if (row[22]) decode_table[row[21:11]] = row[10:0];
    end
  end

  // RESULTS
  logic [31:0] words [$];
  longint      word_times [$];
  int          periods;
  int          word_periods;
  int          align_periods;
  int          code_errors;
  int          disparity_errors;
  int          comma_errors;
  int          format_errors;
  int          align_errors;
  int          hold_errors;
  int          hold_rises;
  int          hold_word_periods_max;
  longint      hold_resume_max_ps;
  bit          aligned;
  int          reports;

  function automatic int errors();
    return code_errors + disparity_errors + comma_errors + format_errors + align_errors;
  endfunction

  task automatic report(input string message);
    if (reports < MAX_REPORTS) $display("tb_top: lanes at %0t ps: %s", $time, message);
    reports++;
  endtask

  // PER-LANE STATE
  logic [9:0]  history [LANES];
  bit          locked [LANES];
  int          bit_count [LANES];
  logic        disparity [LANES];
  logic [9:0]  ring [LANES][RING];  // {code error, control, data}
  longint      ring_time [LANES][RING];
  int          write_count [LANES];
  int          read_count [LANES];
  int          align_mark [LANES];
  int          periods_since_align;

  initial begin
    periods = 0;
    word_periods = 0;
    align_periods = 0;
    code_errors = 0;
    disparity_errors = 0;
    comma_errors = 0;
    format_errors = 0;
    align_errors = 0;
    hold_errors = 0;
    hold_rises = 0;
    hold_word_periods_max = 0;
    hold_resume_max_ps = 0;
    aligned = 0;
    reports = 0;
    periods_since_align = -1;
    for (int l = 0; l < LANES; l++) begin
      history[l] = '0;
      locked[l] = 0;
      bit_count[l] = 0;
      disparity[l] = 1'b0;
      write_count[l] = 0;
      read_count[l] = 0;
      align_mark[l] = -1;
    end
  end

  function automatic bit is_comma(input logic [9:0] code);
    return code[9:3] == 7'b0011111 || code[9:3] == 7'b1100000;
  endfunction

  // One code group of lane l into its ring.
  task automatic take_character(input int l, input logic [9:0] code, input longint start);
    logic [10:0] entry;
    logic [9:0]  character;

    entry = decode_table[{disparity[l], code}];
    if (entry[10]) begin
      character = {1'b0, entry[9:1]};
      disparity[l] = entry[0];
    end else begin
      entry = decode_table[{~disparity[l], code}];
      if (entry[10]) begin
        disparity_errors++;
        report($sformatf("lane %0d disparity error", l));
        disparity[l] = entry[0];
      end else begin
        code_errors++;
        report($sformatf("lane %0d code error %b", l, code));
      end
      character = {1'b1, 9'h000};
    end

    ring[l][write_count[l] % RING] = character;
    ring_time[l][write_count[l] % RING] = start;
    if (character == {2'b01, K28_3} && align_mark[l] < 0) align_mark[l] = write_count[l];
    write_count[l]++;
    if (aligned && write_count[l] - read_count[l] > RING) begin
      align_errors++;
      report($sformatf("lane %0d runs ahead of the others", l));
      aligned = 0;
    end
  endtask

  // BIT SAMPLING
  always @(fwd_clk) begin
    #(SAMPLE_DELAY_PS);
    for (int l = 0; l < LANES; l++) begin
      history[l] = {history[l][8:0], lane[l] === 1'b1};
      bit_count[l]++;
      if (!locked[l]) begin
        if (is_comma(history[l])) begin
          locked[l] = 1;
          bit_count[l] = 0;
          disparity[l] = history[l][9:8] == 2'b11;
          take_character(l, history[l], $time - SAMPLE_DELAY_PS - 9 * BIT_PS);
        end
      end else if (bit_count[l] == 10) begin
        bit_count[l] = 0;
        take_character(l, history[l], $time - SAMPLE_DELAY_PS - 9 * BIT_PS);
      end else if (is_comma(history[l])) begin
        comma_errors++;
        report($sformatf("lane %0d comma off the character boundary", l));
        locked[l] = 0;
        aligned = 0;
      end
    end
    take_periods();
  end

  // LANE ALIGNMENT AND PERIODS
  task automatic take_periods();
    bit ready;

    if (!aligned) begin
      ready = 1;
      for (int l = 0; l < LANES; l++) begin
        ready &= align_mark[l] >= 0;
        if (align_mark[l] >= 0 && write_count[l] - align_mark[l] >= RING) align_mark[l] = -1;
        if (align_mark[l] < 0) read_count[l] = write_count[l];
      end
      if (!ready) return;
      for (int l = 0; l < LANES; l++) begin
        read_count[l] = align_mark[l];
        align_mark[l] = -1;
      end
      if (periods_since_align >= 0) begin
        align_errors++;
        report("lanes aligned again");
      end
      periods_since_align = -1;
      aligned = 1;
    end

    forever begin
      for (int l = 0; l < LANES; l++) if (read_count[l] >= write_count[l]) return;
      take_period();
      for (int l = 0; l < LANES; l++) begin
        read_count[l]++;
        align_mark[l] = -1;
      end
    end
  endtask

  task automatic take_period();
    logic [9:0]  character [LANES];
    longint      start;
    int          align_lanes;
    int          idle;
    int          data;
    bit          empty_seen;
    bit          carried;
    logic [31:0] word;

    start = ring_time[0][read_count[0] % RING];
    align_lanes = 0;
    for (int l = 0; l < LANES; l++) begin
      character[l] = ring[l][read_count[l] % RING];
      if (character[l] == {2'b01, K28_3}) align_lanes++;
    end
    periods++;
    if (periods_since_align >= 0) periods_since_align++;

    if (align_lanes == LANES) begin
      align_periods++;
      if (periods_since_align >= 0 && periods_since_align != ALIGN_PERIOD) begin
        align_errors++;
        report($sformatf("alignment period after %0d periods", periods_since_align));
      end
      periods_since_align = 0;
      return;
    end
    if (align_lanes != 0) begin
      align_errors++;
      report($sformatf("K28.3 on %0d of %0d lanes", align_lanes, LANES));
    end

    empty_seen = 0;
    carried = 0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      idle = 0;
      data = 0;
      for (int i = 0; i < 4; i++) begin
        if (character[4 * slot + i] == {2'b01, K28_5}) idle++;
        if (character[4 * slot + i][9:8] == 2'b00) data++;
        word[31 - 8 * i -: 8] = character[4 * slot + i][7:0];
      end
      if (idle == 4) begin
        empty_seen = 1;
      end else if (data == 4) begin
        if (empty_seen) begin
          format_errors++;
          report($sformatf("word in slot %0d after an empty slot", slot));
        end
        words.push_back(word);
        word_times.push_back(start);
        carried = 1;
      end else begin
        format_errors++;
        report($sformatf("slot %0d mixes data and control characters", slot));
      end
    end
    if (carried) begin
      word_periods++;
      check_hold(start);
    end
  endtask

  // HOLD
  longint hold_rise_time;
  longint hold_fall_time;
  bit     hold_high;
  int     hold_word_periods;
  bit     resume_pending;

  initial begin
    hold_rise_time = -1;
    hold_fall_time = -1;
    hold_high = 0;
    hold_word_periods = 0;
    resume_pending = 0;
  end

  always @(posedge hold) begin
    hold_rise_time = $time;
    hold_high = 1;
    hold_word_periods = 0;
    hold_rises++;
  end

  always @(negedge hold) begin
    hold_fall_time = $time;
    hold_high = 0;
    resume_pending = 1;
  end

  // A period counts against the hold when it starts at the pins after hold rose.
  task automatic check_hold(input longint start);
    if (hold_rise_time >= 0 && start > hold_rise_time &&
        (hold_high || start < hold_fall_time)) begin
      hold_word_periods++;
      if (hold_word_periods > hold_word_periods_max) hold_word_periods_max = hold_word_periods;
      if (hold_word_periods == HOLD_PERIODS + 1) begin
        hold_errors++;
        report($sformatf("more than %0d word periods after hold rose at %0t ps", HOLD_PERIODS,
                         hold_rise_time));
      end
    end else if (resume_pending && start > hold_fall_time) begin
      resume_pending = 0;
      if (start - hold_fall_time > hold_resume_max_ps) hold_resume_max_ps = start - hold_fall_time;
    end
  endtask

endmodule
