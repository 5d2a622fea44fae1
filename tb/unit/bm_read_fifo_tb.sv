// Read command FIFO unit test

module bm_read_fifo_tb;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #1 clk = !clk;

  logic        push;
  logic [32:0] push_cmd;
  logic        head_valid;
  logic [32:0] head_cmd;
  logic        pop;

  bm_read_fifo dut (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (1'b0),
    .push       (push),
    .push_cmd   (push_cmd),
    .head_valid (head_valid),
    .head_cmd   (head_cmd),
    .pop        (pop)
  );

  int errors = 0;
  int cycle = 0;

  // Pushes and pops by pattern
  int  push_total = 0;
  int  pop_total = 0;
  int  push_limit = 0;
  int  push_every = 1;
  int  pop_every = 1;
  bit  pop_enable = 1'b0;
  bit  random_mode = 1'b0;
  int  idle_pops = 0;

  function automatic logic [32:0] command_of(int index);
    return {index[16:0], ~index[15:0]};
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
    push <= 1'b0;
    if (!rst && push_total < push_limit) begin
      if (random_mode ? ($urandom_range(3) != 0) : (cycle % push_every == 0)) begin
        push <= 1'b1;
        push_cmd <= command_of(push_total);
        push_total <= push_total + 1;
      end
    end
  end

  // Pop in the same cycle as the head is seen, like the scheduler does
  bit pop_allow = 1'b1;

  always @(negedge clk)
    pop_allow <= random_mode ? $urandom_range(2) != 0 : cycle % pop_every == 0;

  assign pop = head_valid && pop_enable && pop_allow;

  always @(posedge clk) begin
    if (!rst) begin
      if (pop) begin
        if (head_cmd !== command_of(pop_total)) begin
          $error("cycle %0d: popped %h, expected %h", cycle, head_cmd, command_of(pop_total));
          errors++;
        end
        pop_total <= pop_total + 1;
      end else if (pop_enable && !head_valid && push_total > pop_total + 2) begin
        idle_pops <= idle_pops + 1;
      end
    end
  end

  task automatic wait_drained(input int limit);
    int waited;
    waited = 0;
    while ((pop_total < push_limit || push_total < push_limit) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit) begin
      $error("timed out with %0d of %0d commands popped", pop_total, push_limit);
      errors++;
    end
    @(posedge clk);
    if (head_valid) begin
      $error("head still valid after the FIFO drained");
      errors++;
    end
  endtask

  initial begin
    int start;
    int span;

    repeat (4) @(posedge clk);
    rst <= 1'b0;
    repeat (2) @(posedge clk);

    $display("read FIFO: lone command, then idle");
    @(negedge clk);
    pop_enable <= 1'b1;
    push_limit = 1;
    wait_drained(20);

    $display("read FIFO: push and pop in every cycle");
    push_limit += 200;
    idle_pops = 0;
    wait_drained(400);
    $display("  %0d cycles without a head while commands were queued", idle_pops);
    if (idle_pops > 2) begin
      $error("pops were not sustained at one per cycle");
      errors++;
    end

    $display("read FIFO: full, 512 commands with pops held");
    @(negedge clk);
    pop_enable <= 1'b0;
    push_limit += 512;
    while (push_total < push_limit)
      @(posedge clk);
    repeat (4) @(posedge clk);
    @(negedge clk);
    pop_enable <= 1'b1;
    start = cycle;
    wait_drained(2000);
    span = cycle - start;
    $display("  512 commands drained in %0d cycles", span);
    if (span > 512 + 8) begin
      $error("drain from the SRAM is slower than one per cycle");
      errors++;
    end

    $display("read FIFO: push and pop in every cycle with a backlog");
    @(negedge clk);
    pop_enable <= 1'b0;
    push_limit += 300;
    repeat (100) @(posedge clk);
    @(negedge clk);
    pop_enable <= 1'b1;
    idle_pops = 0;
    start = cycle;
    wait_drained(2000);
    $display("  300 commands through in %0d cycles, %0d without a head", cycle - start, idle_pops);
    if (idle_pops > 2) begin
      $error("pops were not sustained while the SRAM held a backlog");
      errors++;
    end

    $display("read FIFO: pops in one cycle of three with a backlog");
    @(negedge clk);
    pop_every <= 3;
    push_limit += 300;
    wait_drained(2000);
    @(negedge clk);
    pop_every <= 1;

    $display("read FIFO: empty, lone commands far apart");
    @(negedge clk);
    push_every <= 7;
    push_limit += 20;
    wait_drained(400);

    $display("read FIFO: random pushes and pops");
    @(negedge clk);
    random_mode <= 1'b1;
    push_limit += 3000;
    wait_drained(20000);

    if (errors != 0)
      $fatal(1, "bm_read_fifo_tb: FAIL with %0d errors", errors);
    $display("bm_read_fifo_tb: PASS (%0d commands)", pop_total);
    $finish;
  end

  initial begin
    #200000;
    $fatal(1, "bm_read_fifo_tb: FAIL, watchdog");
  end

endmodule
