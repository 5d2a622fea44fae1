// Dequeue unit test

module bm_dequeue_tb;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #1 clk = !clk;

  logic        core_ready;
  logic [63:0] deq_data;
  logic        deq_valid;
  logic        deq_ready;
  logic [7:0]  written_tag;
  logic [7:0]  tag_next;
  logic        owner_write;
  logic [7:0]  owner_tag;
  logic [17:0] owner_segment;
  logic [8:0]  rob_tail;
  logic [9:0]  rob_free;
  logic        rob_info_ok;
  logic        rob_reserve;
  logic [5:0]  rob_beats;
  logic [7:0]  rob_queue;
  logic [11:0] rob_length;
  logic        credit_valid;
  logic [7:0]  credit_queue;
  logic [5:0]  credit_units;
  logic        cmd_push;
  logic [32:0] cmd_data;

  bm_dequeue dut (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (1'b0),
    .core_ready    (core_ready),
    .deq_data      (deq_data),
    .deq_valid     (deq_valid),
    .deq_ready     (deq_ready),
    .written_tag   (written_tag),
    .tag_next      (tag_next),
    .owner_write   (owner_write),
    .owner_tag     (owner_tag),
    .owner_segment (owner_segment),
    .rob_tail      (rob_tail),
    .rob_free      (rob_free),
    .rob_info_ok   (rob_info_ok),
    .rob_reserve   (rob_reserve),
    .rob_beats     (rob_beats),
    .rob_queue     (rob_queue),
    .rob_length    (rob_length),
    .credit_valid  (credit_valid),
    .credit_queue  (credit_queue),
    .credit_units  (credit_units),
    .cmd_push      (cmd_push),
    .cmd_data      (cmd_data)
  );

  int errors = 0;
  int cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  // Segment table of the interface: last beat count of a row, sizes, units
  int table_last [12] = '{1, 2, 3, 4, 8, 9, 10, 16, 17, 18, 24, 32};
  int table_size_a [12] = '{64, 128, 128, 128, 512, 512, 512, 1024, 1024, 1024, 1024, 1024};
  int table_size_b [12] = '{0, 0, 64, 128, 0, 64, 128, 0, 64, 128, 512, 1024};
  int table_units [12] = '{1, 2, 3, 4, 8, 9, 10, 16, 17, 18, 24, 32};

  function automatic int pool_of(int size);
    return size == 64 ? 0 : size == 128 ? 1 : size == 512 ? 2 : 3;
  endfunction

  function automatic void segment_cover(input int beats, output int pool_a, output int pool_b,
                                        output int beats_a, output int units);
    int row;
    row = 0;
    while (table_last[row] < beats)
      row++;
    pool_a = pool_of(table_size_a[row]);
    pool_b = table_size_b[row] == 0 ? -1 : pool_of(table_size_b[row]);
    beats_a = beats < table_size_a[row] / 64 ? beats : table_size_a[row] / 64;
    units = table_units[row];
  endfunction

  // Traffic manager model
  logic [63:0] send_queue [$];
  logic [63:0] accepted [$];
  int          accepts = 0;

  function automatic logic [63:0] descriptor(int queue, int length, int tag, int index);
    logic [17:0] seg_a;
    logic [17:0] seg_b;
    seg_a = 18'(index * 7 + 1);
    seg_b = 18'(index * 13 + 2);
    return {8'(queue), 12'(length), seg_a, seg_b, 8'(tag)};
  endfunction

  function automatic logic [63:0] descriptor_at(int queue, int length, logic [7:0] tag,
                                                logic [17:0] seg_a, logic [17:0] seg_b);
    return {8'(queue), 12'(length), seg_a, seg_b, tag};
  endfunction

  // First segment of the newest packet of each tag, as the descriptor unit writes it
  logic [17:0] owner_of [256];

  initial begin
    foreach (owner_of[tag])
      owner_of[tag] = '1;
    owner_write = 1'b0;
    owner_tag = '0;
    owner_segment = '0;
  end

  task automatic own(input logic [7:0] tag, input logic [17:0] segment);
    @(negedge clk);
    owner_write <= 1'b1;
    owner_tag <= tag;
    owner_segment <= segment;
    owner_of[tag] = segment;
    @(negedge clk);
    owner_write <= 1'b0;
  endtask

  // Admit one packet with the next tag; its writes stay pending
  task automatic admit(input logic [17:0] segment);
    @(negedge clk);
    owner_write <= 1'b1;
    owner_tag <= tag_next;
    owner_segment <= segment;
    owner_of[tag_next] = segment;
    tag_next <= tag_next + 8'd1;
    @(negedge clk);
    owner_write <= 1'b0;
  endtask

  // Admit packets whose writes are issued at once
  task automatic admit_written(input int count, input logic [17:0] first_segment);
    for (int number = 0; number < count; number++) begin
      admit(first_segment + 18'(number));
      written_tag <= tag_next;
    end
  endtask

  always @(posedge clk) begin
    if (rst) begin
      deq_valid <= 1'b0;
    end else begin
      if (deq_valid && deq_ready) begin
        accepted.push_back(deq_data);
        accepts++;
        void'(send_queue.pop_front());
      end
      deq_valid <= send_queue.size() != 0;
      deq_data <= send_queue.size() != 0 ? send_queue[0] : '0;
    end
  end

  // Reorder buffer model
  int  rob_capacity = 512;
  int  rob_used = 0;
  bit  rob_info_enable = 1'b1;
  bit  rob_drain = 1'b1;

  always @(posedge clk) begin
    if (rst) begin
      rob_tail <= '0;
      rob_free <= '0;
      rob_info_ok <= 1'b0;
      rob_used = 0;
    end else begin
      if (rob_drain && rob_used > 0)
        rob_used--;
      if (rob_reserve) begin
        rob_tail <= rob_tail + 9'(rob_beats);
        rob_used += int'(rob_beats);
      end
      rob_free <= 10'(rob_capacity > rob_used ? rob_capacity - rob_used : 0);
      rob_info_ok <= rob_info_enable;
    end
  end

  // Check reservations, credits and read commands in order
  logic [32:0] expect_commands [$];
  logic [13:0] expect_credits [$];
  int          reserves = 0;
  int          commands = 0;
  int          reserve_cycles [$];

  always @(posedge clk) begin
    if (!rst) begin
      if (credit_valid) begin
        if (expect_credits.size() == 0 || {credit_queue, credit_units} !== expect_credits[0]) begin
          $error("cycle %0d: credit queue %0d units %0d not expected", cycle, credit_queue, credit_units);
          errors++;
        end
        if (expect_credits.size() != 0)
          void'(expect_credits.pop_front());
      end

      if (cmd_push) begin
        if (expect_commands.size() == 0 || cmd_data !== expect_commands[0]) begin
          $error("cycle %0d: read command %h, expected %h", cycle, cmd_data,
                 expect_commands.size() != 0 ? expect_commands[0] : '0);
          errors++;
        end
        if (expect_commands.size() != 0)
          void'(expect_commands.pop_front());
        commands++;
      end

      if (rob_reserve) begin
        logic [63:0] entry;
        int beats;
        int pool_a;
        int pool_b;
        int beats_a;
        int units;
        logic [7:0] distance;
        logic [7:0] pending;

        if (accepted.size() == 0) begin
          $error("cycle %0d: reservation without a descriptor", cycle);
          errors++;
        end else begin
          entry = accepted.pop_front();
          beats = (int'(entry[55:44]) + 63) / 64;
          segment_cover(beats, pool_a, pool_b, beats_a, units);
          if (rob_beats !== 6'(beats) || rob_queue !== entry[63:56] || rob_length !== entry[55:44]) begin
            $error("cycle %0d: reservation beats %0d queue %0d length %0d, expected %0d %0d %0d",
                   cycle, rob_beats, rob_queue, rob_length, beats, entry[63:56], entry[55:44]);
            errors++;
          end
          if (int'(rob_free) < beats || !rob_info_ok) begin
            $error("cycle %0d: reservation without room", cycle);
            errors++;
          end
          distance = entry[7:0] - written_tag;
          pending = tag_next - written_tag;
          if (distance < pending && owner_of[entry[7:0]] == entry[43:26]) begin
            $error("cycle %0d: tag %0d reserved while its packet is pending (written %0d, next %0d)",
                   cycle, entry[7:0], written_tag, tag_next);
            errors++;
          end
          expect_credits.push_back({entry[63:56], 6'(units)});
          expect_commands.push_back({2'(pool_a), entry[43:26], 4'(beats_a - 1), rob_tail});
          if (pool_b >= 0)
            expect_commands.push_back({2'(pool_b), entry[25:8], 4'(beats - beats_a - 1),
                                       rob_tail + 9'(beats_a)});
        end
        reserves++;
        reserve_cycles.push_back(cycle);
      end
    end
  end

  task automatic wait_reserved(input int total, input int limit);
    int waited;
    waited = 0;
    while (reserves < total && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (reserves < total) begin
      $error("timed out with %0d of %0d descriptors reserved", reserves, total);
      errors++;
    end
    repeat (4) @(posedge clk);
  endtask

  task automatic release_rob();
    @(negedge clk);
    rob_used = 0;
  endtask

  initial begin
    int index;
    int reserved_before;
    int span;
    int start;

    core_ready = 1'b0;
    written_tag = 8'd0;
    tag_next = 8'd0;
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst <= 1'b0;
    repeat (4) @(posedge clk);

    $display("dequeue: deq_ready low until core_ready");
    if (deq_ready) begin
      $error("deq_ready high before core_ready");
      errors++;
    end
    @(negedge clk);
    core_ready <= 1'b1;
    repeat (2) @(posedge clk);
    if (!deq_ready) begin
      $error("deq_ready low after core_ready");
      errors++;
    end

    $display("dequeue: every packet size, one and two segments");
    @(negedge clk);
    tag_next <= 8'd100;
    written_tag <= 8'd100;
    index = 0;
    for (int beats = 1; beats <= 32; beats++) begin
      send_queue.push_back(descriptor(beats, 64 * beats, 99 - beats, index++));
      send_queue.push_back(descriptor(beats + 100, 64 * beats - 63, 60, index++));
    end
    wait_reserved(64, 3000);
    release_rob();

    $display("dequeue: one 64-byte dequeue per cycle");
    reserve_cycles.delete();
    reserved_before = reserves;
    for (int count = 0; count < 100; count++)
      send_queue.push_back(descriptor(count, 64, 50, index++));
    wait_reserved(reserved_before + 100, 400);
    span = reserve_cycles[$] - reserve_cycles[0] + 1;
    $display("  100 reservations over %0d cycles", span);
    if (span != 100) begin
      $error("dequeues of 64-byte packets were not taken one per cycle");
      errors++;
    end
    release_rob();

    $display("dequeue: pending write tag");
    @(negedge clk);
    written_tag <= 8'd3;
    tag_next <= 8'd6;
    reserved_before = reserves;
    own(8'd3, 18'h3f003);
    own(8'd4, 18'(index * 7 + 1));
    own(8'd5, 18'h3f005);
    send_queue.push_back(descriptor(1, 128, 4, index++));
    send_queue.push_back(descriptor(2, 64, 2, index++));
    send_queue.push_back(descriptor(3, 64, 1, index++));
    send_queue.push_back(descriptor(4, 64, 0, index++));
    repeat (30) @(posedge clk);
    $display("  %0d reserved, deq_ready %b, %0d taken while tag 4 is pending",
             reserves - reserved_before, deq_ready, accepts);
    if (reserves != reserved_before || deq_ready) begin
      $error("a pending tag did not hold the dequeue");
      errors++;
    end
    @(negedge clk);
    written_tag <= 8'd5;
    wait_reserved(reserved_before + 4, 50);
    release_rob();

    $display("dequeue: tags across the wrap");
    @(negedge clk);
    written_tag <= 8'd250;
    tag_next <= 8'd4;
    reserved_before = reserves;
    for (int tag = 250; tag < 260; tag++)
      own(8'(tag), 18'h3f000 + 18'(tag));
    own(8'd255, 18'((index + 1) * 7 + 1));
    own(8'd2, 18'((index + 2) * 7 + 1));
    send_queue.push_back(descriptor(5, 64, 249, index++));
    send_queue.push_back(descriptor(6, 64, 255, index++));
    send_queue.push_back(descriptor(7, 64, 2, index++));
    repeat (20) @(posedge clk);
    if (reserves != reserved_before + 1) begin
      $error("tag 249 should pass and tag 255 wait, %0d reserved", reserves - reserved_before);
      errors++;
    end
    @(negedge clk);
    written_tag <= 8'd0;
    repeat (20) @(posedge clk);
    if (reserves != reserved_before + 2) begin
      $error("tag 255 should pass and tag 2 wait once written reaches 0");
      errors++;
    end
    @(negedge clk);
    written_tag <= 8'd3;
    wait_reserved(reserved_before + 3, 50);
    release_rob();

    $display("dequeue: reorder room");
    @(negedge clk);
    written_tag <= 8'd4;
    rob_drain = 1'b0;
    rob_capacity = 20;
    reserved_before = reserves;
    send_queue.push_back(descriptor(8, 1024, 3, index++));
    send_queue.push_back(descriptor(9, 1024, 3, index++));
    repeat (20) @(posedge clk);
    if (reserves != reserved_before + 1) begin
      $error("a 16-beat packet should wait with 4 slots free");
      errors++;
    end
    @(negedge clk);
    rob_capacity = 512;
    rob_info_enable = 1'b0;
    repeat (20) @(posedge clk);
    if (reserves != reserved_before + 1) begin
      $error("a packet should wait without a packet record");
      errors++;
    end
    @(negedge clk);
    rob_info_enable = 1'b1;
    wait_reserved(reserved_before + 2, 50);
    release_rob();

    $display("dequeue: random sizes and stalls");
    rob_drain = 1'b1;
    reserved_before = reserves;
    rob_capacity = 64;
    for (int count = 0; count < 500; count++)
      send_queue.push_back(descriptor($urandom_range(255), $urandom_range(2048, 64), 3, index++));
    while (reserves < reserved_before + 500 && cycle < 60000) begin
      @(negedge clk);
      rob_drain = $urandom_range(3) != 0;
      rob_info_enable = $urandom_range(7) != 0;
    end
    rob_info_enable = 1'b1;
    rob_drain = 1'b1;
    wait_reserved(reserved_before + 500, 100);
    repeat (4) @(posedge clk);
    if (expect_commands.size() != 0 || expect_credits.size() != 0) begin
      $error("%0d read commands and %0d credits missing", expect_commands.size(), expect_credits.size());
      errors++;
    end

    $display("dequeue: an old packet whose tag a newer pending packet holds");
    // A 64-byte packet takes tag 7 and is written. 256 admissions later a
    // 2,048-byte packet takes tag 7, and its writes stay pending while its
    // beats come 200 cycles apart.
    @(negedge clk);
    written_tag <= 8'd7;
    tag_next <= 8'd7;
    admit_written(256, 18'h20000);
    admit(18'h30000);
    reserve_cycles.delete();
    reserved_before = reserves;
    start = cycle;
    send_queue.push_back(descriptor_at(1, 64, 8'd7, 18'h20000, 18'd0));
    for (int count = 1; count < 100; count++)
      send_queue.push_back(descriptor_at(2, 64, 8'(7 + count), 18'h20000 + 18'(count), 18'd0));
    wait_reserved(reserved_before + 100, 400);
    if (reserve_cycles.size() == 100) begin
      span = reserve_cycles[$] - reserve_cycles[0] + 1;
      $display("  100 reservations over %0d cycles, the first %0d cycles after it was offered, tag 7 pending",
               span, reserve_cycles[0] - start);
      if (span != 100 || reserve_cycles[0] - start > 6) begin
        $error("the old packet or those behind it waited for the newer packet's writes");
        errors++;
      end
    end
    if (written_tag != 8'd7 || tag_next != 8'd8) begin
      $error("tag 7 was not pending throughout");
      errors++;
    end
    release_rob();

    $display("dequeue: the pending packet's own descriptor waits for its writes");
    reserved_before = reserves;
    send_queue.push_back(descriptor_at(3, 2048, 8'd7, 18'h30000, 18'h30010));
    for (int count = 0; count < 3; count++)
      send_queue.push_back(descriptor_at(4, 64, 8'(107 + count), 18'h20000 + 18'(100 + count), 18'd0));
    repeat (6200) @(posedge clk);
    $display("  %0d reserved, deq_ready %b after 6,200 cycles", reserves - reserved_before, deq_ready);
    if (reserves != reserved_before || deq_ready) begin
      $error("the pending packet or a dequeue behind it went ahead of its writes");
      errors++;
    end
    @(negedge clk);
    written_tag <= 8'd8;
    wait_reserved(reserved_before + 4, 50);
    release_rob();

    $display("dequeue: a released descriptor stays released when its tag is taken again");
    rob_capacity = 0;
    reserved_before = reserves;
    admit(18'h30100);
    send_queue.push_back(descriptor_at(5, 64, 8'd8, 18'h30100, 18'd0));
    repeat (20) @(posedge clk);
    @(negedge clk);
    written_tag <= 8'd9;
    admit_written(255, 18'h21000);
    admit(18'h30200);
    repeat (4) @(posedge clk);
    if (reserves != reserved_before) begin
      $error("a dequeue was reserved without reorder room");
      errors++;
    end
    @(negedge clk);
    rob_capacity = 512;
    wait_reserved(reserved_before + 1, 10);
    release_rob();

    $display("dequeue: 32 pending packets, as many as the owner table holds");
    @(negedge clk);
    written_tag <= 8'd200;
    tag_next <= 8'd200;
    for (int count = 0; count < 32; count++)
      admit(18'h31000 + 18'(count));
    repeat (2) @(posedge clk);
    $display("  %0d pending", 8'(tag_next - written_tag));
    reserve_cycles.delete();
    reserved_before = reserves;
    for (int count = 0; count < 32; count++)
      send_queue.push_back(descriptor_at(6, 64, 8'(200 + count), 18'h21000 + 18'(191 + count), 18'd0));
    wait_reserved(reserved_before + 32, 100);
    if (reserve_cycles.size() == 32) begin
      span = reserve_cycles[$] - reserve_cycles[0] + 1;
      $display("  32 older packets of the pending tags reserved over %0d cycles", span);
      if (span != 32) begin
        $error("older packets of the pending tags waited");
        errors++;
      end
    end
    release_rob();
    reserved_before = reserves;
    for (int count = 0; count < 32; count++)
      send_queue.push_back(descriptor_at(7, 64, 8'(200 + count), 18'h31000 + 18'(count), 18'd0));
    repeat (50) @(posedge clk);
    if (reserves != reserved_before) begin
      $error("a pending packet was reserved before its writes");
      errors++;
    end
    for (int count = 0; count < 32; count++) begin
      @(negedge clk);
      written_tag <= 8'(201 + count);
      repeat (4) @(posedge clk);
      if (reserves != reserved_before + count + 1) begin
        $error("tag %0d: %0d of the pending packets reserved once its writes were issued",
               200 + count, reserves - reserved_before);
        errors++;
      end
    end
    release_rob();
    $display("  each of the 32 was reserved after its own writes");

    repeat (4) @(posedge clk);
    if (expect_commands.size() != 0 || expect_credits.size() != 0) begin
      $error("%0d read commands and %0d credits missing", expect_commands.size(), expect_credits.size());
      errors++;
    end

    if (errors != 0)
      $fatal(1, "bm_dequeue_tb: FAIL with %0d errors", errors);
    $display("bm_dequeue_tb: PASS (%0d dequeues, %0d read commands)", reserves, commands);
    $finish;
  end

  initial begin
    #200000;
    $fatal(1, "bm_dequeue_tb: FAIL, watchdog");
  end

endmodule
