-- SIZES

const
  FRAMES  : 4;  -- frame numbers 1 to FRAMES
  QWORDS  : 6;
  RESERVE : 2;
  DEPTH   : 2;  -- frame FIFO and read FIFO
  MAXDATA : 1;
  RESETS  : 1;

type
  FrameNum : 0..FRAMES+2;
  Count    : 0..FRAMES+1;
  Kind     : enum { HEAD, DATA, TRAIL, RSTART, REND };

  Word : record
    kind  : Kind;
    frame : FrameNum;  -- frame number, first frame of a run
    count : Count;     -- data words of a frame, frames of a run
    lost  : boolean;   -- flags and missing mask folded to one bit
  end;

  Slot    : 0..DEPTH-1;
  Pointer : 0..2*DEPTH-1;

  Fifo : record
    entry    : array [Slot] of Word;
    rd       : Pointer;
    wr       : Pointer;
    flushing : boolean;
  end;

  QIndex  : 0..QWORDS-1;
  QCount  : 0..QWORDS;
  Domain  : enum { WCLK, SCLK, MCLK };
  InState : enum { SEEK, IDLE, STORE, DROP };
  RdState : enum { R_SEEK, R_IDLE, R_FRAME, R_RUN };

var
  -- merger, wclk
  merger_frame   : FrameNum;
  merger_inframe : boolean;
  merger_left    : Count;

  frame_fifo : Fifo;
  read_fifo  : Fifo;

  -- buffer manager, sclk
  queue     : array [QIndex] of Word;
  head      : QIndex;
  tail      : QIndex;
  used      : QCount;  -- head to tail
  ready     : QCount;  -- head to last commit
  in_state  : InState;
  header    : Word;
  left      : Count;
  run_open  : boolean;
  run_first : FrameNum;
  run_count : Count;
  run_lost  : boolean;
  inflight  : Word;
  inflight_valid : boolean;

  -- matcher, mclk
  rd_state : RdState;
  rd_word  : Word;   -- header or run start being read
  rd_left  : Count;

  -- resets
  in_reset    : array [Domain] of boolean;
  resets_left : 0..RESETS;

  -- ghost state for the checks
  lost_of    : array [FrameNum] of boolean;
  expect     : FrameNum;  -- next frame the matcher must see
  taken      : FrameNum;  -- last frame stored or counted by the manager
  issued     : FrameNum;  -- last frame covered by a word read from the queue
  lossy_low  : FrameNum;
  lossy_high : FrameNum;

-- WORDS

function make_word(kind : Kind; frame : FrameNum; count : Count; lost : boolean) : Word;
var w : Word;
begin
  w.kind := kind;
  w.frame := frame;
  if kind = HEAD | kind = RSTART | kind = REND then w.count := count; else undefine w.count; end;
  if kind = TRAIL | kind = REND then w.lost := lost; else undefine w.lost; end;
  return w;
end;

function last_frame(w : Word) : FrameNum;
begin
  if w.kind = RSTART | w.kind = REND then return w.frame + w.count - 1; end;
  return w.frame;
end;

-- FIFOS

function fifo_count(f : Fifo) : 0..DEPTH;
begin
  return (f.wr + 2 * DEPTH - f.rd) % (2 * DEPTH);
end;

function fifo_can_push(f : Fifo) : boolean;
begin
  return !f.flushing & fifo_count(f) < DEPTH;
end;

function fifo_can_pop(f : Fifo) : boolean;
begin
  return !f.flushing & fifo_count(f) > 0;
end;

procedure fifo_push(var f : Fifo; w : Word);
begin
  assert fifo_can_push(f) "push into a full or flushing FIFO";
  f.entry[f.wr % DEPTH] := w;
  f.wr := (f.wr + 1) % (2 * DEPTH);
end;

function fifo_head(f : Fifo) : Word;
begin
  return f.entry[f.rd % DEPTH];
end;

procedure fifo_pop(var f : Fifo);
begin
  undefine f.entry[f.rd % DEPTH];
  f.rd := (f.rd + 1) % (2 * DEPTH);
