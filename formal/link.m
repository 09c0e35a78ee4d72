-- Graph cluster link protocol

const
  -- sizes
  TILES : 2;
  CHANNELS : 2;
  TAGS : 2;
  NET_CREDITS : 2;
  RSP_CREDITS : 2;
  SPINE_FIFO_DEPTH : 1;
  MAX_CHUNKS : 2;
  GATHERS_PER_CHUNK : 2;
  PHASES : 2;
  MAX_RESETS : 1;
  POOL : 5;

  -- reset timing in cycles
  MAX_SKEW : 2;
  CREDIT_WAIT : 3;
  TILE_CREDIT_WAIT : 2;

  -- protocol rules, each cleared by one variant to show its counterexample
  ZERO_CREDIT_START : true;
  DRAIN_BEFORE_CREDIT : true;
  PHASE_ENDS_AT_SEND : true;
  SPINE_KEEPS_OWN_TAGS : true;
  DONE_AFTER_ACK : true;
  NEW_DONE_ADDR : true;

type
  TileId : 0..TILES-1;
  ChannelId : 0..CHANNELS-1;
  TagId : 0..TAGS-1;
  SlotId : scalarset(POOL);
  Epoch : 0..MAX_RESETS;
  PhaseCount : 0..PHASES;
  ChunkCount : 0..MAX_CHUNKS;
  GatherCount : 0..GATHERS_PER_CHUNK;
  SkewChoice : 0..2*MAX_SKEW;

  Opcode : enum { GATHER, WRITE, DONE_WRITE };
  Stage : enum { REQUEST, RESPONSE };

  -- one transaction inside the network
  Transaction : record
    stage : Stage;
    op : Opcode;
    channel : ChannelId;
    tile : TileId;
    tag : TagId;
    epoch : Epoch;
    phase : PhaseCount;
  end;

  TileMode : enum { WAIT_START, ASK, WORK };
  TagUse : enum { FREE, FOR_GATHER, FOR_WRITE };

  FifoEntry : record
    valid : boolean;
    op : Opcode;
    tag : TagId;
  end;

  TileState : record
    mode : TileMode;
    gathers_left : GatherCount;
    write_issued : boolean;
    tags : array [TagId] of TagUse;
    credit : 0..SPINE_FIFO_DEPTH;
    fifo : FifoEntry;
  end;

  PhaseState : enum { IDLE, RUN };
  ControllerState : enum { SETUP, STARTING, WAITING, FINISHED };

  ConfigPacket : record
    valid : boolean;
    is_start : boolean;
    chunks : ChunkCount;
    stray : boolean;
  end;

var
  -- reset and link start-up
  epoch : Epoch;
  cluster_hold : 0..MAX_SKEW;
  tile_hold : 0..MAX_SKEW+1;
  network_hold : 0..MAX_SKEW;
  cluster_wait : 0..CREDIT_WAIT;
  tile_wait : 0..TILE_CREDIT_WAIT;
  network_wait : 0..CREDIT_WAIT;
  rsp_left : array [ChannelId] of 0..RSP_CREDITS;
  req_left : array [ChannelId] of 0..NET_CREDITS;
  tile_left : array [TileId] of 0..SPINE_FIFO_DEPTH;

  -- network
  pool : array [SlotId] of Transaction;
  rsp_credit : array [ChannelId] of 0..RSP_CREDITS;
  fresh_sent : boolean;

  -- spine
  req_credit : array [ChannelId] of 0..NET_CREDITS;
  spine_state : PhaseState;
  chunk_count : ChunkCount;
  granted : ChunkCount;
  done : ChunkCount;
  done_sent : boolean;
  ack_pending : boolean;
  phase_count : PhaseCount;
  acked_writes : ChunkCount;

  -- tiles
  tile : array [TileId] of TileState;

  -- controller
  ctrl_state : ControllerState;
  ctrl_phases : PhaseCount;
  ctrl_expect : PhaseCount;
  ctrl_packet : ConfigPacket;
  stray0_left : boolean;
  stray1_left : boolean;
  stray1_pending : boolean;


-- Counting functions

function in_network(c : ChannelId) : 0..POOL;
var n : 0..POOL;
begin
  n := 0;
  for i : SlotId do
    if !isundefined(pool[i].stage) & pool[i].stage = REQUEST & pool[i].epoch = epoch & pool[i].channel = c then
      n := n + 1;
    end;
  end;
  return n;
end;

