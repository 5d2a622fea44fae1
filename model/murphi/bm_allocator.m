-- Allocator pipeline model
--
-- Leaves out: the other three pools, blocks of 64 segments (here 3), the
-- 64 words of a bitmap macro (here 2 words of 2 blocks, the second word
-- half used), the block descriptor and block state macros' own timing (a
-- list move or a block state search takes no cycle), two-segment packets
-- (one reservation per cycle) and any limit on the free engine's buffer
-- (it holds one entry per word, so it never holds back a free).
-- Blocks have 3 segments because with 4 the run was stopped after 15
-- minutes at 19 million states. REUSE_THRESHOLD is 2, because a quarter of
-- a block would round to 1 and make the full and listed thresholds one step.

const
  BLOCKS: 3;
  SEGMENTS: 3;
  WORD_BLOCKS: 2;
  WORDS: 2;
  REUSE_THRESHOLD: 2;
  FAULT: 0;

type
  block_t: 0..BLOCKS-1;
  index_t: 0..SEGMENTS-1;
  word_t: 0..WORDS-1;
  lane_t: 0..WORD_BLOCKS-1;
  stage_t: 0..1;
  count_t: 0..2*SEGMENTS;
  free_count_t: 0..SEGMENTS;

  -- true marks an allocated segment in a bitmap, a segment to free in a mask
  map_t: array[index_t] of boolean;
  word_map_t: array[lane_t] of map_t;

  block_state_t: enum { FREE, LISTED, FULL, IN_USE };
  operation_t: enum { MERGE, FETCH };

  register_t: record
    valid: boolean;
    block: block_t;
    map: map_t;
  end;

  -- A merge writes back filled blocks and applies frees. A fetch reads one lane.
  access_t: record
    valid: boolean;
    operation: operation_t;
    word: word_t;
    lane: lane_t;
    fill: array[lane_t] of boolean;
    release: word_map_t;
    data: word_map_t;
  end;

var
  -- bitmap macro and block tables
  memory: array[word_t] of word_map_t;
  block_state: array[block_t] of block_state_t;
  list: array[0..BLOCKS-1] of block_t;
  list_count: 0..BLOCKS;

  -- allocator registers
  current: register_t;
  next: register_t;
  count: count_t;
  request: boolean;
  fetching: record
    valid: boolean;
    block: block_t;
  end;

  -- free engine: waiting work per word, and the bitmap port pipeline
  waiting: array[word_t] of record
    fill: array[lane_t] of boolean;
    release: word_map_t;
  end;
  stage: array[stage_t] of access_t;

  -- ghost state for the checks
  allocated: array[block_t] of map_t;
  paused: boolean;

function word_of(block: block_t): word_t;
begin
  return block / WORD_BLOCKS;
end;

function lane_of(block: block_t): lane_t;
begin
  return block % WORD_BLOCKS;
end;

function is_block(word: word_t; lane: lane_t): boolean;
begin
  return word * WORD_BLOCKS + lane < BLOCKS;
end;

function free_bits(map: map_t): free_count_t;
var
  total: free_count_t;
begin
  total := 0;
  for i: index_t do
    if isundefined(map[i]) then
      total := total + 1;
    elsif !map[i] then
      total := total + 1;
    end;
  end;
  return total;
end;

function word_busy(word: word_t): boolean;
begin
  return exists s: stage_t do stage[s].valid & stage[s].word = word endexists;
end;

function waiting_work(word: word_t): boolean;
begin
  return exists l: lane_t do
           waiting[word].fill[l] | (exists i: index_t do waiting[word].release[l][i] endexists)
         endexists;
end;

-- Whether the allocator, once its pipeline has drained, holds the segment as
-- free. The lane of a block in use is undefined, because the design never reads
-- it, so a stale write that puts it back on a full block reads as all free.
function reads_free(block: block_t; index: index_t): boolean;
var
  word: word_t;
  lane: lane_t;
  bit: boolean;
begin
  word := word_of(block);
  lane := lane_of(block);
  if block_state[block] = FREE then
    return true;
  end;
  if current.valid & current.block = block then
    return !current.map[index];
  end;
  if next.valid & next.block = block then
    return !next.map[index];
  end;
  if block_state[block] = IN_USE then
    if !fetching.valid | fetching.block != block then
      return false;
    end;
    for s: stage_t do
      if stage[s].valid & stage[s].operation = FETCH then
        return !stage[s].data[lane][index] | waiting[word].release[lane][index];
      end;
    end;
    return false;
  end;

  -- full or listed: the macro with every access in flight and waiting applied
  if isundefined(memory[word][lane][index]) then
    bit := true;
  else
    bit := !memory[word][lane][index];
  end;
  for s := 1 to 0 by -1 do
    if stage[s].valid & stage[s].operation = MERGE & stage[s].word = word then
      if stage[s].fill[lane] then
        bit := false;
      end;
      if stage[s].release[lane][index] then
        bit := true;
      end;
    end;
  end;
  if waiting[word].fill[lane] then
    bit := false;
  end;
  if waiting[word].release[lane][index] then
    bit := true;
  end;
  return bit;
