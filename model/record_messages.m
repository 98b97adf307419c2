const
  POSITIONS: 2;
  CREDITS: 2;
  QUEUE: 2;
  ACCESSES: 2;
  DEPTH: 3;

  -- rules of the protocol, each checked to fail when changed
  WAIT_ACK: true;
  REJECT_IN_BIST: true;
  AXI_HOLDS_BUSY: true;

type
  position_t: 0..POSITIONS - 1;

  msg_t: enum {
    ISSUE, UPDATE,
    HOLD, OPS_SELECT, OPS_ACCESS, OPS_DESELECT, RELEASE,
    BIST_SELECT, BIST_ACCESS, BIST_DESELECT,
    IDLE, ACK,
    COMMAND, BIST_REQUEST, BIST_GO, BIST_DONE,
    STATUS_BUSY, STATUS_DONE, STATUS_REJECT, STATUS_INIT_DONE
  };

  item_t: record
    kind: msg_t;
    pos: position_t;
  end;

  queue_t: record
    count: 0..DEPTH;
    item: array [0..DEPTH - 1] of item_t;
  end;

  -- one channel per set of wires. A channel keeps its order, and two
  -- channels have no order between them
  channel_t: enum {
    TO_TILE, TILE_UPDATE, OPS_TO_PATH, BIST_TO_PATH, PATH_TO_OPS,
    PATH_TO_BIST, AXI_TO_OPS, TAP_TO_OPS, OPS_TO_BIST, BIST_TO_OPS, OPS_TO_AXI
  };

  mode_t: enum { OPEN, HELD, DRAINED };
  owner_t: enum { OWNER_NONE, OWNER_OPS, OWNER_BIST };
  ops_t: enum { OPS_INIT, OPS_IDLE, OPS_QUIESCE, OPS_RUN, OPS_BIST };
  job_t: enum { JOB_COMMAND, JOB_BIST };
  program_t: 0..ACCESSES + 2;

var
  ch: array [channel_t] of queue_t;

  -- record path
  mode: mode_t;
  owner: owner_t;
  waiting: 0..QUEUE;
  waiting_pos: array [0..QUEUE - 1] of position_t;
  sb: array [position_t] of boolean;
  order_count: 0..POSITIONS;
  order: array [0..POSITIONS - 1] of position_t;
  credits: 0..CREDITS;
  credit_msgs: 0..CREDITS;

  -- record_ops
  ops: ops_t;
  job: job_t;
  bist_pending: boolean;
  ops_pc: program_t;
  ops_acks: 0..ACCESSES + 1;

  -- bist controller
  bist_busy: boolean;
  bist_pc: program_t;
  bist_acks: 0..ACCESSES + 1;

  -- register file
  axi_busy: boolean;

  -- reference
  chained: boolean;

procedure push(c: channel_t; k: msg_t);
begin
  assert ch[c].count < DEPTH "channel overflow";
  ch[c].item[ch[c].count].kind := k;
  undefine ch[c].item[ch[c].count].pos;
  ch[c].count := ch[c].count + 1;
end;

procedure push_pos(c: channel_t; k: msg_t; p: position_t);
begin
  push(c, k);
  ch[c].item[ch[c].count - 1].pos := p;
end;

procedure pop(c: channel_t);
begin
  for i: 0..DEPTH - 1 do
    if i < DEPTH - 1 then
      ch[c].item[i] := ch[c].item[i + 1];
    end;
  end;
  undefine ch[c].item[DEPTH - 1];
  ch[c].count := ch[c].count - 1;
end;

function room(c: channel_t; n: 0..DEPTH): boolean;
begin
  return ch[c].count + n <= DEPTH;
end;

function head(c: channel_t): msg_t;
begin
  return ch[c].item[0].kind;
end;

function path_empty(): boolean;
begin
  if waiting > 0 | order_count > 0 | credits < CREDITS then
    return false;
  end;
  for p: position_t do
    if sb[p] then return false; end;
  end;
  return true;
end;

function all_quiet(): boolean;
begin
  for c: channel_t do
    if ch[c].count > 0 then return false; end;
  end;
  return ops = OPS_IDLE & mode = OPEN & owner = OWNER_NONE & !bist_busy
         & !axi_busy & path_empty();