end;

-- Both pointers clear together through the reset request and acknowledge.
procedure fifo_flush(var f : Fifo);
begin
  f.rd := 0;
  f.wr := 0;
  undefine f.entry;
  f.flushing := true;
end;

-- CHECKS

function in_lossy(low : FrameNum; high : FrameNum) : boolean;
begin
  return low > high | (low >= lossy_low & high <= lossy_high);
end;

procedure check_start(w : Word);
begin
  assert w.frame >= expect "frame order";
  assert in_lossy(expect, w.frame - 1) "frames missing without a reset";
end;

-- MANAGER

function free_words() : QCount;
begin
  return QWORDS - used;
end;

procedure queue_write(w : Word);
begin
  assert used < QWORDS "write into an owned slot";
  queue[tail] := w;
  tail := (tail + 1) % QWORDS;
  used := used + 1;
end;

procedure commit();
begin
  ready := used;
end;

procedure rollback();
begin
  tail := (head + ready) % QWORDS;
  for i : QIndex do
    if (i + QWORDS - head) % QWORDS >= ready then undefine queue[i]; end;
  end;
  used := ready;
end;

procedure write_run();
begin
  queue_write(make_word(RSTART, run_first, run_count, false));
  queue_write(make_word(REND, run_first, run_count, run_lost));
  commit();
  run_open := false;
  undefine run_first;
  undefine run_count;
  undefine run_lost;
end;

procedure open_run(frame : FrameNum; lost : boolean);
begin
  run_open := true;
  run_first := frame;
  run_count := 1;
  run_lost := lost;
end;

-- Frame dropped at its trailer: extend, split or merge the open run.
procedure record_drop(frame : FrameNum; lost : boolean);
begin
  if !run_open then
    open_run(frame, lost);
  elsif frame = run_first + run_count & lost = run_lost then
    run_count := run_count + 1;
  elsif free_words() >= RESERVE then
    write_run();
    open_run(frame, lost);
  else
    if frame >= run_first + run_count then run_count := frame - run_first + 1; end;
    run_lost := run_lost | lost;
  end;
  if frame > taken then taken := frame; end;
end;

procedure abandon_frame();
begin
  assert in_lossy(header.frame, header.frame) "partial frame abandoned without a reset";
  if in_state = STORE then rollback(); end;
end;

procedure reset_manager();
begin
  head := 0;
  tail := 0;
  used := 0;
  ready := 0;
  undefine queue;
  in_state := SEEK;
  undefine header;
  undefine left;
  run_open := false;
  undefine run_first;
  undefine run_count;
  undefine run_lost;
  inflight_valid := false;
  undefine inflight;
end;

-- MERGER RULES

ruleset data : 0..MAXDATA do
  rule "merger header"
    !in_reset[WCLK] & !merger_inframe & merger_frame <= FRAMES
    & (frame_fifo.flushing | fifo_can_push(frame_fifo))
  ==>
  begin
    if frame_fifo.flushing then
      merger_frame := merger_frame + 1;
    elsif fifo_can_push(frame_fifo) then
      fifo_push(frame_fifo, make_word(HEAD, merger_frame, data, false));
      merger_inframe := true;
      merger_left := data;
    end;
  end;
end;

rule "merger data"
  !in_reset[WCLK] & merger_inframe & merger_left > 0
  & (frame_fifo.flushing | fifo_can_push(frame_fifo))
==>
begin
  if frame_fifo.flushing then
    merger_inframe := false;
    undefine merger_left;
    merger_frame := merger_frame + 1;
  else
    fifo_push(frame_fifo, make_word(DATA, merger_frame, 0, false));
    merger_left := merger_left - 1;
  end;
end;

ruleset lost : boolean do
  rule "merger trailer"
    !in_reset[WCLK] & merger_inframe & merger_left = 0
    & (frame_fifo.flushing | fifo_can_push(frame_fifo))
  ==>
  begin
    if !frame_fifo.flushing then
      fifo_push(frame_fifo, make_word(TRAIL, merger_frame, 0, lost));
      lost_of[merger_frame] := lost;
    end;
    merger_inframe := false;
    undefine merger_left;
    merger_frame := merger_frame + 1;
  end;
