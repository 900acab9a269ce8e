const
  BUFFERS: 3;
  FRAMES: 3;                  -- frame numbers are kept modulo this
  CORE_DEPTH: 1;              -- core events in flight (one word in the crossing)
  OWED: 2;                    -- answers one core agent or the fence may be owed
  ANSWER_DEPTH: 2;
  LOSS_BUDGET: 1;             -- link losses in one run
  STALE_BUDGET: 1;            -- mask timeouts in one run
  RESET_BUDGET: 1;            -- memory-domain resets in one run
  DISPLAY_RESET_BUDGET: 1;
  CUT_LIMIT: 1;               -- ENDs in a row that find the frame not whole, FRAMES - 2 at most
  HAVE_DISPLAY: true;         -- false gives the luma channel

  -- RULE CHOICES
  -- The values below are the design. Each other value restores a rejected
  -- alternative, for which the run prints a counterexample.
  OPEN_NEWEST_ONLY: true;     -- OPEN matches only the newest complete buffer
  FREE_ON_END: true;          -- END frees the previous newest buffer when unheld
  FENCE_CLEAR: 2;             -- LOSS answers owed are forgotten: 0 never, 1 when the core sees a memory reset, 2 at the crossing reset
  DISPLAY_ABANDONS_CLAIM: true;
  WHOLE_FRAMES_ONLY: true;    -- END completes a buffer only when every row went in whole

type
  buffer_t: 0..BUFFERS-1;
  holder_t: 0..BUFFERS;       -- BUFFERS means none
  frame_t: 0..FRAMES-1;
  age_t: 0..2;

  buffer_state_t: enum { FREE, WRITING, COMPLETE };

  buffer_r: record
    state: buffer_state_t;
    frame: frame_t;
    valid: boolean;
    content: frame_t;         -- frame whose rows are stored, undefined while mixed
    age: age_t;               -- completions since this one, saturating
    behind: boolean;          -- older than a mask shown as refined
    preloss: boolean;         -- holds data from before the last loss
    wrapped: boolean;         -- its frame number has come round since BEGIN
  end;

  op_t: enum { OP_BEGIN, OP_ROWS, OP_END, OP_OPEN, OP_CLOSE, OP_LOSS, OP_STALE, OP_CLAIM };

  message_r: record
    op: op_t;
    frame: frame_t;
    flag: boolean;
  end;

  agent_t: enum { TO_WRITER, TO_READER, TO_LOSS };

  answer_r: record
    agent: agent_t;
    ok: boolean;
    frame: frame_t;
    valid: boolean;
  end;

  writer_phase_t: enum { W_IDLE, W_BEGUN, W_ROWS, W_DONE };
  reader_phase_t: enum { R_IDLE, R_WAIT, R_GOT, R_DONE };
  display_phase_t: enum { D_SHOW, D_WAIT };

var
  -- MANAGER
  buffers: array [buffer_t] of buffer_r;
  writer_buf: holder_t;
  reader_buf: holder_t;
  display_buf: holder_t;
  newest: holder_t;
  writer_cut: boolean;        -- the writer's buffer was left WRITING by an END

  -- CROSSINGS
  core_count: 0..CORE_DEPTH;
  core_queue: array [0..CORE_DEPTH-1] of message_r;
  answer_count: 0..ANSWER_DEPTH;
  answers: array [0..ANSWER_DEPTH-1] of answer_r;
  display_count: 0..1;
  display_message: message_r;
  display_answer_full: boolean;
  display_answer: answer_r;

  -- CORE AGENTS
  writer_lag: boolean;        -- the writer is still on the frame before the reader's
  writer_phase: writer_phase_t;
  writer_owed: 0..OWED;
  reader_phase: reader_phase_t;
  fence: 0..OWED;             -- LOSS answers still to come; answers before them are dropped
  core_notice: boolean;       -- a memory reset the core has not yet seen

  -- DISPLAY
  display_phase: display_phase_t;

  -- ENVIRONMENT
  losses_left: 0..LOSS_BUDGET;
  resets_left: 0..RESET_BUDGET;
  display_resets_left: 0..DISPLAY_RESET_BUDGET;
  stales_left: 0..STALE_BUDGET;
  cut_run: 0..CUT_LIMIT;      -- ENDs not whole since a buffer last completed or a loss

-- FRAME NUMBERS AND QUEUES

-- Frame numbers are stored relative to the reader's input frame, which is
-- always 0, so a new input frame moves every stored number back by one. This
-- keeps states that differ only by a frame offset from being counted apart.
function older(f: frame_t): frame_t;
begin
  return (f + FRAMES - 1) % FRAMES;
