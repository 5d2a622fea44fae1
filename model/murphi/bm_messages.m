-- Buffer manager message model
--
-- Leaves out: packets of two segments (every packet here has one segment of
-- one beat), drops at admission, the allocator's blocks and pools (any free
-- segment may be taken), the read command FIFO in front of the window (it
-- only delays), write data beats after their command, the reorder parity
-- rule and the one-cycle-conservative bank flags (a bank is eligible with
-- one credit). MEM_CREDITS is 2 and the write tag is 2 bits wide.

const
  SEGMENTS: 2;
  BANKS: 2;
  WINDOW: 2;
  CREDITS: 2;
  TAGS: 4;
  SLOTS: 2;
  FAULT: 0;

type
  segment_t: 0..SEGMENTS-1;
  bank_t: 0..BANKS-1;
  tag_t: 0..TAGS-1;
  slot_t: 0..SLOTS-1;
  credit_t: 0..CREDITS;
  kind_t: enum { WRITE, READ };
  rob_state_t: enum { EMPTY, RESERVED, FILLED };

  packet_t: record
    segment: segment_t;
    tag: tag_t;
  end;

  read_t: record
    segment: segment_t;
    tag: tag_t;
    slot: slot_t;
  end;

  -- A write carries its tag as data, and a read carries the tag it expects.
  command_t: record
    kind: kind_t;
    segment: segment_t;
    tag: tag_t;
    slot: slot_t;
  end;

var
  bank_of: array[segment_t] of bank_t;
  paused: boolean;

  -- allocator and write lane
  free_map: array[segment_t] of boolean;
  next_tag: tag_t;
  write_lane: array[0..SEGMENTS-1] of packet_t;
  write_count: 0..SEGMENTS;

  -- traffic manager and dequeue
  manager: array[segment_t] of record
    held: boolean;
    tag: tag_t;
  end;
  dequeue: record
    busy: boolean;
    packet: packet_t;
  end;

  -- bank scheduler
  window: array[0..WINDOW-1] of read_t;
  window_count: 0..WINDOW;
  credit: array[bank_t] of credit_t;

  -- memory controller
  controller: array[bank_t] of record
    queue: array[0..CREDITS-1] of command_t;
    count: 0..CREDITS;
  end;
  memory: array[segment_t] of tag_t;
  credit_return: array[bank_t] of credit_t;
  returned: array[slot_t] of record
    valid: boolean;
    data: tag_t;
  end;

  -- reorder buffer and egress
  reorder: array[slot_t] of record
    state: rob_state_t;
    data: tag_t;
  end;
  reorder_head: slot_t;
  reorder_tail: slot_t;

  -- ghost state for the checks
  owner: array[segment_t] of record
    live: boolean;
    tag: tag_t;
    dequeued: boolean;
  end;
  order: array[0..SLOTS-1] of tag_t;
  order_count: 0..SLOTS;

-- The pending range runs from the oldest unsent write to next_tag, which is
-- wrap-safe while fewer than TAGS writes are pending.
function pending(tag: tag_t): boolean;
begin
  if write_count = 0 then
    return false;
  end;
  return (tag + TAGS - write_lane[0].tag) % TAGS
       < (next_tag + TAGS - write_lane[0].tag) % TAGS;
end;

function eligible(segment: segment_t): boolean;
begin
  return credit[bank_of[segment]] > 0;
end;

procedure send_command(bank: bank_t; command: command_t);
begin
  if credit[bank] = 0 | controller[bank].count = CREDITS then
    error "protocol: command sent without a credit";
  end;
  credit[bank] := credit[bank] - 1;
  controller[bank].queue[controller[bank].count] := command;
  controller[bank].count := controller[bank].count + 1;
end;

procedure free_segment(segment: segment_t);
begin
  if free_map[segment] then
    error "protocol: free of a segment that is already free";
  end;
  free_map[segment] := true;
end;