end;

-- MANAGER RULES

rule "manager writes open run"
  !in_reset[SCLK] & (in_state = SEEK | in_state = IDLE) & run_open
  & free_words() >= 2 + RESERVE
==>
begin
  write_run();
end;

rule "manager input"
  !in_reset[SCLK] & fifo_can_pop(frame_fifo)
  & !((in_state = SEEK | in_state = IDLE) & run_open & free_words() >= 2 + RESERVE)
==>
var
  w : Word;
begin
  w := fifo_head(frame_fifo);
  fifo_pop(frame_fifo);

  if w.kind = HEAD then
    if in_state = STORE | in_state = DROP then abandon_frame(); end;
    header := w;
    left := w.count;
    if run_open & free_words() >= 2 + RESERVE then write_run(); end;
    if !run_open & free_words() >= w.count + 2 + RESERVE then
      queue_write(w);
      in_state := STORE;
    else
      in_state := DROP;
    end;

  elsif in_state = SEEK then
    -- tail of a frame cut by a reset

  elsif in_state = IDLE then
    error "word other than a header at a frame boundary";

  elsif w.kind = DATA then
    assert left > 0 & w.frame = header.frame "data word beyond the header count";
    left := left - 1;
    if in_state = STORE then queue_write(w); end;

  else
    assert w.kind = TRAIL & left = 0 & w.frame = header.frame "trailer out of place";
    if in_state = STORE then
      queue_write(w);
      commit();
      if w.frame > taken then taken := w.frame; end;
    else
      record_drop(w.frame, w.lost);
    end;
    in_state := IDLE;
    undefine header;
    undefine left;
  end;
end;

-- Reads are issued only against free space in the read FIFO, so read data never wait.
rule "manager issues read"
  !in_reset[SCLK] & ready > 0 & !inflight_valid & fifo_can_push(read_fifo)
==>
begin
  inflight := queue[head];
  inflight_valid := true;
  if last_frame(inflight) > issued then issued := last_frame(inflight); end;
  undefine queue[head];
  head := (head + 1) % QWORDS;
  used := used - 1;
  ready := ready - 1;
end;

rule "manager read data"
  !in_reset[SCLK] & inflight_valid
==>
begin
  if !read_fifo.flushing then
    fifo_push(read_fifo, inflight);
  end;
  inflight_valid := false;
  undefine inflight;
end;

-- MATCHER RULES

rule "matcher reads"
  !in_reset[MCLK] & fifo_can_pop(read_fifo)
==>
var
  w : Word;
begin
  w := fifo_head(read_fifo);
  fifo_pop(read_fifo);

  if w.kind = HEAD | w.kind = RSTART then
    if rd_state = R_FRAME | rd_state = R_RUN then
      assert in_lossy(rd_word.frame, rd_word.frame) "frame cut without a reset";
    end;
    check_start(w);
    rd_word := w;
    if w.kind = HEAD then
      rd_state := R_FRAME;
      rd_left := w.count;
    else
      rd_state := R_RUN;
      undefine rd_left;
    end;

  elsif rd_state = R_SEEK then
    -- tail of a frame cut by a reset

  elsif rd_state = R_IDLE then
    error "word other than a frame start at a frame boundary";

  elsif rd_state = R_FRAME then
    assert w.frame = rd_word.frame "spliced frame";
    if w.kind = DATA then
      assert rd_left > 0 "data word beyond the header count";
      rd_left := rd_left - 1;
    else
      assert w.kind = TRAIL & rd_left = 0 "trailer out of place";
      assert w.lost = lost_of[w.frame] "trailer flags";
      expect := w.frame + 1;
      rd_state := R_IDLE;
      undefine rd_word;
      undefine rd_left;
    end;

  else
    assert w.kind = REND & w.frame = rd_word.frame & w.count = rd_word.count "spliced run";
    assert w.count > 0 "empty run";
    for f : FrameNum do
      if f >= w.frame & f < w.frame + w.count & lost_of[f] & !in_lossy(f, f) then
        assert w.lost "lost flag of a frame in a run dropped";
      end;
    end;
    expect := w.frame + w.count;
    rd_state := R_IDLE;
    undefine rd_word;
  end;
