const
  POSITIONS: 2;
  VALUES: 3;
  CLEARED: 2;
  CREDITS: 2;
  TILE_STAGES: 3;
  TAGS: 4;
  STEPS: 2;

  -- rules of the record path, each checked to fail when changed
  EARLY_ISSUE: true;
  SET_WINS: true;
  WRITE_REGISTER: true;
  FORWARD_VALID: true;
  CREDIT_FLOW: true;
  WAIT_IDLE: true;
  HOLD_SETTLE: 2;
  RELEASE_LEAD: 0;

  -- rasterizer restricted to the sequence of review finding R4
  R4_ONLY: false;

type
  position_t: 0..POSITIONS - 1;
  value_t: 0..VALUES - 1;
  tag_t: 0..TAGS - 1;
  credit_t: 0..CREDITS;
  stage_t: 1..TILE_STAGES;
  slot_t: 0..CREDITS - 1;
  step_t: 0..STEPS;
  settle_t: 0..HOLD_SETTLE;
  script_t: 0..9;
  count_t: 0..TILE_STAGES + 4 + CREDITS;

  entry_t: record
    valid: boolean;
    pos: position_t;
  end;

  read_t: record
    valid: boolean;
    pos: position_t;
    tag: tag_t;
    data: value_t;
    expect: value_t;
  end;

  block_t: record
    valid: boolean;
    pos: position_t;
    rec: value_t;
    tag: tag_t;
  end;

  write_t: record
    valid: boolean;
    pos: position_t;
    rec: value_t;
  end;

  access_t: record
    read: boolean;
    write: boolean;
    pos: position_t;
    wdata: value_t;
    expect: value_t;
  end;

  gate_t: enum { GATE_INIT, GATE_IDLE, GATE_WAIT, GATE_RUN };

  state_t: record
    -- rasterizer port register and skid
    port: entry_t;
    skid: entry_t;

    -- issue stage
    sb: array [position_t] of boolean;
    credits: credit_t;
    top_credit: boolean;
    top_ready: boolean;

    -- sram read and top record register
    read: read_t;
    top_record: block_t;

    -- tile
    tile_in: block_t;
    count: 0..CREDITS;
    buffer: array [slot_t] of block_t;
    stage: array [stage_t] of block_t;
    tile_upd: block_t;
    tile_credit: boolean;
    tile_ready: boolean;

    -- top update register, write register, sram
    upd: block_t;
    upd_last: write_t;
    wr: write_t;
    sram: array [position_t] of value_t;

    -- quiesce gate and maintenance bus
    gate: gate_t;
    hold: boolean;
    hold_q: boolean;
    path_idle_q: boolean;
    settle: settle_t;
    step: step_t;
    ops_req: access_t;
    mnt_q: access_t;

    -- reference
    shadow: array [position_t] of value_t;
    next_tag: tag_t;
    ret_tag: tag_t;
    script: script_t;
  end;

var
  s: state_t;

procedure clear_entry(var e: entry_t);
begin
  e.valid := false;
  undefine e.pos;
end;

procedure clear_read(var r: read_t);
begin
  r.valid := false;
  undefine r.pos;
  undefine r.tag;
  undefine r.data;
  undefine r.expect;
end;

procedure clear_block(var b: block_t);
begin
  b.valid := false;
  undefine b.pos;
  undefine b.rec;
  undefine b.tag;
end;

procedure clear_write(var w: write_t);
begin
  w.valid := false;
  undefine w.pos;
  undefine w.rec;
end;

procedure clear_access(var a: access_t);
begin
  a.read := false;
  a.write := false;
  undefine a.pos;
  undefine a.wdata;
  undefine a.expect;
end;

function sb_any(st: state_t): boolean;
begin
  for p: position_t do
    if st.sb[p] then
      return true;
    end;
  end;
  return false;
end;

function in_flight(st: state_t): count_t;
var n: count_t;
begin
  n := st.count;
  if st.read.valid then n := n + 1; end;
  if st.top_record.valid then n := n + 1; end;
  if st.tile_in.valid then n := n + 1; end;
  for i: stage_t do
    if st.stage[i].valid then n := n + 1; end;
  end;
  if st.tile_upd.valid then n := n + 1; end;
  return n;
end;

