// Allocator unit testbench

`timescale 1ns / 1ps

module bm_allocator_tb;

  localparam int SEGMENTS_TOTAL = 262144;
  localparam int BLOCKS         = 4096;

  logic        clk = 1'b0;
  logic        rst;
  logic        init_done;
  logic [3:0]  pool_free_one;
  logic [3:0]  pool_free_two;
  logic        reserve_valid;
  logic [1:0]  reserve_pool_a;
  logic        reserve_two;
  logic [1:0]  reserve_pool_b;
  logic        alloc_valid;
  logic [1:0]  alloc_pool;
  logic        alloc_done;
  logic [17:0] alloc_segment;
  logic        free_valid;
  logic [1:0]  free_pool;
  logic [17:0] free_segment;
  logic        free_ready;
  logic        ev_free_clear;

  always #0.588 clk = ~clk;

  bm_allocator dut (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (1'b0),
    .init_done      (init_done),
    .pool_free_one  (pool_free_one),
    .pool_free_two  (pool_free_two),
    .reserve_valid  (reserve_valid),
    .reserve_pool_a (reserve_pool_a),
    .reserve_two    (reserve_two),
    .reserve_pool_b (reserve_pool_b),
    .alloc_valid    (alloc_valid),
    .alloc_pool     (alloc_pool),
    .alloc_done     (alloc_done),
    .alloc_segment  (alloc_segment),
    .free_valid     (free_valid),
    .free_pool      (free_pool),
    .free_segment   (free_segment),
    .free_ready     (free_ready),
    .ev_free_clear  (ev_free_clear)
  );

  // Reference state
  bit            allocated [SEGMENTS_TOTAL];
  int            freed_at [SEGMENTS_TOTAL];
  int            block_pool [BLOCKS];
  int            block_count [BLOCKS];
  logic [17:0]   live [$];
  int            live_pool [$];
  logic [17:0]   log_segment [4][$];

  int            cycle;
  int            errors;
  int            misses;
  int            clears_expected;
  int            clears_seen;

  // Stimulus of the traffic loop
  int            want_pool;
  int            want_pool_b = -1;
  bit            want_two;
  bit            second_pending;
  int            second_pool;
  logic [17:0]   free_queue [$];
  int            free_queue_pool [$];
  bit            request_valid [4];
  int            request_pool [4];

  // Counters of one measured phase
  int            alloc_stalls;
  int            free_stalls;
  int            frees_sent;
  int            allocs_sent;

  // Segment index of an offset, by pool
  function automatic int index_of(input logic [5:0] offset, input int pool);
    case (pool)
      0:       return {offset[3:0], offset[5:4]};
      1:       return {offset[3:1], offset[5:4]};
      2:       return {offset[3], offset[5:4]};
      default: return int'(offset[5:4]);
    endcase
  endfunction

  function automatic logic [5:0] offset_of(input int index, input int pool);
    logic [5:0] position;

    position = 6'(index);
    case (pool)
      0:       return {position[1:0], position[5:2]};
      1:       return {position[1:0], position[4:2], 1'b0};
      2:       return {position[1:0], position[2], 3'b0};
      default: return {position[1:0], 4'b0};
    endcase
  endfunction

  function automatic int width_of(input int pool);
    return 64 >> ((pool == 0) ? 0 : (pool == 1) ? 1 : (pool == 2) ? 3 : 4);
  endfunction

  function automatic bit offset_fits(input logic [5:0] offset, input int pool);
    case (pool)
      0:       return 1'b1;
      1:       return offset[0] == 1'b0;
      2:       return offset[2:0] == 3'b0;
      default: return offset[3:0] == 4'b0;
    endcase
  endfunction

  function automatic bit listed_before(input logic [11:0] blocks [$], input logic [11:0] block);
    foreach (blocks[position]) begin
      if (blocks[position] == block) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic fail(input string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  task automatic clear_model();
    for (int segment = 0; segment < SEGMENTS_TOTAL; segment++) begin
      allocated[segment] = 1'b0;
      freed_at[segment]  = -1000;
    end
    for (int block = 0; block < BLOCKS; block++) begin
      block_pool[block]  = -1;
      block_count[block] = 0;
    end
    live.delete();
    live_pool.delete();
    free_queue.delete();
    free_queue_pool.delete();
    for (int pool = 0; pool < 4; pool++) begin
      log_segment[pool].delete();
    end
    for (int stage = 0; stage < 4; stage++) begin
      request_valid[stage] = 1'b0;
    end
    second_pending = 1'b0;
  endtask

  // Check an allocation against the reference
  task automatic take_allocation(input logic [17:0] segment, input int pool, input int requested);
    int block;

    block = int'(segment[17:6]);
    if (!offset_fits(segment[5:0], pool)) begin
      fail($sformatf("segment %05h does not fit pool %0d", segment, pool));
    end
    if (allocated[segment]) begin
      fail($sformatf("segment %05h handed out twice", segment));
    end else if (freed_at[segment] >= requested) begin
      fail($sformatf("segment %05h handed out before its free took effect", segment));
    end
    if (block_count[block] > 0 && block_pool[block] != pool) begin
      fail($sformatf("block %0d serves pools %0d and %0d", block, block_pool[block], pool));
    end
    allocated[segment]  = 1'b1;
    block_pool[block]   = pool;
    block_count[block]  = block_count[block] + 1;
    live.push_back(segment);
    live_pool.push_back(pool);
    log_segment[pool].push_back(segment);
  endtask

  // One clock cycle of traffic: check outputs, then drive this cycle's inputs
  task automatic step();
    if (alloc_done !== request_valid[1]) begin
      fail($sformatf("alloc_done is %b, expected %b", alloc_done, request_valid[1]));
    end
    if (alloc_done === 1'b1 && request_valid[1]) begin
      take_allocation(alloc_segment, request_pool[1], cycle - 2);
    end
    if (ev_free_clear === 1'b1) begin
      clears_seen++;
    end

    reserve_valid  = 1'b0;
    reserve_two    = 1'b0;
    reserve_pool_a = '0;
    reserve_pool_b = '0;
    alloc_valid    = 1'b0;
    alloc_pool     = '0;
    free_valid     = 1'b0;
    free_pool      = '0;
    free_segment   = '0;

    if (second_pending) begin
      alloc_valid    = 1'b1;
      alloc_pool     = 2'(second_pool);
      second_pending = 1'b0;
      allocs_sent++;
    end else if (want_pool >= 0) begin
      int pool_b;
      bit room;

      // A second segment of another pool needs one free segment in each
      pool_b = (want_pool_b >= 0) ? want_pool_b : want_pool;
      if (!want_two) begin
        room = pool_free_one[want_pool];
      end else if (pool_b == want_pool) begin
        room = pool_free_two[want_pool];
      end else begin
        room = pool_free_one[want_pool] && pool_free_one[pool_b];
      end
      if (room) begin
        reserve_valid  = 1'b1;
        reserve_pool_a = 2'(want_pool);
        reserve_two    = want_two;
        reserve_pool_b = 2'(pool_b);
        alloc_valid    = 1'b1;
        alloc_pool     = 2'(want_pool);
        second_pending = want_two;
        second_pool    = pool_b;
        allocs_sent++;
      end else begin
        alloc_stalls++;
      end
    end

    if (free_queue.size() > 0) begin
      if (free_ready) begin
        logic [17:0] segment;
        int          pool;
        int          block;

        segment      = free_queue.pop_front();
        pool         = free_queue_pool.pop_front();
        block        = int'(segment[17:6]);
        free_valid   = 1'b1;
        free_pool    = 2'(pool);
        free_segment = segment;
        frees_sent++;
        if (allocated[segment]) begin
          allocated[segment] = 1'b0;
          freed_at[segment]  = cycle;
          block_count[block] = block_count[block] - 1;
        end else begin
          clears_expected++;
        end
      end else begin
        free_stalls++;
      end
    end

    request_valid[1] = request_valid[0];
    request_pool[1]  = request_pool[0];
    request_valid[0] = alloc_valid;
    request_pool[0]  = int'(alloc_pool);

    @(posedge clk);
    #0.1;
    cycle++;
  endtask

  task automatic idle(input int cycles);
    for (int count = 0; count < cycles; count++) begin
      step();
    end
  endtask

  task automatic start_phase();
    alloc_stalls = 0;
    free_stalls  = 0;
    frees_sent   = 0;
    allocs_sent  = 0;
  endtask

  // Queue the free of a live segment, found by position in the live list
  task automatic queue_free_of(input logic [17:0] segment, input int pool);
    free_queue.push_back(segment);
    free_queue_pool.push_back(pool);
    for (int position = 0; position < live.size(); position++) begin
      if (live[position] == segment) begin
        live.delete(position);
        live_pool.delete(position);
        break;
      end
    end
  endtask

  task automatic free_all_live();
    while (live.size() > 0) begin
      free_queue.push_back(live.pop_front());
      free_queue_pool.push_back(live_pool.pop_front());
    end
    while (free_queue.size() > 0) begin
      step();
    end
  endtask

  task automatic allocate(input int pool, input int count, input int gap = 1);
    want_two = 1'b0;
    for (int sent = 0; sent < count; ) begin
      want_pool = pool;
      if (pool_free_one[pool]) begin
        sent++;
      end
      step();
      want_pool = -1;
      for (int wait_cycles = 1; wait_cycles < gap; wait_cycles++) begin
        step();
      end
    end
    want_pool = -1;
    idle(3);
  endtask

  task automatic check_clears(input string where);
    if (clears_seen != clears_expected) begin
      fail($sformatf("%s: %0d frees of clear bits reported, %0d expected", where, clears_seen, clears_expected));
    end
  endtask

  // Every block other than the six held by pools 0 to 2 must serve pool 3
  task automatic audit(input string where);
    int capacity;
    int quiet;

    free_all_live();
    idle(400);
    capacity  = 0;
    quiet     = 0;
    want_pool = 3;
    want_two  = 1'b0;
    while (quiet < 400) begin
      if (pool_free_one[3]) begin
        capacity++;
        quiet = 0;
      end else begin
        quiet++;
      end
      step();
    end
    want_pool = -1;
    idle(4);
    if (capacity != 4 * (BLOCKS - 6)) begin
      fail($sformatf("%s: pool 3 reached %0d segments, expected %0d", where, capacity, 4 * (BLOCKS - 6)));
    end else begin
      $display("  %s: pool 3 reached all %0d segments", where, capacity);
    end
    free_all_live();
    idle(400);
    check_clears(where);
  endtask

  task automatic reset_dut();
    rst            = 1'b1;
    reserve_valid  = 1'b0;
    alloc_valid    = 1'b0;
    free_valid     = 1'b0;
    repeat (4) begin
      @(posedge clk);
      #0.1;
      cycle++;
    end
    clear_model();
    rst = 1'b0;
    @(posedge clk);
    #0.1;
    cycle++;
  endtask

  task automatic wait_ready(input string where);
    int waited;

    waited = 0;
    while (!init_done) begin
      if (free_ready) begin
        fail($sformatf("%s: free_ready high before init_done", where));
      end
      step();
      waited++;
      if (waited > 2000) begin
        fail($sformatf("%s: init_done never rose", where));
        $fatal(1, "BENCH FAIL");
      end
    end
    if (waited < 128) begin
      fail($sformatf("%s: init_done after %0d cycles, before the 128-word sweep", where, waited));
    end
    if (pool_free_two != 4'hf) begin
      fail($sformatf("%s: pool_free_two is %b at init_done", where, pool_free_two));
    end
    $display("  %s: init_done after %0d cycles", where, waited);
  endtask

  function automatic logic [255:0] bitmap_word(input int macro, input int word);
    case (macro)
      0:       return dut.u_bitmap0.u_macro.mem[word];
      1:       return dut.u_bitmap1.u_macro.mem[word];
      2:       return dut.u_bitmap2.u_macro.mem[word];
      default: return dut.u_bitmap3.u_macro.mem[word];
    endcase
  endfunction

  // Descriptor, state field and bitmap lane of one block
  function automatic logic [38:0] descriptor(input int block);
    if (block % 2 == 1) begin
      return dut.u_block_desc1.u_macro.mem[block / 2];
    end
    return dut.u_block_desc0.u_macro.mem[block / 2];
  endfunction

  function automatic logic [1:0] state_field(input int block);
    logic [63:0] word;

    word = dut.u_block_state.u_macro.mem[block / 32];
    return word[2 * (block % 32) +: 2];
  endfunction

  function automatic logic [63:0] lane_of(input int block);
    logic [255:0] word;

    word = bitmap_word(block % 4, block / 16);
    return word[64 * ((block / 4) % 4) +: 64];
  endfunction

  // Claims of the block engine, and the blocks that pools hold
  bit          held [BLOCKS];
  int          claim_block_log [$];
  int          claim_pool_log [$];
  bit          claim_fetch_log [$];

  always @(negedge clk) begin
    if (rst) begin
      foreach (held[block]) begin
        held[block] = 1'b0;
      end
      claim_block_log.delete();
      claim_pool_log.delete();
      claim_fetch_log.delete();
    end else begin
      for (int pool = 0; pool < 4; pool++) begin
        if (dut.retire_issue[pool]) begin
          held[dut.retire_block[pool]] = 1'b0;
        end
        if (dut.claim_fetch[pool] || dut.claim_free[pool]) begin
          if (held[dut.claim_block]) begin
            fail($sformatf("block %0d claimed for pool %0d while a pool still holds it", dut.claim_block, pool));
          end
          held[dut.claim_block] = 1'b1;
          claim_block_log.push_back(int'(dut.claim_block));
          claim_pool_log.push_back(pool);
          claim_fetch_log.push_back(dut.claim_fetch[pool]);
        end
      end
    end
  end

  task automatic report(input string name, input int failures_before);
    if (errors == failures_before) begin
      $display("TEST %s PASS", name);
    end else begin
      $display("TEST %s FAIL (%0d errors)", name, errors - failures_before);
      misses++;
    end
  endtask

  // Sequential allocation over block boundaries, for each pool
  task automatic test_sequential();
    int errors_before;
    int gaps [4] = '{1, 2, 5, 11};

    errors_before = errors;
    $display("TEST sequential: three blocks and a few segments in each pool, at its highest rate");
    reset_dut();
    wait_ready("sequential");
    for (int pool = 0; pool < 4; pool++) begin
      int width;
      int count;

      width = width_of(pool);
      count = 3 * width + 3;
      start_phase();
      allocate(pool, count, gaps[pool]);
      if (alloc_stalls != 0) begin
        fail($sformatf("pool %0d stalled %0d cycles", pool, alloc_stalls));
      end
      for (int position = 0; position < count; position++) begin
        logic [17:0] segment;
        int          index;

        segment = log_segment[pool][position];
        index   = index_of(segment[5:0], pool);
        if (index != position % width) begin
          fail($sformatf("pool %0d allocation %0d took index %0d", pool, position, index));
        end
        if (position % width != 0 && segment[17:6] != log_segment[pool][position - 1][17:6]) begin
          fail($sformatf("pool %0d left its block after %0d segments", pool, position % width));
        end
        if (position % width == 0 && position > 0 && segment[17:6] == log_segment[pool][position - 1][17:6]) begin
          fail($sformatf("pool %0d kept a full block", pool));
        end
      end
    end
    audit("sequential");
    report("sequential", errors_before);
  endtask

  // A free and an allocation in one block and one cycle
  task automatic test_same_cycle();
    int          errors_before;
    logic [17:0] block_segment;
    logic [11:0] block;

    errors_before = errors;
    $display("TEST same_cycle: free and allocation meet in the current block");
    reset_dut();
    wait_ready("same_cycle");
    allocate(1, 5);
    block = log_segment[1][0][17:6];

    // Free index 2 in the cycle of the next allocation
    want_pool = 1;
    queue_free_of({block, offset_of(2, 1)}, 1);
    step();
    want_pool = -1;
    idle(3);
    block_segment = log_segment[1][5];
    if (block_segment != {block, offset_of(5, 1)}) begin
      fail($sformatf("allocation beside the free took %05h", block_segment));
    end
    allocate(1, 1);
    if (log_segment[1][6] != {block, offset_of(2, 1)}) begin
      fail($sformatf("freed index 2 not handed out next, got %05h", log_segment[1][6]));
    end

    // Fill the block, and free one of its segments as it fills. The block is
    // retired all the same, and the free follows it to the bitmap macro.
    allocate(1, 25);
    want_pool = 1;
    step();
    want_pool = -1;
    queue_free_of({block, offset_of(9, 1)}, 1);
    step();
    idle(3);
    allocate(1, 1);
    if (log_segment[1][log_segment[1].size() - 1][17:6] == block) begin
      fail($sformatf("full block kept because a free reached it, next got %05h",
                     log_segment[1][log_segment[1].size() - 1]));
    end

    // Fill the next block, freeing one of its segments in the cycle of its last allocation
    begin
      logic [11:0] second;

      allocate(1, 32 - 2);
      second = log_segment[1][log_segment[1].size() - 1][17:6];
      want_pool = 1;
      queue_free_of({second, offset_of(4, 1)}, 1);
      step();
      want_pool = -1;
      idle(3);
      if (log_segment[1][log_segment[1].size() - 1][17:6] != second) begin
        fail("the last allocation left its block");
      end
      allocate(1, 1);
      if (log_segment[1][log_segment[1].size() - 1] != {second, offset_of(4, 1)}) begin
        fail($sformatf("free beside the last allocation was lost, next got %05h",
                       log_segment[1][log_segment[1].size() - 1]));
      end
    end
    audit("same_cycle");
    report("same_cycle", errors_before);
  endtask

  // A free to a full block and the write-back of its neighbour in one bitmap word
  task automatic test_one_word();
    int errors_before;

    errors_before = errors;
    $display("TEST one_word: free and write-back meet in one bitmap word, at each offset");
    for (int offset = -2; offset <= 8; offset++) begin
      int          neighbour;
      int          filling;
      logic [17:0] freed;
      logic [255:0] word;
      int          macro;
      int          word_index;

      reset_dut();
      wait_ready("one_word");

      // Fill pool 3 blocks until one shares a word with an earlier full one
      neighbour = -1;
      filling   = -1;
      while (filling < 0) begin
        allocate(3, 1);
        for (int earlier = 0; earlier < log_segment[3].size() - 4; earlier += 4) begin
          logic [11:0] full_block;
          logic [11:0] this_block;

          full_block = log_segment[3][earlier][17:6];
          this_block = log_segment[3][log_segment[3].size() - 1][17:6];
          if (full_block[1:0] == this_block[1:0] && full_block[11:4] == this_block[11:4]
              && full_block != this_block && block_count[full_block] == 4) begin
            neighbour = int'(full_block);
            filling   = int'(this_block);
          end
        end
      end

      // Fill the rest of that block, and free into the neighbour around its retirement
      want_pool = 3;
      for (int count = 0; count < 16; count++) begin
        if (count == offset + 3) begin
          freed = {12'(neighbour), offset_of(1, 3)};
          queue_free_of(freed, 3);
        end
        if (block_count[filling] == 4) begin
          want_pool = -1;
        end
        step();
      end
      idle(40);

      // Free into the filled block and its neighbour in each of the three cycles after it fills
      allocate(3, 4);
      begin
        logic [11:0] filled;
        logic [11:0] partner;

        filled  = log_segment[3][log_segment[3].size() - 1][17:6];
        partner = filled ^ 12'h004;
        if (block_pool[partner] == 3 && block_count[partner] == 4) begin
          want_pool = 3;
          step();
          want_pool = -1;
          queue_free_of({filled, offset_of(0, 3)}, 3);
          step();
          queue_free_of({partner, offset_of(2, 3)}, 3);
          step();
          queue_free_of({filled, offset_of(3, 3)}, 3);
          step();
        end
      end
      want_pool = -1;
      idle(40);

      macro      = neighbour % 4;
      word_index = neighbour / 16;
      word       = bitmap_word(macro, word_index);
      if (word[64 * ((neighbour / 4) % 4) +: 4] != 4'b1101) begin
        fail($sformatf("offset %0d: lane of block %0d holds %b", offset, neighbour,
                       word[64 * ((neighbour / 4) % 4) +: 4]));
      end
      if (word[64 * ((filling / 4) % 4) +: 4] != 4'b1111) begin
        fail($sformatf("offset %0d: lane of written-back block %0d holds %b", offset, filling,
                       word[64 * ((filling / 4) % 4) +: 4]));
      end
    end
    audit("one_word");
    report("one_word", errors_before);
  endtask

  // A free to the list head in the cycles around its fetch
  task automatic test_list_head();
    int errors_before;

    errors_before = errors;
    $display("TEST list_head: free to the list head just before the pool fetches it, at each offset");
    for (int offset = 0; offset <= 10; offset++) begin
      logic [11:0] head_block;
      logic [11:0] current_block;
      int          handed;

      reset_dut();
      wait_ready("list_head");
      allocate(3, 4 * 6);
      head_block = log_segment[3][0][17:6];

      // List the first block, then run the current block out and free into the head meanwhile
      queue_free_of({head_block, offset_of(0, 3)}, 3);
      idle(30);
      current_block = log_segment[3][log_segment[3].size() - 1][17:6];
      want_pool = 3;
      for (int count = 0; count < 24; count++) begin
        if (count == offset) begin
          queue_free_of({head_block, offset_of(2, 3)}, 3);
        end
        step();
      end
      want_pool = -1;
      allocate(3, 12);
      handed = 0;
      foreach (log_segment[3][position]) begin
        if (log_segment[3][position] == {head_block, offset_of(0, 3)}
            || log_segment[3][position] == {head_block, offset_of(2, 3)}) begin
          handed++;
        end
      end
      if (handed != 4) begin
        fail($sformatf("offset %0d: the list head's two freed segments were handed out %0d times in all",
                       offset, handed - 2));
      end
    end
    audit("list_head");
    report("list_head", errors_before);
  endtask

  // Two merged frees lift a full block past the threshold
  task automatic test_merged_threshold();
    int          errors_before;
    logic [11:0] full_block;
    int          reused;

    errors_before = errors;
    $display("TEST merged_threshold: two frees in consecutive cycles lift a full block past the threshold");
    reset_dut();
    wait_ready("merged_threshold");
    allocate(3, 4 * 4);
    full_block = log_segment[3][0][17:6];
    queue_free_of({full_block, offset_of(1, 3)}, 3);
    queue_free_of({full_block, offset_of(2, 3)}, 3);
    idle(30);
    allocate(3, 4 * 3);
    reused = 0;
    for (int position = 4 * 4; position < log_segment[3].size(); position++) begin
      if (log_segment[3][position][17:6] == full_block) begin
        reused++;
      end
    end
    if (reused != 2) begin
      fail($sformatf("the block lifted past the threshold served %0d allocations, expected 2", reused));
    end
    audit("merged_threshold");
    report("merged_threshold", errors_before);
  endtask

  // Drain: one free a cycle into full blocks of one macro, four to a word, beside full-rate allocation
  task automatic test_drain();
    int          errors_before;
    int          words [$];
    logic [11:0] blocks [$];

    errors_before = errors;
    $display("TEST drain: frees four to a word in one macro, one a cycle, beside allocation");
    reset_dut();
    wait_ready("drain");
    allocate(0, 64 * 512);

    // Words of macro 0 whose four lanes are full pool 0 blocks
    for (int word = 0; word < 256; word++) begin
      bit full;

      full = 1'b1;
      for (int lane = 0; lane < 4; lane++) begin
        int block;

        block = word * 16 + lane * 4;
        if (block_pool[block] != 0 || block_count[block] != 64) begin
          full = 1'b0;
        end
      end
      if (full) begin
        words.push_back(word);
      end
    end
    $display("  drain: %0d words of macro 0 hold four full blocks", words.size());
    if (words.size() < 16) begin
      fail("too few full words for the drain");
    end

    // Eight rounds stay below the reuse threshold
    start_phase();
    for (int round = 0; round < 8; round++) begin
      foreach (words[position]) begin
        for (int lane = 0; lane < 4; lane++) begin
          logic [11:0] block;

          block = 12'(words[position] * 16 + lane * 4);
          queue_free_of({block, offset_of(round, 0)}, 0);
        end
      end
    end
    want_pool = 0;
    while (free_queue.size() > 0) begin
      step();
    end
    want_pool = -1;
    $display("  drain: %0d frees in %0d cycles, free_ready low in %0d of them, allocation held %0d cycles",
             frees_sent, frees_sent + free_stalls, free_stalls, alloc_stalls);
    if (free_stalls * 100 > frees_sent) begin
      fail($sformatf("free_ready low in %0d cycles of %0d", free_stalls, frees_sent + free_stalls));
    end
    if (alloc_stalls != 0) begin
      fail($sformatf("allocation held for %0d cycles", alloc_stalls));
    end
    idle(50);
    check_clears("drain");

    // Cross the threshold, then see the pool take listed blocks back
    start_phase();
    for (int round = 8; round < 24; round++) begin
      foreach (words[position]) begin
        for (int lane = 0; lane < 4; lane++) begin
          logic [11:0] block;

          block = 12'(words[position] * 16 + lane * 4);
          queue_free_of({block, offset_of(round, 0)}, 0);
        end
      end
    end
    for (int position = 0; position < words.size(); position++) begin
      for (int lane = 0; lane < 4; lane++) begin
        blocks.push_back(12'(words[position] * 16 + lane * 4));
      end
    end
    log_segment[0].delete();
    want_pool = 0;
    while (free_queue.size() > 0) begin
      step();
    end
    $display("  crossing: %0d frees in %0d cycles, free_ready low in %0d of them",
             frees_sent, frees_sent + free_stalls, free_stalls);
    allocate(0, 64 * 40);
    want_pool = -1;
    begin
      int          reused;
      int          fewest;
      int          taken [logic [11:0]];
      logic [11:0] order [$];

      // The last two blocks may still be in the slots
      foreach (log_segment[0][position]) begin
        logic [11:0] block;

        block = log_segment[0][position][17:6];
        if (!taken.exists(block)) begin
          taken[block] = 0;
          order.push_back(block);
        end
        taken[block] = taken[block] + 1;
      end
      reused = 0;
      fewest = 64;
      for (int position = 0; position + 2 < order.size(); position++) begin
        if (listed_before(blocks, order[position])) begin
          reused++;
          if (taken[order[position]] < fewest) begin
            fewest = taken[order[position]];
          end
        end
      end
      $display("  reuse: %0d listed blocks fetched again, the fewest served %0d allocations", reused, fewest);
      if (reused == 0) begin
        fail("no listed block was fetched again");
      end
      if (fewest < 16) begin
        fail($sformatf("a fetched listed block served only %0d allocations", fewest));
      end
    end
    audit("drain");
    report("drain", errors_before);
  endtask

  // Run out of blocks, then recover with one free
  task automatic test_exhaust();
    int          errors_before;
    int          taken;
    int          quiet;
    logic [17:0] victim;

    errors_before = errors;
    $display("TEST exhaust: pool 3 takes every block, then one free brings one segment back");
    reset_dut();
    wait_ready("exhaust");
    taken = 0;
    quiet = 0;
    want_pool = 3;
    while (quiet < 400) begin
      if (pool_free_one[3]) begin
        taken++;
        quiet = 0;
      end else begin
        quiet++;
        if (pool_free_two[3]) begin
          fail("pool_free_two high while pool_free_one is low");
        end
      end
      step();
    end
    want_pool = -1;
    idle(4);
    if (taken != 4 * (BLOCKS - 6)) begin
      fail($sformatf("pool 3 took %0d segments, expected %0d", taken, 4 * (BLOCKS - 6)));
    end
    if (pool_free_one[2:0] != 3'b111) begin
      fail("the other pools lost their blocks");
    end

    // One free lists its block, and the pool fetches it
    victim = log_segment[3][100];
    queue_free_of(victim, 3);
    quiet = 0;
    while (!pool_free_one[3] && quiet < 200) begin
      step();
      quiet++;
    end
    if (!pool_free_one[3]) begin
      fail("a freed segment never came back");
    end
    allocate(3, 1);
    if (log_segment[3][log_segment[3].size() - 1] != victim) begin
      fail("the segment handed out is not the freed one");
    end
    idle(100);
    if (pool_free_one[3]) begin
      fail("pool 3 shows space after taking the only freed segment");
    end
    free_all_live();
    idle(400);
    audit("exhaust");
    report("exhaust", errors_before);
  endtask

  // Repeated frees, in a slot and in the bitmap macro
  task automatic test_repeat();
    int          errors_before;
    logic [17:0] twice;
    logic [11:0] full_block;

    errors_before = errors;
    $display("TEST repeat: frees of clear bits are counted and change nothing");
    reset_dut();
    wait_ready("repeat");
    allocate(2, 3);
    twice = log_segment[2][1];
    queue_free_of(twice, 2);
    free_queue.push_back(twice);
    free_queue_pool.push_back(2);
    idle(10);
    allocate(2, 2);
    if (log_segment[2][3] != twice) begin
      fail("the freed segment was not handed out once more");
    end

    // In a full block: apart, and back to back so that they merge
    allocate(0, 64 * 6);
    full_block = log_segment[0][10][17:6];
    queue_free_of({full_block, offset_of(7, 0)}, 0);
    idle(20);
    free_queue.push_back({full_block, offset_of(7, 0)});
    free_queue_pool.push_back(0);
    queue_free_of({full_block, offset_of(8, 0)}, 0);
    free_queue.push_back({full_block, offset_of(8, 0)});
    free_queue_pool.push_back(0);
    free_queue.push_back({full_block, offset_of(8, 0)});
    free_queue_pool.push_back(0);
    idle(30);
    $display("  repeat: %0d frees of clear bits expected, %0d reported", clears_expected, clears_seen);
    check_clears("repeat");
    audit("repeat");
    report("repeat", errors_before);
  endtask

  // Random traffic of every pool, in random free order
  task automatic test_random();
    int errors_before;

    errors_before = errors;
    $display("TEST random: mixed pools, two-segment reservations and random frees");
    reset_dut();
    wait_ready("random");
    start_phase();
    for (int count = 0; count < 60000; count++) begin
      if ($urandom_range(0, 3) != 0) begin
        want_pool = $urandom_range(0, 3);
        want_two  = $urandom_range(0, 5) == 0;
      end else begin
        want_pool = -1;
      end
      if (live.size() > 3000 || (live.size() > 0 && $urandom_range(0, 2) != 0)) begin
        int position;

        position = $urandom_range(0, live.size() - 1);
        if (free_queue.size() < 4) begin
          free_queue.push_back(live[position]);
          free_queue_pool.push_back(live_pool[position]);
          live.delete(position);
          live_pool.delete(position);
        end
      end
      step();
      if (second_pending) begin
        want_pool = -1;
        step();
      end
    end
    want_pool = -1;
    want_two  = 1'b0;
    idle(4);
    $display("  random: %0d allocations, %0d frees, free_ready low in %0d cycles",
             allocs_sent, frees_sent, free_stalls);
    free_all_live();
    idle(400);
    audit("random");
    report("random", errors_before);
  endtask

  // Core reset in mid-traffic, then an allocation in the first open cycle
  task automatic test_reset();
    int errors_before;
    int quiet;

    errors_before = errors;
    $display("TEST reset: reset with every block owned and traffic running, sweep, allocation in the first cycle");
    reset_dut();
    wait_ready("reset");
    for (int count = 0; count < 3000; count++) begin
      want_pool = count % 4;
      if (live.size() > 500) begin
        free_queue.push_back(live.pop_front());
        free_queue_pool.push_back(live_pool.pop_front());
      end
      step();
    end

    // Own every block, so that a word left out of the sweep would stay owned
    quiet     = 0;
    want_pool = 3;
    while (quiet < 400) begin
      quiet = pool_free_one[3] ? 0 : quiet + 1;
      step();
    end
    for (int count = 0; count < 20; count++) begin
      want_pool = count % 4;
      free_queue.push_back(live.pop_front());
      free_queue_pool.push_back(live_pool.pop_front());
      step();
    end
    want_pool = -1;
    reset_dut();
    if (init_done || pool_free_one != 4'b0 || alloc_done) begin
      fail("outputs not cleared by the reset");
    end
    wait_ready("reset");
    want_pool = 0;
    step();
    want_pool = -1;
    idle(3);
    if (log_segment[0].size() != 1) begin
      fail("no allocation in the first cycle after init_done");
    end
    audit("reset");
    report("reset", errors_before);
  endtask

  // Offer one packet's reservation in this cycle, as admission would, and
  // count it as refused when the pool cannot cover it
  task automatic offer(input int pool, input bit two, inout int refused);
    int pool_b;
    bit room;

    pool_b = (want_pool_b >= 0) ? want_pool_b : pool;
    if (!two) begin
      room = pool_free_one[pool];
    end else if (pool_b == pool) begin
      room = pool_free_two[pool];
    end else begin
      room = pool_free_one[pool] && pool_free_one[pool_b];
    end
    if (room) begin
      want_pool = pool;
      want_two  = two;
    end else begin
      refused++;
    end
    step();
    want_pool = -1;
    want_two  = 1'b0;
  endtask

  // Pool 3 on listed blocks of one free segment each, with a one-segment packet
  // of 11 beats and then a two-segment packet of 25 beats, beside a stream of
  // frees that lists and unlinks pool 2 blocks
  task automatic test_listed_rate();
    int          errors_before;
    int          refused;
    logic [17:0] pool2_live [$];

    errors_before = errors;
    $display("TEST listed_rate: pool 3 on listed blocks of one free segment, packets 11 and 25 beats apart, beside crossings");
    reset_dut();
    wait_ready("listed_rate");
    allocate(3, 4 * 40);
    allocate(2, 8 * 12);

    // List 34 full pool 3 blocks with one free segment each
    for (int position = 0; position < 4 * 34; position += 4) begin
      queue_free_of(log_segment[3][position + 1], 3);
    end
    while (free_queue.size() > 0) begin
      step();
    end
    idle(300);

    // Free the full pool 2 blocks one segment every third cycle during the run
    for (int position = 0; position < 8 * 10; position++) begin
      pool2_live.push_back(log_segment[2][position]);
    end
    refused = 0;
    start_phase();
    for (int round = 0; round < 10; round++) begin
      for (int beat = 0; beat < 36; beat++) begin
        if (beat % 3 == 0 && pool2_live.size() > 0) begin
          queue_free_of(pool2_live.pop_front(), 2);
        end
        if (beat == 0) begin
          offer(3, 1'b0, refused);
        end else if (beat == 11) begin
          offer(3, 1'b1, refused);
        end else begin
          step();
        end
      end
    end
    idle(20);
    $display("  listed_rate: %0d of 20 reservations refused, %0d frees sent beside them", refused, frees_sent);
    if (refused != 0) begin
      fail($sformatf("pool 3 refused %0d reservations while its listed blocks held free segments", refused));
    end
    audit("listed_rate");
    report("listed_rate", errors_before);
  endtask

  // Pool 3's current and next blocks hold one free segment each. A two-segment
  // reservation takes both, and a free reaches the current block around the
  // cycle in which it fills. The full next block must not stay in place.
  task automatic test_full_next();
    int errors_before;

    errors_before = errors;
    $display("TEST full_next: a free reaches the current block as a double fills it and the next block, at each offset");
    for (int offset = 0; offset <= 3; offset++) begin
      int          refused;
      int          waited;
      int          current_free;
      int          next_free;
      logic [17:0] first;
      logic [17:0] second;

      reset_dut();
      wait_ready("full_next");
      allocate(3, 4 * 4);
      first  = log_segment[3][0];
      second = log_segment[3][4];
      queue_free_of(log_segment[3][1], 3);
      queue_free_of(log_segment[3][5], 3);
      idle(60);
      allocate(3, 8);
      idle(30);
      current_free = $countones(~dut.g_pool[3].u_pool.bitmap[dut.g_pool[3].u_pool.current]);
      next_free    = $countones(~dut.g_pool[3].u_pool.bitmap[dut.g_pool[3].u_pool.next]);
      if (!pool_free_two[3] || current_free != 1 || next_free != 1) begin
        fail($sformatf("offset %0d: pool 3's current and next blocks hold %0d and %0d free segments before the double, expected 1 each",
                       offset, current_free, next_free));
      end

      // The double, and a free into the first listed block offset cycles later
      refused = 0;
      if (offset == 0) begin
        queue_free_of({first[17:6], offset_of(2, 3)}, 3);
      end
      offer(3, 1'b1, refused);
      for (int count = 1; count <= 3; count++) begin
        if (count == offset) begin
          queue_free_of({first[17:6], offset_of(2, 3)}, 3);
        end
        step();
      end
      idle(40);

      // Another double must find room without a single in between
      waited = 0;
      while (!pool_free_two[3] && waited < 200) begin
        step();
        waited++;
      end
      if (refused != 0 || !pool_free_two[3]) begin
        fail($sformatf("offset %0d: no room for a double %0d cycles after the free, pool 3 count %0d",
                       offset, waited + 40, dut.g_pool[3].u_pool.count));
      end else begin
        offer(3, 1'b1, refused);
        idle(4);
      end
      if (second[17:6] == first[17:6]) begin
        fail("the two listed blocks are one block");
      end
    end
    audit("full_next");
    report("full_next", errors_before);
  endtask

  // Three listed pool 2 blocks A, B and C. B empties and leaves the middle of the list.
  task automatic test_list_unlink();
    int          errors_before;
    int          block_a;
    int          block_b;
    int          block_c;
    int          fetched [$];
    int          first_claim;
    bit          found_free;
    logic [38:0] word;

    errors_before = errors;
    $display("TEST list_unlink: the middle block of three in a list empties, and the list pops the other two");
    reset_dut();
    wait_ready("list_unlink");
    allocate(2, 8 * 6);
    block_a = int'(log_segment[2][0][17:6]);
    block_b = int'(log_segment[2][8][17:6]);
    block_c = int'(log_segment[2][16][17:6]);

    // List A, B and C in that order with two free segments each
    for (int position = 0; position < 24; position += 8) begin
      queue_free_of(log_segment[2][position], 2);
      queue_free_of(log_segment[2][position + 1], 2);
    end
    idle(100);
    if (dut.u_block_lists.head[2] != 12'(block_a) || dut.u_block_lists.tail[2] != 12'(block_c)
        || descriptor(block_a)[11:0] != 12'(block_b) || descriptor(block_b)[23:12] != 12'(block_a)
        || descriptor(block_b)[11:0] != 12'(block_c) || descriptor(block_c)[23:12] != 12'(block_b)) begin
      fail($sformatf("list of %0d, %0d, %0d not linked in order", block_a, block_b, block_c));
    end

    // Free B's other six segments
    for (int position = 10; position < 16; position++) begin
      queue_free_of(log_segment[2][position], 2);
    end
    idle(100);
    word = descriptor(block_a);
    if (word[11:0] != 12'(block_c)) begin
      fail($sformatf("A (%0d) links forward to %0d, expected C (%0d)", block_a, word[11:0], block_c));
    end
    word = descriptor(block_c);
    if (word[23:12] != 12'(block_a)) begin
      fail($sformatf("C (%0d) links back to %0d, expected A (%0d)", block_c, word[23:12], block_a));
    end
    if (dut.u_block_lists.head[2] != 12'(block_a) || dut.u_block_lists.tail[2] != 12'(block_c)) begin
      fail($sformatf("list runs from %0d to %0d, expected A (%0d) to C (%0d)", dut.u_block_lists.head[2],
                     dut.u_block_lists.tail[2], block_a, block_c));
    end
    if (state_field(block_b) != 2'b00) begin
      fail($sformatf("B (%0d) reads %b in the block state, expected free", block_b, state_field(block_b)));
    end

    // Run out the two slots and the list, then one free block
    first_claim = claim_block_log.size();
    allocate(2, 8 + 8 + 2 + 2 + 8);
    for (int position = first_claim; position < claim_block_log.size(); position++) begin
      if (claim_pool_log[position] == 2 && claim_fetch_log[position]) begin
        fetched.push_back(claim_block_log[position]);
      end
      if (claim_block_log[position] == block_b && claim_fetch_log[position]) begin
        fail($sformatf("B (%0d) was fetched as a listed block", block_b));
      end
    end
    if (fetched.size() != 2 || fetched[0] != block_a || fetched[1] != block_c) begin
      fail($sformatf("pool 2 fetched %p from its list, expected A (%0d) then C (%0d)", fetched, block_a, block_c));
    end
    found_free = 1'b0;
    for (int position = first_claim; position < claim_block_log.size(); position++) begin
      if (claim_block_log[position] == block_b && !claim_fetch_log[position]) begin
        found_free = 1'b1;
      end
    end
    if (!found_free) begin
      fail($sformatf("B (%0d) was not taken again as the lowest free block", block_b));
    end
    $display("  list_unlink: A %0d, B %0d, C %0d; pool 2 fetched %p", block_a, block_b, block_c, fetched);
    audit("list_unlink");
    report("list_unlink", errors_before);
  endtask

  // A listed pool 2 block is fetched as the next block, and a free reaches it
  // while its lane is still in flight or once it is in the slot
  task automatic test_fetch_free();
    int errors_before;

    errors_before = errors;
    $display("TEST fetch_free: a free to a listed block during its fetch and after it, then fill, write-back and release");
    for (int late = 0; late < 2; late++) begin
      int          block;
      int          slot;
      int          waited;
      int          taken;
      logic [17:0] freed;
      logic [63:0] lane;

      reset_dut();
      wait_ready("fetch_free");
      allocate(2, 8 * 6);
      block = int'(log_segment[2][0][17:6]);
      queue_free_of(log_segment[2][0], 2);
      queue_free_of(log_segment[2][1], 2);
      idle(60);

      // Allocate until the pool claims the block for its next slot
      freed = log_segment[2][5];
      waited = 0;
      want_two = 1'b0;
      while (!(dut.claim_fetch[2] && dut.claim_block == 12'(block)) && waited < 400) begin
        want_pool = pool_free_one[2] ? 2 : -1;
        step();
        waited++;
      end
      want_pool = -1;
      if (waited >= 400) begin
        fail($sformatf("case %0d: block %0d was never fetched", late, block));
        continue;
      end
      if (late == 1) begin
        idle(12);
      end
      queue_free_of(freed, 2);
      step();
      if (late == 0 && !(dut.head_valid && dut.head_block == 12'(block) && dut.pool_hit[2] && !dut.pool_wait[2])) begin
        fail($sformatf("case 0: the free to block %0d is not taken by its fetching slot at F1", block));
      end
      idle(12);

      // The freed segment and the two listed ones read as free in the slot
      slot = -1;
      for (int index = 0; index < 2; index++) begin
        if (dut.g_pool[2].u_pool.block[index] == 12'(block) && dut.g_pool[2].u_pool.state[index] == 2) begin
          slot = index;
        end
      end
      if (slot < 0) begin
        fail($sformatf("case %0d: block %0d is not active in a pool 2 slot", late, block));
      end else if (dut.g_pool[2].u_pool.bitmap[slot] != 8'b1101_1100) begin
        fail($sformatf("case %0d: slot bitmap of block %0d is %b, expected 11011100", late, block,
                       dut.g_pool[2].u_pool.bitmap[slot]));
      end

      // Fill it: its three free segments are handed out again, then it is written back
      taken = log_segment[2].size();
      allocate(2, 8 + 3 + 2);
      waited = 0;
      for (int position = taken; position < log_segment[2].size(); position++) begin
        if (int'(log_segment[2][position][17:6]) == block) begin
          waited++;
        end
      end
      if (waited != 3) begin
        fail($sformatf("case %0d: block %0d served %0d allocations after its fetch, expected 3", late, block, waited));
      end
      idle(20);
      lane = lane_of(block);
      if (lane[7:0] != 8'hff || block_count[block] != 8) begin
        fail($sformatf("case %0d: written-back lane of block %0d is %b with %0d live segments", late, block,
                       lane[7:0], block_count[block]));
      end

      // Free the segment handed out again, and the lane shows it free
      for (int position = taken; position < log_segment[2].size(); position++) begin
        if (log_segment[2][position] == freed) begin
          queue_free_of(freed, 2);
        end
      end
      idle(30);
      lane = lane_of(block);
      if (lane[5] != 1'b0 || lane[7:0] != 8'b1101_1111) begin
        fail($sformatf("case %0d: lane of block %0d is %b after its segment 5 was freed again", late, block, lane[7:0]));
      end

      // Free every other segment, and the block is free
      for (int index = 0; index < 8; index++) begin
        if (allocated[{12'(block), offset_of(index, 2)}]) begin
          queue_free_of({12'(block), offset_of(index, 2)}, 2);
        end
      end
      idle(60);
      if (block_count[block] != 0 || state_field(block) != 2'b00 || lane_of(block)[7:0] != 8'h00) begin
        fail($sformatf("case %0d: block %0d has %0d live segments, state %b, lane %b after its last free", late,
                       block, block_count[block], state_field(block), lane_of(block)[7:0]));
      end
    end
    audit("fetch_free");
    report("fetch_free", errors_before);
  endtask

  // Frees to full pool 2 blocks in different words of one bitmap macro, one a
  // cycle. Each takes a read-modify-write of its own, so the merge queue fills
  // and the head free waits at F1. A free that enters while the head waits must
  // take the buffer's second entry, and both must reach their lanes.
  task automatic test_free_buffer();
    int          errors_before;
    int          blocks [$];
    int          behind;
    int          sent;
    logic [63:0] lane;

    errors_before = errors;
    $display("TEST free_buffer: frees to different words of one macro, one a cycle, enter behind a waiting free");
    reset_dut();
    wait_ready("free_buffer");
    allocate(2, 8 * 400);
    idle(40);

    // Find one full, written-back pool 2 block in each word of macro 0
    for (int word = 0; word < 256; word++) begin
      for (int lane_index = 0; lane_index < 4; lane_index++) begin
        int block;

        block = word * 16 + lane_index * 4;
        if (block_pool[block] == 2 && block_count[block] == 8 && !held[block]) begin
          blocks.push_back(block);
          break;
        end
      end
    end
    $display("  free_buffer: %0d words of macro 0 hold a full pool 2 block", blocks.size());
    if (blocks.size() < 16) begin
      fail("too few full words for the free buffer test");
    end

    // Free segment 3 of each block, one a cycle while free_ready allows
    foreach (blocks[position]) begin
      queue_free_of({12'(blocks[position]), offset_of(3, 2)}, 2);
    end
    start_phase();
    behind = 0;
    while (free_queue.size() > 0) begin
      sent = frees_sent;
      step();

      // Count a free that left two in the buffer, so it took the second entry
      if (frees_sent != sent && !free_ready) begin
        behind++;
      end
    end
    idle(100);
    $display("  free_buffer: %0d frees in %0d cycles, %0d entered behind a waiting free", frees_sent,
             frees_sent + free_stalls, behind);
    if (behind == 0) begin
      fail("no free entered the buffer behind a waiting one");
    end

    // Check that every free reached its lane, and no other bit changed
    foreach (blocks[position]) begin
      lane = lane_of(blocks[position]);
      if (lane[7:0] != 8'b1111_0111) begin
        fail($sformatf("lane of block %0d is %b after the free of its segment 3, expected 11110111",
                       blocks[position], lane[7:0]));
      end
    end
    check_clears("free_buffer");
    audit("free_buffer");
    report("free_buffer", errors_before);
  endtask

  // Refill delay D of one pool: from the cycle in which a slot asks for a
  // block to the cycle before its fetch is issued, or to the claim of a free
  // block, which needs no fetch. The monitor also notes what held the refill.
  // The block engine's steps from UNLINK_CAPTURE on belong to an unlink
  localparam int UNLINK_STEP = 10;

  bit          refill_watch;
  int          refill_pool;
  int          refill_asked;
  int          refill_claimed;
  bit          refill_unlink;
  logic [3:0]  refill_lower;
  int          refill_fetch_waits;
  int          refill_count;
  int          refill_worst;
  string       refill_worst_note;

  task automatic refill_done(input int delay);
    refill_count++;
    if (delay > refill_worst) begin
      refill_worst = delay;
      refill_worst_note = $sformatf("claim after %0d, %0d cycles of fetches held by bitmap writes, lower pools asking %b, %s",
                                    refill_claimed - refill_asked, refill_fetch_waits, refill_lower,
                                    refill_unlink ? "a list unlink" : "no unlink");
    end
    refill_asked   = -1;
    refill_claimed = -1;
  endtask

  always @(negedge clk) begin
    if (rst || !refill_watch) begin
      refill_asked   = -1;
      refill_claimed = -1;
    end else begin
      if (refill_asked >= 0) begin
        refill_lower |= dut.need_pop & ((4'b0001 << refill_pool) - 4'b0001);
        if (int'(dut.u_block_lists.step) >= UNLINK_STEP)
          refill_unlink = 1'b1;
        if (dut.fetch_valid && !dut.fetch_issue)
          refill_fetch_waits++;
      end
      if (refill_claimed >= 0) begin
        if (dut.fetch_issue && dut.fetch_pool == 2'(refill_pool)) begin
          refill_done(cycle - refill_asked - 1);
        end
      end else if (refill_asked >= 0 && !dut.need_pop[refill_pool]) begin
        refill_asked = -1;
      end else if (refill_asked >= 0 && dut.claim_fetch[refill_pool]) begin
        refill_claimed = cycle;
      end else if (refill_asked >= 0 && dut.claim_free[refill_pool]) begin
        refill_claimed = cycle;
        refill_done(cycle - refill_asked);
      end else if (refill_asked < 0 && dut.need_pop[refill_pool]) begin
        refill_asked       = cycle;
        refill_unlink      = int'(dut.u_block_lists.step) >= UNLINK_STEP;
        refill_lower       = dut.need_pop & ((4'b0001 << refill_pool) - 4'b0001);
        refill_fetch_waits = 0;
      end
    end
  end

  // Free segments in a pool's current slot
  function automatic int current_free(input int pool);
    case (pool)
      0:       return 64 - $countones(dut.g_pool[0].u_pool.bitmap[dut.g_pool[0].u_pool.current]);
      1:       return 32 - $countones(dut.g_pool[1].u_pool.bitmap[dut.g_pool[1].u_pool.current]);
      2:       return 8 - $countones(dut.g_pool[2].u_pool.bitmap[dut.g_pool[2].u_pool.current]);
      default: return 4 - $countones(dut.g_pool[3].u_pool.bitmap[dut.g_pool[3].u_pool.current]);
    endcase
  endfunction

  // Refill bound of pools 1 and 3 when the lower pools change block beside
  // them, a middle unlink starts and fetches meet bitmap writes. Packets come
  // at one beat a cycle. The target pool's packets come at its fastest on
  // listed blocks that hold exactly REUSE_THRESHOLD free segments, and every
  // pool is left one segment in its current block. A burst of lower pool
  // packets, some of two pools at once, comes just before or after the
  // target's block change. The burst, the release of a middle pool 2 block
  // and a stream of frees to full blocks in the macros of the list heads are
  // swept.
  task automatic test_refill_bound();
    int    errors_before;
    int    limits [4] = '{10, 9, 17, 15};
    int    measured [4] = '{0, 7, 0, 7};
    int    worst [4];
    int    refused_total [4];
    int    trials [4];
    string worst_case [4];

    errors_before = errors;
    $display("TEST refill_bound: pools 1 and 3 refill beside lower pool block changes, a middle unlink and bitmap writes");
    for (int target = 1; target < 4; target += 2) begin
      worst[target] = 0;
      refused_total[target] = 0;
      trials[target] = 0;
      for (int writes = 0; writes < 4; writes++) begin
        for (int burst_at = 0; burst_at < 2; burst_at++) begin
          for (int order = 0; order < ((target == 1) ? 2 : 5); order++) begin
            for (int unlink_at = -20; unlink_at <= 4; unlink_at++) begin
              int          refused;
              int          middle;
              int          busy_until;
              int          packet;
              int          burst_pool_a [$];
              int          burst_pool_b [$];
              int          burst_beats [$];
              logic [17:0] middle_rest [$];
              logic [17:0] word_frees [$];

              reset_dut();
              refill_watch = 1'b0;
              while (!init_done) begin
                step();
              end

              // List pool 0 blocks with 16 free, pool 1 blocks with 8 and pool 3 blocks with 1
              allocate(0, 64 * 7);
              allocate(1, 32 * 12);
              allocate(3, 4 * 20);
              for (int block = 0; block < 5; block++) begin
                for (int index = 0; index < 16; index++) begin
                  queue_free_of(log_segment[0][64 * block + index], 0);
                end
              end
              for (int block = 0; block < 10; block++) begin
                for (int index = 0; index < 8; index++) begin
                  queue_free_of(log_segment[1][32 * block + index], 1);
                end
              end
              for (int block = 0; block < 18; block++) begin
                queue_free_of(log_segment[3][4 * block], 3);
              end

              // List six pool 2 blocks with two free each, and keep the other
              // six segments of the fifth to release it from the list's middle
              allocate(2, 8 * 60);
              for (int block = 0; block < 6; block++) begin
                queue_free_of(log_segment[2][8 * block], 2);
                queue_free_of(log_segment[2][8 * block + 1], 2);
              end
              for (int index = 2; index < 8; index++) begin
                middle_rest.push_back(log_segment[2][32 + index]);
              end
              middle = int'(log_segment[2][32][17:6]);
              while (free_queue.size() > 0) begin
                step();
              end
              idle(120);

              // Run out the fresh blocks in the slots, so that every slot holds a listed block
              allocate(0, 128);
              allocate(1, 64);
              allocate(2, 16);
              allocate(3, 12);
              idle(20);

              // Leave every pool one segment in its current block
              for (int pool = 0; pool < 4; pool++) begin
                for (int guard = 0; guard < 80 && current_free(pool) > 1; guard++) begin
                  allocate(pool, 1);
                end
              end
              idle(20);
              if (!dut.u_block_lists.list_valid[2] || dut.u_block_lists.head[2] == 12'(middle)
                  || dut.u_block_lists.tail[2] == 12'(middle)) begin
                fail($sformatf("pool 2 block %0d is not in the middle of its list", middle));
              end

              // One free to each full pool 2 block in the bitmap macros of the
              // list heads that the pools fetch next. Each block stays full.
              for (int block = 6; block < 58; block++) begin
                logic [11:0] full_block;
                full_block = log_segment[2][8 * block][17:6];
                for (int pool = 0; pool <= target; pool++) begin
                  if (dut.u_block_lists.head[pool][1:0] == full_block[1:0] && word_frees.size() < 30) begin
                    word_frees.push_back(log_segment[2][8 * block + 7]);
                    break;
                  end
                end
              end

              // Lower burst: pools, second pool or -1, and beats of each packet
              case ((target == 1) ? order : order + 2)
                0: begin
                  burst_pool_a = '{0};      burst_pool_b = '{-1};     burst_beats = '{1};
                end
                1: begin
                  burst_pool_a = '{0};      burst_pool_b = '{-1};     burst_beats = '{1};
                end
                2: begin
                  burst_pool_a = '{1};      burst_pool_b = '{0};      burst_beats = '{3};
                end
                3: begin
                  burst_pool_a = '{2, 1};   burst_pool_b = '{0, -1};  burst_beats = '{9, 2};
                end
                4: begin
                  burst_pool_a = '{2, 1};   burst_pool_b = '{-1, 0};  burst_beats = '{8, 3};
                end
                5: begin
                  burst_pool_a = '{2, 0};   burst_pool_b = '{1, -1};  burst_beats = '{10, 1};
                end
                default: begin
                  burst_pool_a = '{1, 0};   burst_pool_b = '{-1, -1}; burst_beats = '{2, 1};
                end
              endcase

              // Packets at one beat a cycle. The target's first packet takes a
              // second segment of a lower pool in orders 1 of pool 1 (pool 0,
              // three beats) and 2 of pool 3 (pool 2, 24 beats).
              refill_pool  = target;
              refill_count = 0;
              refill_worst = 0;
              refill_watch = 1'b1;
              refused      = 0;
              packet       = 0;
              busy_until   = 0;
              for (int beat = -24; beat < 100; beat++) begin
                if (beat == unlink_at) begin
                  foreach (middle_rest[index]) begin
                    queue_free_of(middle_rest[index], 2);
                  end
                end
                if (writes > 0 && beat >= 6 * writes - 18 && word_frees.size() > 0) begin
                  queue_free_of(word_frees.pop_front(), 2);
                end
                if (beat < 0 || beat < busy_until) begin
                  step();
                end else if (packet == burst_at && burst_beats.size() > 0) begin
                  busy_until  = beat + burst_beats.pop_front();
                  want_pool   = burst_pool_a.pop_front();
                  want_pool_b = burst_pool_b.pop_front();
                  want_two    = want_pool_b >= 0;
                  step();
                  want_pool   = -1;
                  want_pool_b = -1;
                  want_two    = 1'b0;
                end else begin
                  bit two;
                  int pool_b;

                  if (target == 1) begin
                    two    = packet == 0 && order == 1;
                    pool_b = two ? 0 : 1;
                    busy_until = beat + (two ? 3 : 2);
                  end else if (packet == 0 && order == 2) begin
                    two    = 1'b1;
                    pool_b = 2;
                    busy_until = beat + 24;
                  end else begin
                    two    = packet % 2 == 1;
                    pool_b = 3;
                    busy_until = beat + (two ? 25 : 11);
                  end
                  packet++;
                  if (dut.u_block_lists.list_valid[target]) begin
                    want_pool_b = pool_b;
                    offer(target, two, refused);
                    want_pool_b = -1;
                  end else begin
                    step();
                  end
                end
              end
              refill_watch = 1'b0;
              idle(40);
              trials[target]++;
              refused_total[target] += refused;
              if (refill_worst > worst[target]) begin
                worst[target] = refill_worst;
                worst_case[target] = $sformatf("bitmap writes from beat %0d, burst after %0d packets, order %0d, release at %0d: %s",
                                               (writes > 0) ? 6 * writes - 18 : 999, burst_at, order, unlink_at, refill_worst_note);
              end
            end
          end
        end
      end
      $display("  refill_bound: pool %0d, largest D %0d in %0d cases against the plan's %0d, %0d reservations refused",
               target, worst[target], trials[target], limits[target], refused_total[target]);
      $display("  refill_bound: pool %0d worst case: %s", target, worst_case[target]);
      if (refused_total[target] != 0) begin
        fail($sformatf("pool %0d refused %0d reservations while its list held free segments",
                       target, refused_total[target]));
      end
      if (worst[target] > measured[target]) begin
        fail($sformatf("pool %0d refill took D = %0d, beyond the %0d measured before", target,
                       worst[target], measured[target]));
      end
    end
    report("refill_bound", errors_before);
  endtask

  // Block in a pool's current slot
  function automatic int current_block(input int pool);
    case (pool)
      0:       return int'(dut.g_pool[0].u_pool.block[dut.g_pool[0].u_pool.current]);
      1:       return int'(dut.g_pool[1].u_pool.block[dut.g_pool[1].u_pool.current]);
      2:       return int'(dut.g_pool[2].u_pool.block[dut.g_pool[2].u_pool.current]);
      default: return int'(dut.g_pool[3].u_pool.block[dut.g_pool[3].u_pool.current]);
    endcase
  endfunction

  // Units of the buffer that no live segment holds
  function automatic int units_free();
    int units;
    units = SEGMENTS_TOTAL;
    foreach (live_pool[position]) begin
      units -= 64 / width_of(live_pool[position]);
    end
    return units;
  endfunction

  // Each pool in turn runs on an empty list: its last listed block has been
  // popped, and its current block, also a listed one, fills under the pool's
  // fastest packets at one beat a cycle. Lower pools change block just before
  // it, so that pool 1's pop and pool 0's free block search hold the block
  // engine. With nearly the whole buffer free, admission may refuse none of
  // the target's packets.
  task automatic test_empty_list();
    int threshold [4] = '{16, 8, 2, 1};
    int errors_before;

    errors_before = errors;
    $display("TEST empty_list: each pool on an empty list while its current block fills, beside lower pool refills");
    for (int target = 3; target >= 0; target--) begin
      int    refused_total;
      int    offered_total;
      int    units_least;
      string first_refusal;
      string refusing;

      refused_total = 0;
      refusing      = "";
      offered_total = 0;
      units_least   = SEGMENTS_TOTAL;
      first_refusal = "";
      for (int arrangement = 0; arrangement < 8; arrangement++) begin
        int          width;
        int          listed_a;
        int          listed_b;
        int          guard;
        int          refused;
        int          lower_refused;
        int          lower_beats;
        int          lower_at;
        int          busy_until;
        int          packet;
        int          pattern_beats [$];
        bit          pattern_two [$];

        reset_dut();
        while (!init_done) begin
          step();
        end
        width = width_of(target);

        // Fill four blocks of the target pool and list two of them with
        // exactly REUSE_THRESHOLD free segments
        allocate(target, 4 * width);
        listed_a = int'(log_segment[target][0][17:6]);
        listed_b = int'(log_segment[target][width][17:6]);
        for (int index = 0; index < threshold[target]; index++) begin
          queue_free_of(log_segment[target][index], target);
          queue_free_of(log_segment[target][width + index], target);
        end

        // Give pool 1 a listed block, so that its next refill is a pop
        if (target > 1) begin
          allocate(1, 3 * 32);
          for (int index = 0; index < 8; index++) begin
            queue_free_of(log_segment[1][index], 1);
          end
        end
        while (free_queue.size() > 0) begin
          step();
        end
        idle(100);

        // Run the target down to its listed blocks until the list is empty
        guard = 0;
        while ((dut.u_block_lists.list_valid[target] || !(current_block(target) inside {listed_a, listed_b}))
               && guard < 400) begin
          allocate(target, 1);
          idle(12);
          guard++;
        end
        while (current_free(target) > 1 && guard < 400) begin
          allocate(target, 1);
          guard++;
        end

        // Leave each lower pool one segment in its current block
        for (int pool = 0; pool < target; pool++) begin
          while (current_free(pool) > 1 && guard < 400) begin
            allocate(pool, 1);
            guard++;
          end
        end
        idle(20);
        if (dut.u_block_lists.list_valid[target] || current_free(target) != 1) begin
          fail($sformatf("empty_list pool %0d: setup left the list %s and %0d free in the current block",
                         target, dut.u_block_lists.list_valid[target] ? "full" : "empty", current_free(target)));
        end
        if (target > 1 && !dut.u_block_lists.list_valid[1]) begin
          fail($sformatf("empty_list pool %0d: setup left pool 1 without a listed block", target));
        end
        if (target > 0 && (dut.u_block_lists.list_valid[0] || current_free(0) != 1)) begin
          fail($sformatf("empty_list pool %0d: setup left pool 0 with a listed block or %0d free", target,
                         current_free(0)));
        end

        // Fastest packets of the target pool, from the plan's refill table
        case (target)
          0: begin
            pattern_beats = '{1};     pattern_two = '{1'b0};
          end
          1: begin
            pattern_beats = '{2};     pattern_two = '{1'b0};
          end
          2: begin
            pattern_beats = '{8};     pattern_two = '{1'b0};
          end
          default: begin
            pattern_beats = '{11, 25}; pattern_two = '{1'b0, 1'b1};
          end
        endcase

        // Lower burst: a packet of pools 1 and 0, or of pool 0 alone below
        // pool 2, ending arrangement - 1 cycles before the target's first
        // packet. Arrangement 0 has none.
        lower_beats = (target > 1) ? 3 : 1;
        lower_at    = (arrangement == 0 || target == 0) ? -100 : -lower_beats - (arrangement - 1);

        // Packets at one beat a cycle. The first takes the last segment of the
        // current block.
        refused       = 0;
        lower_refused = 0;
        busy_until    = 0;
        packet        = 0;
        for (int beat = -12; beat < 80; beat++) begin
          if (beat == lower_at) begin
            if (target > 1) begin
              want_pool_b = 0;
              offer(1, 1'b1, lower_refused);
              want_pool_b = -1;
            end else begin
              offer(0, 1'b0, lower_refused);
            end
          end else if (beat >= 0 && beat >= busy_until) begin
            int refused_before;
            int index;

            refused_before = refused;
            index = packet % pattern_beats.size();
            offer(target, pattern_two[index], refused);
            offered_total++;
            if (refused != refused_before && first_refusal == "") begin
              first_refusal = $sformatf("arrangement %0d, packet %0d of %0d beats at cycle %0d after the block change",
                                        arrangement, packet, pattern_beats[index], beat);
            end
            busy_until = beat + pattern_beats[index];
            packet++;
          end else begin
            step();
          end
          if (units_free() < units_least) begin
            units_least = units_free();
          end
        end
        idle(40);
        if (lower_refused != 0) begin
          fail($sformatf("empty_list pool %0d: the lower burst was refused in arrangement %0d", target, arrangement));
        end
        refused_total += refused;
        if (refused != 0) begin
          refusing = $sformatf("%s %0d", refusing, arrangement);
        end
      end
      $display("  empty_list: pool %0d, %0d of %0d reservations refused in 8 arrangements%s, at least %0d of %0d units free",
               target, refused_total, offered_total, (refusing == "") ? "" : {" (in", refusing, ")"}, units_least,
               SEGMENTS_TOTAL);
      if (refused_total != 0) begin
        fail($sformatf("pool %0d refused %0d reservations on an empty list with at least %0d of %0d units free, first at %s",
                       target, refused_total, units_least, SEGMENTS_TOTAL, first_refusal));
      end
    end
    report("empty_list", errors_before);
  endtask

  // First refill of one pool in a run, as D: the claim of a free block less
  // 2, or the cycle before the fetch of a popped block, from the ask. A
  // search's block is seen by admission 2 cycles after its claim and a pop's
  // 4 cycles after its claim, so both are held to one bound.
  bit          first_watch;
  int          first_pool;
  int          first_asked;
  int          first_claimed;
  int          first_delay;
  bit          first_search;
  int          late_allocations;

  always @(negedge clk) begin
    if (rst || !first_watch) begin
      first_asked   = -1;
      first_claimed = -1;
    end else if (first_delay < 0) begin
      if (first_claimed >= 0) begin
        if (dut.fetch_issue && dut.fetch_pool == 2'(first_pool)) begin
          first_delay = cycle - first_asked - 1;
        end
      end else if (first_asked < 0 && dut.need_pop[first_pool]) begin
        first_asked = cycle;
      end else if (first_asked >= 0 && dut.claim_free[first_pool]) begin
        first_delay  = cycle - first_asked - 2;
        first_search = 1'b1;
      end else if (first_asked >= 0 && dut.claim_fetch[first_pool]) begin
        first_claimed = cycle;
        first_search  = 1'b0;
      end
    end
  end

  // Count allocations that find no free segment in any slot of their pool
  always @(negedge clk) begin
    if (!rst && first_watch && dut.request_valid) begin
      case (dut.request_pool)
        2'd0: if (dut.g_pool[0].u_pool.has_free == '0) late_allocations++;
        2'd1: if (dut.g_pool[1].u_pool.has_free == '0) late_allocations++;
        2'd2: if (dut.g_pool[2].u_pool.has_free == '0) late_allocations++;
        default: if (dut.g_pool[3].u_pool.has_free == '0) late_allocations++;
      endcase
    end
  end

  // Free segments and state of one slot by role: 0 current, 1 next, 2 third
  function automatic int role_slot(input int pool, input int role);
    case (pool)
      0: return (role == 0) ? dut.g_pool[0].u_pool.current : dut.g_pool[0].u_pool.next;
      1: return (role == 0) ? dut.g_pool[1].u_pool.current : dut.g_pool[1].u_pool.next;
      2: return (role == 0) ? dut.g_pool[2].u_pool.current : dut.g_pool[2].u_pool.next;
      default: return (role == 0) ? dut.g_pool[3].u_pool.current
                    : (role == 1) ? dut.g_pool[3].u_pool.next : dut.g_pool[3].u_pool.last;
    endcase
  endfunction

  function automatic int slot_free(input int pool, input int slot);
    case (pool)
      0: return 64 - $countones(dut.g_pool[0].u_pool.bitmap[slot]);
      1: return 32 - $countones(dut.g_pool[1].u_pool.bitmap[slot]);
      2: return 8 - $countones(dut.g_pool[2].u_pool.bitmap[slot]);
      default: return 4 - $countones(dut.g_pool[3].u_pool.bitmap[slot]);
    endcase
  endfunction

  function automatic int slot_block(input int pool, input int slot);
    case (pool)
      0: return (dut.g_pool[0].u_pool.state[slot] == 2) ? int'(dut.g_pool[0].u_pool.block[slot]) : -1;
      1: return (dut.g_pool[1].u_pool.state[slot] == 2) ? int'(dut.g_pool[1].u_pool.block[slot]) : -1;
      2: return (dut.g_pool[2].u_pool.state[slot] == 2) ? int'(dut.g_pool[2].u_pool.block[slot]) : -1;
      default: return (dut.g_pool[3].u_pool.state[slot] == 2) ? int'(dut.g_pool[3].u_pool.block[slot]) : -1;
    endcase
  endfunction

  // Leave a pool on an empty list with one free segment in its current
  // block. With listed set, its other slots hold listed blocks of exactly
  // REUSE_THRESHOLD free segments, otherwise fresh blocks.
  task automatic prepare_pool(input int pool, input bit listed, output string problem);
    int threshold [4] = '{16, 8, 2, 1};
    int width;
    int slots;
    int first;
    int guard;
    int blocks [$];

    width   = width_of(pool);
    slots   = (pool == 3) ? 3 : 2;
    problem = "";
    if (listed) begin
      // Fill whole blocks and list the first of them
      first = log_segment[pool].size();
      allocate(pool, (slots + 3) * width);
      for (int position = first; position < log_segment[pool].size() && blocks.size() < slots; position++) begin
        int block;
        block = int'(log_segment[pool][position][17:6]);
        if (block_count[block] == width && !(block inside {blocks})) begin
          blocks.push_back(block);
          for (int index = 0; index < threshold[pool]; index++) begin
            queue_free_of({12'(block), offset_of(index, pool)}, pool);
          end
        end
      end
      while (free_queue.size() > 0) begin
        step();
      end
      idle(60);

      // Run the slots down to the listed blocks until the list is empty
      guard = 0;
      while (guard < 40 && (dut.u_block_lists.list_valid[pool] || !(current_block(pool) inside {blocks})
                            || slot_block(pool, role_slot(pool, slots - 1)) < 0)) begin
        if (current_free(pool) > 1) begin
          allocate(pool, current_free(pool) - 1);
        end
        allocate(pool, 1);
        idle(12);
        guard++;
      end
    end
    if (current_free(pool) > 1) begin
      allocate(pool, current_free(pool) - 1);
    end
    idle(12);

    // Check the arrangement
    if (dut.u_block_lists.list_valid[pool] || current_free(pool) != 1) begin
      problem = $sformatf("pool %0d list %0d, %0d free in the current block", pool,
                          dut.u_block_lists.list_valid[pool], current_free(pool));
    end
    for (int role = 1; role < slots; role++) begin
      int slot;
      slot = role_slot(pool, role);
      if (slot_block(pool, slot) < 0) begin
        problem = $sformatf("pool %0d slot of role %0d is not active", pool, role);
      end else if (listed && (!(slot_block(pool, slot) inside {blocks}) || slot_free(pool, slot) != threshold[pool])) begin
        problem = $sformatf("pool %0d role %0d holds block %0d with %0d free, not a listed block at the threshold",
                            pool, role, slot_block(pool, slot), slot_free(pool, slot));
      end else if (!listed && slot_free(pool, slot) != width) begin
        problem = $sformatf("pool %0d role %0d holds %0d free, not a fresh block", pool, role, slot_free(pool, slot));
      end
    end
  endtask

  // Each pool refills an emptied slot on an empty list, so it searches, while
  // the emptied slots of every lower pool (of pools 1 to 3 for pool 0) search
  // in the same cycles. The target's other slots hold listed blocks of
  // exactly REUSE_THRESHOLD free segments, and its packets come at one beat a
  // cycle at its fastest. The other pools' packets come just before the
  // target's first packet, or share it, each filling its pool's current
  // block. Swept: the order and distance of those packets, fresh or listed
  // blocks beside the other pools' emptied slots, and a middle unlink (the
  // longest job) or a run of block releases started around the asks.
  task automatic test_refill_search();
    int    limits [4] = '{10, 9, 17, 15};
    int    errors_before;
    int    worst [4];
    int    worst_limit [4];
    int    refused_total [4];
    int    late_total [4];
    int    trials [4];
    int    over [4];
    string worst_case [4];

    errors_before = errors;
    $display("TEST refill_search: each pool searches for a free block in the same cycles as the others");
    for (int target = 0; target < 4; target++) begin
      int orders;

      worst[target]         = -1;
      worst_limit[target]   = 0;
      worst_case[target]    = "";
      refused_total[target] = 0;
      late_total[target]    = 0;
      trials[target]        = 0;
      over[target]          = 0;
      orders = (target == 0) ? 6 : (target == 1) ? 2 : (target == 2) ? 5 : 9;
      for (int order = 0; order < orders; order++) begin
        for (int lower_listed = 0; lower_listed < 2; lower_listed++) begin
          for (int gap = 0; gap < 4; gap++) begin
            for (int crossing = 0; crossing < 3; crossing++) begin
              if (crossing == 1 && (target == 0 || target == 3)) continue;
              for (int cross_at = -20; cross_at <= ((crossing == 0) ? -20 : 6); cross_at += 2) begin
                int          lower_pool_a [$];
                int          lower_pool_b [$];
                int          lower_beats [$];
                int          lower_start [$];
                int          first_pool_b;
                int          first_beats;
                int          start;
                int          refused;
                int          lower_refused;
                int          busy_until;
                int          packet;
                int          limit;
                string       problem;
                string       note;
                string       lower_kind;
                string       crossing_kind;
                logic [17:0] middle_rest [$];
                logic [17:0] release_frees [$];

                // Lower packets before the target's first, as pool, second
                // pool or -1, and beats, and the target's first packet
                problem = "";
                lower_start.delete();
                middle_rest.delete();
                release_frees.delete();
                first_pool_b = -1;
                case (target * 10 + order)
                  0:  begin lower_pool_a = '{3};    lower_pool_b = '{-1};     lower_beats = '{11}; end
                  1:  begin lower_pool_a = '{2, 1}; lower_pool_b = '{-1, -1}; lower_beats = '{8, 2}; end
                  2:  begin lower_pool_a = '{3, 2}; lower_pool_b = '{-1, 1};  lower_beats = '{11, 10}; end
                  3:  begin lower_pool_a = '{2, 3}; lower_pool_b = '{1, -1};  lower_beats = '{10, 11}; end
                  4:  begin lower_pool_a = '{3, 1}; lower_pool_b = '{2, -1};  lower_beats = '{24, 2}; end
                  5:  begin lower_pool_a = '{3, 2}; lower_pool_b = '{-1, -1}; lower_beats = '{11, 8}; first_pool_b = 1; end
                  10: begin lower_pool_a = '{0};    lower_pool_b = '{-1};     lower_beats = '{1}; end
                  11: begin lower_pool_a = {};      lower_pool_b = {};        lower_beats = {};   first_pool_b = 0; end
                  20: begin lower_pool_a = '{1, 0}; lower_pool_b = '{-1, -1}; lower_beats = '{2, 1}; end
                  21: begin lower_pool_a = '{0, 1}; lower_pool_b = '{-1, -1}; lower_beats = '{1, 2}; end
                  22: begin lower_pool_a = '{1};    lower_pool_b = '{0};      lower_beats = '{3}; end
                  23: begin lower_pool_a = '{1};    lower_pool_b = '{-1};     lower_beats = '{2}; first_pool_b = 0; end
                  24: begin lower_pool_a = '{0};    lower_pool_b = '{-1};     lower_beats = '{1}; first_pool_b = 1; end
                  30: begin lower_pool_a = '{2, 1}; lower_pool_b = '{-1, 0};  lower_beats = '{8, 3}; end
                  31: begin lower_pool_a = '{1, 2}; lower_pool_b = '{0, -1};  lower_beats = '{3, 8}; end
                  32: begin lower_pool_a = '{2, 0}; lower_pool_b = '{1, -1};  lower_beats = '{10, 1}; end
                  33: begin lower_pool_a = '{0, 2}; lower_pool_b = '{-1, 1};  lower_beats = '{1, 10}; end
                  34: begin lower_pool_a = '{2, 1}; lower_pool_b = '{0, -1};  lower_beats = '{9, 2}; end
                  35: begin lower_pool_a = '{1, 2}; lower_pool_b = '{-1, 0};  lower_beats = '{2, 9}; end
                  36: begin lower_pool_a = '{2, 1, 0}; lower_pool_b = '{-1, -1, -1}; lower_beats = '{8, 2, 1}; end
                  37: begin lower_pool_a = '{0, 1, 2}; lower_pool_b = '{-1, -1, -1}; lower_beats = '{1, 2, 8}; end
                  default: begin lower_pool_a = '{1}; lower_pool_b = '{0}; lower_beats = '{3}; first_pool_b = 2; end
                endcase
                first_beats = (target == 0) ? ((first_pool_b >= 0) ? 3 : 1)
                            : (target == 1) ? ((first_pool_b >= 0) ? 3 : 2)
                            : (target == 2) ? ((first_pool_b == 0) ? 9 : (first_pool_b == 1) ? 10 : 8)
                            : ((first_pool_b >= 0) ? 24 : 11);
                start = -gap;
                for (int index = lower_beats.size() - 1; index >= 0; index--) begin
                  start -= lower_beats[index];
                  lower_start.push_front(start);
                end

                // Arrange the pools, crossings first, then lower pools, then the target
                reset_dut();
                first_watch = 1'b0;
                while (!init_done) begin
                  step();
                end
                if (crossing == 1) begin
                  allocate(3, 4 * 6);
                  for (int block = 0; block < 3; block++) begin
                    queue_free_of(log_segment[3][4 * block], 3);
                  end
                  for (int index = 1; index < 4; index++) begin
                    middle_rest.push_back(log_segment[3][4 + index]);
                  end
                end else if (crossing == 2) begin
                  int first;
                  first = (target == 0 || target == 3) ? 0 : log_segment[3].size();
                  allocate(3, 4 * 14);
                  for (int position = first; position < log_segment[3].size(); position++) begin
                    if (block_count[int'(log_segment[3][position][17:6])] == 4 && release_frees.size() < 40) begin
                      release_frees.push_back(log_segment[3][position]);
                    end
                  end
                end
                while (free_queue.size() > 0) begin
                  step();
                end
                idle(40);
                // Pool 0 searches beside pools 1 to 3, the others beside the pools below them
                for (int pool = (target == 0) ? 1 : 0; pool <= ((target == 0) ? 4 : target); pool++) begin
                  string pool_problem;
                  prepare_pool(pool % 4, (pool % 4 == target) || pool == 3 || lower_listed == 1, pool_problem);
                  if (pool_problem != "" && problem == "") begin
                    problem = pool_problem;
                  end
                end
                for (int pool = 0; pool <= ((target == 0) ? 3 : target); pool++) begin
                  if (current_free(pool) != 1 || dut.u_block_lists.list_valid[pool]) begin
                    problem = $sformatf("pool %0d left with %0d free or a list", pool, current_free(pool));
                  end
                end
                if (problem != "") begin
                  fail($sformatf("refill_search pool %0d order %0d: arrangement failed: %s", target, order, problem));
                  continue;
                end

                // Packets at one beat a cycle
                first_pool     = target;
                first_delay    = -1;
                first_watch    = 1'b1;
                refused        = 0;
                lower_refused  = 0;
                busy_until     = 0;
                packet         = 0;
                for (int beat = -30; beat < 60; beat++) begin
                  if (crossing == 1 && beat == cross_at) begin
                    foreach (middle_rest[index]) begin
                      queue_free_of(middle_rest[index], 3);
                    end
                  end
                  if (crossing == 2 && beat >= cross_at && (beat - cross_at) % 4 == 0) begin
                    for (int count = 0; count < 4 && release_frees.size() > 0; count++) begin
                      queue_free_of(release_frees.pop_front(), 3);
                    end
                  end
                  if (lower_start.size() > 0 && beat == lower_start[0]) begin
                    void'(lower_start.pop_front());
                    want_pool_b = lower_pool_b.pop_front();
                    offer(lower_pool_a.pop_front(), want_pool_b >= 0, lower_refused);
                    want_pool_b = -1;
                    void'(lower_beats.pop_front());
                  end else if (beat >= 0 && beat >= busy_until) begin
                    bit two;
                    int pool_b;

                    // Fastest packets: pool 3 takes two singles, then a double
                    if (packet == 0) begin
                      two        = first_pool_b >= 0;
                      pool_b     = first_pool_b;
                      busy_until = beat + first_beats;
                    end else if (target == 3 && packet % 3 == 2) begin
                      two        = 1'b1;
                      pool_b     = 3;
                      busy_until = beat + 25;
                    end else begin
                      two        = 1'b0;
                      pool_b     = -1;
                      busy_until = beat + ((target == 0) ? 1 : (target == 1) ? 2 : (target == 2) ? 8 : 11);
                    end
                    packet++;
                    want_pool_b = pool_b;
                    offer(target, two, refused);
                    want_pool_b = -1;
                  end else begin
                    step();
                  end
                end
                first_watch = 1'b0;
                idle(40);
                trials[target]++;
                refused_total[target] += refused + lower_refused;
                // A first packet that takes a lower pool's segment too is
                // longer, and the bound grows by its extra beats
                limit = limits[target] + first_beats - ((target == 0) ? 1 : (target == 1) ? 2 : (target == 2) ? 8 : 11);
                lower_kind    = lower_listed ? "listed" : "fresh";
                crossing_kind = (crossing == 0) ? "no crossing" : (crossing == 1) ? "a middle unlink" : "releases";
                note = $sformatf("order %0d, gap %0d, lower pools %s, %s from beat %0d: D %0d by %s against %0d, %0d refused",
                                 order, gap, lower_kind, crossing_kind, cross_at, first_delay,
                                 first_search ? "search" : "pop", limit, refused + lower_refused);
                if (first_delay > limit || refused + lower_refused > 0) begin
                  over[target]++;
                  if (over[target] <= 3) begin
                    $display("  refill_search: pool %0d missed at %s", target, note);
                  end
                end
                if (first_delay - limit > worst[target] - worst_limit[target] || worst_case[target] == "") begin
                  worst[target]       = first_delay;
                  worst_limit[target] = limit;
                  worst_case[target]  = note;
                end
              end
            end
          end
        end
      end
      late_total[target] = late_allocations;
      late_allocations   = 0;
      $display("  refill_search: pool %0d, %0d cases, %0d beyond the bound, %0d reservations refused, %0d allocations late",
               target, trials[target], over[target], refused_total[target], late_total[target]);
      $display("  refill_search: pool %0d nearest the bound: %s", target, worst_case[target]);
      if (refused_total[target] != 0 || late_total[target] != 0 || over[target] != 0) begin
        fail($sformatf("pool %0d searching beside lower pools: %0d cases beyond the bound, %0d reservations refused, %0d allocations late",
                       target, over[target], refused_total[target], late_total[target]));
      end
    end
    report("refill_search", errors_before);
  endtask

  // Run one test alone with +test=NAME
  function automatic bit selected(string name);
    string chosen;
    if (!$value$plusargs("test=%s", chosen))
      return 1'b1;
    return chosen == name;
  endfunction

  // Run a test that is left out of the full run, by name
  function automatic bit named(string name);
    string chosen;
    if (!$value$plusargs("test=%s", chosen))
      return 1'b0;
    return chosen == name;
  endfunction

  // Watchdog
  initial begin
    #200ms;
    $display("BENCH FAIL: watchdog");
    $fatal(1, "watchdog");
  end

  initial begin
    rst             = 1'b1;
    want_pool       = -1;
    want_two        = 1'b0;
    cycle           = 0;
    errors          = 0;
    misses          = 0;
    clears_expected = 0;
    clears_seen     = 0;
    reserve_valid   = 1'b0;
    alloc_valid     = 1'b0;
    free_valid      = 1'b0;

    if (selected("sequential")) test_sequential();
    if (selected("same_cycle")) test_same_cycle();
    if (selected("one_word")) test_one_word();
    if (selected("list_head")) test_list_head();
    if (selected("merged_threshold")) test_merged_threshold();
    if (selected("drain")) test_drain();
    if (selected("exhaust")) test_exhaust();
    if (selected("repeat")) test_repeat();
    if (selected("random")) test_random();
    if (selected("reset")) test_reset();
    if (selected("listed_rate")) test_listed_rate();
    if (selected("full_next")) test_full_next();
    if (selected("list_unlink")) test_list_unlink();
    if (selected("fetch_free")) test_fetch_free();
    if (selected("free_buffer")) test_free_buffer();
    if (selected("refill_bound")) test_refill_bound();
    if (named("empty_list")) test_empty_list();
    if (named("refill_search")) test_refill_search();

    if (errors == 0) begin
      $display("BENCH PASS after %0d cycles", cycle);
    end else begin
      $display("BENCH FAIL: %0d tests missed, %0d errors", misses, errors);
      $fatal(1, "allocator unit tests failed");
    end
    $finish;
  end

endmodule