function outstanding(t : TileId; g : TagId) : 0..POOL+1;
var n : 0..POOL+1;
begin
  n := 0;
  if tile[t].fifo.valid & tile[t].fifo.tag = g then
    n := n + 1;
  end;
  for i : SlotId do
    if !isundefined(pool[i].stage) & pool[i].epoch = epoch & pool[i].op != DONE_WRITE & pool[i].tile = t & pool[i].tag = g then
      n := n + 1;
    end;
  end;
  return n;
end;

function completions_in_flight() : 0..POOL;
var n : 0..POOL;
begin
  n := 0;
  for i : SlotId do
    if !isundefined(pool[i].stage) & pool[i].epoch = epoch & pool[i].op = DONE_WRITE then
      n := n + 1;
    end;
  end;
  return n;
end;

function drained() : boolean;
begin
  return forall i : SlotId do isundefined(pool[i].stage) | pool[i].epoch = epoch end;
end;

function starting_up() : boolean;
begin
  return cluster_hold > 0 | tile_hold > 0 | network_hold > 0
       | cluster_wait > 0 | tile_wait > 0 | network_wait > 0
       | (exists c : ChannelId do rsp_left[c] > 0 | req_left[c] > 0 end)
       | (exists t : TileId do tile_left[t] > 0 end);
end;

function free_tag(t : TileId) : TagId;
begin
  for g : TagId do
    if tile[t].tags[g] = FREE then
      return g;
    end;
  end;
  error "no free tag";
end;


-- Network pool

procedure push(op : Opcode; c : ChannelId; t : TileId; g : TagId);
var placed : boolean;
begin
  placed := false;
  for i : SlotId do
    if !placed & isundefined(pool[i].stage) then
      pool[i].stage := REQUEST;
      pool[i].op := op;
      pool[i].channel := c;
      pool[i].tile := t;
      pool[i].tag := g;
      pool[i].epoch := epoch;
      if op = DONE_WRITE then
        pool[i].phase := phase_count;
      end;
      placed := true;
    end;
  end;
  assert placed "network pool overflow";
end;

-- Take a request off the link, check that it had a credit
procedure send_request(op : Opcode; c : ChannelId; t : TileId; g : TagId);
begin
  assert network_hold = 0 "request flit while the network end is in reset";
  assert in_network(c) < NET_CREDITS "request flit without a credit";
  req_credit[c] := req_credit[c] - 1;
  push(op, c, t, g);
  fresh_sent := true;
end;


-- Spine

procedure end_phase();
begin
  spine_state := IDLE;
  undefine granted;
  undefine done;
  undefine done_sent;
  undefine acked_writes;
end;

procedure chunk_done(t : TileId);
begin
  assert spine_state = RUN & done < chunk_count "chunk_done outside a phase";
  done := done + 1;
  tile[t].mode := ASK;
  undefine tile[t].gathers_left;
  undefine tile[t].write_issued;
end;

procedure decode_config(p : ConfigPacket);
begin
  if !p.is_start then
    if spine_state = IDLE then
      chunk_count := p.chunks;
    else
      -- dropped and flagged; only a write sent during the phase may meet this
      assert p.stray "configuration after completion dropped";
    end;
  else
    if spine_state = IDLE then
      spine_state := RUN;
      granted := 0;
      done := 0;
      done_sent := false;
      acked_writes := 0;
      phase_count := phase_count + 1;
      for t : TileId do
        if tile[t].mode = WAIT_START then
          tile[t].mode := ASK;
        end;
      end;
    else
      error "START after completion dropped";
    end;
  end;
end;


-- Controller

procedure controller_sees(x : Transaction);
begin
  if x.epoch = epoch then
    assert ctrl_state = WAITING & x.phase = ctrl_expect "completion word the controller is not waiting for";
    ctrl_phases := ctrl_phases + 1;
    if ctrl_phases = PHASES then
      ctrl_state := FINISHED;
    else
      ctrl_state := SETUP;
    end;
  elsif ctrl_state = WAITING & x.phase = ctrl_expect & !NEW_DONE_ADDR then
    error "completion word from before the reset taken as current";
  end;
end;


-- Reset of the core and the link

