-- Flow-control messages of one port with two channels, in port cycles

const
  -- region sizes and levels, words
  IN_SIZE: 5;
  IN_HIGH: 1;
  IN_LOW: 1;
  IN_HEADROOM: 4;
  EG_SIZE: 4;
  EG_XOFF: 2;
  EG_XON: 2;
  EG_HEADROOM: 1;
  -- words that the egress rule adds to the largest frame for the frame count delay
  EG_COUNT_WORDS: 1;

  -- frames and bursts, words
  MAX_FRAME: 2;
  BURST_MAX: 2;
  PARTNER_BURST: 1;

  -- times, port cycles
  PAUSE_TIME: 6;
  REFRESH_TIME: 2;
  PAUSE_RX: 2;
  PFC_LEN: 1;
  MAC_DELAY: 1;
  CAL_DELAY: 1;
  EG_COUNT_DELAY: 1;

  -- stimulus switches
  BAD_SOP: false;
  IN_CHANNELS: 1;
  MAC_STALL: false;
  MAC_PFC: true;
  INGRESS: true;
  EGRESS: false;

  -- rule switches, true as designed
  REFRESH_ON: true;
  XOFF_FROM_FILL: true;
  RELEASE_ON: true;

type
  ch_t: 0..1;
  fid_t: 0..1;
  tag_t: enum { T_BODY, T_END, T_ERR };
  word_t: record
    fid: fid_t;
    last: boolean;
    tag: tag_t;
  end;

  in_idx_t: 0..IN_SIZE - 1;
  in_region_t: record
    word: array [in_idx_t] of word_t;
    head: in_idx_t;
    fill: 0..IN_SIZE;
  end;

  eg_idx_t: 0..EG_SIZE - 1;
  eg_region_t: record
    word: array [eg_idx_t] of word_t;
    head: eg_idx_t;
    fill: 0..EG_SIZE;
    open: 0..MAX_FRAME;
    frames: 0..EG_SIZE;
    discard: boolean;
    -- end words not yet in frames
    ends: array [0..EG_COUNT_DELAY] of boolean;
  end;

  -- receiver's view of one channel
  score_t: record
    open: boolean;
    fid: fid_t;
  end;

  pfc_t: enum { P_OFF, P_XOFF_DUE, P_ON, P_XON_DUE };
  tx_mode_t: enum { TX_IDLE, TX_DATA, TX_PFC, TX_FILL };
  phase_t: enum { PH_MAC, PH_MERGE, PH_PARTNER, PH_TX };
  flags_t: array [ch_t] of boolean;
  wire_t: record
    valid: boolean;
    xoff: flags_t;
    xon: flags_t;
  end;

  -- choices of one step
  mac_act_t: enum { M_IDLE, M_START1, M_START2, M_NEXT, M_PFC_PAUSE, M_PFC_RESUME };
  partner_act_t: enum { A_IDLE, A_START1, A_START2, A_NEXT };
  merge_act_t: enum { R_IDLE, R_READ };

var
  phase: phase_t;

  -- MAC sending to port receive
  mac_open: boolean;
  mac_ch: ch_t;
  mac_left: 0..MAX_FRAME - 1;
  mac_fid: array [ch_t] of fid_t;
  mac_pause: array [ch_t] of 0..PAUSE_TIME;
  mac_wire: array [1..MAC_DELAY] of wire_t;
  mac_stalled: boolean;

  -- ingress buffer
  in_region: array [ch_t] of in_region_t;
  in_open: boolean;
  in_open_ch: ch_t;
  in_open_words: 0..MAX_FRAME;
  in_discard: boolean;
  pfc_request: flags_t;

  -- merge and Interlaken partner receiving
  burst_on: boolean;
  burst_ch: ch_t;
  burst_words: 0..BURST_MAX;
  score_in: array [ch_t] of score_t;

  -- Interlaken partner sending, egress buffer
  partner_open: array [ch_t] of boolean;
  partner_left: array [ch_t] of 0..MAX_FRAME - 1;
  partner_cur: array [ch_t] of fid_t;
  partner_fid: array [ch_t] of fid_t;
  partner_burst: 0..PARTNER_BURST;
  partner_last: ch_t;
  eg_region: array [ch_t] of eg_region_t;
  cal_tx: flags_t;
  cal_wire: array [1..CAL_DELAY] of flags_t;

  -- port transmit and the MAC receiving
  tx_mode: tx_mode_t;
  tx_ch: ch_t;
  tx_pfc_word: 0..PFC_LEN - 1;
  tx_fill_left: 1..MAX_FRAME - 1;
  tx_frame: wire_t;
  pfc_state: array [ch_t] of pfc_t;
  refresh: array [ch_t] of 0..REFRESH_TIME;
  paused: array [ch_t] of 0..PAUSE_RX;
  pfc_in: wire_t;
  score_eg: array [ch_t] of score_t;

