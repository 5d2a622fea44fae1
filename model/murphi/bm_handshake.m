-- AHB-Lite request and acknowledge handshake
--
-- Leaves out: the AHB-Lite decode and its address errors (every transfer is
-- a legal word access), register contents (an access is known by an id, and
-- data by the id of the access that wrote or asked for it), the core's
-- pipeline depth (an access that the core has taken may finish at any later
-- core edge, which covers the limit write's wait on limit_delta_ready), a
-- core reset that reaches some core registers and not others at its first
-- edge, and metastability within one register. The two clocks interleave
-- freely, so a crossing of any delay is the same as the other clock running
-- faster. The sweep after a core reset ends only after SWEEP_EDGES fabric
-- edges with core_ready low, where the real one lasts 256 core cycles
-- (about 150 fabric cycles). The B1 slave passes at 3, because its request
-- rises only while the ready flag reads high. Fault 13 raises it without
-- looking, which needs 4.
-- With IDS 3 a new access always finds a free id, which the ids invariant
-- checks, and with 2 it does not. Faults 1 and 2 are today's design, FAULT 0
-- the B1 slave.

const
  IDS: 3;
  SWEEP_EDGES: 3;
  FAULT: 0;

type
  id_t: scalarset(IDS);

  -- bus side of the slave: LOADED follows the load of the held registers,
  -- WAIT is the data phase that waits for the core, FAILED the first cycle
  -- of an ERROR response
  bus_state_t: enum { IDLE, START, LOADED, WAIT, FAILED };

var
  -- fabric reset port and its synchronizer, reset while !fabric_sync2,
  -- arriving until the first fabric edge after the assertion
  fabric_reset_port: boolean;
  fabric_sync1: boolean;
  fabric_sync2: boolean;
  fabric_arriving: boolean;

  -- bm_ahb_slave
  state: bus_state_t;
  waiting: boolean;
  ack_stage1: boolean;
  ack_stage2: boolean;
  ready_stage1: boolean;
  ready_stage2: boolean;
  ack_low_seen: boolean;
  hold_id: id_t;
  hold_write: boolean;
  addr_id: id_t;
  xfer_write: boolean;
  wdata_id: id_t;

  -- core reset port and its synchronizer
  core_reset_port: boolean;
  core_sync1: boolean;
  core_sync2: boolean;

  -- bm_core_regs
  req_stage1: boolean;
  req_stage2: boolean;
  busy: boolean;
  access_write: boolean;
  access_data: id_t;
  xfer_ack: boolean;
  dropped: boolean;
  rdata_id: id_t;
  core_ready: boolean;
  sweeping: boolean;
  sweep_edges: 0..SWEEP_EDGES;

  -- ghost state for the checks
  request_id: id_t;
  req_id1: id_t;
  req_id2: id_t;
  core_id: id_t;
  ack_mine1: boolean;
  ack_mine2: boolean;
  performed: array[id_t] of boolean;
  left_out: boolean;
  quiet: boolean;

function same(a: id_t; b: id_t): boolean;
begin
  return !isundefined(a) & !isundefined(b) & a = b;
end;

-- An id is free when no access in flight or on the bus carries it
function fresh(n: id_t): boolean;
begin
  return !(req_stage1 & same(req_id1, n))
       & !(req_stage2 & same(req_id2, n))
       & !((busy | xfer_ack) & same(core_id, n))
       & !(waiting & same(request_id, n))
       & !(state != IDLE & same(hold_id, n));
end;

function settled(): boolean;
begin
  return !fabric_reset_port & fabric_sync2 & !core_reset_port & core_sync2
       & state = IDLE & !waiting & !ack_stage1 & !ack_stage2
       & !req_stage1 & !req_stage2 & !busy & !xfer_ack
       & core_ready & !sweeping;
end;

-- Power-up: both resets asserted, and every register without a reset,
-- the request included, holds either value
ruleset request: boolean; ack: boolean; ready: boolean do
  startstate
  begin
    fabric_reset_port := true;
    fabric_sync1 := false;
    fabric_sync2 := false;
    fabric_arriving := false;
    state := IDLE;
    waiting := request & FAULT != 1 & FAULT != 2;
    ack_stage1 := ack;
    ack_stage2 := ack;
    ready_stage1 := ready;
    ready_stage2 := ready;
    ack_low_seen := false;
    undefine hold_id;
    hold_write := false;
    undefine addr_id;
    xfer_write := false;
    undefine wdata_id;

    core_reset_port := true;
    core_sync1 := false;
    core_sync2 := false;
    req_stage1 := false;
    req_stage2 := false;
    busy := false;
    access_write := false;
    undefine access_data;
    xfer_ack := ack;
    dropped := false;
    undefine rdata_id;
    core_ready := ready;
    sweeping := true;
    sweep_edges := 0;

    undefine request_id;
    undefine req_id1;
    undefine req_id2;
    undefine core_id;
    ack_mine1 := false;
    ack_mine2 := false;
    for n: id_t do
      performed[n] := false;
    end;
    left_out := false;
    quiet := false;
  end;
endruleset;

-- Fabric clock edge

procedure end_okay();
begin
  if !ack_mine2 then
    if FAULT = 2 then
      left_out := true;
    else
      error "acknowledge: an access ended on the acknowledge of another access";
    end;
  end;
  if hold_write & !performed[hold_id] then
    error "writes: a write ended OKAY but was not performed";
  end;
  if !hold_write & (!performed[hold_id] | !same(rdata_id, hold_id)) then
    error "reads: a read ended OKAY with the data of another access";
  end;
end;

-- The reset is asserted asynchronously, so at the edge where it arrives the
-- raise and the loads may each see it or not. The bus states always see it
-- there, because a bus state that misses it only moves one edge later. The
-- master is reset too, so ahb_hwdata is not valid at any edge in reset.
procedure fabric_edge(transfer: boolean; raise_sees: boolean; load_sees: boolean);
var
  reset: boolean;
  raise_reset: boolean;
  load_reset: boolean;
  ack_in: boolean;
  mine_in: boolean;
  ack_seen: boolean;
  ready: boolean;
  free: boolean;
  load: boolean;
  raise: boolean;
  one_edge: boolean;
  next_state: bus_state_t;
  next_waiting: boolean;
begin
  reset := !fabric_sync2;
  raise_reset := reset & (!fabric_arriving | raise_sees);
  load_reset := reset & (!fabric_arriving | load_sees);
  ack_in := xfer_ack;
  mine_in := xfer_ack & state = WAIT & same(core_id, hold_id);
  ack_seen := ack_stage2;
  ready := ready_stage2;

  -- count fabric edges during the core sweep
  if sweeping & sweep_edges < SWEEP_EDGES then
    sweep_edges := sweep_edges + 1;
  end;

  if FAULT = 1 | FAULT = 2 then
    -- today's slave, whose request is the bus access's own state
    if state = START then
      if reset then
        undefine wdata_id;
      else
        wdata_id := hold_id;
      end;
    end;
    if reset then
      state := IDLE;
      waiting := false;
      ack_low_seen := false;
    else
      next_state := state;
      switch state
      case IDLE:
        if transfer then
          next_state := START;
        end;
      case START:
        if !ready then
          next_state := FAILED;
        elsif !ack_seen then
          next_state := WAIT;
        end;
      case WAIT:
        if ack_seen & ack_low_seen then
          end_okay();
          next_state := IDLE;
        elsif !ready then
          next_state := FAILED;
        end;
      case FAILED:
        next_state := IDLE;
      end;
      ack_low_seen := state = WAIT & (ack_low_seen | !ack_seen);
      state := next_state;
      waiting := state = WAIT;
      if waiting & isundefined(request_id) then
        request_id := hold_id;
      end;
    end;
  else
    -- The loads wait for a free handshake, and the request rises an edge
    -- later. Fault 6 leaves the acknowledge out of the free handshake.
    free := !waiting & ready & (!ack_seen | FAULT = 6);
    load := state = START & free & !load_reset;
    raise := state = LOADED & !raise_reset & (ready | FAULT = 13);

    -- Faults 10 to 12 load and raise at one edge. Fault 10 leaves the reset
    -- term off the loads, fault 11 gives it to both, fault 12 to neither.
    one_edge := FAULT >= 10 & FAULT <= 12;
    if one_edge then
      load := state = START & free & (FAULT = 11 -> !load_reset);
      raise := state = START & free & (FAULT != 12 -> !raise_reset);
    end;

    -- An interrupted write whose request is acknowledged must have been
    -- performed, since nothing else will perform it.
    if waiting & ack_seen & (state != WAIT | reset) & xfer_write
       & !isundefined(request_id) & !performed[request_id] then
      error "writes: an interrupted write was answered but never performed";
    end;

    -- lower the request on the acknowledge or on a low ready flag
    -- Fault 3 lets the fabric reset clear it too.
    next_waiting := raise | (waiting & !ack_seen & ready);
    if reset & FAULT = 3 then
      next_waiting := false;
    end;

    if reset then
      state := IDLE;
    else
      next_state := state;
      switch state
      case IDLE:
        if transfer then
          next_state := START;
        end;
      case START:
        -- Fault 4 takes an acknowledge that another access's request left.
        if FAULT = 4 & waiting & ack_seen then
          end_okay();
          next_state := IDLE;
        elsif !ready then
          next_state := FAILED;
        elsif free & one_edge then
          next_state := WAIT;
        elsif free then
          next_state := LOADED;
        end;
      case LOADED:
        if !ready & FAULT != 13 then
          next_state := FAILED;
        else
          next_state := WAIT;
        end;
      case WAIT:
        if ack_seen then
          end_okay();
          next_state := IDLE;
        elsif !ready then
          next_state := FAILED;
        end;
      case FAILED:
        next_state := IDLE;
      end;
      state := next_state;
    end;

    -- load what the core reads
    -- Fault 5 loads the address at the address phase instead.
    if load then
      if FAULT != 5 then
        addr_id := hold_id;
        xfer_write := hold_write;
      end;
      if reset then
        undefine wdata_id;
      else
        wdata_id := hold_id;
      end;
    end;
    if raise then
      request_id := hold_id;
    end;
    waiting := next_waiting;
  end;
  if !waiting then
    undefine request_id;
  end;

  -- shift the acknowledge and ready synchronizers
  ack_stage2 := ack_stage1;
  ack_mine2 := ack_mine1;
  ack_stage1 := ack_in;
  ack_mine1 := mine_in;
  ready_stage2 := ready_stage1;
  ready_stage1 := core_ready;

  -- step the reset synchronizer
  fabric_sync2 := fabric_sync1;
  fabric_sync1 := !fabric_reset_port;
  fabric_arriving := false;
end;

ruleset raise_sees: boolean; load_sees: boolean do
  rule "fabric edge"
    fabric_arriving | (raise_sees & load_sees)
  ==>
  begin
    fabric_edge(false, raise_sees, load_sees);
  end;
endruleset;

-- A new access takes an id that nothing in flight carries, and registers
-- that still hold that id from an old access lose it.
ruleset write: boolean; n: id_t do
  rule "fabric edge with an address phase"
    state = IDLE & fabric_sync2 & fresh(n)
  ==>
  begin
    fabric_edge(true, true, true);

    -- load the address phase
    if same(addr_id, n) then
      undefine addr_id;
    end;
    if same(wdata_id, n) then
      undefine wdata_id;
    end;
    if same(access_data, n) then
      undefine access_data;
    end;
    if same(rdata_id, n) then
      undefine rdata_id;
    end;
    hold_id := n;
    hold_write := write;
    if FAULT = 1 | FAULT = 2 | FAULT = 5 then
      addr_id := n;
      xfer_write := write;
    end;
    performed[n] := false;
  end;
endruleset;

-- Core clock edge

-- The choice ends the access in progress or the sweep, or neither. It
-- stands for the limit path's wait on limit_delta_ready and for the length
-- of the sweep.
ruleset advance: boolean do
  rule "core edge"
    true
  ==>
  var
    reset: boolean;
    request: boolean;
    accept: boolean;
    finish: boolean;
    next_ack: boolean;
  begin
    reset := !core_sync2;

    if reset then
      busy := false;
      xfer_ack := false;
      dropped := false;
      core_ready := false;
      sweeping := true;
      sweep_edges := 0;
      undefine core_id;
      undefine access_data;
      req_stage1 := false;
      req_stage2 := false;
      undefine req_id1;
      undefine req_id2;
    else
      request := req_stage2;
      -- Fault 8 takes a new access while the acknowledge is still high.
      accept := request & core_ready & !busy & (!xfer_ack | FAULT = 8);
      finish := busy & advance;

      -- perform the access
      -- Every access loads xfer_rdata, a limit write with the old limit.
      if finish then
        if access_write then
          if !same(access_data, core_id) then
            error "wdata: a write was performed with data that its access did not send";
          end;
          if performed[core_id] then
            error "writes: a write was performed twice";
          end;
        end;
        rdata_id := core_id;
        performed[core_id] := true;
      end;

      -- Fault 7 holds the acknowledge after the request falls. Fault 9
      -- acknowledges a read in the edge that takes it.
      next_ack := (finish & request & !dropped)
                | (xfer_ack & (request | FAULT = 7))
                | (FAULT = 9 & accept & !xfer_write);

      -- take the held registers
      if accept then
        if !same(addr_id, req_id2) then
          if FAULT = 1 | FAULT = 3 then
            left_out := true;
          else
            error "request: the core took an access under the request of another access";
          end;
        end;
        if !isundefined(addr_id) then
          core_id := addr_id;
        end;
        access_write := xfer_write;
        if xfer_write & !isundefined(wdata_id) then
          access_data := wdata_id;
        else
          undefine access_data;
        end;
        busy := true;
      elsif finish then
        busy := false;
        undefine access_data;
      end;

      dropped := !accept & (dropped | !request);
      xfer_ack := next_ack;
      if !busy & !xfer_ack then
        undefine core_id;
      end;

      -- end the sweep
      core_ready := !sweeping;
      if sweeping & advance & sweep_edges = SWEEP_EDGES then
        sweeping := false;
      end;

      -- shift the request synchronizer
      req_stage2 := req_stage1;
      if !isundefined(req_id1) then
        req_id2 := req_id1;
      else
        undefine req_id2;
      end;
      req_stage1 := waiting;
      if waiting & !isundefined(request_id) then
        req_id1 := request_id;
      else
        undefine req_id1;
      end;
    end;

    core_sync2 := core_sync1;
    core_sync1 := !core_reset_port;
  end;
endruleset;

-- Resets of one domain

rule "assert the fabric reset"
  !quiet & !fabric_reset_port
==>
begin
  fabric_reset_port := true;
  fabric_sync1 := false;
  fabric_sync2 := false;
  fabric_arriving := true;
end;

rule "release the fabric reset"
  fabric_reset_port
==>
begin
  fabric_reset_port := false;
end;

rule "assert the core reset"
  !quiet & !core_reset_port
==>
begin
  core_reset_port := true;
  core_sync1 := false;
  core_sync2 := false;
end;

rule "release the core reset"
  core_reset_port
==>
begin
  core_reset_port := false;
end;

rule "stop resets"
  !quiet
==>
begin
  quiet := true;
end;

rule "allow resets again"
  quiet & settled()
==>
begin
  quiet := false;
end;

-- Checks

-- Today's design fails on the stale request and on the stale acknowledge
-- at about the same depth, and so does fault 3. The search leaves out runs
-- with a stale request in faults 1 and 3 and runs with a stale acknowledge
-- in fault 2, so that each ends on its own check.
assume "faults 1 to 3 leave out the other stale access"
  !left_out;

invariant "ids: a new access always finds a free id"
  exists n: id_t do fresh(n) endexists;

liveness "deadlock: the handshake returns to idle once resets stop"
  !quiet | settled();