end;

procedure shift_frames();
begin
  for b: buffer_t do
    if !isundefined(buffers[b].frame) then
      if buffers[b].frame = 1 then
        buffers[b].wrapped := true;
      endif;
      buffers[b].frame := older(buffers[b].frame);
    endif;
    if !isundefined(buffers[b].content) then
      buffers[b].content := older(buffers[b].content);
    endif;
  endfor;
  for i: 0..CORE_DEPTH-1 do
    if !isundefined(core_queue[i].frame) then
      core_queue[i].frame := older(core_queue[i].frame);
    endif;
  endfor;
  for i: 0..ANSWER_DEPTH-1 do
    if !isundefined(answers[i].frame) then
      answers[i].frame := older(answers[i].frame);
    endif;
  endfor;
  if !isundefined(display_answer.frame) then
    display_answer.frame := older(display_answer.frame);
  endif;
end;

procedure make_free(b: buffer_t);
begin
  buffers[b].state := FREE;
  undefine buffers[b].frame;
  undefine buffers[b].valid;
  undefine buffers[b].content;
  undefine buffers[b].age;
  undefine buffers[b].behind;
  undefine buffers[b].preloss;
  undefine buffers[b].wrapped;
end;

function held(b: buffer_t): boolean;
begin
  return reader_buf = b | display_buf = b;
end;

-- retention: a complete buffer stays while held or newest
procedure release_unused(h: holder_t);
begin
  if h != BUFFERS then
    if buffers[h].state = COMPLETE & !held(h) & newest != h then
      make_free(h);
    endif;
  endif;
end;

procedure core_push(op: op_t; f: frame_t; flag: boolean);
begin
  assert core_count < CORE_DEPTH "core queue overflow";
  core_queue[core_count].op := op;
  core_queue[core_count].frame := f;
  core_queue[core_count].flag := flag;
  if op != OP_BEGIN & op != OP_ROWS & op != OP_OPEN then
    undefine core_queue[core_count].frame;
  endif;
  if op != OP_END then
    undefine core_queue[core_count].flag;
  endif;
  core_count := core_count + 1;
end;

procedure core_pop();
begin
  for i: 0..CORE_DEPTH-1 do
    if i < CORE_DEPTH - 1 then
      core_queue[i] := core_queue[i + 1];
    endif;
  endfor;
  undefine core_queue[CORE_DEPTH - 1];
  core_count := core_count - 1;
end;

procedure answer_push(agent: agent_t; ok: boolean; f: frame_t; valid: boolean);
begin
  assert answer_count < ANSWER_DEPTH "answer queue overflow";
  answers[answer_count].agent := agent;
  answers[answer_count].ok := ok;
  answers[answer_count].frame := f;
  answers[answer_count].valid := valid;
  if !ok then
    undefine answers[answer_count].frame;
    undefine answers[answer_count].valid;
  endif;
  answer_count := answer_count + 1;
end;

procedure answer_pop();
begin
  for i: 0..ANSWER_DEPTH-2 do
    answers[i] := answers[i + 1];
  endfor;
  undefine answers[ANSWER_DEPTH - 1];
  answer_count := answer_count - 1;
end;

-- the core drops its frame in flight and tells the manager
procedure core_loss();
begin
  core_push(OP_LOSS, 0, false);
  fence := fence + 1;
  writer_owed := 0;
  writer_phase := W_IDLE;
  writer_lag := false;
  reader_phase := R_IDLE;
  shift_frames();
end;

-- MANAGER COMMANDS

procedure do_begin(f: frame_t);
var chosen: holder_t;
begin
  -- a frame that its END found not whole is dropped here
  if writer_buf != BUFFERS then
    if !writer_cut then
      error "BEGIN before the END of the writer's frame";
    endif;
    make_free(writer_buf);
    writer_buf := BUFFERS;
    writer_cut := false;
  endif;

  chosen := BUFFERS;
  for b: buffer_t do
    if chosen = BUFFERS & buffers[b].state = FREE then
      chosen := b;
    endif;
  endfor;
  if chosen = BUFFERS then
    error "writer found no free buffer";
  endif;
  assert !held(chosen) "free buffer has a holder";
  buffers[chosen].state := WRITING;
  buffers[chosen].frame := f;
  buffers[chosen].behind := false;
  buffers[chosen].preloss := false;
  buffers[chosen].wrapped := false;
  writer_buf := chosen;
  answer_push(TO_WRITER, true, f, false);