function lossless(c: ch_t): boolean;
begin
  return c = 0;
end;

function in_rule_kept(): boolean;
begin
  return IN_SIZE >= IN_HIGH + IN_HEADROOM;
end;

-- A frame longer than the XOFF level is completed after the release, and XOFF sets only
-- once the frame is counted, so the region needs room for the larger of the XOFF level and
-- the frame with the words sent while it is counted, plus the words sent while the XOFF
-- travels.
function eg_rule_kept(): boolean;
begin
  return EG_SIZE >= EG_XOFF + EG_HEADROOM & EG_SIZE >= MAX_FRAME + EG_COUNT_WORDS + EG_HEADROOM;
end;

function in_slot(c: ch_t; k: 0..IN_SIZE): in_idx_t;
begin
  return (in_region[c].head + k) % IN_SIZE;
end;

function eg_slot(c: ch_t; k: 0..EG_SIZE): eg_idx_t;
begin
  return (eg_region[c].head + k) % EG_SIZE;
end;

procedure clear_wire(var w: wire_t);
begin
  w.valid := false;
  for c: ch_t do
    w.xoff[c] := false;
    w.xon[c] := false;
  end;
end;

-- receiver check of one word
procedure receive(var s: score_t; w: word_t);
begin
  if !s.open then
    s.open := true;
  end;
  assert w.fid = s.fid "frame out of order or lost";
  if w.tag = T_END then
    assert w.last "frame cut short but marked good";
  end;
  if w.tag = T_BODY then
    assert !w.last "frame end lost";
  end;
  if w.tag != T_BODY then
    s.open := false;
    s.fid := 1 - s.fid;
  end;
end;

-- ingress abort: end the open frame as bad
procedure in_abort();
var
  c: ch_t;
  k: in_idx_t;
begin
  c := in_open_ch;
  if in_open_words > 0 then
    if in_region[c].fill > 0 then
      -- the frame's last stored word is still unread
      k := in_slot(c, in_region[c].fill - 1);
      in_region[c].word[k].tag := T_ERR;
    else
      -- already sent: one-byte end word
      assert in_region[c].fill < IN_SIZE "no room for the end word";
      k := in_slot(c, 0);
      in_region[c].word[k].fid := 1 - mac_fid[c];
      in_region[c].word[k].last := false;
      in_region[c].word[k].tag := T_ERR;
      in_region[c].fill := 1;
    end;
  end;
  in_open := false;
  undefine in_open_ch;
  in_open_words := 0;
end;

-- one MAC word into the ingress buffer
procedure in_write(c: ch_t; sop: boolean; last: boolean);
var
  k: in_idx_t;
begin
  if sop & in_open then
    in_abort();
  end;
  if sop then
    in_discard := false;
  end;
  if in_discard then
    return;
  end;

  if in_region[c].fill = IN_SIZE then
    -- region full
    assert !(lossless(c) & in_rule_kept()) "loss on a lossless ingress channel";
    if !sop then
      in_abort();
    end;
    in_discard := !last;
    return;
  end;

  k := in_slot(c, in_region[c].fill);
  in_region[c].word[k].fid := (sop ? mac_fid[c] : 1 - mac_fid[c]);
  in_region[c].word[k].last := last;
  in_region[c].word[k].tag := (last ? T_END : T_BODY);
  in_region[c].fill := in_region[c].fill + 1;
  if sop then
    mac_fid[c] := 1 - mac_fid[c];
  end;
  if last then
    in_open := false;
    undefine in_open_ch;
    in_open_words := 0;
  else
    in_open := true;
    in_open_ch := c;
    in_open_words := in_open_words + 1;
  end;
