-- Ingress buffer read and merge pick, cycle by cycle on clk_core

const
  STAGE_DEPTH: 1;
  QUEUE_SIZE: 2;
  MAX_FRAME: 2;
  BURST_MAX: 2;
  OTHER_FRAME: 1;
  OTHER_QUEUES: 1;

  -- stimulus switches
  RESET_ABORT: false;
  HOLD_ON: false;
  LIVENESS_ON: false;

  -- rule switches, true as designed
  WAIT_POINTER_UPDATE: true;
  GRANT_AFTER_ENDING: true;
  READ_COUNTS_AS_READ: true;
  YIELD_ON: true;
  END_WORD_REGISTER: true;

type
  port_t: 0..1;
  queue_t: 0..1;
  id_t: 0..1;
  slot_t: 0..QUEUE_SIZE - 1;
  stage_t: 0..STAGE_DEPTH - 1;
  tag_t: enum { T_BODY, T_END, T_ERR, T_PART };
  word_t: record
    id: id_t;
    sop: boolean;
    last: boolean;
    tag: tag_t;
  end;
  entry_t: record
    q: queue_t;
    word: word_t;
  end;
  queue_state_t: record
    word: array [slot_t] of word_t;
    head: slot_t;
    count: 0..QUEUE_SIZE;
  end;
  write_act_t: enum { W_IDLE, W_SOP, W_SOP_END, W_BODY, W_END, W_ABORT, W_RESTART };
  step_t: enum { S_WRITE0, S_MERGE, S_CLOCK };

var
  step: step_t;
  phase: 0..3;

  -- inputs of the cycle
  write_act: array [port_t] of write_act_t;
  write_q: array [port_t] of queue_t;
  pick_on: boolean;
  pick_port: port_t;
  pick_q: queue_t;
  hold_in: array [port_t] of boolean;

  -- writer side of each port
  open: array [port_t] of boolean;
  open_q: array [port_t] of queue_t;
  open_len: array [port_t] of 0..MAX_FRAME;
  discard: array [port_t] of boolean;
  next_id: array [port_t] of array [queue_t] of id_t;
  stage: array [port_t] of array [stage_t] of entry_t;
  stage_count: array [port_t] of 0..STAGE_DEPTH;
  end_word: array [port_t] of boolean;
  end_q: array [port_t] of queue_t;
  end_data: array [port_t] of word_t;

  -- queues and eligibility registers
  queue: array [port_t] of array [queue_t] of queue_state_t;
  eligible: array [port_t] of array [queue_t] of boolean;
  first: array [port_t] of array [queue_t] of boolean;

  -- read side of each port
  burst_on: array [port_t] of boolean;
  burst_q: array [port_t] of queue_t;
  burst_words: array [port_t] of 0..BURST_MAX;
  rd: array [port_t] of boolean;
  rd_last: array [port_t] of boolean;
  hold: array [port_t] of boolean;
  ret_valid: array [port_t] of boolean;
  ret_q: array [port_t] of queue_t;
  ret_word: array [port_t] of word_t;

  -- merge
  grant: boolean;
  grant_port: port_t;
  grant_q: queue_t;
  picked_last: boolean;
  in_flight: array [port_t] of array [queue_t] of boolean;

  -- scoreboard at the merge output
  expect_id: array [port_t] of array [queue_t] of id_t;
  out_open: array [port_t] of array [queue_t] of boolean;

function slot(p: port_t; q: queue_t; k: 0..QUEUE_SIZE): slot_t;
begin
  return (queue[p][q].head + k) % QUEUE_SIZE;
end;

function staged(p: port_t; q: queue_t): 0..STAGE_DEPTH + 1;
var
  n: 0..STAGE_DEPTH + 1;
begin
  n := 0;
  for i: stage_t do
    if i < stage_count[p] then
      if stage[p][i].q = q then
        n := n + 1;
      end;
    end;
  end;
  if end_word[p] then
    if end_q[p] = q then
      n := n + 1;
    end;
  end;
  return n;
end;

function room(p: port_t; q: queue_t): boolean;
begin
  return queue[p][q].count + staged(p, q) < QUEUE_SIZE;
end;

function holds_end(p: port_t; q: queue_t): boolean;
begin
  for k: slot_t do
    if k < queue[p][q].count then
      if queue[p][q].word[slot(p, q, k)].tag != T_BODY then
        return true;
      end;
    end;
  end;
  return false;