end;

procedure do_rows(f: frame_t);
begin
  if writer_buf != BUFFERS then
    assert buffers[writer_buf].state = WRITING "rows written to a buffer not in WRITING";
    assert !held(writer_buf) "rows written to a buffer a reader holds";
    buffers[writer_buf].content := f;
  endif;
end;

procedure do_end(flag: boolean; whole: boolean);
var b: buffer_t; previous: holder_t;
begin
  if writer_buf != BUFFERS & !whole then
    undefine buffers[writer_buf].content;
    cut_run := cut_run + 1;
  endif;

  if writer_buf != BUFFERS & !whole & WHOLE_FRAMES_ONLY then
    writer_cut := true;
  elsif writer_buf != BUFFERS then
    b := writer_buf;
    for c: buffer_t do
      if c != b & buffers[c].state = COMPLETE & buffers[c].age < 2 then
        buffers[c].age := buffers[c].age + 1;
      endif;
    endfor;
    buffers[b].state := COMPLETE;
    buffers[b].valid := flag;
    buffers[b].age := 0;
    writer_buf := BUFFERS;
    writer_cut := false;
    if whole then
      cut_run := 0;
    endif;
    previous := newest;
    newest := b;
    if FREE_ON_END then
      release_unused(previous);
    endif;
  endif;
end;

procedure do_open(f: frame_t);
var chosen: holder_t;
begin
  if reader_buf != BUFFERS then
    error "OPEN while the reader holds a buffer";
  endif;
  chosen := BUFFERS;
  if OPEN_NEWEST_ONLY then
    if newest != BUFFERS then
      if buffers[newest].frame = f & buffers[newest].valid then
        chosen := newest;
      endif;
    endif;
  else
    for b: buffer_t do
      if chosen = BUFFERS & buffers[b].state = COMPLETE then
        if buffers[b].frame = f & buffers[b].valid then
          chosen := b;
        endif;
      endif;
    endfor;
  endif;
  if chosen = BUFFERS then
    answer_push(TO_READER, false, 0, false);
  else
    assert buffers[chosen].state = COMPLETE "reader opened a buffer not complete";
    assert buffers[chosen].content = f "reader opened a buffer holding another frame";
    assert !buffers[chosen].wrapped "reader opened a frame whose number has wrapped";
    for c: buffer_t do
      if buffers[c].state = COMPLETE then
        if buffers[c].frame = f then
          assert buffers[c].age >= buffers[chosen].age "reader opened an older frame of the same number";
        endif;
      endif;
    endfor;
    reader_buf := chosen;
    answer_push(TO_READER, true, buffers[chosen].frame, buffers[chosen].valid);
  endif;
end;

procedure do_reader_close();
var b: holder_t;
begin
  b := reader_buf;
  reader_buf := BUFFERS;
  release_unused(b);
end;

procedure do_loss();
var b: holder_t;
begin
  if writer_buf != BUFFERS then
    make_free(writer_buf);
    writer_buf := BUFFERS;
  endif;
  writer_cut := false;
  cut_run := 0;
  for c: buffer_t do
    if buffers[c].state = COMPLETE then
      buffers[c].valid := false;
      buffers[c].preloss := true;
    endif;
  endfor;
  b := reader_buf;
  reader_buf := BUFFERS;
  release_unused(b);
  answer_push(TO_LOSS, true, 0, false);
end;

procedure do_stale();
begin
  for c: buffer_t do
    if buffers[c].state = COMPLETE then
      buffers[c].valid := false;
    endif;
  endfor;
end;

procedure do_claim();
var b: holder_t;
begin
  b := display_buf;
  display_buf := BUFFERS;
  release_unused(b);
  display_answer_full := true;
  if newest = BUFFERS then
    display_answer.agent := TO_READER;
    display_answer.ok := false;
    undefine display_answer.frame;
    undefine display_answer.valid;
  else
    b := newest;
    assert buffers[b].state = COMPLETE "display claimed a buffer not complete";
    assert buffers[b].content = buffers[b].frame "display claimed a buffer holding another frame";
    if buffers[b].valid then
      assert !buffers[b].preloss "display shows a mask from before a loss";
      assert !buffers[b].behind "display shows a mask older than one it has shown";
      for c: buffer_t do
        if c != b & buffers[c].state = COMPLETE then
          if buffers[c].age > buffers[b].age then
            buffers[c].behind := true;
          endif;
        endif;
      endfor;
    endif;
    display_buf := b;
    display_answer.agent := TO_READER;
    display_answer.ok := true;
    display_answer.frame := buffers[b].frame;
    display_answer.valid := buffers[b].valid;
  endif;