end;

-- one partner segment pair into the egress buffer
procedure eg_write(c: ch_t; sop: boolean; last: boolean);
var
  k: eg_idx_t;
begin
  if sop then
    assert eg_region[c].open = 0 "partner sop inside an open frame";
    eg_region[c].discard := false;
  end;
  if eg_region[c].discard then
    return;
  end;

  if eg_region[c].fill = EG_SIZE then
    -- region full: drop the frame whole
    assert !eg_rule_kept() "loss on an egress channel that keeps the calendar";
    eg_region[c].fill := eg_region[c].fill - eg_region[c].open;
    for i: eg_idx_t do
      if i >= eg_region[c].fill then
        undefine eg_region[c].word[eg_slot(c, i)];
      end;
    end;
    eg_region[c].open := 0;
    eg_region[c].discard := !last;
    partner_fid[c] := partner_cur[c];
    return;
  end;

  k := eg_slot(c, eg_region[c].fill);
  eg_region[c].word[k].fid := partner_cur[c];
  eg_region[c].word[k].last := last;
  eg_region[c].word[k].tag := (last ? T_END : T_BODY);
  eg_region[c].fill := eg_region[c].fill + 1;
  if last then
    eg_region[c].open := 0;
    eg_region[c].ends[EG_COUNT_DELAY] := true;
  else
    eg_region[c].open := eg_region[c].open + 1;
  end;
end;

-- PFC state of port transmit, sampled once a port cycle
procedure sample_pfc(c: ch_t);
begin
  switch pfc_state[c]
  case P_OFF:
    if pfc_request[c] then
      pfc_state[c] := P_XOFF_DUE;
    end;
  case P_XOFF_DUE:
    if !pfc_request[c] then
      -- never sent, so nothing to take back
      pfc_state[c] := P_OFF;
    end;
  case P_ON:
    if !pfc_request[c] then
      pfc_state[c] := P_XON_DUE;
      undefine refresh[c];
    elsif refresh[c] = 0 then
      if REFRESH_ON then
        pfc_state[c] := P_XOFF_DUE;
        undefine refresh[c];
      end;
    else
      refresh[c] := refresh[c] - 1;
    end;
  case P_XON_DUE:
    if pfc_request[c] then
      pfc_state[c] := P_XOFF_DUE;
    end;
  else
    error "unexpected PFC state";
  end;
end;

startstate
begin
  mac_open := false;
  undefine mac_ch;
  undefine mac_left;
  mac_stalled := false;
  for c: ch_t do
    mac_fid[c] := 0;
    mac_pause[c] := 0;
    in_region[c].head := 0;
    in_region[c].fill := 0;
    undefine in_region[c].word;
    pfc_request[c] := false;
    score_in[c].open := false;
    score_in[c].fid := 0;
    partner_open[c] := false;
    undefine partner_left[c];
    undefine partner_cur[c];
    partner_fid[c] := 0;
    eg_region[c].head := 0;
    eg_region[c].fill := 0;
    eg_region[c].open := 0;
    eg_region[c].frames := 0;
    eg_region[c].discard := false;
    undefine eg_region[c].word;
    for d: 0..EG_COUNT_DELAY do
      eg_region[c].ends[d] := false;
    end;
    cal_tx[c] := false;
    pfc_state[c] := P_OFF;
    undefine refresh[c];
    paused[c] := 0;
    score_eg[c].open := false;
    score_eg[c].fid := 0;
  end;
  for d: 1..MAC_DELAY do
    clear_wire(mac_wire[d]);
  end;
  for d: 1..CAL_DELAY do
    for c: ch_t do
      cal_wire[d][c] := false;
    end;
  end;
  in_open := false;
  undefine in_open_ch;
  in_open_words := 0;
  in_discard := false;
  burst_on := false;
  undefine burst_ch;
  burst_words := 0;
  partner_burst := 0;
  undefine partner_last;
  tx_mode := TX_IDLE;
  undefine tx_ch;
  undefine tx_pfc_word;
  undefine tx_fill_left;
  clear_wire(tx_frame);
  clear_wire(pfc_in);
  phase := PH_MAC;