function blocks_at(st: state_t; p: position_t): count_t;
var n: count_t;
begin
  n := 0;
  if st.read.valid & st.read.pos = p then n := n + 1; end;
  if st.top_record.valid & st.top_record.pos = p then n := n + 1; end;
  if st.tile_in.valid & st.tile_in.pos = p then n := n + 1; end;
  for i: slot_t do
    if i < st.count & st.buffer[i].pos = p then n := n + 1; end;
  end;
  for i: stage_t do
    if st.stage[i].valid & st.stage[i].pos = p then n := n + 1; end;
  end;
  if st.tile_upd.valid & st.tile_upd.pos = p then n := n + 1; end;
  return n;
end;

function holding_credit(st: state_t): count_t;
var n: count_t;
begin
  n := st.count;
  if st.read.valid then n := n + 1; end;
  if st.top_record.valid then n := n + 1; end;
  if st.tile_in.valid then n := n + 1; end;
  return n;
end;

-- registered into path_idle_q
function path_empty(st: state_t): boolean;
begin
  return !st.port.valid & !st.skid.valid & !sb_any(st) & !st.upd.valid
         & st.credits = CREDITS;
end;

function loop_empty(st: state_t): boolean;
begin
  return path_empty(st) & in_flight(st) = 0 & !st.top_credit & !st.tile_credit;
end;

function issue_ok(st: state_t): boolean;
begin
  if !st.port.valid then
    return false;
  end;
  if CREDIT_FLOW & st.credits = 0 then
    return false;
  end;
  if !CREDIT_FLOW & !st.top_ready then
    return false;
  end;
  if !st.sb[st.port.pos] then
    return true;
  end;
  -- the update to this position is in the tile's update register, so it
  -- enters the top update register at the edge this block issues
  return EARLY_ISSUE && st.tile_upd.valid && st.tile_upd.pos = st.port.pos;
end;

function upd_hit(st: state_t): boolean;
begin
  if FORWARD_VALID then
    return st.read.valid && st.upd.valid && st.upd.pos = st.read.pos;
  else
    return st.read.valid && st.upd_last.valid && st.upd_last.pos = st.read.pos;
  end;
end;

function wr_hit(st: state_t): boolean;
begin
  return WRITE_REGISTER && st.read.valid && st.wr.valid && st.wr.pos = st.read.pos;
end;

function r4_choice(k: script_t): 0..POSITIONS;
begin
  switch k
  case 0: return 0;
  case 1: return 1;
  case 8: return 0;
  else return POSITIONS;
  end;
end;

startstate "reset"
begin
  clear_entry(s.port);
  clear_entry(s.skid);
  for p: position_t do
    s.sb[p] := false;
    undefine s.sram[p];
    undefine s.shadow[p];
  end;
  s.credits := CREDITS;
  s.top_credit := false;
  s.top_ready := true;
  clear_read(s.read);
  clear_block(s.top_record);
  clear_block(s.tile_in);
  s.count := 0;
  for i: slot_t do
    clear_block(s.buffer[i]);
  end;
  for i: stage_t do
    clear_block(s.stage[i]);
  end;
  clear_block(s.tile_upd);
  s.tile_credit := false;
  s.tile_ready := true;
  clear_block(s.upd);
  clear_write(s.upd_last);
  clear_write(s.wr);
  s.gate := GATE_INIT;
  s.hold := true;
  s.hold_q := true;
  s.path_idle_q := true;
  s.settle := 0;
  s.step := 0;
  clear_access(s.ops_req);
  clear_access(s.mnt_q);
  s.next_tag := 0;
  s.ret_tag := 0;
  s.script := 0;
end;

-- one rule firing is one clock edge. The rasterizer offers nothing when rast
-- is POSITIONS, and kind is the maintenance request (0 none, 1 read, 2 write,
-- 3 read and write)
ruleset rast: 0..POSITIONS; stall: boolean; request: boolean;
        kind: 0..3; mpos: position_t; mval: value_t do
rule "clock"
  (rast = POSITIONS | (!s.skid.valid & !s.hold_q))
  & (!stall | s.count > 0 | s.tile_in.valid)
  & (!request | s.gate = GATE_IDLE)
  & ((s.gate = GATE_RUN & s.step < STEPS) | (kind = 0 & mpos = 0 & mval = 0))
  & (kind != 0 | mpos = 0)
  & (kind >= 2 | mval = 0)
  & (!R4_ONLY | (!stall & !request
                 & rast = (s.gate = GATE_IDLE & !s.hold_q ? r4_choice(s.script) : POSITIONS)))
==>
var
  o: state_t;
  issue: boolean;
  take: boolean;
  popped: boolean;
  incoming: entry_t;
  front: block_t;
  p: position_t;
  rec: value_t;
  n: 0..CREDITS;