function drained(): boolean;
begin
  return write_count = 0
       & !dequeue.busy
       & window_count = 0
       & order_count = 0
       & (forall s: segment_t do !manager[s].held endforall)
       & (forall b: bank_t do controller[b].count = 0 & credit_return[b] = 0 endforall)
       & (forall k: slot_t do !returned[k].valid & reorder[k].state = EMPTY endforall);
end;

-- Start with both segments in one bank, or in two banks
ruleset shared: boolean do
  startstate
  begin
    for s: segment_t do
      if shared then
        bank_of[s] := 0;
      else
        bank_of[s] := s;
      end;
      free_map[s] := true;
      manager[s].held := false;
      undefine manager[s].tag;
      owner[s].live := false;
      undefine owner[s].tag;
      undefine owner[s].dequeued;
      undefine memory[s];
    end;
    paused := false;
    next_tag := 0;
    undefine write_lane;
    write_count := 0;
    dequeue.busy := false;
    undefine dequeue.packet;
    undefine window;
    window_count := 0;
    for b: bank_t do
      credit[b] := CREDITS;
      undefine controller[b].queue;
      controller[b].count := 0;
      credit_return[b] := 0;
    end;
    for k: slot_t do
      returned[k].valid := false;
      undefine returned[k].data;
      reorder[k].state := EMPTY;
      undefine reorder[k].data;
    end;
    reorder_head := 0;
    reorder_tail := 0;
    undefine order;
    order_count := 0;
  end;
endruleset;

-- Ingress

ruleset s: segment_t do
  rule "admit a packet"
    !paused & free_map[s] & write_count < SEGMENTS
  ==>
  begin
    if owner[s].live then
      error "ownership: segment owned by two live packets";
    end;
    free_map[s] := false;
    owner[s].live := true;
    owner[s].tag := next_tag;
    owner[s].dequeued := false;

    -- queue the write and send the descriptor
    write_lane[write_count].segment := s;
    write_lane[write_count].tag := next_tag;
    write_count := write_count + 1;
    if manager[s].held then
      error "protocol: traffic manager already holds a descriptor for this segment";
    end;
    manager[s].held := true;
    manager[s].tag := next_tag;
    next_tag := (next_tag + 1) % TAGS;
  end;
endruleset;

rule "pause traffic"
  !paused
==>
begin
  paused := true;
end;

rule "resume traffic"
  paused & drained()
==>
begin
  paused := false;
end;

-- Write lane

-- Fault 4 holds a lone write until a second packet arrives.
rule "issue a write"
  write_count > 0
  & credit[bank_of[write_lane[0].segment]] > 0
  & (FAULT != 4 | write_count > 1)
==>
var
  command: command_t;
begin
  command.kind := WRITE;
  command.segment := write_lane[0].segment;
  command.tag := write_lane[0].tag;
  undefine command.slot;
  send_command(bank_of[command.segment], command);

  -- pop the lane
  for i: 1..SEGMENTS-1 do
    if i < write_count then
      write_lane[i - 1] := write_lane[i];
    end;
  end;
  undefine write_lane[write_count - 1];
  write_count := write_count - 1;
end;

-- Traffic manager

-- Fault 5 keeps each descriptor after returning it, so it can come back twice.
ruleset s: segment_t do
  rule "return a descriptor"
    manager[s].held & !dequeue.busy
  ==>
  begin
    if !owner[s].live | owner[s].tag != manager[s].tag | owner[s].dequeued then
      error "protocol: descriptor returned for a packet that is not waiting";
    end;
    owner[s].dequeued := true;
    dequeue.busy := true;
    dequeue.packet.segment := s;
    dequeue.packet.tag := manager[s].tag;
    if FAULT != 5 then
      manager[s].held := false;
      undefine manager[s].tag;
    end;
  end;
endruleset;

-- Dequeue

-- Fault 1 ignores the pending write. Fault 2 frees the segment here.
rule "push a read command"
  dequeue.busy
  & (FAULT = 1 | !pending(dequeue.packet.tag))
  & reorder[reorder_tail].state = EMPTY
  & window_count < WINDOW