end;

-- MAC: reaction to PFC frames, then one word or a PFC frame of its own
ruleset mac_act: mac_act_t; mac_c: ch_t; bad: boolean do
rule "MAC"
  phase = PH_MAC
  & (mac_act = M_IDLE & mac_c = 0 & !bad
     | (mac_act = M_START1 | mac_act = M_START2) & INGRESS & mac_c < IN_CHANNELS
         & mac_pause[mac_c] = 0
         & (!mac_open & !bad | mac_open & bad & BAD_SOP)
     | mac_act = M_NEXT & mac_open & mac_c = mac_ch & !bad
     | (mac_act = M_PFC_PAUSE | mac_act = M_PFC_RESUME) & MAC_PFC & EGRESS & !mac_open & !bad)
==>
var
  last: boolean;
begin
  if mac_wire[1].valid then
    for c: ch_t do
      if mac_wire[1].xoff[c] then
        mac_pause[c] := PAUSE_TIME;
      end;
      if mac_wire[1].xon[c] then
        mac_pause[c] := 0;
      end;
    end;
  end;
  for d: 1..MAC_DELAY do
    if d < MAC_DELAY then
      mac_wire[d] := mac_wire[d + 1];
    end;
  end;
  clear_wire(mac_wire[MAC_DELAY]);
  for c: ch_t do
    if mac_pause[c] > 0 then
      mac_pause[c] := mac_pause[c] - 1;
    end;
  end;

  switch mac_act
  case M_START1, M_START2:
    last := mac_act = M_START1;
    in_write(mac_c, true, last);
    mac_open := !last;
    if last then
      undefine mac_ch;
      undefine mac_left;
    else
      mac_ch := mac_c;
      mac_left := 1;
    end;
  case M_NEXT:
    in_write(mac_c, false, mac_left = 1);
    mac_left := mac_left - 1;
    if mac_left = 0 then
      mac_open := false;
      undefine mac_ch;
      undefine mac_left;
    end;
  case M_PFC_PAUSE, M_PFC_RESUME:
    pfc_in.valid := true;
    pfc_in.xoff[mac_c] := mac_act = M_PFC_PAUSE;
    pfc_in.xon[mac_c] := mac_act = M_PFC_RESUME;
  else
  end;
  phase := PH_MERGE;
end;
end;

-- merge: one read or none. A calendar XOFF from the partner only keeps a new burst
-- from starting, which an idle merge covers, so the calendar bits are left out.
ruleset read: merge_act_t; read_c: ch_t do
rule "merge"
  phase = PH_MERGE
  & (read = R_IDLE & read_c = 0
     | read = R_READ & burst_on & read_c = burst_ch
     | read = R_READ & !burst_on & in_region[read_c].fill > 0)
==>
var
  w: word_t;
begin
  if read = R_READ then
    if !burst_on then
      burst_on := true;
      burst_ch := read_c;
      burst_words := 0;
    end;
    w := in_region[read_c].word[in_region[read_c].head];
    undefine in_region[read_c].word[in_region[read_c].head];
    in_region[read_c].head := in_slot(read_c, 1);
    in_region[read_c].fill := in_region[read_c].fill - 1;
    burst_words := burst_words + 1;
    receive(score_in[read_c], w);
    if w.tag != T_BODY | burst_words = BURST_MAX | in_region[read_c].fill = 0 then
      burst_on := false;
      undefine burst_ch;
      burst_words := 0;
    end;
  end;
  phase := PH_PARTNER;
end;
end;

