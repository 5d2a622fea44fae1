// Core register unit testbench

`timescale 1ns/1ps

module bm_core_regs_tb;

  // Clocks and core reset
  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic rst;

  always #0.588 core_clk = ~core_clk;
  always #1.0 fabric_clk = ~fabric_clk;

  bm_reset_sync u_reset (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .test_mode (1'b0),
    .rst       (rst)
  );

  // Device under test
  logic        xfer_req = 1'b0;
  logic        xfer_write = 1'b0;
  logic [15:0] xfer_addr = 16'd0;
  logic [31:0] xfer_wdata = 32'd0;
  logic        xfer_ack;
  logic        xfer_error;
  logic [31:0] xfer_rdata;
  logic        alloc_init_done = 1'b0;
  logic        core_ready;
  logic [15:0] cfg_timeout;
  logic [3:0]  cfg_credits;
  logic        limit_delta_valid;
  logic [7:0]  limit_delta_queue;
  logic [20:0] limit_delta;
  logic        limit_delta_ready = 1'b1;
  logic [7:0]  events = 8'd0;

  bm_core_regs dut (
    .clk               (core_clk),
    .rst               (rst),
    .scan_en           (1'b0),
    .xfer_req          (xfer_req),
    .xfer_write        (xfer_write),
    .xfer_addr         (xfer_addr),
    .xfer_wdata        (xfer_wdata),
    .xfer_ack          (xfer_ack),
    .xfer_error        (xfer_error),
    .xfer_rdata        (xfer_rdata),
    .alloc_init_done   (alloc_init_done),
    .core_ready        (core_ready),
    .cfg_timeout       (cfg_timeout),
    .cfg_credits       (cfg_credits),
    .limit_delta_valid (limit_delta_valid),
    .limit_delta_queue (limit_delta_queue),
    .limit_delta       (limit_delta),
    .limit_delta_ready (limit_delta_ready),
    .ev_rx_packet      (events[0]),
    .ev_admitted       (events[1]),
    .ev_drop_length    (events[2]),
    .ev_drop_queue     (events[3]),
    .ev_drop_buffer    (events[4]),
    .ev_length_error   (events[5]),
    .ev_free_clear     (events[6]),
    .ev_tx_packet      (events[7])
  );

  // Failures
  int failures = 0;

  task automatic fail(input string message);
    failures++;
    $display("FAIL at %0t ns: %s", $time, message);
  endtask

  task automatic check(input logic condition, input string message);
    if (condition !== 1'b1) begin
      fail(message);
    end
  endtask

  // Reference state
  logic [18:0] limit_model [256];
  int unsigned event_count [8];
  int          delta_count = 0;
  int          delta_queue [$];
  int          delta_value [$];

  task automatic reset_model();
    for (int q = 0; q < 256; q++) begin
      limit_model[q] = 19'd4096;
    end
    for (int i = 0; i < 8; i++) begin
      event_count[i] = 0;
    end
    delta_queue.delete();
    delta_value.delete();
  endtask

  // Accept limit changes, stalling at random when asked
  int delta_stall = 0;

  always @(posedge core_clk) begin
    if (limit_delta_valid && limit_delta_ready) begin
      delta_count++;
      delta_queue.push_back(int'(limit_delta_queue));
      delta_value.push_back(int'($signed(limit_delta)));
    end
    #0.1;
    limit_delta_ready = (delta_stall == 0) || ($urandom_range(delta_stall) == 0);
  end

  // Watch the handshake rules
  logic        ack_before;
  logic        valid_before;
  logic        ready_before;
  logic [31:0] rdata_before;
  logic [20:0] delta_before;
  logic [7:0]  queue_before;

  always @(posedge core_clk) begin
    if (!rst) begin
      if (xfer_ack && ack_before && xfer_rdata !== rdata_before) begin
        fail("xfer_rdata moved while xfer_ack was high");
      end
      if (xfer_ack && !ack_before && limit_delta_valid) begin
        fail("xfer_ack rose before the limit change was taken");
      end
      if (xfer_ack && !core_ready) begin
        fail("xfer_ack high while the core is not ready");
      end
      if (valid_before && !ready_before && limit_delta_valid
          && (limit_delta !== delta_before || limit_delta_queue !== queue_before)) begin
        fail("limit change moved while it waited");
      end
      if (valid_before && !ready_before && !limit_delta_valid) begin
        fail("limit_delta_valid fell before it was taken");
      end
      if (xfer_error !== 1'b0) begin
        fail("xfer_error raised by the core");
      end
    end
    ack_before   = xfer_ack;
    valid_before = limit_delta_valid;
    ready_before = limit_delta_ready;
    rdata_before = xfer_rdata;
    delta_before = limit_delta;
    queue_before = limit_delta_queue;
  end

  // Raise events at random while enabled
  logic events_on = 1'b0;

  always @(posedge core_clk) begin
    #0.1;
    if (events_on) begin
      events = 8'($urandom());
      for (int i = 0; i < 8; i++) begin
        if (events[i]) begin
          event_count[i]++;
        end
      end
    end else begin
      events = 8'd0;
    end
  end

  // Drive the request side on fabric_clk
  task automatic fabric_step();
    @(posedge fabric_clk);
    #0.1;
  endtask

  task automatic access(input logic write, input logic [15:0] address, input logic [31:0] data,
                        output logic [31:0] rdata, output int cycles);
    int waited;

    waited = 0;
    while (xfer_ack) begin
      fabric_step();
      waited++;
      if (waited > 1000) begin
        fail("xfer_ack stuck high");
        return;
      end
    end
    xfer_addr  = address;
    xfer_write = write;
    xfer_wdata = data;
    fabric_step();
    xfer_req = 1'b1;
    cycles = 0;
    while (!xfer_ack) begin
      fabric_step();
      cycles++;
      if (cycles > 1000) begin
        fail($sformatf("no xfer_ack for address %h", address));
        xfer_req = 1'b0;
        return;
      end
    end
    rdata = xfer_rdata;
    xfer_req = 1'b0;
    xfer_addr  = 16'($urandom());
    xfer_wdata = $urandom();
    xfer_write = 1'($urandom());
  endtask

  task automatic read_expect(input logic [15:0] address, input logic [31:0] expected);
    logic [31:0] rdata;
    int          cycles;

    access(1'b0, address, 32'd0, rdata, cycles);
    if (rdata !== expected) begin
      fail($sformatf("read %h gave %h, expected %h", address, rdata, expected));
    end
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    int          cycles;

    access(1'b1, address, data, rdata, cycles);
  endtask

  task automatic write_limit(input int queue, input logic [31:0] data);
    logic [31:0] rdata;
    int          cycles;
    int          sent_before;
    int          expected_delta;

    sent_before = delta_count;
    expected_delta = int'(data[18:0]) - int'(limit_model[queue]);
    access(1'b1, 16'h1000 + 16'(queue * 4), data, rdata, cycles);
    limit_model[queue] = data[18:0];
    if (delta_count != sent_before + 1) begin
      fail($sformatf("limit write to queue %0d sent %0d changes", queue, delta_count - sent_before));
      return;
    end
    check(delta_queue[$] == queue, $sformatf("limit change for queue %0d came as %0d", queue, delta_queue[$]));
    check(delta_value[$] == expected_delta,
          $sformatf("limit change for queue %0d was %0d, expected %0d", queue, delta_value[$], expected_delta));
  endtask

  task automatic read_limit(input int queue);
    read_expect(16'h1000 + 16'(queue * 4), {13'd0, limit_model[queue]});
  endtask

  task automatic core_step(input int count);
    repeat (count) @(posedge core_clk);
    #0.1;
  endtask

  // Reset and sweep
  task automatic core_reset(input int low_cycles, input int init_delay);
    int cycles;

    core_rst_n = 1'b0;
    alloc_init_done = 1'b0;
    core_step(low_cycles);
    reset_model();
    core_rst_n = 1'b1;
    cycles = 0;
    while (rst) begin
      core_step(1);
    end
    while (!core_ready) begin
      check(!xfer_ack, "xfer_ack high during the sweep");
      if (cycles == init_delay) begin
        alloc_init_done = 1'b1;
      end
      core_step(1);
      cycles++;
      if (cycles > 2000) begin
        fail("core_ready never rose");
        return;
      end
    end
    $display("  core_ready rose %0d cycles after reset, allocator done at %0d", cycles, init_delay);
    check(cycles >= 256, "core_ready rose before the sweep could finish");
    check(cycles > init_delay, "core_ready rose before the allocator was done");
    check(cycles <= ((init_delay > 256) ? init_delay + 3 : 259), "core_ready late");
  endtask

  int unsigned seed;

  initial begin
    logic [31:0] rdata;
    int          cycles;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    $display("core registers: reset and sweep");
    core_reset(4, 10);

    $display("core registers: request held during a reset and sweep is not taken");
    core_rst_n = 1'b0;
    alloc_init_done = 1'b0;
    core_step(3);
    core_rst_n = 1'b1;
    xfer_addr = 16'h0008;
    xfer_write = 1'b1;
    xfer_wdata = 32'h0000_1234;
    xfer_req = 1'b1;
    core_step(200);
    check(!xfer_ack, "request taken during the sweep");
    xfer_req = 1'b0;
    alloc_init_done = 1'b1;
    core_step(100);
    check(core_ready, "core_ready low after the sweep");
    check(cfg_timeout == 16'd256, "request during the sweep changed TIMEOUT");

    $display("core registers: allocator finishing after the sweep holds core_ready");
    core_reset(2, 400);

    $display("core registers: reset values");
    read_expect(16'h0000, 32'h424D_0001);
    read_expect(16'h0004, 32'h0000_0001);
    read_expect(16'h0008, 32'd256);
    read_expect(16'h000C, 32'd4);
    for (int i = 0; i < 8; i++) begin
      read_expect(16'h0010 + 16'(i * 4), 32'd0);
    end
    check(cfg_timeout == 16'd256, "cfg_timeout reset value");
    check(cfg_credits == 4'd4, "cfg_credits reset value");
    for (int q = 0; q < 256; q += 17) begin
      read_limit(q);
    end
    read_limit(255);

    $display("core registers: TIMEOUT and CREDITS writes");
    write_register(16'h0008, 32'hFFFF_ABCD);
    read_expect(16'h0008, 32'h0000_ABCD);
    check(cfg_timeout == 16'hABCD, "cfg_timeout after write");
    write_register(16'h000C, 32'hFFFF_FFF7);
    read_expect(16'h000C, 32'h0000_0007);
    check(cfg_credits == 4'd7, "cfg_credits after write");
    check(cfg_timeout == 16'hABCD, "CREDITS write changed TIMEOUT");
    write_register(16'h0008, 32'd0);
    read_expect(16'h0008, 32'd0);
    check(cfg_timeout == 16'd0, "cfg_timeout zero");
    read_expect(16'h0000, 32'h424D_0001);

    $display("core registers: limit writes and reads with a ready stall");
    delta_stall = 5;
    write_limit(5, 32'd100);
    read_limit(5);
    write_limit(5, 32'd9000);
    read_limit(5);
    write_limit(0, 32'hFFFF_FFFF);
    read_limit(0);
    write_limit(255, 32'h0007_FFFF);
    read_limit(255);
    write_limit(128, 32'd0);
    read_limit(128);
    read_limit(127);
    read_limit(129);
    for (int n = 0; n < 40; n++) begin
      int queue;

      queue = $urandom_range(255);
      if ($urandom_range(1) == 1) begin
        write_limit(queue, $urandom());
      end else begin
        read_limit(queue);
      end
    end
    delta_stall = 0;

    $display("core registers: event counters");
    events_on = 1'b1;
    core_step(3000);
    events_on = 1'b0;
    core_step(4);
    for (int i = 0; i < 8; i++) begin
      read_expect(16'h0010 + 16'(i * 4), event_count[i]);
    end

    $display("core registers: request dropped before the acknowledge");
    for (int drop = 0; drop < 8; drop++) begin
      int sent_before;
      int queue;

      queue = 200 + drop;
      sent_before = delta_count;
      delta_stall = 3;
      xfer_addr = 16'h1000 + 16'(queue * 4);
      xfer_write = 1'b1;
      xfer_wdata = 32'd1000 + 32'(drop);
      fabric_step();
      xfer_req = 1'b1;
      repeat (drop) fabric_step();
      xfer_req = 1'b0;
      core_step(40);
      delta_stall = 0;
      check(!xfer_ack, "xfer_ack left high after the request fell");
      if (delta_count == sent_before + 1) begin
        limit_model[queue] = 19'd1000 + 19'(drop);
        $display("  request of %0d fabric cycles was taken", drop);
      end else begin
        check(delta_count == sent_before, "a dropped request sent more than one change");
        $display("  request of %0d fabric cycles was not taken", drop);
      end
      read_limit(queue);
      read_expect(16'h0000, 32'h424D_0001);
    end

    $display("core registers: core reset in mid-access");
    for (int delay = 0; delay < 12; delay++) begin
      delta_stall = 4;
      xfer_addr = 16'h1000 + 16'(9 * 4);
      xfer_write = 1'b1;
      xfer_wdata = 32'd77;
      fabric_step();
      xfer_req = 1'b1;
      repeat (delay) core_step(1);
      core_rst_n = 1'b0;
      core_step(1);
      check(!xfer_ack, "xfer_ack high in reset");
      check(!core_ready, "core_ready high in reset");
      fabric_step();
      xfer_req = 1'b0;
      core_rst_n = 1'b1;
      alloc_init_done = 1'b1;
      reset_model();
      while (!core_ready) begin
        check(!xfer_ack, "xfer_ack during the sweep");
        core_step(1);
      end
      delta_stall = 0;
      read_limit(9);
      read_expect(16'h0008, 32'd256);
      read_expect(16'h0010, 32'd0);
    end

    core_step(10);
    if (failures == 0) begin
      $display("PASS bm_core_regs_tb");
      $finish;
    end else begin
      $fatal(1, "FAIL bm_core_regs_tb: %0d failures", failures);
    end
  end

  // Watchdog
  initial begin
    #2000000;
    $fatal(1, "FAIL bm_core_regs_tb: watchdog");
  end

endmodule