begin
  o := s;

  -- rasterizer transfer
  take := rast < POSITIONS;
  if take then
    incoming.valid := true;
    incoming.pos := rast;
  else
    clear_entry(incoming);
  end;
  if R4_ONLY & o.gate = GATE_IDLE & !o.hold_q & o.script < 9 then
    s.script := o.script + 1;
  end;

  -- issue
  issue := issue_ok(o);
  if issue then
    if o.skid.valid then
      s.port := o.skid;
      clear_entry(s.skid);
    else
      s.port := incoming;
    end;
  elsif !o.port.valid then
    s.port := incoming;
  elsif take then
    s.skid := incoming;
  end;

  -- scoreboard
  if SET_WINS then
    if o.tile_upd.valid then
      assert o.sb[o.tile_upd.pos] "update returned for a position not in flight";
      s.sb[o.tile_upd.pos] := false;
    end;
    if issue then
      s.sb[o.port.pos] := true;
    end;
  else
    if issue then
      s.sb[o.port.pos] := true;
    end;
    if o.tile_upd.valid then
      assert o.sb[o.tile_upd.pos] "update returned for a position not in flight";
      s.sb[o.tile_upd.pos] := false;
    end;
  end;

  -- credits
  if CREDIT_FLOW then
    if issue then
      assert o.credits > 0 "block issued without a credit";
      s.credits := o.credits - 1;
    end;
    if o.top_credit then
      assert s.credits < CREDITS "credit returned above the buffer size";
      s.credits := s.credits + 1;
    end;
    s.top_credit := o.tile_credit;
  else
    s.top_ready := o.tile_ready;
  end;

  -- sram read address captured
  if issue then
    p := o.port.pos;
    s.read.valid := true;
    s.read.pos := p;
    s.read.tag := o.next_tag;
    s.read.data := o.sram[p];
    s.read.expect := o.shadow[p];
    s.shadow[p] := (o.shadow[p] + 1) % VALUES;
    s.next_tag := (o.next_tag + 1) % TAGS;
  else
    clear_read(s.read);
  end;

  -- top record register: update register, then write register, then sram
  if o.read.valid then
    if upd_hit(o) then
      if FORWARD_VALID then
        rec := o.upd.rec;
      else
        rec := o.upd_last.rec;
      end;
    elsif wr_hit(o) then
      rec := o.wr.rec;
    else
      rec := o.read.data;
    end;
    assert rec = o.read.expect "block did not see the previous update at its position";
    s.top_record.valid := true;
    s.top_record.pos := o.read.pos;
    s.top_record.rec := rec;
    s.top_record.tag := o.read.tag;
  else
    clear_block(s.top_record);
  end;

  -- tile input register and buffer
  s.tile_in := o.top_record;
  popped := false;
  clear_block(front);
  if !stall then
    if o.count > 0 then
      front := o.buffer[0];
      for i: slot_t do
        if i < CREDITS - 1 then
          s.buffer[i] := o.buffer[i + 1];
        else
          clear_block(s.buffer[i]);
        end;
      end;
      popped := true;
    elsif o.tile_in.valid then
      front := o.tile_in;
      popped := true;
    end;
  end;
  n := o.count;
  if popped & o.count > 0 then
    n := n - 1;
  end;
  if o.tile_in.valid & !(popped & o.count = 0) then
    if n < CREDITS then
      s.buffer[n] := o.tile_in;
      n := n + 1;
    else
      -- a block that meets a full buffer is lost
      assert !CREDIT_FLOW "tile input buffer overflow";
    end;
  end;
  s.count := n;
  if CREDIT_FLOW then
    s.tile_credit := popped;
  else
    s.tile_ready := n < CREDITS;
  end;

  -- tile stages and update register
  s.stage[1] := front;
  for i: stage_t do
    if i > 1 then
      s.stage[i] := o.stage[i - 1];
    end;
  end;
  s.tile_upd := o.stage[TILE_STAGES];
  if o.stage[TILE_STAGES].valid then
    s.tile_upd.rec := (o.stage[TILE_STAGES].rec + 1) % VALUES;
  end;

  -- top update register
  s.upd := o.tile_upd;
  if o.tile_upd.valid then
    assert o.tile_upd.tag = o.ret_tag "update returned out of block order";
    s.ret_tag := (o.ret_tag + 1) % TAGS;
    if !FORWARD_VALID then
      s.upd_last.valid := true;
      s.upd_last.pos := o.tile_upd.pos;
      s.upd_last.rec := o.tile_upd.rec;
    end;
  end;

  -- sram write and write register
  if o.upd.valid then
    s.sram[o.upd.pos] := o.upd.rec;
    s.wr.valid := true;
    s.wr.pos := o.upd.pos;
    s.wr.rec := o.upd.rec;
  else
    clear_write(s.wr);
  end;

  -- maintenance access at the sram
  if o.mnt_q.read | o.mnt_q.write then
    assert loop_empty(o) "maintenance access while the record path is busy";
  end;
  if o.mnt_q.read then
    assert !issue "sram read port taken by maintenance and a block";
    assert o.sram[o.mnt_q.pos] = o.mnt_q.expect "maintenance read returned a stale record";
  end;
  if o.mnt_q.write then
    assert !o.upd.valid "sram write port taken by maintenance and an update";
    s.sram[o.mnt_q.pos] := o.mnt_q.wdata;
  end;
  s.mnt_q := o.ops_req;

  -- record path registers
  s.hold_q := o.hold;
  s.path_idle_q := path_empty(o);

  -- quiesce gate and maintenance engine
  clear_access(s.ops_req);
  switch o.gate
  case GATE_INIT:
    if o.step < POSITIONS then
      s.ops_req.write := true;
      s.ops_req.pos := o.step;
      s.ops_req.wdata := CLEARED;
      s.shadow[o.step] := CLEARED;
      s.step := o.step + 1;
    else
      s.gate := GATE_IDLE;
      s.hold := false;
      s.step := 0;
    end;
  case GATE_IDLE:
    if request then
      s.hold := true;
      if WAIT_IDLE then
        s.gate := GATE_WAIT;
        s.settle := HOLD_SETTLE;
      else
        s.gate := GATE_RUN;
      end;
    end;
  case GATE_WAIT:
    if o.settle > 0 then
      s.settle := o.settle - 1;
    elsif o.path_idle_q then
      s.gate := GATE_RUN;
    end;
  case GATE_RUN:
    if o.step < STEPS then
      if kind = 1 | kind = 3 then
        s.ops_req.read := true;
        s.ops_req.pos := mpos;
        s.ops_req.expect := o.shadow[mpos];
      end;
      if kind >= 2 then
        s.ops_req.write := true;
        s.ops_req.pos := mpos;
        s.ops_req.wdata := mval;
        s.shadow[mpos] := mval;
      end;
      s.step := o.step + 1;
      if o.step + RELEASE_LEAD >= STEPS then
        s.hold := false;
      end;
    else
      s.gate := GATE_IDLE;
      s.hold := false;
      s.step := 0;
    end;
  end;