-- Interlaken partner: one word into the egress buffer
ruleset partner_act: partner_act_t; partner_c: ch_t do
rule "partner"
  phase = PH_PARTNER
  & (partner_act = A_IDLE & partner_c = 0
     | (partner_act = A_START1 | partner_act = A_START2) & EGRESS
         & !partner_open[partner_c] & !cal_wire[1][partner_c]
     | partner_act = A_NEXT & partner_open[partner_c]
         & (!cal_wire[1][partner_c]
            | partner_burst > 0 & partner_burst < PARTNER_BURST & partner_last = partner_c))
==>
var
  last: boolean;
begin
  switch partner_act
  case A_START1, A_START2:
    last := partner_act = A_START1;
    partner_cur[partner_c] := partner_fid[partner_c];
    partner_fid[partner_c] := 1 - partner_fid[partner_c];
    eg_write(partner_c, true, last);
    partner_open[partner_c] := !last;
    if !last then
      partner_left[partner_c] := 1;
    end;
  case A_NEXT:
    last := partner_left[partner_c] = 1;
    eg_write(partner_c, false, last);
    partner_left[partner_c] := partner_left[partner_c] - 1;
    if last then
      partner_open[partner_c] := false;
      undefine partner_left[partner_c];
    end;
  else
  end;

  -- burst tracking
  if partner_act = A_IDLE then
    partner_burst := 0;
    undefine partner_last;
  elsif partner_act = A_NEXT & partner_burst > 0 & partner_burst < PARTNER_BURST
        & partner_last = partner_c then
    partner_burst := partner_burst + 1;
  else
    partner_burst := 1;
    partner_last := partner_c;
  end;
  for c: ch_t do
    if !partner_open[c] then
      undefine partner_cur[c];
    end;
  end;
  phase := PH_TX;
end;
end;

-- port transmit: one word to the MAC, then the registered levels
ruleset ready: boolean; pick: ch_t; fill_len: 0..MAX_FRAME do
rule "port transmit"
  phase = PH_TX
  & (ready | MAC_STALL & !mac_stalled)
  & (pick = 0 | tx_mode = TX_IDLE & EGRESS)
  & (fill_len = 0 | tx_mode = TX_IDLE & !EGRESS)
==>
var
  w: word_t;
  k: eg_idx_t;
  due: boolean;