end;

-- RESETS

ruleset domain : Domain do
  rule "reset asserted"
    resets_left > 0 & !in_reset[WCLK] & !in_reset[SCLK] & !in_reset[MCLK]
  ==>
  begin
    resets_left := resets_left - 1;
    in_reset[domain] := true;
    switch domain
    case WCLK:
      lossy_low := taken + 1;
      if merger_inframe then merger_frame := merger_frame + 1; end;
      merger_inframe := false;
      undefine merger_left;
      fifo_flush(frame_fifo);
    case SCLK:
      lossy_low := expect;
      reset_manager();
      fifo_flush(frame_fifo);
      fifo_flush(read_fifo);
    case MCLK:
      lossy_low := expect;
      rd_state := R_SEEK;
      undefine rd_word;
      undefine rd_left;
      fifo_flush(read_fifo);
    end;
  end;
end;

ruleset skip : 0..1 do
  rule "wclk reset released"
    in_reset[WCLK]
  ==>
  begin
    in_reset[WCLK] := false;
    frame_fifo.flushing := false;
    merger_frame := merger_frame + skip;
    lossy_high := merger_frame - 1;
  end;
end;

rule "sclk reset released"
  in_reset[SCLK]
==>
begin
  in_reset[SCLK] := false;
  frame_fifo.flushing := false;
  read_fifo.flushing := false;
  if merger_inframe then lossy_high := merger_frame; else lossy_high := merger_frame - 1; end;
end;

rule "mclk reset released"
  in_reset[MCLK]
==>
begin
  in_reset[MCLK] := false;
  read_fifo.flushing := false;
  lossy_high := issued;
end;

-- START

startstate
begin
  merger_frame := 1;
  merger_inframe := false;
  undefine merger_left;

  undefine frame_fifo.entry;
  frame_fifo.rd := 0;
  frame_fifo.wr := 0;
  frame_fifo.flushing := false;
  undefine read_fifo.entry;
  read_fifo.rd := 0;
  read_fifo.wr := 0;
  read_fifo.flushing := false;

  reset_manager();
  in_state := IDLE;

  rd_state := R_IDLE;
  undefine rd_word;
  undefine rd_left;

  for d : Domain do in_reset[d] := false; end;
  resets_left := RESETS;

  for f : FrameNum do lost_of[f] := false; end;
  expect := 1;
  taken := 0;
  issued := 0;
  lossy_low := 1;
  lossy_high := 0;
end;

-- PROPERTIES

invariant "reserve kept"
  in_state = STORE | run_open | free_words() >= RESERVE;

invariant "frame fits"
  in_state != STORE | free_words() >= left + 1 + (run_open ? 0 : RESERVE);

invariant "committed words only"
  ready <= used;

invariant "every frame reported"
  !(merger_frame > FRAMES & !merger_inframe & fifo_count(frame_fifo) = 0
    & in_state != STORE & in_state != DROP & !run_open & used = 0 & !inflight_valid
    & fifo_count(read_fifo) = 0 & !in_reset[WCLK] & !in_reset[SCLK] & !in_reset[MCLK])
  | in_lossy(expect, FRAMES);

-- A frame cut by a wclk reset waits in the manager for the next header,
-- which the real merger sends within a frame period.
liveness "drains"
  merger_frame > FRAMES & !merger_inframe & fifo_count(frame_fifo) = 0
  & ready = 0 & !inflight_valid & fifo_count(read_fifo) = 0
  & ((in_state != STORE & in_state != DROP & !run_open & used = 0)
     | ((in_state = STORE | in_state = DROP) & in_lossy(header.frame, header.frame)));