end;

procedure do_display_close();
var b: holder_t;
begin
  b := display_buf;
  display_buf := BUFFERS;
  release_unused(b);
end;

-- START

startstate "power up"
begin
  for b: buffer_t do
    make_free(b);
  endfor;
  writer_buf := BUFFERS;
  reader_buf := BUFFERS;
  display_buf := BUFFERS;
  newest := BUFFERS;
  writer_cut := false;
  core_count := 0;
  for i: 0..CORE_DEPTH-1 do
    undefine core_queue[i];
  endfor;
  answer_count := 0;
  for i: 0..ANSWER_DEPTH-1 do
    undefine answers[i];
  endfor;
  display_count := 0;
  undefine display_message;
  display_answer_full := false;
  undefine display_answer;
  writer_lag := false;
  writer_phase := W_IDLE;
  writer_owed := 0;
  reader_phase := R_IDLE;
  fence := 0;
  core_notice := false;
  display_phase := D_SHOW;
  losses_left := LOSS_BUDGET;
  resets_left := RESET_BUDGET;
  display_resets_left := DISPLAY_RESET_BUDGET;
  stales_left := STALE_BUDGET;
  cut_run := 0;
end;

-- WRITER

rule "writer BEGIN"
  writer_phase = W_IDLE & !writer_lag & core_count < CORE_DEPTH & writer_owed < OWED
==>
begin
  core_push(OP_BEGIN, 0, false);
  writer_owed := writer_owed + 1;
  writer_phase := W_BEGUN;
end;

rule "writer rows"
  writer_phase = W_BEGUN & core_count < CORE_DEPTH
==>
begin
  if writer_lag then
    core_push(OP_ROWS, older(0), false);
  else
    core_push(OP_ROWS, 0, false);
  endif;
  writer_phase := W_ROWS;
end;

ruleset flag: boolean do
  rule "writer END"
    writer_phase = W_ROWS & core_count < CORE_DEPTH
  ==>
  begin
    core_push(OP_END, 0, flag);
    if writer_lag then
      writer_lag := false;
      writer_phase := W_IDLE;
    else
      writer_phase := W_DONE;
    endif;
  end;
endruleset;

-- READER

rule "reader OPEN"
  reader_phase = R_IDLE & core_count < CORE_DEPTH
==>
begin
  core_push(OP_OPEN, older(0), false);
  reader_phase := R_WAIT;
end;

rule "reader CLOSE"
  reader_phase = R_GOT & core_count < CORE_DEPTH
==>
begin
  core_push(OP_CLOSE, 0, false);
  reader_phase := R_DONE;
end;

-- the next input frame starts once the reader is done and the writer has begun
rule "input frame start"
  reader_phase = R_DONE & !writer_lag & writer_phase != W_IDLE
==>
begin
  shift_frames();
  reader_phase := R_IDLE;
  if writer_phase = W_DONE then
    writer_phase := W_IDLE;
  else
    writer_lag := true;
  endif;
end;

rule "core answer"
  answer_count > 0
==>
begin
  if fence > 0 then
    if answers[0].agent = TO_LOSS then
      fence := fence - 1;
    endif;
  elsif answers[0].agent = TO_WRITER then
    if writer_owed = 0 then
      error "writer answer not expected";
    endif;
    writer_owed := writer_owed - 1;
  elsif answers[0].agent = TO_READER then
    if reader_phase != R_WAIT then
      error "reader answer not expected";
    endif;
    if answers[0].ok then
      assert answers[0].frame = older(0) "reader got another frame";
      assert answers[0].valid "reader got an invalid buffer";
    endif;
    reader_phase := R_GOT;
  else
    error "LOSS answer without a fence";
  endif;
  answer_pop();
end;

-- CORE EVENTS

rule "link loss"
  losses_left > 0 & core_count < CORE_DEPTH & fence < OWED
==>
begin
  losses_left := losses_left - 1;
  core_loss();
end;

rule "mask timeout"
  stales_left > 0 & core_count < CORE_DEPTH
==>
begin
  stales_left := stales_left - 1;
  core_push(OP_STALE, 0, false);
end;

-- the memory reset is a loss for the core, seen a few cycles late
rule "core sees memory reset"
  core_notice & core_count < CORE_DEPTH
==>
begin
  core_notice := false;
  if FENCE_CLEAR = 1 then
    fence := 0;
  endif;
  if fence < OWED then
    core_loss();
  endif;