==>
begin
  reorder[reorder_tail].state := RESERVED;
  window[window_count].segment := dequeue.packet.segment;
  window[window_count].tag := dequeue.packet.tag;
  window[window_count].slot := reorder_tail;
  window_count := window_count + 1;
  reorder_tail := (reorder_tail + 1) % SLOTS;
  order[order_count] := dequeue.packet.tag;
  order_count := order_count + 1;
  if FAULT = 2 then
    free_segment(dequeue.packet.segment);
  end;
  dequeue.busy := false;
  undefine dequeue.packet;
end;

-- Bank scheduler

ruleset i: 0..WINDOW-1 do
  rule "issue the oldest eligible read"
    i < window_count
    & eligible(window[i].segment)
    & (forall j: 0..WINDOW-1 do j >= i | !eligible(window[j].segment) endforall)
  ==>
  var
    command: command_t;
  begin
    command.kind := READ;
    command.segment := window[i].segment;
    command.tag := window[i].tag;
    command.slot := window[i].slot;
    send_command(bank_of[command.segment], command);

    -- free at read issue
    if FAULT != 2 then
      free_segment(command.segment);
    end;
    owner[command.segment].live := false;
    undefine owner[command.segment].tag;
    undefine owner[command.segment].dequeued;

    -- close the gap in the window
    for j: 1..WINDOW-1 do
      if j > i & j < window_count then
        window[j - 1] := window[j];
      end;
    end;
    undefine window[window_count - 1];
    window_count := window_count - 1;
  end;
endruleset;

-- Memory controller

ruleset b: bank_t do
  rule "execute a command"
    controller[b].count > 0
  ==>
  var
    command: command_t;
  begin
    command := controller[b].queue[0];
    for j: 1..CREDITS-1 do
      if j < controller[b].count then
        controller[b].queue[j - 1] := controller[b].queue[j];
      end;
    end;
    undefine controller[b].queue[controller[b].count - 1];
    controller[b].count := controller[b].count - 1;

    if command.kind = WRITE then
      memory[command.segment] := command.tag;
    else
      if isundefined(memory[command.segment]) | memory[command.segment] != command.tag then
        error "data: read returns data that its packet did not write";
      end;
      if returned[command.slot].valid then
        error "protocol: second read return for one reorder slot";
      end;
      returned[command.slot].valid := true;
      returned[command.slot].data := memory[command.segment];
    end;
    credit_return[b] := credit_return[b] + 1;
  end;

  rule "return a credit"
    credit_return[b] > 0
  ==>
  begin
    credit_return[b] := credit_return[b] - 1;
    if credit[b] = CREDITS then
      error "protocol: credit returned beyond MEM_CREDITS";
    end;
    credit[b] := credit[b] + 1;
  end;
endruleset;

-- Reorder buffer

ruleset k: slot_t do
  rule "accept read data"
    returned[k].valid
  ==>
  begin
    if reorder[k].state != RESERVED then
      error "protocol: read data for a reorder slot that is not reserved";
    end;
    reorder[k].state := FILLED;
    reorder[k].data := returned[k].data;
    returned[k].valid := false;
    undefine returned[k].data;
  end;
endruleset;

-- Egress

-- Fault 3 sends any filled slot instead of waiting for the head.
ruleset k: slot_t do
  rule "send a packet"
    reorder[k].state = FILLED & (k = reorder_head | FAULT = 3)
  ==>
  begin
    if order_count = 0 | order[0] != reorder[k].data then
      error "order: egress differs from dequeue order";
    end;
    for j: 1..SLOTS-1 do
      if j < order_count then
        order[j - 1] := order[j];
      end;
    end;
    undefine order[order_count - 1];
    order_count := order_count - 1;
    reorder[k].state := EMPTY;
    undefine reorder[k].data;
    reorder_head := (k + 1) % SLOTS;
  end;
endruleset;

-- Checks

liveness "deadlock: the buffer drains once traffic stops"
  paused & drained();
