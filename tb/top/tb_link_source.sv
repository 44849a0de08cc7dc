// Twenty-four hybrid link transmitters with phase offsets and slow phase drift.
`timescale 1ps/1ps

module tb_link_source
  import tb_line_code_pkg::*;
#(
  parameter int LINKS = 24
) (
  output logic [LINKS-1:0] link
);

  localparam logic [1:0] KIND_IDLE  = 2'd0;
  localparam logic [1:0] KIND_CHAR  = 2'd1;
  localparam logic [1:0] KIND_ERROR = 2'd2;
  localparam logic [1:0] KIND_OFF   = 2'd3;

  // CASE CHARACTERS
  logic [10:0] characters [];  // {kind, control, data} per link, frame and position
  int         frames;
  int         load_errors;
  int         lines_read;
  logic [15:0] first_frame_number;
  bit          first_frame_number_known;

  // TIMING
  longint frame0_character;  // global character index of frame index 0
  real    offset_ps [LINKS];
  real    wander_amplitude_ps [LINKS];
  real    wander_rate [LINKS];  // ps per us
  real    wander_start_ps [LINKS];
  int     drift_link;
  real    drift_start_ps;
  real    drift_rate;  // ps per us
  real    drift_total_ps;
  bit     running;

  initial begin
    link = '0;
    frames = 0;
    load_errors = 0;
    lines_read = 0;
    first_frame_number = '0;
    first_frame_number_known = 0;
    frame0_character = 0;
    drift_link = -1;
    drift_start_ps = 0.0;
    drift_rate = 0.0;
    drift_total_ps = 0.0;
    running = 0;
  end

  // PARSING
  function automatic int hex_digit(input byte character);
    if (character >= "0" && character <= "9") return character - "0";
    if (character >= "a" && character <= "f") return character - "a" + 10;
    if (character >= "A" && character <= "F") return character - "A" + 10;
    return -1;
  endfunction

  function automatic bit is_space(input byte character);
    return character == " " || character == "\t" || character == "\n" || character == "\r";
  endfunction

  task automatic next_token(input string line, inout int position, output string token);
    int start;
    while (position < line.len() && is_space(line[position])) position++;
    start = position;
    while (position < line.len() && !is_space(line[position])) position++;
    token = "";
    if (position > start) token = line.substr(start, position - 1);
  endtask

  // Returns {valid, kind, control, data} for one token of links.txt.
  function automatic logic [11:0] parse_character(input string token);
    int high, low;
    if (token == "E") return {1'b1, KIND_ERROR, 1'b0, 8'h00};
    if (token.len() != 3) return '0;
    high = hex_digit(token[1]);
    low  = hex_digit(token[2]);
    if (high < 0 || low < 0) return '0;
    if (token[0] == "D") return {1'b1, KIND_CHAR, 1'b0, high[3:0], low[3:0]};
    if (token[0] == "K" && is_valid_control({high[3:0], low[3:0]}))
      return {1'b1, KIND_CHAR, 1'b1, high[3:0], low[3:0]};
    return '0;
  endfunction

  task automatic load(input string path, input int frame_count);
    int     file;
    string  line;
    string  token;
    int     position;
    int     frame_index;
    int     hybrid;
    int     count;
    int     base;
    logic [11:0] parsed;
    logic [10:0] row [FRAME_CHARACTERS];

    frames = frame_count;
    characters = new[LINKS * frames * FRAME_CHARACTERS];
    for (int i = 0; i < LINKS * frames * FRAME_CHARACTERS; i++) characters[i] = {KIND_IDLE, 9'h000};

    file = $fopen(path, "r");
    if (file == 0) begin
      $display("tb_top: cannot open %s", path);
      load_errors++;
      return;
    end

    while ($fgets(line, file) > 0) begin
      position = 0;
      next_token(line, position, token);
      if (token == "" || token[0] == "#") continue;
      lines_read++;
      count = $sscanf(token, "%d", frame_index);
      next_token(line, position, token);
      count += $sscanf(token, "%d", hybrid);
      if (count != 2 || frame_index < 0 || frame_index >= frames || hybrid < 0 ||
          hybrid >= LINKS) begin
        $display("tb_top: links.txt line %0d: bad frame index or hybrid", lines_read);
        load_errors++;
        continue;
      end
      base = (hybrid * frames + frame_index) * FRAME_CHARACTERS;

      next_token(line, position, token);
      if (token == "OFF") begin
        for (int c = 0; c < FRAME_CHARACTERS; c++) characters[base + c] = {KIND_OFF, 9'h000};
        next_token(line, position, token);
        if (token != "") begin
          $display("tb_top: links.txt line %0d: text after OFF", lines_read);
          load_errors++;
        end
        continue;
      end

      count = 0;
      while (token != "" && count <= FRAME_CHARACTERS) begin
        parsed = parse_character(token);
        if (!parsed[11]) begin
          $display("tb_top: links.txt line %0d: bad token %s", lines_read, token);
          load_errors++;
        end
        if (count < FRAME_CHARACTERS) row[count] = parsed[10:0];
        count++;
        next_token(line, position, token);
      end
      if (count != FRAME_CHARACTERS) begin
        $display("tb_top: links.txt line %0d: %0d tokens instead of %0d", lines_read, count,
                 FRAME_CHARACTERS);
        load_errors++;
        continue;
      end
      for (int c = 0; c < FRAME_CHARACTERS; c++) characters[base + c] = row[c];

      // frame number of index 0, taken from the first header seen
      if (!first_frame_number_known)
        for (int c = 0; c + 2 < FRAME_CHARACTERS; c++)
          if (row[c][10:9] == KIND_CHAR && !row[c][8] && row[c][4:0] == 5'(hybrid) &&
              (c == 0 || row[c - 1][8])) begin
            first_frame_number = {row[c + 2][7:0], row[c + 1][7:0]} - 16'(frame_index);
            first_frame_number_known = 1;
            break;
          end
    end
    $fclose(file);
  endtask

  // PHASE
  // Triangle wander of fixed amplitude, plus an optional one-way drift of one link.
  function automatic real phase_ps(input int index, input real time_ps);
    real travel;
    real span;
    real phase;

    phase = offset_ps[index];
    if (wander_amplitude_ps[index] > 0.0) begin
      span   = 4.0 * wander_amplitude_ps[index];
      travel = wander_start_ps[index] + wander_rate[index] * time_ps / 1.0e6;
      travel = travel - span * $floor(travel / span);
      phase += ((travel > 2.0 * wander_amplitude_ps[index]) ?
                (travel - 2.0 * wander_amplitude_ps[index]) :
                (2.0 * wander_amplitude_ps[index] - travel)) - wander_amplitude_ps[index];
    end
    if (index == drift_link && time_ps > drift_start_ps) begin
      travel = drift_rate * (time_ps - drift_start_ps) / 1.0e6;
      if (travel > drift_total_ps) travel = drift_total_ps;
      if (travel < -drift_total_ps) travel = -drift_total_ps;
      phase += travel;
    end
    return phase;
  endfunction

  // TRANSMITTERS
  task automatic transmit(input int index);
    logic        disparity;
    logic [10:0] coded;
    logic [10:0] entry;
    longint      character_index;
    longint      frame_character;
    longint      frame_index;
    longint      target;
    real         nominal;
    bit          off;

    disparity = 1'b0;
    character_index = 0;
    forever begin
      entry = {KIND_IDLE, 9'h000};
      frame_character = character_index - frame0_character;
      if (frame_character >= 0) begin
        frame_index = frame_character / FRAME_CHARACTERS;
        if (frame_index < frames)
          entry = characters[(index * frames + frame_index) * FRAME_CHARACTERS +
                             frame_character % FRAME_CHARACTERS];
      end

      off = 0;
      case (entry[10:9])
        KIND_CHAR: begin
          coded = encode(entry[7:0], entry[8], disparity);
          disparity = coded[10];
        end
        KIND_ERROR: coded = {disparity, INVALID_CODE};
        KIND_OFF: begin
          coded = '0;
          off = 1;
        end
        default: begin
          coded = encode(K28_5, 1'b1, disparity);
          disparity = coded[10];
        end
      endcase

      for (int b = 9; b >= 0; b--) begin
        nominal = real'((character_index * 10 + (9 - b)) * BIT_PS);
        target = longint'(nominal + phase_ps(index, nominal));
        if (target > $time) #(target - $time);
        link[index] = off ? 1'b0 : coded[b];
      end
      character_index++;
    end
  endtask

  for (genvar index = 0; index < LINKS; index++) begin : transmitter
    initial begin
      wait (running);
      transmit(index);
    end
  end

endmodule