end;

-- DISPLAY

rule "display frame start"
  HAVE_DISPLAY & display_phase = D_SHOW & display_count = 0
==>
begin
  display_message.op := OP_CLAIM;
  undefine display_message.frame;
  undefine display_message.flag;
  display_count := 1;
  display_phase := D_WAIT;
end;

rule "display answer"
  display_answer_full
==>
begin
  if display_phase != D_WAIT then
    error "display answer not expected";
  endif;
  display_phase := D_SHOW;
  display_answer_full := false;
  undefine display_answer;
end;

rule "display reset"
  HAVE_DISPLAY & display_resets_left > 0
==>
begin
  display_resets_left := display_resets_left - 1;
  display_answer_full := false;
  undefine display_answer;
  display_phase := D_SHOW;
  display_message.op := OP_CLOSE;
  undefine display_message.frame;
  undefine display_message.flag;
  display_count := 1;
end;

-- MANAGER

rule "manager takes a core command"
  core_count > 0 & answer_count < ANSWER_DEPTH & core_queue[0].op != OP_END
==>
var message: message_r;
begin
  message := core_queue[0];
  core_pop();
  switch message.op
  case OP_BEGIN: do_begin(message.frame);
  case OP_ROWS: do_rows(message.frame);
  case OP_OPEN: do_open(message.frame);
  case OP_CLOSE: do_reader_close();
  case OP_LOSS: do_loss();
  case OP_STALE: do_stale();
  else error "core command not expected";
  endswitch;
end;

-- The memory writer reports whether every row of the frame went in whole
-- since its BEGIN. A loss that cuts the last burst, or a frame that could not
-- be stored whole, gives an END that changes no buffer.
ruleset whole: boolean do
  rule "manager takes an END"
    core_count > 0 & answer_count < ANSWER_DEPTH & core_queue[0].op = OP_END
    & (whole | (writer_buf != BUFFERS & cut_run < CUT_LIMIT))
  ==>
  var flag: boolean;
  begin
    flag := core_queue[0].flag;
    core_pop();
    do_end(flag, whole);
  end;
endruleset;

rule "manager takes a display command"
  display_count > 0 & !display_answer_full
==>
begin
  switch display_message.op
  case OP_CLAIM: do_claim();
  case OP_CLOSE: do_display_close();
  else error "display command not expected";
  endswitch;
  display_count := 0;
  undefine display_message;
end;

-- Every buffer, holder, queue and answer is lost. The agents keep their own
-- view until they see the reset, except that the unit reset of the crossings
-- clears the count of LOSS answers owed, because none of them can arrive.
rule "memory reset"
  resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  for b: buffer_t do
    make_free(b);
  endfor;
  writer_buf := BUFFERS;
  reader_buf := BUFFERS;
  display_buf := BUFFERS;
  newest := BUFFERS;
  writer_cut := false;
  core_count := 0;
  for i: 0..CORE_DEPTH-1 do
    undefine core_queue[i];
  endfor;
  answer_count := 0;
  for i: 0..ANSWER_DEPTH-1 do
    undefine answers[i];
  endfor;
  display_count := 0;
  undefine display_message;
  display_answer_full := false;
  undefine display_answer;
  core_notice := true;
  cut_run := 0;
  if FENCE_CLEAR = 2 then
    fence := 0;
  endif;
  if DISPLAY_ABANDONS_CLAIM then
    display_phase := D_SHOW;
  endif;
end;

-- PROPERTIES

invariant "writer owns its buffer alone"
  forall b: buffer_t do
    (writer_buf = b -> buffers[b].state = WRITING & !held(b)) &
    (buffers[b].state = WRITING -> writer_buf = b)
  end;

invariant "held buffers are complete"
  forall b: buffer_t do
    held(b) -> buffers[b].state = COMPLETE
  end;

invariant "complete buffers hold their frame"
  forall b: buffer_t do
    buffers[b].state = COMPLETE -> (!isundefined(buffers[b].content) & buffers[b].content = buffers[b].frame)
  end;

invariant "newest is complete"
  newest != BUFFERS -> buffers[newest].state = COMPLETE;

invariant "no complete buffer is leaked"
  forall b: buffer_t do
    buffers[b].state = COMPLETE -> (held(b) | newest = b)
  end;

liveness "input frames keep starting"
  reader_phase = R_IDLE & writer_phase = W_IDLE & !writer_lag;

liveness "display claims are answered"
  display_phase = D_SHOW & display_count = 0;