end;

function running(p: port_t): boolean;
begin
  return burst_on[p] & !(rd[p] & rd_last[p]);
end;

procedure push(p: port_t; q: queue_t; w: word_t);
begin
  assert stage_count[p] < STAGE_DEPTH "write staging overflow";
  stage[p][stage_count[p]].q := q;
  stage[p][stage_count[p]].word := w;
  stage_count[p] := stage_count[p] + 1;
end;

-- abort the open frame of port p
procedure abort(p: port_t);
var
  q: queue_t;
  done: boolean;
  k: slot_t;
  w: word_t;
begin
  q := open_q[p];
  done := false;

  -- last word still staged
  for i: stage_t do
    if !done & i < stage_count[p] then
      if stage[p][stage_count[p] - 1 - i].q = q then
        stage[p][stage_count[p] - 1 - i].word.tag := T_ERR;
        done := true;
      end;
    end;
  end;

  -- last word stored and unread
  if !done & staged(p, q) = 0 & queue[p][q].count > 0 then
    k := slot(p, q, queue[p][q].count - 1);
    queue[p][q].word[k].tag := T_ERR;
    done := true;
  end;

  -- read in this very cycle: the retag would come too late
  if !done & !READ_COUNTS_AS_READ & ret_valid[p] then
    if ret_q[p] = q & staged(p, q) = 0 & queue[p][q].count = 0 then
      done := true;
    end;
  end;

  -- already read: one-byte end word
  if !done & open_len[p] > 0 then
    w.id := next_id[p][q];
    w.sop := false;
    w.last := false;
    w.tag := T_PART;
    next_id[p][q] := (next_id[p][q] + 1) % 2;
    if END_WORD_REGISTER then
      assert !end_word[p] "second end word pending";
      end_word[p] := true;
      end_q[p] := q;
      end_data[p] := w;
    else
      push(p, q, w);
    end;
  end;

  open[p] := false;
  undefine open_q[p];
  open_len[p] := 0;
end;

-- one word from port receive into the write staging
procedure capture(p: port_t);
var
  q: queue_t;
  w: word_t;
  act: write_act_t;
begin
  act := write_act[p];
  if act = W_IDLE then
    return;
  end;
  if act = W_ABORT | act = W_RESTART then
    abort(p);
    discard[p] := true;
    if act = W_ABORT then
      return;
    end;
  end;
  if act = W_SOP | act = W_SOP_END | act = W_RESTART then
    discard[p] := false;
    q := write_q[p];
  elsif discard[p] then
    return;
  else
    q := open_q[p];
  end;

  if !room(p, q) then
    -- region overflow
    if act != W_SOP & act != W_SOP_END & act != W_RESTART then
      abort(p);
    end;
    discard[p] := act != W_SOP_END & act != W_END;
    return;
  end;

  w.id := (p = 0 ? next_id[p][q] : 0);
  w.sop := act = W_SOP | act = W_SOP_END | act = W_RESTART;
  w.last := act = W_SOP_END | act = W_END;
  w.tag := (w.last ? T_END : T_BODY);
  if p = 0 then
    next_id[p][q] := (next_id[p][q] + 1) % 2;
  end;
  push(p, q, w);
  if w.last then
    open[p] := false;
    undefine open_q[p];
    open_len[p] := 0;
  else
    open[p] := true;
    open_q[p] := q;
    open_len[p] := open_len[p] + 1;
  end;
end;

-- one word at the merge's 4:1 select
procedure deliver(p: port_t);
var
  q: queue_t;
  w: word_t;
begin
  q := ret_q[p];
  w := ret_word[p];
  assert w.id = expect_id[p][q] "word lost, repeated or out of order";
  if p = 0 then
    expect_id[p][q] := (expect_id[p][q] + 1) % 2;
  end;
  assert w.sop = !out_open[p][q] "sop wrong at the merge";
  if w.tag = T_END then
    assert w.last "frame cut short but marked good";
  end;
  if w.tag = T_BODY then
    assert !w.last "frame end lost";
  end;
  out_open[p][q] := w.tag = T_BODY;
end;