end;

function drained(): boolean;
begin
  return (forall b: block_t do forall i: index_t do !allocated[b][i] endforall endforall)
       & !request & !fetching.valid & current.valid & next.valid
       & (forall s: stage_t do !stage[s].valid endforall)
       & (forall w: word_t do !waiting_work(w) endforall);
end;

procedure install(block: block_t; map: map_t);
begin
  if !current.valid then
    current.valid := true;
    current.block := block;
    current.map := map;
  else
    next.valid := true;
    next.block := block;
    next.map := map;
  end;
  count := count + free_bits(map);
end;

procedure unlink(block: block_t);
var
  found: boolean;
begin
  found := false;
  for j: 0..BLOCKS-1 do
    if j < list_count then
      if list[j] = block then
        found := true;
      end;
      if found & j + 1 < list_count then
        list[j] := list[j + 1];
      end;
    end;
  end;
  if !found then
    error "list: block is not on the list";
  end;
  undefine list[list_count - 1];
  list_count := list_count - 1;
end;

-- Fault 4 lists a block only at exactly REUSE_THRESHOLD and frees only listed blocks.
procedure move_block(block: block_t; map: map_t);
var
  free_count: free_count_t;
begin
  free_count := free_bits(map);
  if block_state[block] = FULL then
    if free_count = SEGMENTS & FAULT != 4 then
      block_state[block] := FREE;
    elsif free_count >= REUSE_THRESHOLD & (FAULT != 4 | free_count = REUSE_THRESHOLD) then
      block_state[block] := LISTED;
      list[list_count] := block;
      list_count := list_count + 1;
    end;
  elsif block_state[block] = LISTED & free_count = SEGMENTS then
    unlink(block);
    block_state[block] := FREE;
  end;
end;

startstate
begin
  for w: word_t do
    for l: lane_t do
      if is_block(w, l) then
        for i: index_t do
          memory[w][l][i] := false;
        end;
      else
        undefine memory[w][l];
      end;
      waiting[w].fill[l] := false;
      for i: index_t do
        waiting[w].release[l][i] := false;
      end;
    end;
  end;
  for b: block_t do
    block_state[b] := FREE;
    for i: index_t do
      allocated[b][i] := false;
    end;
  end;
  undefine list;
  list_count := 0;
  current.valid := false;
  undefine current.block;
  undefine current.map;
  next.valid := false;
  undefine next.block;
  undefine next.map;
  count := 0;
  request := false;
  fetching.valid := false;
  undefine fetching.block;
  for s: stage_t do
    undefine stage[s];
    stage[s].valid := false;
  end;
  paused := false;
end;

-- One clock cycle with its inputs: a new packet, and the free of one segment
-- (free_block = BLOCKS for none).