-- A skew of MAX_SKEW releases both ends together; below it the network end
-- leaves reset later, above it the cluster does.
procedure core_reset(skew : SkewChoice);
begin
  -- release order and start-up
  if skew > MAX_SKEW then
    cluster_hold := skew - MAX_SKEW;
    network_hold := 0;
  else
    cluster_hold := 0;
    network_hold := MAX_SKEW - skew;
  end;
  tile_hold := cluster_hold + 1;
  cluster_wait := CREDIT_WAIT;
  tile_wait := TILE_CREDIT_WAIT;
  network_wait := CREDIT_WAIT;

  -- credit counters
  for c : ChannelId do
    rsp_left[c] := RSP_CREDITS;
    req_left[c] := NET_CREDITS;
    if ZERO_CREDIT_START then
      rsp_credit[c] := 0;
      req_credit[c] := 0;
    else
      rsp_credit[c] := RSP_CREDITS;
      req_credit[c] := NET_CREDITS;
      rsp_left[c] := 0;
      req_left[c] := 0;
    end;
  end;
  fresh_sent := false;

  -- spine
  spine_state := IDLE;
  undefine granted;
  undefine done;
  undefine done_sent;
  undefine acked_writes;
  chunk_count := 0;
  ack_pending := false;
  phase_count := 0;

  -- tiles
  for t : TileId do
    tile[t].mode := WAIT_START;
    undefine tile[t].gathers_left;
    undefine tile[t].write_issued;
    for g : TagId do
      tile[t].tags[g] := FREE;
    end;
    tile[t].fifo.valid := false;
    undefine tile[t].fifo.op;
    undefine tile[t].fifo.tag;
    if ZERO_CREDIT_START then
      tile[t].credit := 0;
      tile_left[t] := SPINE_FIFO_DEPTH;
    else
      tile[t].credit := SPINE_FIFO_DEPTH;
      tile_left[t] := 0;
    end;
  end;

  -- controller restarts the phase it lost; link traffic is dropped
  if ctrl_state != FINISHED then
    ctrl_state := SETUP;
  end;
  ctrl_expect := 0;
  ctrl_packet.valid := false;
  undefine ctrl_packet.is_start;
  undefine ctrl_packet.chunks;
  undefine ctrl_packet.stray;
  stray1_pending := false;
end;

ruleset skew : SkewChoice do
  startstate "power-up"
    epoch := 0;
    for i : SlotId do
      undefine pool[i];
    end;
    ctrl_state := SETUP;
    ctrl_phases := 0;
    stray0_left := true;
    stray1_left := true;
    core_reset(skew);
  end;

  rule "core reset"
    epoch < MAX_RESETS
  ==>
  begin
    epoch := epoch + 1;
    core_reset(skew);
  end;
end;

rule "clock tick"
  starting_up()
==>
begin
  -- return initial credits, judged on this cycle's reset state
  if cluster_hold = 0 & cluster_wait = 0 then
    for c : ChannelId do
      if rsp_left[c] > 0 then
        assert network_hold = 0 "initial response credit lost in the network reset";
        rsp_left[c] := rsp_left[c] - 1;
        rsp_credit[c] := rsp_credit[c] + 1;
      end;
    end;
  end;
  if cluster_hold = 0 & tile_wait = 0 then
    for t : TileId do
      if tile_left[t] > 0 then
        assert tile_hold = 0 "initial tile credit lost in the tile reset";
        tile_left[t] := tile_left[t] - 1;
        tile[t].credit := tile[t].credit + 1;
      end;
    end;
  end;
  if network_hold = 0 & network_wait = 0 & (drained() | !DRAIN_BEFORE_CREDIT) then
    for c : ChannelId do
      if req_left[c] > 0 then
        assert cluster_hold = 0 "initial request credit lost in the cluster reset";
        req_left[c] := req_left[c] - 1;
        req_credit[c] := req_credit[c] + 1;
      end;
    end;
  end;

  -- advance reset release and waits
  if cluster_hold > 0 then
    cluster_hold := cluster_hold - 1;
  else
    if cluster_wait > 0 then
      cluster_wait := cluster_wait - 1;
    end;
    if tile_wait > 0 then
      tile_wait := tile_wait - 1;
    end;
  end;
  if tile_hold > 0 then
    tile_hold := tile_hold - 1;
  end;
  if network_hold > 0 then
    network_hold := network_hold - 1;
  elsif network_wait > 0 then
    network_wait := network_wait - 1;
  end;
end;


-- Controller rules

ruleset n : ChunkCount do
  rule "controller writes CHUNK_COUNT"
    ctrl_state = SETUP & !ctrl_packet.valid
  ==>
  begin
    ctrl_packet.valid := true;
    ctrl_packet.is_start := false;
    ctrl_packet.chunks := n;
    ctrl_packet.stray := false;
    ctrl_state := STARTING;
  end;
end;