startstate
begin
  step := S_WRITE0;
  phase := 0;
  pick_on := false;
  undefine pick_port;
  undefine pick_q;
  for p: port_t do
    write_act[p] := W_IDLE;
    undefine write_q[p];
    hold_in[p] := false;
    open[p] := false;
    undefine open_q[p];
    open_len[p] := 0;
    discard[p] := false;
    undefine stage[p];
    stage_count[p] := 0;
    end_word[p] := false;
    undefine end_q[p];
    undefine end_data[p];
    burst_on[p] := false;
    undefine burst_q[p];
    burst_words[p] := 0;
    rd[p] := false;
    rd_last[p] := false;
    hold[p] := false;
    ret_valid[p] := false;
    undefine ret_q[p];
    undefine ret_word[p];
    for q: queue_t do
      next_id[p][q] := 0;
      undefine queue[p][q].word;
      queue[p][q].head := 0;
      queue[p][q].count := 0;
      eligible[p][q] := false;
      first[p][q] := false;
      in_flight[p][q] := false;
      expect_id[p][q] := 0;
      out_open[p][q] := false;
    end;
  end;
  grant := false;
  undefine grant_port;
  undefine grant_q;
  picked_last := false;
end;

-- port receive words, one every fourth cycle. Port 1 has shorter frames, no aborts and
-- no word numbers, since its data path is port 0's.
ruleset act0: write_act_t; q0: queue_t; act1: write_act_t; q1: queue_t do
rule "write"
  step = S_WRITE0
  & (act0 = W_IDLE & q0 = 0
     | (act0 = W_SOP | act0 = W_SOP_END) & !open[0]
     | act0 = W_RESTART & open[0]
     | (act0 = W_BODY | act0 = W_END | act0 = W_ABORT & RESET_ABORT) & q0 = 0 & open[0]
         & (act0 != W_BODY | open_len[0] < MAX_FRAME - 1))
  & (act1 = W_IDLE & q1 = 0
     | act1 = W_SOP_END & !open[1] & q1 < OTHER_QUEUES
     | act1 = W_SOP & !open[1] & q1 < OTHER_QUEUES & OTHER_FRAME > 1
     | (act1 = W_BODY | act1 = W_END) & q1 = 0 & open[1]
         & (act1 != W_BODY | open_len[1] < OTHER_FRAME - 1))
==>
begin
  write_act[0] := act0;
  write_act[1] := act1;
  if act0 = W_SOP | act0 = W_SOP_END | act0 = W_RESTART then
    write_q[0] := q0;
  end;
  if act1 = W_SOP | act1 = W_SOP_END then
    write_q[1] := q1;
  end;
  step := S_MERGE;
end;
end;

-- merge: pick (every second cycle at most) and backpressure
ruleset on: boolean; p: port_t; q: queue_t; h: boolean do
rule "merge"
  step = S_MERGE
  & (HOLD_ON | !h)
  & (!on & p = 0 & q = 0
     | on & !picked_last & !grant
       & (!in_flight[p][q] | !WAIT_POINTER_UPDATE)
       & !running(p)
       & (GRANT_AFTER_ENDING -> !running(1 - p))
       & (eligible[p][q]
          | first[p][q]
            & !exists pp: port_t do exists qq: queue_t do
                 eligible[pp][qq] & (!in_flight[pp][qq] | !WAIT_POINTER_UPDATE)
               end end))
==>
begin
  pick_on := on;
  if on then
    pick_port := p;
    pick_q := q;
  else
    undefine pick_port;
    undefine pick_q;
  end;
  -- the merge holds every port alike
  hold_in[0] := h;
  hold_in[1] := h;
  step := S_CLOCK;
end;
end;

rule "clock"
  step = S_CLOCK
==>
var
  k: slot_t;
  w: word_t;
  n: 0..QUEUE_SIZE;
  next_phase: 0..3;
  yield: boolean;
