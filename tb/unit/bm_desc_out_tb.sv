// Descriptor output unit test

module bm_desc_out_tb;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        scan_en = 1'b0;
  logic        adm_valid = 1'b0;
  logic        adm_admit = 1'b0;
  logic [7:0]  adm_queue = '0;
  logic [11:0] adm_length = '0;
  logic [5:0]  adm_beats = '0;
  logic [1:0]  adm_pool_a = '0;
  logic        adm_two = 1'b0;
  logic [1:0]  adm_pool_b = '0;
  logic        alloc_valid;
  logic [1:0]  alloc_pool;
  logic        alloc_done = 1'b0;
  logic [17:0] alloc_segment = '0;
  logic [63:0] desc_data;
  logic        desc_valid;
  logic        desc_ready = 1'b1;
  logic        job_push;
  logic        job_drop;
  logic [5:0]  job_beats;
  logic [1:0]  job_pool_a;
  logic [17:0] job_seg_a;
  logic        job_two;
  logic [1:0]  job_pool_b;
  logic [17:0] job_seg_b;
  logic [7:0]  job_tag;
  logic        job_space_ok = 1'b1;
  logic [7:0]  tag_next;
  logic        admit_hold;

  bm_desc_out dut (.*);

  always #0.588 clk = !clk;

  // Allocator: a new segment for every request, two cycles later
  logic        request_valid = 1'b0;
  logic [1:0]  request_pool = '0;
  logic [17:0] serial = 18'd100;

  // The allocator shares the core reset
  always @(posedge clk) begin
    alloc_done    <= request_valid && !rst;
    alloc_segment <= request_valid ? {serial[15:0], request_pool} : 18'($urandom);
    if (request_valid) serial <= serial + 18'd1;
    request_valid <= alloc_valid && !rst;
    request_pool  <= alloc_pool;
  end

  // Packets in flight, in admission order
  typedef struct {
    int cycle;
    bit admit;
    int queue;
    int length;
    int beats;
    int pool_a;
    bit two;
    int pool_b;
    int tag;
    int seg_a;
    int seg_b;
  } packet_t;

  packet_t sent [$];
  packet_t jobs [$];
  packet_t descriptors [$];

  int cycle = 0;
  int errors = 0;
  int admitted = 0;
  int promised = 0;
  int accepted = 0;
  int checked_jobs = 0;
  int most_promised = 0;
  int latency_checked = 0;
  logic [63:0] held_data;
  logic        held = 1'b0;
  logic        hold_want = 1'b1;

  always @(posedge clk) begin
    cycle++;
    if (rst) begin
      sent.delete();
      jobs.delete();
      descriptors.delete();
      admitted  = 0;
      promised  = 0;
      hold_want = 1'b1;
      held      = 1'b0;
    end else begin
      // admit_hold follows the promised count and job space of the cycle before
      if (admit_hold != hold_want) begin
        $display("  cycle %0d: admit_hold %0d, want %0d", cycle, admit_hold, hold_want);
        errors++;
      end

      check_alloc();

      if (alloc_done) begin
        int i;
        i = 0;
        while (i < sent.size() && (!sent[i].admit || sent[i].seg_b >= 0 || (!sent[i].two && sent[i].seg_a >= 0))) i++;
        if (i == sent.size()) begin
          $display("  cycle %0d: alloc_done with no packet waiting", cycle);
          errors++;
        end else if (sent[i].seg_a < 0) begin
          sent[i].seg_a = int'(alloc_segment);
        end else begin
          sent[i].seg_b = int'(alloc_segment);
        end
      end

      if (int'(tag_next) != admitted % 256) begin
        $display("  cycle %0d: tag_next %0d, want %0d", cycle, tag_next, admitted % 256);
        errors++;
      end

      if (job_push) check_job();
      if (desc_valid) check_descriptor();

      if (adm_valid) begin
        packet_t p;
        p.cycle  = cycle;
        p.admit  = adm_admit;
        p.queue  = int'(adm_queue);
        p.length = int'(adm_length);
        p.beats  = int'(adm_beats);
        p.pool_a = int'(adm_pool_a);
        p.two    = adm_two;
        p.pool_b = int'(adm_pool_b);
        p.tag    = admitted % 256;
            p.seg_a  = -1;
        p.seg_b  = -1;
        sent.push_back(p);
        if (adm_admit) begin
          admitted++;
          promised++;
        end
      end
      if (desc_valid && desc_ready) promised--;
      if (promised > most_promised) most_promised = promised;
      hold_want = promised >= 8 || !job_space_ok;

      held      = desc_valid && !desc_ready;
      held_data = desc_data;
    end
  end

  // The first segment in the decision cycle, the second in the next one
  task automatic check_alloc();
    bit second;
    second = sent.size() != 0 && sent[$].cycle == cycle - 1 && sent[$].admit && sent[$].two;
    if (alloc_valid != ((adm_valid && adm_admit) || second)) begin
      $display("  cycle %0d: alloc_valid %0d, want %0d", cycle, alloc_valid, (adm_valid && adm_admit) || second);
      errors++;
    end else if (alloc_valid && int'(alloc_pool) != (second ? sent[$].pool_b : int'(adm_pool_a))) begin
      $display("  cycle %0d: alloc_pool %0d", cycle, alloc_pool);
      errors++;
    end
  endtask

  task automatic check_job();
    packet_t p;
    if (sent.size() == 0) begin
      $display("  cycle %0d: job with no packet", cycle);
      errors++;
      return;
    end
    p = sent.pop_front();
    checked_jobs++;
    if (cycle != p.cycle + 3) begin
      $display("  cycle %0d: job of the packet decided in cycle %0d", cycle, p.cycle);
      errors++;
    end
    if (job_drop != !p.admit || int'(job_beats) != p.beats || int'(job_pool_a) != p.pool_a || job_two != p.two
        || (p.two && int'(job_pool_b) != p.pool_b)) begin
      $display("  cycle %0d: job fields drop %0d beats %0d pools %0d/%0d/%0d", cycle, job_drop, job_beats,
               job_pool_a, job_two, job_pool_b);
      errors++;
    end
    if (p.admit) begin
      if (int'(job_seg_a) != p.seg_a || int'(job_seg_b) != (p.two ? p.seg_b : 0) || int'(job_tag) != p.tag) begin
        $display("  cycle %0d: job segments %h %h tag %0d, want %h %h %0d", cycle, job_seg_a, job_seg_b, job_tag,
                 p.seg_a, p.two ? p.seg_b : 0, p.tag);
        errors++;
      end
      descriptors.push_back(p);
    end
  endtask

  task automatic check_descriptor();
    packet_t p;
    logic [63:0] want;
    if (held && desc_data != held_data) begin
      $display("  cycle %0d: desc_data changed while desc_ready was low", cycle);
      errors++;
    end
    if (!desc_ready) return;
    if (descriptors.size() == 0) begin
      $display("  cycle %0d: descriptor with no admitted packet", cycle);
      errors++;
      return;
    end
    p = descriptors.pop_front();
    accepted++;
    want = {8'(p.queue), 12'(p.length), 18'(p.seg_a), 18'(p.two ? p.seg_b : 0), 8'(p.tag)};
    if (desc_data != want) begin
      $display("  cycle %0d: descriptor %h, want %h", cycle, desc_data, want);
      errors++;
    end
  endtask

  // Latency with an empty queue, from the decision to desc_valid
  int decided_cycle = -1;

  always @(posedge clk) begin
    if (!rst && adm_valid && adm_admit && promised == 0 && desc_ready) decided_cycle = cycle;
    if (!rst && desc_valid && decided_cycle >= 0) begin
      if (cycle != decided_cycle + 4) begin
        $display("  cycle %0d: descriptor of the decision in cycle %0d, want 4 cycles", cycle, decided_cycle);
        errors++;
      end
      latency_checked++;
      decided_cycle = -1;
    end
  end

  // Offer one decision; the next one may follow once its beats have passed
  task automatic decide(input bit admit, input int beats);
    int pool_a;
    int pool_b;
    bit two;
    pool_a = beats == 1 ? 0 : beats <= 4 ? 1 : beats <= 10 ? 2 : 3;
    two    = beats == 3 || beats == 4 || beats == 9 || beats == 10 || beats >= 17;
    pool_b = beats == 3 || beats == 9 || beats == 17 ? 0 : beats == 4 || beats == 10 || beats == 18 ? 1 : beats <= 24 ? 2 : 3;
    @(negedge clk);
    adm_valid  <= 1'b1;
    adm_admit  <= admit;
    adm_queue  <= 8'($urandom);
    adm_length <= 12'(beats * 64 - $urandom_range(63));
    adm_beats  <= 6'(beats);
    adm_pool_a <= 2'(pool_a);
    adm_two    <= two;
    adm_pool_b <= 2'(pool_b);
    @(negedge clk);
    adm_valid <= 1'b0;
    adm_admit <= 1'b0;
    repeat (beats - 1) @(negedge clk);
  endtask

  // Model ingress: a decision may still come up to four cycles after admit_hold rises
  int hold_seen = 0;

  always @(posedge clk) hold_seen = admit_hold ? hold_seen + 1 : 0;

  task automatic wait_for_room();
    while (hold_seen > 4) @(negedge clk);
  endtask

  task automatic report(input string name);
    repeat (20) @(negedge clk);
    $display("desc_out: %s done, %0d jobs, %0d descriptors, %0d errors so far", name, checked_jobs, accepted, errors);
  endtask

  initial begin
    repeat (5) @(negedge clk);
    rst <= 1'b0;
    repeat (3) @(negedge clk);

    $display("desc_out: latency of single decisions");
    for (int beats = 1; beats <= 32; beats++) begin
      decide(1'b1, beats);
      repeat (8) @(negedge clk);
    end
    if (latency_checked != 32) begin
      $display("  latency checked %0d times, want 32", latency_checked);
      errors++;
    end
    report("latency");

    $display("desc_out: back-to-back decisions, admitted and dropped");
    for (int i = 0; i < 300; i++) begin
      wait_for_room();
      decide($urandom_range(3) != 0, $urandom_range(3) == 0 ? $urandom_range(32, 1) : 1);
    end
    report("back-to-back");

    $display("desc_out: descriptor port held");
    fork
      begin
        for (int i = 0; i < 400; i++) begin
          wait_for_room();
          decide($urandom_range(7) != 0, $urandom_range(3) == 0 ? $urandom_range(8, 1) : 1);
        end
      end
      begin
        repeat (1500) begin
          @(negedge clk);
          desc_ready   <= $urandom_range(99) < 30;
          job_space_ok <= $urandom_range(99) < 90;
        end
      end
    join
    desc_ready   <= 1'b1;
    job_space_ok <= 1'b1;
    report("held");

    $display("desc_out: tags wrap");
    for (int i = 0; i < 300; i++) decide(1'b1, 1);
    report("tag wrap");

    $display("desc_out: reset in mid-traffic, then a decision in the first cycle after it");
    fork
      begin
        for (int i = 0; i < 100; i++) begin
          wait_for_room();
          decide($urandom_range(3) != 0, $urandom_range(3) == 0 ? $urandom_range(8, 1) : 1);
        end
      end
      begin
        repeat (60) @(negedge clk);
        desc_ready <= 1'b0;
        repeat (40) @(negedge clk);
        rst <= 1'b1;
        repeat (3) @(negedge clk);
        rst <= 1'b0;
        desc_ready <= 1'b1;
      end
    join
    rst <= 1'b1;
    repeat (3) @(negedge clk);
    rst <= 1'b0;
    decide(1'b1, 3);
    repeat (8) @(negedge clk);
    desc_ready <= 1'b0;
    repeat (5) decide(1'b1, 1);
    repeat (10) @(negedge clk);
    desc_ready <= 1'b1;
    report("reset");
    if (latency_checked < 33) begin
      $display("  the decision right after reset gave no descriptor in time");
      errors++;
    end

    $display("desc_out: at most %0d descriptors promised at once", most_promised);
    if (sent.size() != 0 || descriptors.size() != 0) begin
      $display("  %0d jobs and %0d descriptors missing", sent.size(), descriptors.size());
      errors++;
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $error("descriptor mismatch");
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