ruleset want: boolean; free_block: 0..BLOCKS; free_index: index_t do
  rule "cycle"
    (free_block = BLOCKS -> free_index = 0)
    & (free_block < BLOCKS -> allocated[free_block][free_index])
    & (want -> !paused
               & ((FAULT != 3 & count > 0)
                  | (FAULT = 3 & current.valid & free_bits(current.map) > 0)))
  ==>
  var
    fetch_block: block_t;
    fetch_from_list: boolean;
    fetch_now: boolean;
    lowest: index_t;
    found: boolean;
    word: word_t;
    lane: lane_t;
    access: access_t;
    merged: word_map_t;
    map: map_t;
    port_free: boolean;
    filled: boolean;
  begin
    -- pick the block to fetch from the state at the start of the cycle
    fetch_now := false;
    undefine fetch_block;
    fetch_from_list := false;
    if !fetching.valid & (!current.valid | !next.valid) then
      if list_count > 0 then
        fetch_block := list[0];
        fetch_from_list := true;
        fetch_now := true;
      else
        for b: block_t do
          if !fetch_now & block_state[b] = FREE then
            fetch_block := b;
            fetch_now := true;
          end;
        end;
      end;
    end;

    -- allocate the lowest free bit for last cycle's reservation
    if request then
      found := false;
      if current.valid then
        for i := SEGMENTS - 1 to 0 by -1 do
          if !current.map[i] then
            lowest := i;
            found := true;
          end;
        end;
      end;
      if !found then
        error "reservation: no free segment for a reserved packet";
      end;
      current.map[lowest] := true;
      if allocated[current.block][lowest] then
        error "double handout: segment handed out twice";
      end;
      allocated[current.block][lowest] := true;
      request := false;
    end;

    -- reserve for a new packet
    if want then
      if count > 0 then
        count := count - 1;
      end;
      request := true;
    end;

    -- Fault 5 decides that the block is filled before the free of this cycle.
    filled := current.valid & free_bits(current.map) = 0;

    -- route the free to the registers or to the free engine
    if free_block < BLOCKS then
      allocated[free_block][free_index] := false;
      if current.valid & current.block = free_block then
        if !current.map[free_index] then
          error "double handout: free of a clear bit";
        end;
        current.map[free_index] := false;
        count := count + 1;
      elsif next.valid & next.block = free_block then
        if !next.map[free_index] then
          error "double handout: free of a clear bit";
        end;
        next.map[free_index] := false;
        count := count + 1;
      else
        word := word_of(free_block);
        lane := lane_of(free_block);
        if waiting[word].release[lane][free_index] then
          error "double handout: second free of a segment";
        end;
        waiting[word].release[lane][free_index] := true;
      end;
    end;

    -- hand over a filled block
    if FAULT != 5 then
      filled := current.valid & free_bits(current.map) = 0;
    end;
    if filled then
      block_state[current.block] := FULL;
      waiting[word_of(current.block)].fill[lane_of(current.block)] := true;
      current := next;
      next.valid := false;
      undefine next.block;
      undefine next.map;
    end;

    -- finish the access in the write stage
    port_free := true;
    if stage[1].valid then
      access := stage[1];
      if access.operation = MERGE then
        port_free := false;
        merged := access.data;
        for l: lane_t do
          if is_block(access.word, l) then
            if access.fill[l] then
              for i: index_t do
                merged[l][i] := true;
              end;
            end;
            for i: index_t do
              if access.release[l][i] then
                merged[l][i] := false;
              end;
            end;
          end;
        end;
        memory[access.word] := merged;
        for l: lane_t do
          if is_block(access.word, l) then
            if access.fill[l] | (exists i: index_t do access.release[l][i] endexists) then
              move_block(access.word * WORD_BLOCKS + l, merged[l]);
            end;
          end;
        end;
      else
        -- Fault 2 drops the frees that waited for the fetched block.
        map := access.data[access.lane];
        if FAULT != 2 then
          for i: index_t do
            if waiting[access.word].release[access.lane][i] then
              map[i] := false;
              waiting[access.word].release[access.lane][i] := false;
            end;
          end;
        end;
        install(fetching.block, map);
        fetching.valid := false;
        undefine fetching.block;
      end;
    end;

    -- start a fetch: a free block needs no read, a listed block takes the port
    -- Fault 1 lets an access start on a word that has one in flight.
    undefine access;
    access.valid := false;
    if fetch_now then
      if !fetch_from_list then
        block_state[fetch_block] := IN_USE;
        undefine memory[word_of(fetch_block)][lane_of(fetch_block)];
        for i: index_t do
          map[i] := false;
        end;
        install(fetch_block, map);
      elsif port_free & (FAULT = 1 | !word_busy(word_of(fetch_block))) then
        unlink(fetch_block);
        block_state[fetch_block] := IN_USE;
        fetching.valid := true;
        fetching.block := fetch_block;
        access.valid := true;
        access.operation := FETCH;
        access.word := word_of(fetch_block);
        access.lane := lane_of(fetch_block);
        undefine access.fill;
        undefine access.release;
        access.data := memory[access.word];
        undefine memory[access.word][access.lane];
        port_free := false;
      end;
    end;

    -- start a merge on the lowest word with waiting work
    if port_free then
      for w: word_t do
        if !access.valid & waiting_work(w) & (FAULT = 1 | !word_busy(w)) then
          access.valid := true;
          access.operation := MERGE;
          access.word := w;
          undefine access.lane;
          access.fill := waiting[w].fill;
          access.release := waiting[w].release;
          access.data := memory[w];
          for l: lane_t do
            waiting[w].fill[l] := false;
            for i: index_t do
              waiting[w].release[l][i] := false;
            end;
          end;
        end;
      end;
    end;

    -- advance the pipeline
    stage[1] := stage[0];
    stage[0] := access;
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

-- Checks

invariant "double handout: an allocated segment reads as free"
  forall b: block_t do forall i: index_t do
    !(allocated[b][i] & reads_free(b, i))
  endforall endforall;

invariant "conservation: a segment is neither free nor allocated"
  forall b: block_t do forall i: index_t do
    allocated[b][i] | reads_free(b, i)
  endforall endforall;
