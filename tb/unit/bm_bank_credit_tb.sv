// Bank credit unit test

module bm_bank_credit_tb;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #1 clk = !clk;

  logic [3:0]  cfg_credits;
  logic [15:0] mem_credit;
  logic        claim_want;
  logic [3:0]  claim_bank;
  logic        claim_grant;
  logic [15:0] read_bank;
  logic [15:0] read_ok_fresh;
  logic [15:0] read_ok_repeat;

  bm_bank_credit dut (
    .clk            (clk),
    .rst            (rst),
    .cfg_credits    (cfg_credits),
    .mem_credit     (mem_credit),
    .claim_hot      (claim_want ? 16'd1 << claim_bank : 16'd0),
    .claim_grant    (claim_grant),
    .read_bank      (read_bank),
    .read_ok_fresh  (read_ok_fresh),
    .read_ok_repeat (read_ok_repeat)
  );

  int errors = 0;
  int cycle = 0;

  // Commands taken and credits seen by the unit, per bank
  int taken [16];
  int returned [16];
  int issued [16];
  int credited [16];
  int writes = 0;
  int reads = 0;
  int conservative = 0;
  int pick_rate = 4;
  int return_rate = 2;
  logic [15:0] credit_seen = '0;
  logic [3:0]  limit_seen = 4'd4;
  logic [15:0] held = '0;
  int          commands [16];

  // Refuse a command to a bank whose outstanding count has reached MEM_CREDITS
  task automatic take_check(input int bank, input string kind);
    int outstanding;
    outstanding = taken[bank] - returned[bank];
    if (outstanding >= int'(limit_seen)) begin
      $error("cycle %0d: %s to bank %0d with %0d outstanding and MEM_CREDITS %0d",
             cycle, kind, bank, outstanding, limit_seen);
      errors++;
    end
    commands[bank]++;
  endtask

  always @(posedge clk) begin
    logic [15:0] read_ok;
    logic [15:0] pick;
    logic [15:0] credit;

    cycle <= cycle + 1;
    if (rst) begin
      read_bank <= '0;
      mem_credit <= '0;
      claim_want <= 1'b0;
    end else begin
      // Compare every output with the exact free count
      for (int bank = 0; bank < 16; bank++) begin
        int free;
        bit want;
        bit exact;
        // The flags take a new limit one cycle after it is written
        free = int'(limit_seen) - taken[bank] + returned[bank];
        want = claim_want && claim_bank == 4'(bank);
        read_ok[bank] = read_bank[bank] ? read_ok_repeat[bank] : read_ok_fresh[bank];
        exact = free - int'(want) >= 1;
        if (read_ok[bank] && !exact) begin
          $error("cycle %0d: bank %0d allows a read with %0d free", cycle, bank, free);
          errors++;
        end
        if (!read_ok[bank] && exact) begin
          // The one case left out: a repeat read beside a write, with no
          // credit back in this cycle, waits for three credits
          if (read_bank[bank] && want && !credit_seen[bank])
            conservative++;
          else begin
            $error("cycle %0d: bank %0d refuses a read with %0d free", cycle, bank, free);
            errors++;
          end
        end
        if (want && claim_grant != (free >= 1)) begin
          $error("cycle %0d: write to bank %0d granted %b with %0d free", cycle, bank, claim_grant, free);
          errors++;
        end
      end

      // Take the write and pick one read, as the scheduler does
      if (claim_grant) begin
        take_check(int'(claim_bank), "write");
        taken[claim_bank]++;
        issued[claim_bank]++;
        writes++;
      end
      pick = '0;
      if ($urandom_range(pick_rate - 1) == 0) begin
        int start;
        start = $urandom_range(15);
        for (int step = 0; step < 16; step++) begin
          int bank;
          bank = (start + step) % 16;
          if (pick == '0 && read_ok[bank]) begin
            take_check(bank, "read");
            pick[bank] = 1'b1;
            taken[bank]++;
            issued[bank]++;
            reads++;
          end
        end
      end
      read_bank <= pick;

      // The unit sees a credit in the cycle after its pulse
      for (int bank = 0; bank < 16; bank++) begin
        if (mem_credit[bank])
          returned[bank]++;
      end
      credit_seen = mem_credit;
      limit_seen = cfg_credits;
      credit = '0;
      for (int bank = 0; bank < 16; bank++) begin
        if (issued[bank] > credited[bank] && !held[bank] && $urandom_range(return_rate - 1) == 0) begin
          credit[bank] = 1'b1;
          credited[bank]++;
        end
      end
      mem_credit <= credit;

      claim_want <= $urandom_range(1) == 1;
      claim_bank <= 4'($urandom_range(15));
    end
  end

  // Run one test alone with +test=NAME
  function automatic bit selected(string name);
    string chosen;
    if (!$value$plusargs("test=%s", chosen))
      return 1'b1;
    return chosen == name;
  endfunction

  // Check the commands that each bank took since a snapshot
  task automatic expect_commands(input int snapshot [16], input logic [15:0] banks, input string when);
    for (int bank = 0; bank < 16; bank++) begin
      int count;
      count = commands[bank] - snapshot[bank];
      if (banks[bank] && count < 10) begin
        $error("cycle %0d: bank %0d took %0d commands %s", cycle, bank, count, when);
        errors++;
      end
      if (!banks[bank] && count != 0) begin
        $error("cycle %0d: held bank %0d took %0d commands %s", cycle, bank, count, when);
        errors++;
      end
    end
  endtask

  initial begin
    int snapshot [16];

    cfg_credits = 4'd4;
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst <= 1'b0;

    if (selected("four_credits")) begin
      $display("bank credit: four credits, reads and writes on all banks");
      repeat (3000) @(posedge clk);
    end

    if (selected("one_credit")) begin
      $display("bank credit: one credit, a read in every cycle");
      @(negedge clk);
      cfg_credits <= 4'd1;
      pick_rate = 1;
      repeat (3000) @(posedge clk);
    end

    if (selected("lowered")) begin
      $display("bank credit: credits lowered and raised under load");
      for (int round = 0; round < 40; round++) begin
        @(negedge clk);
        cfg_credits <= 4'($urandom_range(6));
        return_rate = 1 + $urandom_range(5);
        repeat (100) @(posedge clk);
      end
    end

    if (selected("fifteen")) begin
      $display("bank credit: fifteen credits");
      @(negedge clk);
      cfg_credits <= 4'd15;
      return_rate = 8;
      repeat (3000) @(posedge clk);
    end

    // Withhold the credits of every bank while reads and writes go to all
    // sixteen, then lower MEM_CREDITS before the release, so that each bank
    // must wait until its count is below the new value
    if (selected("credit_hold")) begin
      $display("bank credit: every bank filled under a credit hold at four credits");
      @(negedge clk);
      cfg_credits <= 4'd4;
      pick_rate = 1;
      return_rate = 1;
      repeat (100) @(posedge clk);
      @(negedge clk);
      held = '1;
      repeat (200) @(posedge clk);
      for (int bank = 0; bank < 16; bank++) begin
        if (taken[bank] - returned[bank] != 4) begin
          $error("bank %0d holds %0d commands under the hold, not 4", bank, taken[bank] - returned[bank]);
          errors++;
        end
      end

      $display("bank credit: MEM_CREDITS lowered to 1 during the hold, then every bank released");
      @(negedge clk);
      cfg_credits <= 4'd1;
      snapshot = commands;
      repeat (50) @(posedge clk);
      expect_commands(snapshot, '0, "during the hold");
      @(negedge clk);
      held = '0;
      return_rate = 3;
      snapshot = commands;
      repeat (600) @(posedge clk);
      expect_commands(snapshot, '1, "after the release at one credit");

      $display("bank credit: each bank released alone at four credits");
      @(negedge clk);
      held = '1;
      cfg_credits <= 4'd4;
      return_rate = 1;
      repeat (100) @(posedge clk);
      for (int bank = 0; bank < 16; bank++) begin
        @(negedge clk);
        snapshot = commands;
        held[bank] = 1'b0;
        repeat (40) @(posedge clk);
        @(negedge clk);
        held[bank] = 1'b1;
        repeat (20) @(posedge clk);
        expect_commands(snapshot, 16'd1 << bank, $sformatf("while bank %0d alone was released", bank));
      end
      @(negedge clk);
      held = '0;
      repeat (100) @(posedge clk);
      $display("  every bank stopped at its limit under the hold and took commands again once released");
    end

    $display("  %0d writes, %0d reads, %0d reads held for the three-credit case", writes, reads, conservative);
    if (errors != 0)
      $fatal(1, "bm_bank_credit_tb: FAIL with %0d errors", errors);
    $display("bm_bank_credit_tb: PASS");
    $finish;
  end

  initial begin
    #200000;
    $fatal(1, "bm_bank_credit_tb: FAIL, watchdog");
  end

endmodule