begin
  -- The egress buffer counts a frame once the end word's tag is written, which can be a port
  -- cycle after its fill counts the word, so the count here trails the fill by EG_COUNT_DELAY.
  for c: ch_t do
    if eg_region[c].ends[0] then
      eg_region[c].frames := eg_region[c].frames + 1;
    end;
    for d: 0..EG_COUNT_DELAY do
      if d < EG_COUNT_DELAY then
        eg_region[c].ends[d] := eg_region[c].ends[d + 1];
      end;
    end;
    eg_region[c].ends[EG_COUNT_DELAY] := false;
  end;

  -- PFC state and pause timers
  for c: ch_t do
    sample_pfc(c);
    if paused[c] > 0 then
      paused[c] := paused[c] - 1;
    end;
  end;
  if pfc_in.valid then
    for c: ch_t do
      if pfc_in.xoff[c] then
        paused[c] := PAUSE_RX;
      end;
      if pfc_in.xon[c] then
        paused[c] := 0;
      end;
    end;
    clear_wire(pfc_in);
  end;

  -- one word to the MAC
  mac_stalled := !ready;
  if ready then
    switch tx_mode
    case TX_PFC:
      if tx_pfc_word = PFC_LEN - 1 then
        mac_wire[MAC_DELAY] := tx_frame;
        clear_wire(tx_frame);
        tx_mode := TX_IDLE;
        undefine tx_pfc_word;
      else
        tx_pfc_word := tx_pfc_word + 1;
      end;
    case TX_FILL:
      -- data frame of a channel outside the model
      if tx_fill_left = 1 then
        tx_mode := TX_IDLE;
        undefine tx_fill_left;
      else
        tx_fill_left := tx_fill_left - 1;
      end;
    case TX_DATA:
      k := eg_region[tx_ch].head;
      w := eg_region[tx_ch].word[k];
      undefine eg_region[tx_ch].word[k];
      eg_region[tx_ch].head := eg_slot(tx_ch, 1);
      eg_region[tx_ch].fill := eg_region[tx_ch].fill - 1;
      receive(score_eg[tx_ch], w);
      if w.tag != T_BODY then
        eg_region[tx_ch].frames := eg_region[tx_ch].frames - 1;
        tx_mode := TX_IDLE;
        undefine tx_ch;
      end;
    case TX_IDLE:
      due := false;
      for c: ch_t do
        if pfc_state[c] = P_XOFF_DUE | pfc_state[c] = P_XON_DUE then
          due := true;
        end;
      end;
      if due then
        -- one PFC frame carries every class due
        tx_frame.valid := true;
        for c: ch_t do
          if pfc_state[c] = P_XOFF_DUE then
            tx_frame.xoff[c] := true;
            pfc_state[c] := P_ON;
            refresh[c] := REFRESH_TIME;
          elsif pfc_state[c] = P_XON_DUE then
            tx_frame.xon[c] := true;
            pfc_state[c] := P_OFF;
          end;
        end;
        if PFC_LEN = 1 then
          mac_wire[MAC_DELAY] := tx_frame;
          clear_wire(tx_frame);
        else
          tx_mode := TX_PFC;
          tx_pfc_word := 1;
        end;
      elsif fill_len > 1 then
        tx_mode := TX_FILL;
        tx_fill_left := fill_len - 1;
      elsif fill_len = 1 then
      elsif eg_region[pick].frames > 0 & paused[pick] = 0 then
        -- first word of a data frame
        k := eg_region[pick].head;
        w := eg_region[pick].word[k];
        undefine eg_region[pick].word[k];
        eg_region[pick].head := eg_slot(pick, 1);
        eg_region[pick].fill := eg_region[pick].fill - 1;
        receive(score_eg[pick], w);
        if w.tag != T_BODY then
          eg_region[pick].frames := eg_region[pick].frames - 1;
        else
          tx_mode := TX_DATA;
          tx_ch := pick;
        end;
      end;
    else
      error "unexpected transmit mode";
    end;
  end;

  -- registered levels: PFC request and calendar XOFF
  for c: ch_t do
    if lossless(c) then
      if in_region[c].fill >= IN_HIGH then
        pfc_request[c] := true;
      elsif in_region[c].fill < IN_LOW then
        pfc_request[c] := false;
      end;
    end;
  end;
  for d: 1..CAL_DELAY do
    if d < CAL_DELAY then
      cal_wire[d] := cal_wire[d + 1];
    end;
  end;
  cal_wire[CAL_DELAY] := cal_tx;
  for c: ch_t do
    if eg_region[c].frames = 0 & RELEASE_ON then
      -- nothing to send, so the partner must finish the open frame
      cal_tx[c] := false;
    elsif eg_region[c].fill >= EG_XOFF & XOFF_FROM_FILL then
      cal_tx[c] := true;
    elsif eg_region[c].fill < EG_XON then
      cal_tx[c] := false;
    end;
  end;

  -- idle channels: both ends must agree on the next frame
  for c: ch_t do
    if in_region[c].fill = 0 & !(in_open & in_open_ch = c) & !(mac_open & mac_ch = c)
       & !score_in[c].open then
      assert mac_fid[c] = score_in[c].fid "ingress frame lost";
      mac_fid[c] := 0;
      score_in[c].fid := 0;
    end;
    if eg_region[c].fill = 0 & !partner_open[c] & !score_eg[c].open then
      assert partner_fid[c] = score_eg[c].fid "egress frame lost";
      partner_fid[c] := 0;
      score_eg[c].fid := 0;
    end;
  end;
  phase := PH_MAC;
end;
end;

-- progress
liveness "ingress regions drain" in_region[0].fill = 0 & in_region[1].fill = 0;
liveness "egress regions drain" eg_region[0].fill = 0 & eg_region[1].fill = 0;
liveness "received frames end" !score_in[0].open & !score_in[1].open
                               & !score_eg[0].open & !score_eg[1].open;
