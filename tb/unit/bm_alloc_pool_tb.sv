// Allocator pool unit testbench

`timescale 1ns / 1ps

module bm_alloc_pool_tb #(
  parameter int POOL = 0
);

  localparam int WIDTH           = (POOL == 0) ? 64 : (POOL == 1) ? 32 : (POOL == 2) ? 8 : 4;
  localparam int INDEX_WIDTH     = (POOL == 0) ? 6 : (POOL == 1) ? 5 : (POOL == 2) ? 3 : 2;
  localparam int SLOTS           = (POOL == 3) ? 3 : 2;
  localparam int REUSE_THRESHOLD = WIDTH / 4;

  // Largest refill delay D, from the refill table
  localparam int LARGEST_DELAY = (POOL == 0) ? 10 : (POOL == 1) ? 9 : (POOL == 2) ? 17 : 15;

  // Listed blocks beside the current one before cycle 0
  localparam int LISTED_SLOTS = SLOTS - 1;

  // Cycles run after r
  localparam int WINDOW = 160;

  logic                   clk = 1'b0;
  logic                   rst;
  logic                   reserve_valid;
  logic [1:0]             reserve_count;
  logic                   alloc;
  logic [5:0]             alloc_offset;
  logic [11:0]            alloc_block;
  logic                   pool_free_one;
  logic                   pool_free_two;
  logic                   free_valid;
  logic [11:0]            free_block;
  logic [INDEX_WIDTH-1:0] free_index;
  logic                   free_hit;
  logic                   free_wait;
  logic                   free_clear;
  logic [2:0]             park_clear;
  logic                   need_pop;
  logic                   need_search;
  logic                   slots_active;
  logic [7:0]             unreserved;
  logic                   claim_fetch;
  logic                   claim_free;
  logic [11:0]            claim_block;
  logic                   early_valid;
  logic                   load_valid;
  logic [WIDTH-1:0]       load_bitmap;
  logic                   add_valid;
  logic [6:0]             add_count;
  logic                   retire_valid;
  logic [11:0]            retire_block;
  logic                   retire_issue;

  always #0.588 clk = ~clk;

  bm_alloc_pool #(
    .WIDTH       (WIDTH),
    .INDEX_WIDTH (INDEX_WIDTH),
    .SLOTS       (SLOTS)
  ) dut (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (1'b0),
    .reserve_valid (reserve_valid),
    .reserve_count (reserve_count),
    .alloc         (alloc),
    .alloc_offset  (alloc_offset),
    .alloc_block   (alloc_block),
    .pool_free_one (pool_free_one),
    .pool_free_two (pool_free_two),
    .free_valid    (free_valid),
    .free_block    (free_block),
    .free_index    (free_index),
    .free_hit      (free_hit),
    .free_wait     (free_wait),
    .free_clear    (free_clear),
    .park_clear    (park_clear),
    .need_pop      (need_pop),
    .need_search   (need_search),
    .slots_active  (slots_active),
    .unreserved    (unreserved),
    .claim_fetch   (claim_fetch),
    .claim_free    (claim_free),
    .claim_block   (claim_block),
    .early_valid   (early_valid),
    .load_valid    (load_valid),
    .load_bitmap   (load_bitmap),
    .add_valid     (add_valid),
    .add_count     (add_count),
    .retire_valid  (retire_valid),
    .retire_block  (retire_block),
    .retire_issue  (retire_issue)
  );

  int cycle;
  int base;
  int errors;
  int misses;

  task automatic fail(input string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle - base, message);
  endtask

  // Slot bitmaps as the pool should hold them, by block
  logic [WIDTH-1:0] slot_bits [int];
  logic [WIDTH-1:0] sent_away [int];
  bit               held [int];
  int               held_count;
  int               next_block;

  // Requests of the cycle, set before each step
  int               reserve_segments;
  bit               free_wanted;
  int               free_wanted_block;
  int               free_wanted_index;

  // Allocations due. The allocator registers alloc_valid, which comes with
  // the reservation, so the pool allocates a cycle after it, and the second
  // segment of a double a cycle later.
  int               alloc_due [$];
  int               alloc_reserved [$];

  // Block engine: asks in order, each with its claim cycle
  int               ask_cycle [$];
  int               ask_due [$];
  int               engine_free;
  bit               bound_delay;
  bit               bound_given;

  // Blocks to hand out before the listed ones of the run
  int               supply_block [$];
  bit               supply_search [$];

  // Fetches in flight
  int               fetch_claimed [$];
  logic [WIDTH-1:0] fetch_bitmap [$];

  // Write-back seen and not yet issued, and a hold on its issue
  bit               writeback_open;
  bit               writeback_held;

  // Blocks of the allocations, in order
  int               allocated_block [$];

  // Figures of one case
  int               block_a;
  int               r;
  int               retired_a;
  int               asked_after_r;
  int               lowest_count;
  int               lowest_at;
  int               packets;
  int               refused;
  int               frees_hit;
  int               frees_away;

  // Index of an allocated offset, as the pool encodes it
  function automatic int index_of(input logic [5:0] offset);
    return int'(offset[5:4]) + 4 * (int'(offset[3:0]) >> (6 - INDEX_WIDTH));
  endfunction

  function automatic int lowest_clear(input logic [WIDTH-1:0] bits);
    for (int position = 0; position < WIDTH; position++) begin
      if (!bits[position]) begin
        return position;
      end
    end
    return -1;
  endfunction

  function automatic int lowest_set(input logic [WIDTH-1:0] bits);
    for (int position = 0; position < WIDTH; position++) begin
      if (bits[position]) begin
        return position;
      end
    end
    return -1;
  endfunction

  // Listed lane with exactly REUSE_THRESHOLD free segments, every fourth one
  function automatic logic [WIDTH-1:0] listed_lane();
    logic [WIDTH-1:0] bits;

    bits = '1;
    for (int position = 1; position < WIDTH; position += 4) begin
      bits[position] = 1'b0;
    end
    return bits;
  endfunction

  function automatic string plural(input int count, input string noun);
    string word;

    word = noun;
    if (count != 1) begin
      word = {noun, "s"};
    end
    return $sformatf("%0d %s", count, word);
  endfunction

  function automatic string after_r(input int at);
    if (r < 0 || at < 0) begin
      return "never";
    end
    return $sformatf("r + %0d", at - r);
  endfunction

  // Packets at the pool's fastest rate, from the refill table. Pool 1 leads
  // with one single so that a double takes the last segment of A and the
  // first of B, leaving 7 after r. Pool 3 puts a double third after r.
  function automatic int beats_of(input int packet);
    case (POOL)
      0:       return 1;
      1:       return (packet == 0) ? 2 : 4;
      2:       return 8;
      default: return (packet >= 5 && (packet - 5) % 3 == 0) ? 25 : 11;
    endcase
  endfunction

  function automatic bit two_of(input int packet);
    case (POOL)
      1:       return packet > 0;
      3:       return packet >= 5 && (packet - 5) % 3 == 0;
      default: return 1'b0;
    endcase
  endfunction

  task automatic reset_pool();
    rst           = 1'b1;
    reserve_valid = 1'b0;
    reserve_count = '0;
    alloc         = 1'b0;
    free_valid    = 1'b0;
    free_block    = '0;
    free_index    = '0;
    claim_fetch   = 1'b0;
    claim_free    = 1'b0;
    claim_block   = '0;
    early_valid   = 1'b0;
    load_valid    = 1'b0;
    load_bitmap   = '0;
    add_valid     = 1'b0;
    add_count     = '0;
    retire_issue  = 1'b0;
    repeat (4) begin
      @(posedge clk);
      #0.1;
      cycle++;
    end
    slot_bits.delete();
    sent_away.delete();
    held.delete();
    held_count = 0;
    alloc_due.delete();
    alloc_reserved.delete();
    ask_cycle.delete();
    ask_due.delete();
    engine_free = 0;
    bound_given = 1'b0;
    supply_block.delete();
    supply_search.delete();
    fetch_claimed.delete();
    fetch_bitmap.delete();
    writeback_open   = 1'b0;
    writeback_held   = 1'b0;
    allocated_block.delete();
    reserve_segments = 0;
    free_wanted      = 1'b0;
    r                = -1;
    retired_a        = -1;
    asked_after_r    = -1;
    lowest_count     = 1000;
    lowest_at        = -1;
    packets          = 0;
    refused          = 0;
    frees_hit        = 0;
    frees_away       = 0;
    rst = 1'b0;
    base = cycle;
  endtask

  // Note a new write-back as the cycle starts, because it empties a slot
  task automatic note_writeback();
    int block;

    if (!retire_valid || writeback_open) begin
      return;
    end
    block = int'(retire_block);
    writeback_open = 1'b1;
    if (!held.exists(block)) begin
      fail($sformatf("write-back of block %0d, which the pool does not hold", block));
    end else begin
      if (slot_bits[block] != '1) begin
        fail($sformatf("write-back of block %0d, which is not full", block));
      end
      held.delete(block);
      held_count--;
    end
    if (block == block_a && retired_a < 0) begin
      retired_a = cycle;
      $display("  cycle %0d: A (block %0d) waits for its write-back, retired at %s", cycle - base, block,
               after_r(cycle - 1));
    end
  endtask

  // One clock cycle: play the block engine and the free engine, drive the
  // requests of the cycle, then check the allocation and the free
  task automatic step();
    bit fetch_issued;

    // Track the first ask after r and the lowest count
    if (r >= 0 && asked_after_r < 0 && need_pop) begin
      asked_after_r = cycle;
      $display("  cycle %0d: the pool asks for a block at %s", cycle - base, after_r(cycle));
    end
    if (cycle >= base && int'(unreserved) < lowest_count) begin
      lowest_count = int'(unreserved);
      lowest_at    = cycle;
    end

    // Take an ask for each slot that has none yet
    if (need_pop && ask_cycle.size() < SLOTS - held_count) begin
      int delay;

      delay = 1;
      if (bound_delay && r >= 0 && !bound_given) begin
        delay       = LARGEST_DELAY;
        bound_given = 1'b1;
      end
      ask_cycle.push_back(cycle);
      ask_due.push_back(cycle + delay);
    end

    // Drive the cycle's inputs
    reserve_valid = reserve_segments > 0;
    reserve_count = 2'(reserve_segments);
    alloc         = alloc_due.size() > 0 && alloc_due[0] == cycle;
    free_valid    = free_wanted;
    free_block    = 12'(free_wanted_block);
    free_index    = INDEX_WIDTH'(free_wanted_index);
    claim_fetch   = 1'b0;
    claim_free    = 1'b0;
    claim_block   = '0;

    // Claim the oldest ask once it is due and the engine is free. A slot
    // that no longer asks gives up its turn.
    if (ask_due.size() > 0 && cycle >= ask_due[0] && cycle >= engine_free) begin
      int asked;

      asked = ask_cycle.pop_front();
      void'(ask_due.pop_front());
      if (need_pop) begin
        int               block;
        bit               search;
        logic [WIDTH-1:0] lane;

        if (supply_block.size() > 0) begin
          block  = supply_block.pop_front();
          search = supply_search.pop_front();
        end else begin
          block  = next_block++;
          search = 1'b0;
        end
        lane        = search ? '0 : listed_lane();
        claim_block = 12'(block);
        claim_free  = search;
        claim_fetch = !search;
        slot_bits[block] = lane;
        sent_away[block] = '0;
        held[block]      = 1'b1;
        held_count++;
        engine_free = cycle + 2;
        if (!search) begin
          fetch_claimed.push_back(cycle);
          fetch_bitmap.push_back(lane);
        end
        if (cycle >= base && r >= 0) begin
          $display("  cycle %0d: claim of %s block %0d at %s, asked at %s (D = %0d)", cycle - base,
                   search ? "free" : "listed", block, after_r(cycle), after_r(asked), cycle - asked);
        end
      end
    end

    // Fetch stages of the free engine: issue, read, capture, load, count
    early_valid  = 1'b0;
    load_valid   = 1'b0;
    add_valid    = 1'b0;
    add_count    = '0;
    fetch_issued = 1'b0;
    foreach (fetch_claimed[position]) begin
      int age;

      age = cycle - fetch_claimed[position];
      if (age == 1) begin
        fetch_issued = 1'b1;
      end
      if (age == 2) begin
        early_valid = 1'b1;
      end
      if (age == 4) begin
        load_valid  = 1'b1;
        load_bitmap = fetch_bitmap[position];
      end
      if (age == 5) begin
        add_valid = 1'b1;
        add_count = 7'($countones(~fetch_bitmap[position]));
      end
    end
    while (fetch_claimed.size() > 0 && cycle - fetch_claimed[0] >= 5) begin
      void'(fetch_claimed.pop_front());
      void'(fetch_bitmap.pop_front());
    end

    // Issue the write-back at once unless a fetch takes the port
    retire_issue = retire_valid && !fetch_issued && !writeback_held;

    #0.1;

    // Check the allocation against the slot bitmaps
    if (alloc) begin
      int block;
      int index;
      int reserved;

      block    = int'(alloc_block);
      index    = index_of(alloc_offset);
      reserved = alloc_reserved[0];
      void'(alloc_due.pop_front());
      void'(alloc_reserved.pop_front());
      if (!held.exists(block)) begin
        fail($sformatf("allocation from block %0d, which the pool does not hold", block));
      end else if (slot_bits[block][index]) begin
        fail($sformatf("allocation of block %0d index %0d, which is in use", block, index));
      end else begin
        if (index != lowest_clear(slot_bits[block])) begin
          fail($sformatf("allocation of block %0d index %0d, not its lowest free segment", block, index));
        end
        slot_bits[block][index] = 1'b1;
        allocated_block.push_back(block);
        if (block == block_a && slot_bits[block] == '1 && r < 0 && cycle >= base) begin
          r = reserved;
          $display("  cycle %0d: r, the reservation that took A's last segment, count %0d after it",
                   r - base, unreserved);
        end
      end
    end

    // A free to a slot clears its bit, any other goes to the free engine
    if (free_wanted) begin
      if (free_wait) begin
        fail($sformatf("free of block %0d index %0d waits", free_wanted_block, free_wanted_index));
      end else if (free_hit) begin
        slot_bits[free_wanted_block][free_wanted_index] = 1'b0;
        frees_hit++;
      end else begin
        sent_away[free_wanted_block][free_wanted_index] = 1'b1;
        frees_away++;
      end
    end

    // Queue the allocations of this cycle's reservation
    for (int segment = 0; segment < reserve_segments; segment++) begin
      alloc_due.push_back(cycle + 1 + segment);
      alloc_reserved.push_back(cycle);
    end

    if (retire_issue) begin
      writeback_open = 1'b0;
    end
    reserve_segments = 0;
    free_wanted      = 1'b0;

    @(posedge clk);
    #0.1;
    cycle++;
    note_writeback();
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) begin
      step();
    end
  endtask

  // Wait for the fetches and the count to settle
  task automatic settle(input string where, input int count);
    int waited;

    waited = 0;
    while ((fetch_claimed.size() > 0 || ask_cycle.size() > 0 || int'(unreserved) != count) && waited < 100) begin
      step();
      waited++;
    end
    idle(4);
    if (int'(unreserved) != count) begin
      fail($sformatf("%s: count %0d, expected %0d", where, unreserved, count));
    end
  endtask

  // Free segments of the blocks in the slots
  function automatic int held_free();
    int total;

    total = 0;
    foreach (held[block]) begin
      total += $countones(~slot_bits[block]);
    end
    return total;
  endfunction

  // Wait for the allocations and refills, then hold the count to the slots
  task automatic settle_slots(input string where);
    int waited;

    // Let a block that fills in these cycles retire and ask
    idle(4);
    waited = 0;
    while ((alloc_due.size() > 0 || fetch_claimed.size() > 0 || ask_cycle.size() > 0 || need_pop) && waited < 100) begin
      step();
      waited++;
    end
    idle(4);
    if (int'(unreserved) != held_free()) begin
      fail($sformatf("%s: count %0d, but the slots hold %0d free segments", where, unreserved, held_free()));
    end
  endtask

  task automatic report_case(input string name, input int errors_before);
    if (errors == errors_before) begin
      $display("TEST %s PASS", name);
    end else begin
      $display("TEST %s FAIL (%0d errors)", name, errors - errors_before);
      misses++;
    end
  endtask

  // Reach the state before cycle 0 through the ports: A current with every
  // segment free, B next and listed with REUSE_THRESHOLD free segments
  task automatic build_start(input int first_block);
    int b_block;
    int c_block;

    block_a = first_block;
    b_block = first_block + 1;
    c_block = first_block + 2;
    supply_block.push_back(block_a);
    supply_search.push_back(1'b1);
    supply_block.push_back(b_block);
    supply_search.push_back(1'b0);
    settle("A and B", WIDTH + REUSE_THRESHOLD);

    // Load the third slot with one free segment, as it must hold a block when the current one fills
    if (SLOTS == 3) begin
      int taken [$];

      // Take A down to the count at which the third slot asks
      supply_block.push_back(c_block);
      supply_search.push_back(1'b0);
      for (int count = 0; count < 3; count++) begin
        reserve_segments = 1;
        step();
      end
      idle(3);
      for (int index = 0; index < WIDTH; index++) begin
        if (slot_bits[block_a][index]) begin
          taken.push_back(index);
        end
      end
      settle("C", 2 + REUSE_THRESHOLD);

      // Free A's segments again
      foreach (taken[position]) begin
        free_wanted       = 1'b1;
        free_wanted_block = block_a;
        free_wanted_index = taken[position];
        step();
      end
      settle("A free again", WIDTH + 2 * REUSE_THRESHOLD);
    end

    if (!slots_active || need_pop || retire_valid || !pool_free_two || slot_bits[block_a] != '0) begin
      fail($sformatf("start state not reached: slots_active %b, need_pop %b, retire_valid %b, pool_free_two %b",
                     slots_active, need_pop, retire_valid, pool_free_two));
    end
    $display("  start: A (block %0d) current with %0d free, %s of %0d free beside it, count %0d",
             block_a, WIDTH, plural(LISTED_SLOTS, "listed block"), REUSE_THRESHOLD, unreserved);
  endtask

  // Reserve at the fastest rate from cycle 0, free one of A's segments in
  // each cycle in which A reads full, and judge refusals and A's retirement
  task automatic run_case(input string name, input bit at_bound, input int first_block);
    int  errors_before;
    int  start;
    bit  two;

    errors_before = errors;
    bound_delay   = at_bound;
    $display("TEST %s: pool %0d, %0d segments a block, REUSE_THRESHOLD %0d, %0d slots, refill D = %0d",
             name, POOL, WIDTH, REUSE_THRESHOLD, SLOTS, at_bound ? LARGEST_DELAY : 1);
    reset_pool();
    next_block = first_block + 16;
    build_start(first_block);

    // Cycle 0 is the first reservation
    base         = cycle;
    start        = 0;
    lowest_count = 1000;
    frees_hit    = 0;
    frees_away   = 0;
    while ((r < 0 && cycle - base < 4000) || (r >= 0 && cycle <= r + WINDOW)) begin
      if (held.exists(block_a) && slot_bits[block_a] == '1) begin
        int index;

        index = lowest_set(slot_bits[block_a] & ~sent_away[block_a]);
        if (index >= 0) begin
          free_wanted       = 1'b1;
          free_wanted_block = block_a;
          free_wanted_index = index;
        end
      end
      if (cycle - base == start) begin
        two = two_of(packets);
        if (two ? pool_free_two : pool_free_one) begin
          reserve_segments = two ? 2 : 1;
        end else begin
          refused++;
          if (refused <= 4) begin
            fail($sformatf("packet %0d of %s refused at %s with count %0d. DROP_BUFFER allows no refusal while free blocks remain and refills meet the bound",
                           packets, plural(two ? 2 : 1, "segment"), after_r(cycle), unreserved));
          end
        end
        start += beats_of(packets);
        packets++;
      end
      step();
    end

    // Judge A's retirement and the ask that follows it. A block retired at
    // r + 2 shows on retire_valid from r + 3, because the write-back register
    // takes it at the end of its retiring cycle.
    if (r < 0) begin
      fail("A never filled");
    end else begin
      if (retired_a < 0) begin
        fail($sformatf("A was never retired, %0d frees reached it, %0d went to the free engine", frees_hit, frees_away));
      end else if (retired_a > r + 3) begin
        fail($sformatf("A retired at %s, later than r + 2", after_r(retired_a - 1)));
      end
      if (asked_after_r < 0) begin
        fail("the emptied slot never asked for a block");
      end else if (asked_after_r > r + 3) begin
        fail($sformatf("the emptied slot asked at %s, later than r + 3", after_r(asked_after_r)));
      end
    end
    if (refused > 0) begin
      fail($sformatf("%0d of %0d packets refused", refused, packets));
    end
    $display("  %s: r at cycle %0d, A retired at %s, asked at %s, lowest count %0d at %s, %0d of %0d packets refused, %0d frees hit a slot, %0d went to the free engine",
             name, r - base, (retired_a < 0) ? "never" : after_r(retired_a - 1), after_r(asked_after_r),
             lowest_count, after_r(lowest_at), refused, packets, frees_hit, frees_away);
    report_case(name, errors_before);
  endtask

  // A full next block is retired while the current one has room, and a free
  // to it in that cycle must go to the free engine behind its write-back.
  // A's write-back is held, so that the next block fills beside the full
  // current one and a free then gives the current one room.
  task automatic run_next_retire(input string name, input int first_block);
    int errors_before;
    int filled [$];
    int current_block;
    int next_slot_block;
    int index;
    int waited;
    int away_before;

    errors_before = errors;
    bound_delay   = 1'b0;
    $display("TEST %s: pool %0d, a free reaches the full next block in the cycle in which it is retired", name, POOL);
    reset_pool();
    next_block = first_block + 16;
    build_start(first_block);
    frees_hit  = 0;
    frees_away = 0;

    // Fill A and hold its write-back
    writeback_held = 1'b1;
    for (int count = 0; count < WIDTH; count++) begin
      reserve_segments = 1;
      step();
    end
    settle_slots("A filled");
    if (held.exists(block_a) || !retire_valid || int'(retire_block) != block_a) begin
      fail($sformatf("A (block %0d) does not wait for its write-back", block_a));
    end

    // Take every free segment, in the order in which the pool picks them
    allocated_block.delete();
    while (pool_free_one) begin
      reserve_segments = 1;
      step();
    end
    settle_slots("slots full");
    foreach (allocated_block[position]) begin
      if (filled.size() == 0 || filled[filled.size() - 1] != allocated_block[position]) begin
        filled.push_back(allocated_block[position]);
      end
    end
    if (filled.size() < 2 || held_free() != 0) begin
      fail($sformatf("the slots were not filled: %0d blocks took allocations, %0d segments left",
                     filled.size(), held_free()));
      report_case(name, errors_before);
      return;
    end
    current_block   = filled[0];
    next_slot_block = filled[1];
    $display("  cycle %0d: current block %0d and next block %0d full, write-back of A (block %0d) held",
             cycle - base, current_block, next_slot_block, block_a);

    // Give the current block room
    index             = lowest_set(slot_bits[current_block]);
    free_wanted       = 1'b1;
    free_wanted_block = current_block;
    free_wanted_index = index;
    step();
    if (slot_bits[current_block] == '1) begin
      fail($sformatf("the free of block %0d index %0d did not reach the current slot", current_block, index));
    end
    idle(2);

    // Issue A's write-back, then free into the next block as it retires
    writeback_held = 1'b0;
    waited         = 0;
    while (retire_valid && waited < 10) begin
      step();
      waited++;
    end
    index             = lowest_set(slot_bits[next_slot_block]);
    away_before       = frees_away;
    free_wanted       = 1'b1;
    free_wanted_block = next_slot_block;
    free_wanted_index = index;
    $display("  cycle %0d: A's write-back issued, free of block %0d index %0d", cycle - base, next_slot_block, index);
    step();
    if (!retire_valid || int'(retire_block) != next_slot_block) begin
      fail($sformatf("the full next block %0d was not retired in the cycle of the free", next_slot_block));
    end
    if (frees_away == away_before) begin
      fail($sformatf("the free of block %0d index %0d was taken by a slot in the block's retiring cycle",
                     next_slot_block, index));
    end else begin
      $display("  cycle %0d: block %0d waits for its write-back, and its free went to the free engine",
               cycle - base, next_slot_block);
    end

    // The emptied slot refills, and the count matches the slots
    settle_slots("after the retirement");
    idle(20);
    if (writeback_open || retire_valid) begin
      fail("a write-back was never issued");
    end
    $display("  %s: count %0d after the refills, %0d frees hit a slot, %0d went to the free engine", name,
             unreserved, frees_hit, frees_away);
    report_case(name, errors_before);
  endtask

  // Watchdog
  initial begin
    #1ms;
    $display("BENCH FAIL: watchdog");
    $fatal(1, "watchdog");
  end

  initial begin
    cycle  = 0;
    base   = 0;
    errors = 0;
    misses = 0;

    // Serve every ask the cycle after it, then again with the refill after r
    // at the bound, each time with a listed block of REUSE_THRESHOLD free segments
    run_case("refill_fastest", 1'b0, 100);
    run_case("refill_at_bound", 1'b1, 1100);

    // Free into the full next block as it retires beside a current block with room
    run_next_retire("next_retire_free", 2100);

    if (errors == 0) begin
      $display("BENCH PASS after %0d cycles", cycle);
    end else begin
      $display("BENCH FAIL: %0d tests missed, %0d errors", misses, errors);
      $fatal(1, "allocator pool unit tests failed");
    end
    $finish;
  end

endmodule
