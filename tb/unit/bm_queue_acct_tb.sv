// Admission unit test

module bm_queue_acct_tb;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        scan_en = 1'b0;
  logic        pkt_valid = 1'b0;
  logic [7:0]  pkt_queue = '0;
  logic [11:0] pkt_length = '0;
  logic [3:0]  pool_free_one = '1;
  logic [3:0]  pool_free_two = '1;
  logic        reserve_valid;
  logic [1:0]  reserve_pool_a;
  logic        reserve_two;
  logic [1:0]  reserve_pool_b;
  logic        adm_valid;
  logic        adm_admit;
  logic [7:0]  adm_queue;
  logic [11:0] adm_length;
  logic [5:0]  adm_beats;
  logic [1:0]  adm_pool_a;
  logic        adm_two;
  logic [1:0]  adm_pool_b;
  logic        credit_valid = 1'b0;
  logic [7:0]  credit_queue = '0;
  logic [5:0]  credit_units = '0;
  logic        limit_delta_valid = 1'b0;
  logic [7:0]  limit_delta_queue = '0;
  logic [20:0] limit_delta = '0;
  logic        limit_delta_ready;
  logic        ev_admitted;
  logic        ev_drop_queue;
  logic        ev_drop_buffer;

  bm_queue_acct dut (.*);

  always #0.588 clk = !clk;

  // Stored headroom, read for the final comparison
  logic [19:0] stored [256];

  for (genvar q = 0; q < 256; q++) begin : g_peek
    assign stored[q] = dut.u_array.g_queue[q].value;
  end

  // Segment cover, typed from the interface table
  function automatic int units_of(input int beats);
    if (beats <= 4) return beats;
    if (beats <= 8) return 8;
    if (beats <= 10) return beats;
    if (beats <= 16) return 16;
    if (beats <= 18) return beats;
    if (beats <= 24) return 24;
    return 32;
  endfunction

  function automatic int pool_a_of(input int beats);
    return beats == 1 ? 0 : beats <= 4 ? 1 : beats <= 10 ? 2 : 3;
  endfunction

  function automatic int two_of(input int beats);
    return (beats == 3 || beats == 4 || beats == 9 || beats == 10 || beats >= 17) ? 1 : 0;
  endfunction

  function automatic int pool_b_of(input int beats);
    int rest;
    rest = beats - units_of(pool_a_of(beats) == 0 ? 1 : pool_a_of(beats) == 1 ? 2 : pool_a_of(beats) == 2 ? 5 : 11);
    return rest <= 1 ? 0 : rest <= 2 ? 1 : rest <= 8 ? 2 : 3;
  endfunction

  // Model: headroom known for certain, and changes still in flight
  int committed [256];
  int limit [256];
  int outstanding [256];
  int change_queue [$];
  int change_amount [$];
  int change_due [$];

  // Packets waiting for their decision
  int expect_cycle [$];
  int expect_queue [$];
  int expect_length [$];

  int cycle = 0;
  int errors = 0;
  int decisions = 0;
  int admitted = 0;
  int dropped_queue = 0;
  int dropped_buffer = 0;
  int uncertain = 0;
  int delta_wait = 0;
  int delta_index = -1;

  // The limit change port can take a new offer after this edge
  bit delta_free = 1'b1;

  always @(posedge clk) begin
    cycle++;
    delta_free = !limit_delta_valid || limit_delta_ready;
    if (rst) begin
      foreach (committed[q]) begin
        committed[q]   = 4096;
        limit[q]       = 4096;
        outstanding[q] = 0;
      end
      change_queue.delete();
      change_amount.delete();
      change_due.delete();
      expect_cycle.delete();
      expect_queue.delete();
      expect_length.delete();
    end else begin
      // Settle changes that every later decision must see
      for (int i = change_due.size() - 1; i >= 0; i--) begin
        if (change_due[i] <= cycle) begin
          committed[change_queue[i]] += change_amount[i];
          change_queue.delete(i);
          change_amount.delete(i);
          change_due.delete(i);
        end
      end

      if (adm_valid) begin
        check_decision();
      end else if (expect_cycle.size() != 0 && expect_cycle[0] <= cycle) begin
        $display("  cycle %0d: decision missing", cycle);
        errors++;
        void'(expect_cycle.pop_front());
        void'(expect_queue.pop_front());
        void'(expect_length.pop_front());
      end
      if (reserve_valid != (adm_valid && adm_admit) || ev_admitted != reserve_valid) begin
        $display("  cycle %0d: reserve_valid %0d ev_admitted %0d with adm_admit %0d", cycle, reserve_valid, ev_admitted, adm_admit);
        errors++;
      end

      if (pkt_valid) begin
        expect_cycle.push_back(cycle + 2);
        expect_queue.push_back(int'(pkt_queue));
        expect_length.push_back(int'(pkt_length));
      end

      // A credit is seen by decisions from four cycles on
      if (credit_valid) begin
        change_queue.push_back(int'(credit_queue));
        change_amount.push_back(int'(credit_units));
        change_due.push_back(cycle + 4);
      end

      // A limit change is seen by decisions from three cycles after its handshake
      if (delta_index >= 0 && !limit_delta_ready) delta_wait++;
      if (limit_delta_valid && limit_delta_ready) begin
        change_queue.push_back(int'(limit_delta_queue));
        change_amount.push_back(int'($signed(limit_delta)));
        change_due.push_back(cycle + 3);
        delta_index = change_due.size() - 1;
      end
    end
  end

  task automatic check_decision();
    int queue;
    int length;
    int beats;
    int units;
    int low;
    int high;
    bit buffer_ok;
    int pool_a;
    int pool_b;
    bit two;

    if (expect_cycle.size() == 0 || expect_cycle[0] != cycle) begin
      $display("  cycle %0d: unexpected decision", cycle);
      errors++;
      return;
    end
    queue  = expect_queue.pop_front();
    length = expect_length.pop_front();
    void'(expect_cycle.pop_front());
    beats  = (length + 63) / 64;
    units  = units_of(beats);
    pool_a = pool_a_of(beats);
    two    = two_of(beats) == 1;
    pool_b = pool_b_of(beats);
    decisions++;

    if (int'(adm_queue) != queue || int'(adm_length) != length || int'(adm_beats) != beats
        || int'(adm_pool_a) != pool_a || adm_two != two || (two && int'(adm_pool_b) != pool_b)) begin
      $display("  cycle %0d: decision fields q %0d len %0d beats %0d pools %0d/%0d/%0d, want %0d %0d %0d %0d/%0d/%0d",
               cycle, adm_queue, adm_length, adm_beats, adm_pool_a, adm_two, adm_pool_b,
               queue, length, beats, pool_a, two, pool_b);
      errors++;
    end
    if (reserve_valid && (int'(reserve_pool_a) != pool_a || reserve_two != two || (two && int'(reserve_pool_b) != pool_b))) begin
      $display("  cycle %0d: reserved pools differ from the cover", cycle);
      errors++;
    end

    // Bounds of the headroom this decision may have used
    low  = committed[queue];
    high = committed[queue];
    foreach (change_queue[i]) begin
      if (change_queue[i] == queue) begin
        if (change_amount[i] < 0) low += change_amount[i];
        else high += change_amount[i];
      end
    end
    if (low != high) uncertain++;

    if (!two) buffer_ok = pool_free_one[pool_a];
    else if (pool_a == pool_b) buffer_ok = pool_free_two[pool_a];
    else buffer_ok = pool_free_one[pool_a] && pool_free_one[pool_b];

    if (int'(adm_admit) + int'(ev_drop_queue) + int'(ev_drop_buffer) != 1) begin
      $display("  cycle %0d: admit %0d drop queue %0d drop buffer %0d", cycle, adm_admit, ev_drop_queue, ev_drop_buffer);
      errors++;
    end else if (adm_admit) begin
      if (high < units || !buffer_ok) begin
        $display("  cycle %0d: queue %0d admitted %0d units with headroom %0d..%0d, buffer %0d", cycle, queue, units, low, high, buffer_ok);
        errors++;
      end
      committed[queue] -= units;
      outstanding[queue] += units;
      admitted++;
    end else if (ev_drop_queue) begin
      if (low >= units) begin
        $display("  cycle %0d: queue %0d refused %0d units with headroom %0d..%0d", cycle, queue, units, low, high);
        errors++;
      end
      dropped_queue++;
    end else begin
      if (high < units || buffer_ok) begin
        $display("  cycle %0d: queue %0d buffer drop with headroom %0d..%0d, buffer %0d", cycle, queue, low, high, buffer_ok);
        errors++;
      end
      dropped_buffer++;
    end
  endtask

  // Drivers
  task automatic send_packet(input int queue, input int length);
    pkt_valid  <= 1'b1;
    pkt_queue  <= 8'(queue);
    pkt_length <= 12'(length);
  endtask

  task automatic send_credit(input int queue, input int units);
    credit_valid <= 1'b1;
    credit_queue <= 8'(queue);
    credit_units <= 6'(units);
    outstanding[queue] -= units;
  endtask

  task automatic quiet();
    @(negedge clk);
    pkt_valid    <= 1'b0;
    credit_valid <= 1'b0;
  endtask

  task automatic settle();
    quiet();
    while (!delta_free) @(negedge clk);
    limit_delta_valid <= 1'b0;
    @(negedge clk);
    while (!limit_delta_ready) @(negedge clk);
    repeat (10) @(negedge clk);
  endtask

  // Offer a limit change when the port is free
  task automatic offer_limit(input int queue, input int value);
    limit_delta_valid <= 1'b1;
    limit_delta_queue <= 8'(queue);
    limit_delta       <= 21'(value - limit[queue]);
    limit[queue] = value;
  endtask

  task automatic set_limit(input int queue, input int value);
    @(negedge clk);
    offer_limit(queue, value);
    while (!limit_delta_ready) @(negedge clk);
    @(negedge clk);
    limit_delta_valid <= 1'b0;
  endtask

  task automatic expect_outcome(input string name, input int want_admitted, input int want_queue, input int want_buffer);
    settle();
    if (admitted != want_admitted || dropped_queue != want_queue || dropped_buffer != want_buffer) begin
      $display("  %s: admitted %0d, queue drops %0d, buffer drops %0d; want %0d %0d %0d", name,
               admitted, dropped_queue, dropped_buffer, want_admitted, want_queue, want_buffer);
      errors++;
    end
  endtask

  task automatic compare_array(input string name);
    settle();
    foreach (stored[q]) begin
      if (int'($signed(stored[q])) != committed[q]) begin
        $display("  %s: queue %0d holds %0d, want %0d", name, q, $signed(stored[q]), committed[q]);
        errors++;
      end
    end
    $display("queue_acct: %s done, %0d decisions, %0d errors so far", name, decisions, errors);
  endtask

  initial begin
    repeat (5) @(negedge clk);
    rst <= 1'b0;
    repeat (3) @(negedge clk);

    $display("queue_acct: reset values");
    compare_array("reset");

    $display("queue_acct: queue at its limit");
    set_limit(7, 40);
    settle();
    begin
      int lengths [5] = '{2048, 1024, 512, 64, 64};
      foreach (lengths[i]) begin
        @(negedge clk);
        send_packet(7, lengths[i]);
        quiet();
        repeat (4) @(negedge clk);
      end
    end
    // 32 admitted leaves 8: 16 refused, 8 admitted, 1 refused twice
    expect_outcome("limit", 2, 3, 0);
    set_limit(7, int'(4096) - 4096 + outstanding[7] - 5);
    settle();
    @(negedge clk);
    send_packet(7, 64);
    quiet();
    repeat (4) @(negedge clk);
    @(negedge clk);
    send_credit(7, 10);
    quiet();
    repeat (6) @(negedge clk);
    repeat (6) begin
      @(negedge clk);
      send_packet(7, 64);
    end
    quiet();
    expect_outcome("negative headroom", 7, 5, 0);
    compare_array("limit");

    $display("queue_acct: back-to-back packets of one queue with credits in the same cycle");
    for (int offset = 0; offset < 8; offset++) begin
      set_limit(9, outstanding[9] + 6);
      settle();
      for (int i = 0; i < 10; i++) begin
        @(negedge clk);
        send_packet(9, 64);
        if (i == offset) send_credit(9, 2);
        else credit_valid <= 1'b0;
      end
      quiet();
      settle();
    end
    compare_array("back-to-back");

    $display("queue_acct: credits and limit changes on one queue every cycle");
    for (int i = 0; i < 200; i++) begin
      @(negedge clk);
      send_packet(11, $urandom_range(300, 64));
      if (outstanding[11] > 0) send_credit(11, outstanding[11] < 5 ? outstanding[11] : 5);
      else credit_valid <= 1'b0;
      if (delta_free) offer_limit(11, $urandom_range(300, 0));
    end
    settle();
    compare_array("one queue");

    $display("queue_acct: limit change while both ports serve other queues");
    set_limit(12, 100);
    begin
      int wait_start;
      // Keep packets on queue 12 and credits on queue 14 in every cycle
      @(negedge clk);
      send_packet(12, 64);
      send_credit(14, 1);
      @(negedge clk);
      offer_limit(13, 10);
      @(negedge clk);
      limit_delta_valid <= 1'b0;
      wait_start = delta_wait;
      repeat (20) @(negedge clk);
      // A packet of the changed queue must already see the lower limit
      send_packet(13, 2048);
      @(negedge clk);
      send_packet(12, 64);
      repeat (20) @(negedge clk);
      quiet();
      $display("  the change waited %0d cycles in its holding register while both ports were busy", delta_wait - wait_start);
    end
    compare_array("busy ports");

    $display("queue_acct: buffer-full flags");
    set_limit(20, 200);
    settle();
    for (int beats = 1; beats <= 32; beats++) begin
      for (int flags = 0; flags < 16; flags += 5) begin
        @(negedge clk);
        send_packet(20, beats * 64);
        pool_free_one <= 4'(flags);
        pool_free_two <= 4'(flags) & 4'($urandom);
        quiet();
        repeat (3) @(negedge clk);
        if (outstanding[20] > 0) begin
          send_credit(20, outstanding[20] > 32 ? 32 : outstanding[20]);
          quiet();
        end
      end
    end
    // A packet with neither headroom nor buffer counts as a headroom drop
    set_limit(21, 0);
    settle();
    @(negedge clk);
    send_packet(21, 64);
    pool_free_one <= 4'd0;
    quiet();
    repeat (4) @(negedge clk);
    pool_free_one <= 4'hf;
    pool_free_two <= 4'hf;
    compare_array("buffer flags");
    if (dropped_buffer == 0) begin
      $display("  no buffer drop was seen");
      errors++;
    end

    $display("queue_acct: random traffic on few queues");
    for (int i = 0; i < 6000; i++) begin
      int queue;
      @(negedge clk);
      if ($urandom_range(99) < 85) send_packet($urandom_range(3), $urandom_range(2048, 64));
      else pkt_valid <= 1'b0;
      queue = $urandom_range(3);
      if ($urandom_range(99) < 70 && outstanding[queue] > 0) begin
        send_credit(queue, outstanding[queue] < 32 ? $urandom_range(outstanding[queue], 1) : $urandom_range(32, 1));
      end else begin
        credit_valid <= 1'b0;
      end
      if (delta_free && $urandom_range(99) < 10) offer_limit($urandom_range(3), $urandom_range(3000, 0));
      else if (delta_free) limit_delta_valid <= 1'b0;
      pool_free_one <= $urandom_range(9) == 0 ? 4'($urandom) : 4'hf;
      pool_free_two <= $urandom_range(9) == 0 ? 4'($urandom) : 4'hf;
    end
    pool_free_one <= 4'hf;
    pool_free_two <= 4'hf;
    compare_array("random");

    $display("queue_acct: random traffic on all queues");
    for (int i = 0; i < 4000; i++) begin
      int queue;
      @(negedge clk);
      if ($urandom_range(99) < 90) send_packet($urandom_range(255), $urandom_range(2048, 64));
      else pkt_valid <= 1'b0;
      queue = $urandom_range(255);
      if (outstanding[queue] > 0) send_credit(queue, outstanding[queue] < 32 ? outstanding[queue] : 32);
      else credit_valid <= 1'b0;
      if (delta_free && $urandom_range(99) < 20) offer_limit($urandom_range(255), $urandom_range(5000, 0));
      else if (delta_free) limit_delta_valid <= 1'b0;
    end
    compare_array("all queues");

    // Reset in mid-traffic: every queue returns to its default headroom even
    // behind its clock gate, and a packet in the first cycle after reset is decided
    $display("queue_acct: reset in mid-traffic");
    for (int i = 0; i < 200; i++) begin
      @(negedge clk);
      send_packet($urandom_range(255), $urandom_range(2048, 64));
      send_credit($urandom_range(255), $urandom_range(32, 1));
      if (i == 100) offer_limit(5, 7);
      if (i == 150) rst <= 1'b1;
      if (i == 153) rst <= 1'b0;
    end
    quiet();
    foreach (limit[q]) begin
      limit[q] = 4096;
      outstanding[q] = 0;
    end
    compare_array("reset");
    begin
      int decided;
      decided = decisions;
      rst <= 1'b1;
      repeat (3) @(negedge clk);
      rst <= 1'b0;
      send_packet(5, 2048);
      quiet();
      repeat (5) @(negedge clk);
      if (decisions != decided + 1 || admitted == 0) begin
        $display("  the packet right after reset was not decided");
        errors++;
      end
    end
    compare_array("first cycle after reset");

    $display("queue_acct: %0d decisions, %0d admitted, %0d queue drops, %0d buffer drops, %0d with changes in flight",
             decisions, admitted, dropped_queue, dropped_buffer, uncertain);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $error("admission mismatch");
    end
    $finish;
  end

  initial begin
    #100000;
    $display("BENCH FAIL: watchdog");
    $error("watchdog");
    $finish;
  end

endmodule
