// Bank scheduler unit test

module bm_bank_scheduler_tb #(
  parameter int WINDOW = 16
);

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #1 clk = !clk;

  logic        fifo_valid;
  logic [32:0] fifo_cmd;
  logic        fifo_pop;
  logic [15:0] read_ok_fresh;
  logic [15:0] read_ok_repeat;
  logic [15:0] read_bank;
  logic        free_valid;
  logic [1:0]  free_pool;
  logic [17:0] free_segment;
  logic        free_ready;
  logic        mem_rd_valid;
  logic [3:0]  mem_rd_bank;
  logic [13:0] mem_rd_addr;
  logic [3:0]  mem_rd_beats;
  logic [8:0]  mem_rd_tag;
  logic [3:0]  cfg_credits;
  logic [15:0] mem_credit;
  logic        claim_want;
  logic [3:0]  claim_bank;
  logic        claim_grant;

  bm_bank_scheduler #(
    .BANK_WINDOW (WINDOW)
  ) dut (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (1'b0),
    .fifo_valid     (fifo_valid),
    .fifo_cmd       (fifo_cmd),
    .fifo_pop       (fifo_pop),
    .read_ok_fresh  (read_ok_fresh),
    .read_ok_repeat (read_ok_repeat),
    .read_bank      (read_bank),
    .free_valid     (free_valid),
    .free_pool      (free_pool),
    .free_segment   (free_segment),
    .free_ready     (free_ready),
    .mem_rd_valid   (mem_rd_valid),
    .mem_rd_bank    (mem_rd_bank),
    .mem_rd_addr    (mem_rd_addr),
    .mem_rd_beats   (mem_rd_beats),
    .mem_rd_tag     (mem_rd_tag)
  );

  bm_bank_credit u_credit (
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

  always @(posedge clk)
    cycle <= cycle + 1;

  // Commands in the FIFO model and in the window
  typedef struct {
    int          id;
    logic [32:0] cmd;
    int          loaded;
  } entry_t;

  logic [32:0] fifo_queue [$];
  entry_t      window [$];
  int          next_id = 0;
  int          next_slot = 0;
  int          issued = 0;

  function automatic logic [17:0] segment_for(int id, int bank);
    return {id[9:4], 4'(id), 4'(bank) ^ 4'(id), id[3:0]};
  endfunction

  task automatic add_command(input int bank, input int beats, input int slot);
    logic [17:0] segment;
    segment = segment_for(next_id, bank);
    fifo_queue.push_back({2'(next_id % 4), segment, 4'(beats - 1), 9'(slot)});
    next_id++;
  endtask

  task automatic add_run(input int bank, input int beats);
    add_command(bank, beats, next_slot);
    next_slot = (next_slot + beats) % 512;
  endtask

  // Present the head from registers, as the FIFO does
  always @(posedge clk) begin
    if (!rst && fifo_pop) begin
      entry_t entry;
      entry.id = 0;
      entry.cmd = fifo_queue.pop_front();
      entry.loaded = cycle;
      window.push_back(entry);
    end
    fifo_valid <= !rst && fifo_queue.size() != 0;
    fifo_cmd <= fifo_queue.size() != 0 ? fifo_queue[0] : '0;
  end

  // Bank model: one command at a time, credit back on completion
  int  bank_busy [16];
  int  bank_queue [16][$];
  int  outstanding [16];
  bit  [15:0] bank_frozen = '0;
  int  service_extra = 0;

  always @(posedge clk) begin
    logic [15:0] credit;
    credit = '0;
    for (int bank = 0; bank < 16; bank++) begin
      if (bank_busy[bank] > 0) begin
        bank_busy[bank]--;
        if (bank_busy[bank] == 0)
          credit[bank] = 1'b1;
      end else if (bank_queue[bank].size() != 0 && !bank_frozen[bank]) begin
        bank_busy[bank] = bank_queue[bank].pop_front();
      end
    end
    mem_credit <= credit;
  end

  // Write claims from a stand-in write lane
  bit  claim_enable = 1'b0;
  int  claim_target = 0;
  int  writes = 0;

  always @(posedge clk) begin
    if (rst) begin
      claim_want <= 1'b0;
    end else begin
      if (claim_grant) begin
        outstanding[claim_bank]++;
        bank_queue[claim_bank].push_back(2);
        writes++;
        if (outstanding[claim_bank] > int'(cfg_credits)) begin
          $error("cycle %0d: write takes bank %0d past its credits", cycle, claim_bank);
          errors++;
        end
      end
      claim_want <= claim_enable && $urandom_range(1) == 1;
      claim_bank <= claim_target >= 0 ? 4'(claim_target) : 4'($urandom_range(15));
    end
  end

  // Check each issued read against the window it was picked from
  int  balance = 0;
  int  order_misses = 0;
  logic [19:0] free_expect [$];
  int  frees = 0;
  int  issue_cycles [$];
  int  issue_tags [$];

  always @(posedge clk) begin
    if (!rst) begin
      for (int bank = 0; bank < 16; bank++) begin
        if (mem_credit[bank])
          outstanding[bank]--;
      end

      if (mem_rd_valid) begin
        int found;
        int oldest;
        logic [32:0] cmd;
        found = -1;
        oldest = -1;
        for (int index = 0; index < window.size(); index++) begin
          cmd = window[index].cmd;
          if (window[index].loaded <= cycle - 3) begin
            if (oldest < 0)
              oldest = index;
            if (found < 0 && cmd[8:0] == mem_rd_tag && cmd[12:9] == mem_rd_beats
                && cmd[30:13] == {mem_rd_addr[13:4], 4'(mem_rd_bank ^ mem_rd_addr[7:4]), mem_rd_addr[3:0]})
              found = index;
          end
        end
        if (found < 0) begin
          $error("cycle %0d: read bank %0d addr %h tag %0d is not in the window",
                 cycle, mem_rd_bank, mem_rd_addr, mem_rd_tag);
          errors++;
        end else begin
          cmd = window[found].cmd;
          if (!cmd[9])
            balance += cmd[0] ? -1 : 1;
          if (found != oldest) begin
            order_misses++;
            if (balance > 2 || balance < -2) begin
              $error("cycle %0d: a younger entry takes the parity count to %0d", cycle, balance);
              errors++;
            end
          end
          free_expect.push_back(cmd[32:13]);
          window.delete(found);
        end
        outstanding[mem_rd_bank]++;
        bank_queue[mem_rd_bank].push_back((mem_rd_beats < 4'd2 ? 2 : int'(mem_rd_beats) + 1) + service_extra);
        if (outstanding[mem_rd_bank] > int'(cfg_credits)) begin
          $error("cycle %0d: read takes bank %0d past its credits", cycle, mem_rd_bank);
          errors++;
        end
        issued++;
        issue_cycles.push_back(cycle);
        issue_tags.push_back(int'(mem_rd_tag));
      end

      if (free_valid) begin
        if (!free_ready) begin
          $error("cycle %0d: free given while free_ready is low", cycle);
          errors++;
        end
        if (free_expect.size() == 0 || {free_pool, free_segment} !== free_expect[0]) begin
          $error("cycle %0d: free of %h out of order", cycle, {free_pool, free_segment});
          errors++;
        end
        if (free_expect.size() != 0)
          void'(free_expect.pop_front());
        frees++;
      end
    end
  end

  task automatic wait_issued(input int total, input int limit);
    int waited;
    waited = 0;
    while (issued < total && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (issued < total) begin
      $error("timed out with %0d of %0d reads issued", issued, total);
      errors++;
    end
  endtask

  initial begin
    int start;
    int span;
    int issued_before;

    cfg_credits = 4'd4;
    free_ready = 1'b1;
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst <= 1'b0;
    repeat (2) @(posedge clk);
    $display("bank scheduler: window of %0d entries", WINDOW);

    $display("bank scheduler: oldest first");
    for (int bank = 0; bank < 8; bank++)
      add_run(bank, 2);
    wait_issued(8, 100);
    if (order_misses != 0) begin
      $error("reads left out of age order with every bank free");
      errors++;
    end

    $display("bank scheduler: one read per cycle over four banks");
    issue_cycles.delete();
    issued_before = issued;
    for (int index = 0; index < 256; index++)
      add_run(index % 4, 1);
    wait_issued(issued_before + 256, 1000);
    span = issue_cycles[$] - issue_cycles[0] + 1;
    $display("  256 reads over %0d cycles", span);
    if (span > 256 + 4) begin
      $error("reads did not sustain one per cycle");
      errors++;
    end

    $display("bank scheduler: bank credits");
    @(negedge clk);
    cfg_credits <= 4'd1;
    repeat (20) @(posedge clk);
    bank_frozen[3] = 1'b1;
    issued_before = issued;
    add_run(3, 2);
    add_run(3, 2);
    add_run(4, 2);
    add_run(5, 2);
    repeat (40) @(posedge clk);
    $display("  %0d of 4 reads issued while bank 3 holds its credit", issued - issued_before);
    if (issued - issued_before != 3) begin
      $error("expected the second read of bank 3 to wait and the others to pass it");
      errors++;
    end
    bank_frozen[3] = 1'b0;
    wait_issued(issued_before + 4, 100);

    $display("bank scheduler: parity bound with the oldest entry held");
    @(negedge clk);
    cfg_credits <= 4'd4;
    repeat (20) @(posedge clk);
    bank_frozen[0] = 1'b1;
    for (int index = 0; index < 5; index++)
      add_command(0, 2, 0);
    repeat (30) @(posedge clk);
    issued_before = issued;
    for (int bank = 1; bank < 7; bank++)
      add_command(bank, 1, 2 * bank);
    repeat (40) @(posedge clk);
    $display("  %0d of 6 odd bursts on even slots passed the held entry, parity count %0d",
             issued - issued_before, balance);
    if (issued - issued_before != 2 || balance != 2) begin
      $error("younger odd bursts did not stop at a parity count of 2");
      errors++;
    end
    for (int bank = 7; bank < 9; bank++)
      add_command(bank, 1, 2 * bank + 1);
    repeat (40) @(posedge clk);
    $display("  with two bursts on odd slots, %0d of 8 passed, parity count %0d",
             issued - issued_before, balance);
    if (issued - issued_before != 6 || balance != 2) begin
      $error("bursts on odd slots did not make room for two more");
      errors++;
    end
    bank_frozen[0] = 1'b0;
    wait_issued(next_id, 300);

    // Among the eligible entries the oldest that is the window's oldest entry
    // or whose first beat continues the parity of the returned stream goes
    // first, and only otherwise the oldest. The window's oldest entry is held
    // on bank 0, and the two entries under test become eligible in one cycle
    // because their banks return their credits together.
    for (int parity = 0; parity < 2; parity++) begin
      int older_slot;
      int younger_slot;

      if (parity == 0)
        $display("bank scheduler: return stream continuing on an even slot, older entry on an odd one");
      else
        $display("bank scheduler: return stream continuing on an odd slot, older entry on an even one");
      wait_issued(next_id, 300);

      // Bring the parity count back to zero with one-beat bursts
      while (balance != 0) begin
        add_command(12, 1, balance > 0 ? 201 : 200);
        wait_issued(next_id, 100);
      end
      for (int waited = 0; waited < 500 && outstanding.sum() != 0; waited++)
        @(posedge clk);
      @(negedge clk);
      cfg_credits <= 4'd1;
      repeat (20) @(posedge clk);

      // Take the only credit of banks 0, 9 and 10 and keep it
      bank_frozen[0] = 1'b1;
      bank_frozen[9] = 1'b1;
      bank_frozen[10] = 1'b1;
      issued_before = issued;
      add_command(0, 2, 100);
      add_command(9, 2, 102);
      add_command(10, 2, 104);
      wait_issued(issued_before + 3, 100);

      // Leave the window's oldest entry waiting, and set the return parity
      add_command(0, 2, 106);
      add_command(11, 2, 120 + parity);
      wait_issued(issued_before + 4, 100);

      // Load the older entry on the other parity, then the younger one
      older_slot = 131 - parity;
      younger_slot = 140 + parity;
      add_command(9, 2, older_slot);
      add_command(10, 2, younger_slot);
      repeat (20) @(posedge clk);
      if (issued != issued_before + 4) begin
        $error("a read passed a bank without credit");
        errors++;
      end

      // Return both credits in one cycle
      issue_tags.delete();
      bank_frozen[9] = 1'b0;
      bank_frozen[10] = 1'b0;
      repeat (30) @(posedge clk);
      $display("  issued slot %0d, then slot %0d", issue_tags.size() > 0 ? issue_tags[0] : -1,
               issue_tags.size() > 1 ? issue_tags[1] : -1);
      if (issue_tags.size() != 2 || issue_tags[0] != younger_slot || issue_tags[1] != older_slot) begin
        $error("slot %0d, which continues the return parity, did not go ahead of the older slot %0d",
               younger_slot, older_slot);
        errors++;
      end

      // Release the window's oldest entry
      bank_frozen[0] = 1'b0;
      wait_issued(next_id, 300);
      @(negedge clk);
      cfg_credits <= 4'd4;
    end

    $display("bank scheduler: preference for the parity of the return stream");
    repeat (20) @(posedge clk);
    add_command(11, 1, 13);
    add_command(12, 1, 15);
    add_command(8, 2, 10);
    wait_issued(next_id, 50);
    $display("  parity count back to %0d", balance);
    bank_frozen[0] = 1'b1;
    for (int index = 0; index < 5; index++)
      add_command(0, 2, 0);
    repeat (30) @(posedge clk);
    @(negedge clk);
    free_ready <= 1'b0;
    add_command(13, 2, 50);
    add_command(14, 2, 52);
    add_command(15, 2, 54);
    repeat (20) @(posedge clk);
    issue_tags.delete();
    add_command(9, 2, 21);
    add_command(10, 2, 40);
    repeat (20) @(posedge clk);
    @(negedge clk);
    free_ready <= 1'b1;
    repeat (20) @(posedge clk);
    if (issue_tags.size() != 2 || issue_tags[0] != 40 || issue_tags[1] != 21) begin
      $error("the entry on an even slot did not go ahead of the older one on an odd slot");
      errors++;
    end
    bank_frozen[0] = 1'b0;
    wait_issued(next_id, 300);

    $display("bank scheduler: free_ready low holds the issue");
    @(negedge clk);
    free_ready <= 1'b0;
    issued_before = issued;
    for (int index = 0; index < 20; index++)
      add_run(index % 8, 1);
    repeat (60) @(posedge clk);
    $display("  %0d reads issued while free_ready is low", issued - issued_before);
    if (issued - issued_before > 4) begin
      $error("reads kept issuing while their frees could not be taken");
      errors++;
    end
    @(negedge clk);
    free_ready <= 1'b1;
    wait_issued(next_id, 300);

    $display("bank scheduler: write claims on one bank with one credit");
    @(negedge clk);
    cfg_credits <= 4'd1;
    claim_target = 2;
    claim_enable = 1'b1;
    for (int index = 0; index < 40; index++)
      add_run(index % 3 + 1, 1 + index % 3);
    wait_issued(next_id, 2000);
    claim_enable = 1'b0;
    $display("  %0d writes granted beside the reads", writes);

    $display("bank scheduler: random traffic");
    @(negedge clk);
    cfg_credits <= 4'd3;
    claim_target = -1;
    claim_enable = 1'b1;
    service_extra = 6;
    for (int index = 0; index < 1500; index++) begin
      int bank;
      bank = $urandom_range(7);
      if ($urandom_range(3) == 0)
        add_command(bank, 1 + $urandom_range(15), $urandom_range(511));
      else
        add_run(bank, 1 + $urandom_range(3));
    end
    while (issued < next_id) begin
      @(negedge clk);
      free_ready <= $urandom_range(7) != 0;
      if (cycle > 60000)
        break;
    end
    @(negedge clk);
    free_ready <= 1'b1;
    wait_issued(next_id, 500);
    claim_enable = 1'b0;
    repeat (20) @(posedge clk);
    if (frees != issued) begin
      $error("%0d frees for %0d reads", frees, issued);
      errors++;
    end
    $display("  %0d reads, %0d out of age order, %0d writes, %0d frees", issued, order_misses, writes, frees);

    if (errors != 0)
      $fatal(1, "bm_bank_scheduler_tb: FAIL with %0d errors", errors);
    $display("bm_bank_scheduler_tb: PASS (window %0d, %0d reads)", WINDOW, issued);
    $finish;
  end

  initial begin
    #400000;
    $fatal(1, "bm_bank_scheduler_tb: FAIL, watchdog");
  end

endmodule