end;

-- a maintenance program: select, the accesses, deselect
procedure program_step(c: channel_t; pc: program_t; sel: msg_t; acc: msg_t; desel: msg_t);
begin
  if pc = 0 then
    push(c, sel);
  elsif pc <= ACCESSES then
    push(c, acc);
  else
    push(c, desel);
  end;
end;

procedure release_path();
begin
  push(OPS_TO_PATH, RELEASE);
  ops := OPS_IDLE;
  chained := false;
end;

procedure start_bist();
begin
  push(OPS_TO_BIST, BIST_GO);
  ops := OPS_BIST;
  job := JOB_BIST;
  bist_pending := false;
end;

startstate "reset"
begin
  for c: channel_t do
    ch[c].count := 0;
    for i: 0..DEPTH - 1 do
      undefine ch[c].item[i];
    end;
  end;
  mode := DRAINED;
  owner := OWNER_NONE;
  waiting := 0;
  undefine waiting_pos;
  for p: position_t do sb[p] := false; end;
  order_count := 0;
  undefine order;
  credits := CREDITS;
  credit_msgs := 0;
  ops := OPS_INIT;
  job := JOB_COMMAND;
  bist_pending := false;
  ops_pc := 0;
  ops_acks := 0;
  bist_busy := false;
  bist_pc := 0;
  bist_acks := 0;
  axi_busy := true;
  chained := false;
end;

-- rasterizer and record path

ruleset p: position_t do
rule "rasterizer block"
  mode = OPEN & waiting < QUEUE
==>
begin
  waiting_pos[waiting] := p;
  waiting := waiting + 1;
end;
end;

rule "path issues"
  waiting > 0 & credits > 0 & !sb[waiting_pos[0]]
==>
var p: position_t;
begin
  p := waiting_pos[0];
  for i: 0..QUEUE - 1 do
    if i + 1 < waiting then
      waiting_pos[i] := waiting_pos[i + 1];
    else
      undefine waiting_pos[i];
    end;
  end;
  waiting := waiting - 1;
  assert owner = OWNER_NONE "block issued while maintenance owns the sram";
  assert ch[TO_TILE].count < CREDITS "tile input buffer overflow";
  push_pos(TO_TILE, ISSUE, p);
  sb[p] := true;
  credits := credits - 1;
  order[order_count] := p;
  order_count := order_count + 1;
end;

rule "tile returns an update"
  ch[TO_TILE].count > 0 & room(TILE_UPDATE, 1)
==>
begin
  push_pos(TILE_UPDATE, UPDATE, ch[TO_TILE].item[0].pos);
  pop(TO_TILE);
  credit_msgs := credit_msgs + 1;
end;

rule "path takes a credit"
  credit_msgs > 0
==>
begin
  credit_msgs := credit_msgs - 1;
  assert credits < CREDITS "credit above the buffer size";
  credits := credits + 1;
end;

rule "path takes an update"
  ch[TILE_UPDATE].count > 0
==>
var p: position_t;
begin
  p := ch[TILE_UPDATE].item[0].pos;
  pop(TILE_UPDATE);
  if order_count = 0 then
    error "update with no block in flight";
  end;
  if order[0] != p | !sb[p] then
    error "update out of block order";
  end;
  sb[p] := false;
  for i: 0..POSITIONS - 1 do
    if i + 1 < order_count then
      order[i] := order[i + 1];
    else
      undefine order[i];
    end;
  end;
  order_count := order_count - 1;
end;

rule "path reports idle"
  mode = HELD & path_empty() & room(PATH_TO_OPS, 1)
==>
begin
  push(PATH_TO_OPS, IDLE);
  mode := DRAINED;
end;

rule "path takes a record_ops message"
  ch[OPS_TO_PATH].count > 0 & room(PATH_TO_OPS, 1)
