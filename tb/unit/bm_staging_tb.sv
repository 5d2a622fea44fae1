// Staging unit test

module bm_staging_tb;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         scan_en = 1'b0;
  logic         push = 1'b0;
  logic [511:0] push_data = '0;
  logic         almost_full;
  logic         pop = 1'b0;
  logic         pop_valid;
  logic [511:0] pop_data;
  logic [7:0]   avail;

  bm_staging dut (.*);

  always #0.588 clk = !clk;

  // Reference FIFO and the pops in flight
  logic [511:0] stored [$];
  logic [511:0] owed [$];
  int           owed_cycle [$];
  int           cycle = 0;
  int           errors = 0;
  int           popped = 0;
  int           pushed = 0;
  int           most = 0;

  always @(posedge clk) begin
    cycle++;
    if (rst) begin
      stored.delete();
      owed.delete();
      owed_cycle.delete();
    end else begin
      if (int'(avail) != stored.size()) begin
        $display("  cycle %0d: avail %0d, want %0d", cycle, avail, stored.size());
        errors++;
      end
      if (almost_full != (stored.size() > 112)) begin
        $display("  cycle %0d: almost_full %0d with %0d beats stored", cycle, almost_full, stored.size());
        errors++;
      end
      if (pop_valid) begin
        if (owed.size() == 0 || owed_cycle[0] != cycle) begin
          $display("  cycle %0d: unexpected pop_valid", cycle);
          errors++;
        end else begin
          if (pop_data != owed[0]) begin
            $display("  cycle %0d: pop_data %h, want %h", cycle, pop_data[31:0], owed[0][31:0]);
            errors++;
          end
          popped++;
          void'(owed.pop_front());
          void'(owed_cycle.pop_front());
        end
      end else if (owed.size() != 0 && owed_cycle[0] <= cycle) begin
        $display("  cycle %0d: pop_valid missing", cycle);
        errors++;
        void'(owed.pop_front());
        void'(owed_cycle.pop_front());
      end
      if (pop) begin
        if (stored.size() == 0) begin
          $display("  cycle %0d: the bench popped an empty FIFO", cycle);
          errors++;
        end else begin
          owed.push_back(stored.pop_front());
          owed_cycle.push_back(cycle + 3);
        end
      end
      if (push) begin
        stored.push_back(push_data);
        pushed++;
      end
      if (stored.size() > most) most = stored.size();
    end
  end

  int serial = 0;

  function automatic logic [511:0] next_beat();
    serial++;
    return {16{serial[31:0]}};
  endfunction

  // Drive push and pop with percentages; pops only when avail allows
  task automatic run(input int cycles, input int push_percent, input int pop_percent, input bit stop_on_full);
    repeat (cycles) begin
      @(negedge clk);
      push <= $urandom_range(99) < push_percent && !(stop_on_full && almost_full);
      push_data <= next_beat();
      pop <= avail > 8'd0 && $urandom_range(99) < pop_percent;
    end
    @(negedge clk);
    push <= 1'b0;
    pop  <= 1'b0;
  endtask

  task automatic drain();
    while (avail != 8'd0 || owed.size() != 0) begin
      @(negedge clk);
      pop <= avail > 8'd0;
    end
    @(negedge clk);
    pop <= 1'b0;
    repeat (5) @(negedge clk);
  endtask

  task automatic report(input string name);
    $display("staging: %s done, %0d pushed, %0d popped, %0d errors so far", name, pushed, popped, errors);
  endtask

  initial begin
    repeat (5) @(negedge clk);
    rst <= 1'b0;
    repeat (3) @(negedge clk);

    $display("staging: lone beat drains with idle ingress");
    @(negedge clk);
    push <= 1'b1;
    push_data <= next_beat();
    @(negedge clk);
    push <= 1'b0;
    repeat (10) @(negedge clk);
    pop <= 1'b1;
    @(negedge clk);
    pop <= 1'b0;
    repeat (10) @(negedge clk);
    report("lone beat");

    $display("staging: lone beat popped in the cycle its partner arrives");
    for (int lead = 0; lead < 4; lead++) begin
      @(negedge clk);
      push <= 1'b1;
      push_data <= next_beat();
      repeat (lead) begin
        @(negedge clk);
        push <= 1'b0;
      end
      @(negedge clk);
      push <= 1'b1;
      push_data <= next_beat();
      pop <= 1'b1;
      @(negedge clk);
      push <= 1'b0;
      pop <= 1'b0;
      repeat (6) @(negedge clk);
      drain();
    end
    report("lone beat with partner");

    $display("staging: push and pop every cycle");
    for (int offset = 0; offset < 6; offset++) begin
      @(negedge clk);
      push <= 1'b1;
      push_data <= next_beat();
      repeat (offset) begin
        @(negedge clk);
        push_data <= next_beat();
      end
      repeat (400) begin
        @(negedge clk);
        push_data <= next_beat();
        pop <= 1'b1;
      end
      @(negedge clk);
      push <= 1'b0;
      pop <= 1'b0;
      drain();
    end
    report("full rate");

    $display("staging: fill to capacity, then drain");
    repeat (129) begin
      @(negedge clk);
      push <= 1'b1;
      push_data <= next_beat();
    end
    @(negedge clk);
    push <= 1'b0;
    repeat (5) @(negedge clk);
    if (!almost_full || avail != 8'd129) begin
      $display("  full: almost_full %0d avail %0d", almost_full, avail);
      errors++;
    end
    repeat (129) begin
      @(negedge clk);
      pop <= 1'b1;
    end
    @(negedge clk);
    pop <= 1'b0;
    repeat (6) @(negedge clk);
    report("capacity");

    $display("staging: full with traffic held by almost_full");
    run(600, 100, 30, 1);
    drain();
    report("held full");

    $display("staging: random rates");
    for (int i = 0; i < 20; i++) begin
      run(300, $urandom_range(100, 20), $urandom_range(100, 20), 1);
    end
    drain();
    report("random");

    $display("staging: segment bursts, as the write lane pops");
    fork
      begin
        repeat (3000) begin
          @(negedge clk);
          push <= $urandom_range(99) < 90 && !almost_full;
          push_data <= next_beat();
        end
        @(negedge clk);
        push <= 1'b0;
      end
      begin
        repeat (200) begin
          int segment;
          segment = $urandom_range(16, 1);
          @(negedge clk);
          while (int'(avail) < segment) @(negedge clk);
          repeat (segment) begin
            pop <= 1'b1;
            @(negedge clk);
          end
          pop <= 1'b0;
        end
      end
    join
    drain();
    report("segment bursts");

    $display("staging: reset in mid-traffic, then a push and pop right after it");
    fork
      run(200, 80, 50, 1);
      begin
        repeat (120) @(negedge clk);
        rst <= 1'b1;
        repeat (3) @(negedge clk);
        rst <= 1'b0;
      end
    join
    drain();
    @(negedge clk);
    rst <= 1'b1;
    repeat (3) @(negedge clk);
    rst <= 1'b0;
    push <= 1'b1;
    push_data <= next_beat();
    @(negedge clk);
    push <= 1'b0;
    pop <= 1'b1;
    @(negedge clk);
    pop <= 1'b0;
    repeat (6) @(negedge clk);
    report("reset");

    $display("staging: most beats stored %0d", most);
    if (owed.size() != 0 || stored.size() != 0) begin
      $display("  %0d beats left over", owed.size() + stored.size());
      errors++;
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $error("staging mismatch");
    end
    $finish;
  end

  initial begin
    #200000;
    $display("BENCH FAIL: watchdog");
    $error("watchdog");
    $finish;
  end

endmodule