rule "controller writes START"
  ctrl_state = STARTING & !ctrl_packet.valid
==>
begin
  ctrl_packet.valid := true;
  ctrl_packet.is_start := true;
  undefine ctrl_packet.chunks;
  ctrl_packet.stray := false;
  ctrl_expect := ctrl_expect + 1;
  ctrl_state := WAITING;
end;

rule "controller writes during the phase"
  ctrl_state = WAITING & stray0_left & !ctrl_packet.valid
==>
begin
  ctrl_packet.valid := true;
  ctrl_packet.is_start := false;
  ctrl_packet.chunks := 1;
  ctrl_packet.stray := true;
  stray0_left := false;
end;

rule "controller sends CONFIG on channel 1"
  stray1_left
==>
begin
  stray1_pending := true;
  stray1_left := false;
end;


-- Network rules

rule "network delivers CONFIG on channel 0"
  ctrl_packet.valid & rsp_credit[0] > 0
==>
begin
  assert cluster_hold = 0 "response flit while the cluster is in reset";
  decode_config(ctrl_packet);
  ctrl_packet.valid := false;
  undefine ctrl_packet.is_start;
  undefine ctrl_packet.chunks;
  undefine ctrl_packet.stray;
end;

rule "network delivers CONFIG on channel 1"
  stray1_pending & rsp_credit[1] > 0
==>
begin
  assert cluster_hold = 0 "response flit while the cluster is in reset";
  stray1_pending := false;
end;

ruleset i : SlotId do
  rule "network performs a request"
    !isundefined(pool[i].stage) & pool[i].stage = REQUEST
    & (pool[i].epoch = epoch | !DRAIN_BEFORE_CREDIT)
  ==>
  begin
    if pool[i].epoch = epoch then
      req_credit[pool[i].channel] := req_credit[pool[i].channel] + 1;
    elsif pool[i].op != GATHER then
      assert !fresh_sent "WRITE from before the reset performed after a new request";
    end;
    if pool[i].op = DONE_WRITE then
      controller_sees(pool[i]);
    end;
    pool[i].stage := RESPONSE;
    undefine pool[i].channel;
  end;

  rule "network drains an old WRITE"
    DRAIN_BEFORE_CREDIT & !isundefined(pool[i].stage) & pool[i].epoch != epoch
    & pool[i].stage = REQUEST & pool[i].op != GATHER
  ==>
  begin
    assert !fresh_sent "WRITE from before the reset performed after a new request";
    if pool[i].op = DONE_WRITE then
      controller_sees(pool[i]);
    end;
    undefine pool[i];
  end;

  rule "network discards an old transaction"
    DRAIN_BEFORE_CREDIT & !isundefined(pool[i].stage) & pool[i].epoch != epoch
  ==>
  begin
    undefine pool[i];
  end;

  -- Credits come back in the cycle a flit is taken, so the channel of a
  -- response matters only for whether it has a credit.
  rule "network delivers a response"
    !isundefined(pool[i].stage) & pool[i].stage = RESPONSE
    & (exists c : ChannelId do rsp_credit[c] > 0 end)
    & (pool[i].epoch = epoch | !DRAIN_BEFORE_CREDIT)
  ==>
  var x : Transaction;
      t : TileId;
      g : TagId;
  begin
    assert cluster_hold = 0 "response flit while the cluster is in reset";
    x := pool[i];
    undefine pool[i];

    if x.op = DONE_WRITE & SPINE_KEEPS_OWN_TAGS then
      -- completion acknowledgment stays in the spine
      assert x.epoch = epoch "response from before the reset reached the spine";
      assert ack_pending "spine-tag response that the spine is not waiting for";
      ack_pending := false;
      if !PHASE_ENDS_AT_SEND & spine_state = RUN then
        if done_sent then
          end_phase();
        end;
      end;
    else
      -- route by the tile field
      t := x.tile;
      g := x.tag;
      assert tile_hold = 0 "response to a tile in reset";
      assert x.op != DONE_WRITE "spine-tag response given to a tile";
      assert x.epoch = epoch "response from before the reset reached a tile";
      assert (x.op = GATHER & tile[t].tags[g] = FOR_GATHER)
           | (x.op = WRITE & tile[t].tags[g] = FOR_WRITE)
           "response for a tag the tile has not reserved";
      tile[t].tags[g] := FREE;
      if x.op = WRITE then
        if spine_state = RUN then
          acked_writes := acked_writes + 1;
        end;
        if DONE_AFTER_ACK then
          chunk_done(t);
        end;
      end;
    end;
  end;