end;
end;

invariant "credits within the buffer size"
  !CREDIT_FLOW
  | s.credits + holding_credit(s) + (s.top_credit ? 1 : 0) + (s.tile_credit ? 1 : 0) = CREDITS;

invariant "no block lost or duplicated"
  in_flight(s) = (s.next_tag + TAGS - s.ret_tag) % TAGS;

invariant "one block per position in flight"
  forall p: position_t do
    blocks_at(s, p) <= 1
  end;

invariant "at most one forwarding source matches"
  !FORWARD_VALID | !(upd_hit(s) & wr_hit(s));

invariant "rasterizer held while maintenance owns the sram"
  RELEASE_LEAD > 0 | WAIT_IDLE = false | (s.gate = GATE_RUN -> (s.hold & s.hold_q));

liveness "the loop drains and the gate returns to idle"
  loop_empty(s) & s.gate = GATE_IDLE;

-- a cover that cannot apply to a configuration is made true there
cover "held block waits for the update in the tile's update register"
  R4_ONLY | (s.port.valid & s.credits > 0 & s.sb[s.port.pos]
             & s.tile_upd.valid & s.tile_upd.pos = s.port.pos);

cover "record forwarded from the update register"
  R4_ONLY | upd_hit(s);

cover "record forwarded from the write register"
  wr_hit(s);

cover "write register forwards while the update register holds the other position"
  CREDITS < 2 | (wr_hit(s) & s.upd.valid & s.upd.pos != s.read.pos);

cover "block waits for a credit"
  R4_ONLY | CREDITS > 1 | !CREDIT_FLOW
  | (s.port.valid & s.credits = 0 & !s.sb[s.port.pos]);

cover "tile input buffer full"
  R4_ONLY | s.count = CREDITS;

cover "block taken at the edge that raises hold"
  R4_ONLY | (s.hold & !s.hold_q & s.port.valid);

cover "maintenance requested with blocks in flight"
  R4_ONLY | !WAIT_IDLE | (s.gate = GATE_WAIT & s.settle = HOLD_SETTLE & in_flight(s) > 0);

cover "maintenance read"
  R4_ONLY | s.mnt_q.read;