begin
  -- merge select of last cycle's reads
  assert !(ret_valid[0] & ret_valid[1]) "two ports return a word in one cycle";
  for p: port_t do
    if ret_valid[p] then
      deliver(p);
    end;
    ret_valid[p] := false;
    undefine ret_q[p];
    undefine ret_word[p];
  end;

  -- one memory access per port
  for p: port_t do
    if rd[p] then
      assert burst_on[p] "read outside a burst";
      assert queue[p][burst_q[p]].count > 0 "read of a word never written";
      k := queue[p][burst_q[p]].head;
      ret_valid[p] := true;
      ret_q[p] := burst_q[p];
      ret_word[p] := queue[p][burst_q[p]].word[k];
      undefine queue[p][burst_q[p]].word[k];
      queue[p][burst_q[p]].head := slot(p, burst_q[p], 1);
      queue[p][burst_q[p]].count := queue[p][burst_q[p]].count - 1;
      burst_words[p] := burst_words[p] + 1;
      if ret_word[p].tag != T_BODY then
        assert rd_last[p] "burst runs past a frame end";
      end;
    elsif end_word[p] then
      n := queue[p][end_q[p]].count;
      assert n < QUEUE_SIZE "end word without room";
      queue[p][end_q[p]].word[slot(p, end_q[p], n)] := end_data[p];
      queue[p][end_q[p]].count := n + 1;
      end_word[p] := false;
      undefine end_q[p];
      undefine end_data[p];
    elsif stage_count[p] > 0 then
      n := queue[p][stage[p][0].q].count;
      assert n < QUEUE_SIZE "staged write without room";
      queue[p][stage[p][0].q].word[slot(p, stage[p][0].q, n)] := stage[p][0].word;
      queue[p][stage[p][0].q].count := n + 1;
      for i: stage_t do
        if i + 1 < stage_count[p] then
          stage[p][i] := stage[p][i + 1];
        end;
      end;
      stage_count[p] := stage_count[p] - 1;
      undefine stage[p][stage_count[p]];
    end;
  end;

  -- port receive words into the staging
  for p: port_t do
    if phase = 0 then
      capture(p);
    end;
    write_act[p] := W_IDLE;
    undefine write_q[p];
  end;

  -- bursts that ended this cycle
  for p: port_t do
    if rd[p] & rd_last[p] then
      if WAIT_POINTER_UPDATE then
        in_flight[p][burst_q[p]] := false;
      end;
      burst_on[p] := false;
      undefine burst_q[p];
      burst_words[p] := 0;
    end;
  end;

  -- grant from last cycle's pick
  if grant then
    assert !burst_on[grant_port] "grant to a port whose burst runs";
    assert queue[grant_port][grant_q].count > 0 "grant of a queue with no word";
    burst_on[grant_port] := true;
    burst_q[grant_port] := grant_q;
    burst_words[grant_port] := 0;
  end;
  grant := pick_on;
  if pick_on then
    grant_port := pick_port;
    grant_q := pick_q;
    in_flight[pick_port][pick_q] := true;
  else
    undefine grant_port;
    undefine grant_q;
  end;
  picked_last := pick_on;

  -- next cycle's read, decided one cycle ahead
  next_phase := (phase + 1) % 2;
  for p: port_t do
    hold[p] := hold_in[p];
    yield := end_word[p]
             | YIELD_ON & next_phase = 0 & stage_count[p] = STAGE_DEPTH;
    rd[p] := false;
    rd_last[p] := false;
    if burst_on[p] & !hold[p] & !yield then
      n := queue[p][burst_q[p]].count;
      if n > 0 then
        w := queue[p][burst_q[p]].word[queue[p][burst_q[p]].head];
        rd[p] := true;
        rd_last[p] := w.tag != T_BODY | burst_words[p] + 1 = BURST_MAX | n = 1;
      end;
    end;
  end;

  -- eligibility registers
  for p: port_t do
    for q: queue_t do
      eligible[p][q] := holds_end(p, q) | queue[p][q].count >= BURST_MAX;
      first[p][q] := queue[p][q].count > 0;
    end;
  end;
  for p: port_t do
    hold_in[p] := false;
  end;

  -- idle queues: both ends must agree on the next word
  for p: port_t do
    for q: queue_t do
      if queue[p][q].count = 0 & staged(p, q) = 0 & !(open[p] & open_q[p] = q)
         & !(ret_valid[p] & ret_q[p] = q) & !out_open[p][q] then
        assert next_id[p][q] = expect_id[p][q] "word lost";
        next_id[p][q] := 0;
        expect_id[p][q] := 0;
      end;
    end;
  end;
  pick_on := false;
  undefine pick_port;
  undefine pick_q;
  phase := next_phase;
  step := (next_phase = 0 ? S_WRITE0 : S_MERGE);
end;

liveness "stored words leave" !LIVENESS_ON | forall p: port_t do forall q: queue_t do
  queue[p][q].count = 0 end end;