end;


-- Dispenser and tiles

ruleset t : TileId do
  rule "dispenser answers chunk_req"
    tile_hold = 0 & tile[t].mode = ASK
  ==>
  begin
    if spine_state = RUN & granted < chunk_count then
      granted := granted + 1;
      tile[t].mode := WORK;
      tile[t].gathers_left := GATHERS_PER_CHUNK;
      tile[t].write_issued := false;
    else
      tile[t].mode := WAIT_START;
    end;
  end;

  rule "tile issues GATHER"
    tile_hold = 0 & tile[t].mode = WORK & tile[t].gathers_left > 0 & tile[t].credit > 0
    & exists g : TagId do tile[t].tags[g] = FREE end
  ==>
  var g : TagId;
  begin
    assert !tile[t].fifo.valid "tile request without FIFO space";
    g := free_tag(t);
    tile[t].tags[g] := FOR_GATHER;
    tile[t].fifo.valid := true;
    tile[t].fifo.op := GATHER;
    tile[t].fifo.tag := g;
    tile[t].credit := tile[t].credit - 1;
    tile[t].gathers_left := tile[t].gathers_left - 1;
  end;

  rule "tile issues WRITE"
    tile_hold = 0 & tile[t].mode = WORK & tile[t].gathers_left = 0 & !tile[t].write_issued
    & tile[t].credit > 0
    & forall g : TagId do tile[t].tags[g] != FOR_GATHER end
    & exists g : TagId do tile[t].tags[g] = FREE end
  ==>
  var g : TagId;
  begin
    assert !tile[t].fifo.valid "tile request without FIFO space";
    g := free_tag(t);
    tile[t].tags[g] := FOR_WRITE;
    tile[t].fifo.valid := true;
    tile[t].fifo.op := WRITE;
    tile[t].fifo.tag := g;
    tile[t].credit := tile[t].credit - 1;
    tile[t].write_issued := true;
    if !DONE_AFTER_ACK then
      chunk_done(t);
    end;
  end;

  ruleset c : ChannelId do
    rule "spine sends a tile request"
      cluster_hold = 0 & tile[t].fifo.valid & req_credit[c] > 0
    ==>
    begin
      send_request(tile[t].fifo.op, c, t, tile[t].fifo.tag);
      tile[t].fifo.valid := false;
      undefine tile[t].fifo.op;
      undefine tile[t].fifo.tag;
      assert tile_hold = 0 "tile credit returned to a tile in reset";
      tile[t].credit := tile[t].credit + 1;
    end;
  end;
end;

rule "spine sends the completion WRITE"
  cluster_hold = 0 & spine_state = RUN & !done_sent & done = chunk_count
  & !ack_pending & req_credit[0] > 0
==>
begin
  assert acked_writes = chunk_count "completion before every WRITE was acknowledged";
  send_request(DONE_WRITE, 0, 0, 0);
  ack_pending := true;
  done_sent := true;
  if PHASE_ENDS_AT_SEND then
    end_phase();
  end;
end;

rule "all phases complete"
  epoch = MAX_RESETS & ctrl_state = FINISHED & !starting_up()
  & forall i : SlotId do isundefined(pool[i].stage) end
  & forall t : TileId do tile[t].mode = WAIT_START end
==>
begin
end;


-- Ownership

invariant "request credits within NET_CREDITS"
  forall c : ChannelId do
    req_credit[c] + in_network(c) + req_left[c] <= NET_CREDITS
  end;

invariant "response credits within RSP_CREDITS"
  forall c : ChannelId do
    rsp_credit[c] + rsp_left[c] <= RSP_CREDITS
  end;

invariant "tile credits within SPINE_FIFO_DEPTH"
  forall t : TileId do
    tile[t].credit + tile_left[t] + (tile[t].fifo.valid ? 1 : 0) <= SPINE_FIFO_DEPTH
  end;

invariant "one outstanding request for each reserved tag"
  forall t : TileId do
    forall g : TagId do
      outstanding(t, g) = (tile[t].tags[g] = FREE ? 0 : 1)
    end
  end;

invariant "completion acknowledgment tracked"
  completions_in_flight() = (ack_pending ? 1 : 0);

-- Deadlock

-- A reset at power-up leaves the power-up state, so every trace is also
-- reachable after the last reset, where no reset can rescue a hang.
liveness "every phase completes"
  epoch < MAX_RESETS | ctrl_state = FINISHED;