==>
var k: msg_t;
begin
  k := head(OPS_TO_PATH);
  pop(OPS_TO_PATH);
  switch k
  case HOLD:
    if mode != OPEN then error "hold while the path is already held"; end;
    mode := HELD;
  case OPS_SELECT:
    if mode != DRAINED | owner != OWNER_NONE then
      error "record_ops takes the sram from a busy or owned path";
    end;
    owner := OWNER_OPS;
  case OPS_ACCESS:
    if owner != OWNER_OPS then error "record_ops access without the sram"; end;
    push(PATH_TO_OPS, ACK);
  case OPS_DESELECT:
    if owner != OWNER_OPS then error "record_ops deselect without the sram"; end;
    owner := OWNER_NONE;
    push(PATH_TO_OPS, ACK);
  case RELEASE:
    if mode != DRAINED | owner != OWNER_NONE then
      error "release while the sram is owned or the path is not drained";
    end;
    mode := OPEN;
  else
    error "unexpected message at the record path";
  end;
end;

rule "path takes a bist message"
  ch[BIST_TO_PATH].count > 0 & room(PATH_TO_BIST, 1)
==>
var k: msg_t;
begin
  k := head(BIST_TO_PATH);
  pop(BIST_TO_PATH);
  switch k
  case BIST_SELECT:
    if mode != DRAINED | owner != OWNER_NONE then
      error "bist takes the sram from a busy or owned path";
    end;
    owner := OWNER_BIST;
  case BIST_ACCESS:
    if owner != OWNER_BIST then error "bist access without the sram"; end;
    push(PATH_TO_BIST, ACK);
  case BIST_DESELECT:
    if owner != OWNER_BIST then error "bist deselect without the sram"; end;
    owner := OWNER_NONE;
    push(PATH_TO_BIST, ACK);
  else
    error "unexpected message at the record path";
  end;
end;

-- register file and tap

rule "axi command"
  !axi_busy & room(AXI_TO_OPS, 1)
==>
begin
  push(AXI_TO_OPS, COMMAND);
  if AXI_HOLDS_BUSY then
    axi_busy := true;
  end;
end;

rule "axi takes status"
  ch[OPS_TO_AXI].count > 0
==>
var k: msg_t;
begin
  k := head(OPS_TO_AXI);
  pop(OPS_TO_AXI);
  switch k
  case STATUS_BUSY:
    axi_busy := true;
  case STATUS_DONE, STATUS_REJECT, STATUS_INIT_DONE:
    axi_busy := false;
  else
    error "unexpected message at the register file";
  end;
end;

rule "tap bist request"
  room(TAP_TO_OPS, 1)
==>
begin
  push(TAP_TO_OPS, BIST_REQUEST);
end;

-- record_ops

rule "record_ops takes a command"
  ch[AXI_TO_OPS].count > 0 & room(OPS_TO_PATH, 1) & room(OPS_TO_AXI, 1)
==>
begin
  pop(AXI_TO_OPS);
  switch ops
  case OPS_IDLE:
    push(OPS_TO_PATH, HOLD);
    push(OPS_TO_AXI, STATUS_BUSY);
    job := JOB_COMMAND;
    ops := OPS_QUIESCE;
  case OPS_QUIESCE, OPS_RUN, OPS_BIST:
    if job = JOB_BIST & REJECT_IN_BIST then
      push(OPS_TO_AXI, STATUS_REJECT);
    else
      error "command while record_ops is busy";
    end;
  else
    error "command during the clear after reset";
  end;
end;

rule "record_ops takes a bist request"
  ch[TAP_TO_OPS].count > 0 & room(OPS_TO_PATH, 1)
==>
begin
  pop(TAP_TO_OPS);
  switch ops
  case OPS_IDLE:
    push(OPS_TO_PATH, HOLD);
    job := JOB_BIST;
    ops := OPS_QUIESCE;
  case OPS_INIT:
    bist_pending := true;
  case OPS_QUIESCE, OPS_RUN:
    if job = JOB_COMMAND then
      bist_pending := true;
    end;
  case OPS_BIST:
  end;
end;

rule "record_ops takes path idle"
  ch[PATH_TO_OPS].count > 0 & head(PATH_TO_OPS) = IDLE & room(OPS_TO_BIST, 1)
==>
begin
  pop(PATH_TO_OPS);
  if ops != OPS_QUIESCE then
    error "path idle that record_ops did not wait for";
  end;
  if job = JOB_BIST then
    start_bist();
  else
    ops := OPS_RUN;
    ops_pc := 0;
    ops_acks := 0;
  end;
end;

rule "record_ops takes an ack"
  ch[PATH_TO_OPS].count > 0 & head(PATH_TO_OPS) = ACK
==>
begin
  pop(PATH_TO_OPS);
  if ops_acks = 0 then error "ack with no record_ops access outstanding"; end;
  ops_acks := ops_acks - 1;
end;

rule "record_ops accesses the sram"
  (ops = OPS_RUN | ops = OPS_INIT) & ops_pc <= ACCESSES + 1 & room(OPS_TO_PATH, 1)
==>
begin
  program_step(OPS_TO_PATH, ops_pc, OPS_SELECT, OPS_ACCESS, OPS_DESELECT);
  if ops_pc > 0 then
    ops_acks := ops_acks + 1;
  end;
  ops_pc := ops_pc + 1;
end;

rule "record_ops finishes"
  (ops = OPS_RUN | ops = OPS_INIT) & ops_pc = ACCESSES + 2 & (!WAIT_ACK | ops_acks = 0)
  & room(OPS_TO_PATH, 1) & room(OPS_TO_AXI, 1) & room(OPS_TO_BIST, 1)
==>
begin
  if ops = OPS_INIT then
    push(OPS_TO_AXI, STATUS_INIT_DONE);
  else
    push(OPS_TO_AXI, STATUS_DONE);
  end;
  ops_pc := 0;
  -- hold stays up from the command into a bist run requested during it
  if bist_pending then
    chained := ops = OPS_RUN;
    start_bist();
  else
    release_path();
  end;
end;

rule "record_ops takes bist done"
  ch[BIST_TO_OPS].count > 0 & room(OPS_TO_PATH, 1)
==>
begin
  pop(BIST_TO_OPS);
  if ops != OPS_BIST then
    error "bist done that record_ops did not wait for";
  end;
  release_path();
end;

-- bist controller

rule "bist takes go"
  ch[OPS_TO_BIST].count > 0
==>
begin
  pop(OPS_TO_BIST);
  if bist_busy then error "bist go while bist runs"; end;
  bist_busy := true;
  bist_pc := 0;
  bist_acks := 0;
end;

rule "bist takes an ack"
  ch[PATH_TO_BIST].count > 0
==>
begin
  pop(PATH_TO_BIST);
  if bist_acks = 0 then error "ack with no bist access outstanding"; end;
  bist_acks := bist_acks - 1;
end;

rule "bist accesses the sram"
  bist_busy & bist_pc <= ACCESSES + 1 & room(BIST_TO_PATH, 1)
==>
begin
  program_step(BIST_TO_PATH, bist_pc, BIST_SELECT, BIST_ACCESS, BIST_DESELECT);
  if bist_pc > 0 then
    bist_acks := bist_acks + 1;
  end;
  bist_pc := bist_pc + 1;
end;

rule "bist finishes"
  bist_busy & bist_pc = ACCESSES + 2 & (!WAIT_ACK | bist_acks = 0) & room(BIST_TO_OPS, 1)
==>
begin
  push(BIST_TO_OPS, BIST_DONE);
  bist_busy := false;
  bist_pc := 0;
end;

invariant "no block in flight while maintenance owns the sram"
  owner != OWNER_NONE -> path_empty();

invariant "the rasterizer is held while maintenance owns the sram"
  owner != OWNER_NONE -> mode != OPEN;

liveness "every request is served and the path reopens"
  all_quiet();

cover "bist requested during a command runs before the streams reopen"
  chained & bist_busy & owner = OWNER_BIST;

cover "command rejected during bist"
  ch[OPS_TO_AXI].count > 0 & head(OPS_TO_AXI) = STATUS_REJECT;

cover "bist requested during the clear after reset"
  ops = OPS_INIT & bist_pending;

cover "hold arrives with blocks in flight"
  mode = HELD & !path_empty();
