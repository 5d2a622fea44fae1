// AHB-Lite configuration path testbench

`timescale 1ns/1ps

module bm_ahb_slave_tb;

  // Clocks
  real core_half = 0.588;
  real fabric_half = 1.0;

  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;

  always #(core_half) core_clk = ~core_clk;
  always #(fabric_half) fabric_clk = ~fabric_clk;

  // Resets
  logic core_rst_n = 1'b0;
  logic fabric_rst_n = 1'b0;
  logic core_rst;
  logic fabric_rst;

  bm_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .test_mode (1'b0),
    .rst       (core_rst)
  );

  bm_reset_sync u_fabric_reset (
    .clk       (fabric_clk),
    .rst_n     (fabric_rst_n),
    .test_mode (1'b0),
    .rst       (fabric_rst)
  );

  // AHB-Lite bus with this slave alone
  logic        ahb_hsel = 1'b0;
  logic [15:0] ahb_haddr = 16'd0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = 32'd0;
  logic        ahb_hready;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;

  assign ahb_hready = ahb_hreadyout;

  // Crossing
  logic        xfer_req;
  logic        xfer_write;
  logic [15:0] xfer_addr;
  logic [31:0] xfer_wdata;
  logic        xfer_ack;
  logic        xfer_error;
  logic [31:0] xfer_rdata;
  logic        core_ready;

  // Wire delays across the crossing, up to the one core period that the
  // constraints allow, for the request, the acknowledge and the held data apart
  real request_delay = 0.0;
  real ack_delay = 0.0;
  real data_delay = 0.0;

  logic        req_core;
  logic        write_core;
  logic [15:0] addr_core;
  logic [31:0] wdata_core;
  logic        ack_fabric;
  logic        error_fabric;
  logic [31:0] rdata_fabric;
  logic        ready_fabric;

  always @(xfer_req) req_core <= #(request_delay) xfer_req;
  always @(xfer_write) write_core <= #(data_delay) xfer_write;
  always @(xfer_addr) addr_core <= #(data_delay) xfer_addr;
  always @(xfer_wdata) wdata_core <= #(data_delay) xfer_wdata;
  always @(xfer_ack) ack_fabric <= #(ack_delay) xfer_ack;
  always @(xfer_error) error_fabric <= #(data_delay) xfer_error;
  always @(xfer_rdata) rdata_fabric <= #(data_delay) xfer_rdata;
  always @(core_ready) ready_fabric <= #(ack_delay) core_ready;

  // Core side neighbours
  logic        alloc_init_done = 1'b0;
  logic [15:0] cfg_timeout;
  logic [3:0]  cfg_credits;
  logic        limit_delta_valid;
  logic [7:0]  limit_delta_queue;
  logic [20:0] limit_delta;
  logic        limit_delta_ready = 1'b1;
  logic [7:0]  events = 8'd0;

  bm_ahb_slave u_ahb_slave (
    .clk           (fabric_clk),
    .rst           (fabric_rst),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .xfer_req      (xfer_req),
    .xfer_write    (xfer_write),
    .xfer_addr     (xfer_addr),
    .xfer_wdata    (xfer_wdata),
    .xfer_ack      (ack_fabric),
    .xfer_error    (error_fabric),
    .xfer_rdata    (rdata_fabric),
    .core_ready    (ready_fabric)
  );

  bm_core_regs u_core_regs (
    .clk               (core_clk),
    .rst               (core_rst),
    .scan_en           (1'b0),
    .xfer_req          (req_core),
    .xfer_write        (write_core),
    .xfer_addr         (addr_core),
    .xfer_wdata        (wdata_core),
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

  // Reference registers
  logic [18:0] limit_model [256];
  logic [15:0] timeout_model;
  logic [3:0]  credits_model;
  int unsigned event_count [8];

  task automatic reset_model();
    for (int q = 0; q < 256; q++) begin
      limit_model[q] = 19'd4096;
    end
    for (int i = 0; i < 8; i++) begin
      event_count[i] = 0;
    end
    timeout_model = 16'd256;
    credits_model = 4'd4;
  endtask

  // Expected outcome of one access on a ready core
  function automatic logic expect_error(input logic write, input logic [15:0] address, input logic [2:0] size);
    logic mapped;
    logic writable;

    mapped = (address < 16'h0030) || (address >= 16'h1000 && address < 16'h1400);
    writable = (address == 16'h0008) || (address == 16'h000C) || (address >= 16'h1000 && address < 16'h1400);
    return (size != 3'd2) || (address[1:0] != 2'b00) || !mapped || (write && !writable);
  endfunction

  function automatic logic [31:0] expect_read(input logic [15:0] address);
    if (address >= 16'h1000) begin
      return {13'd0, limit_model[address[9:2]]};
    end
    case (address[5:2])
      4'd0:    return 32'h424D_0001;
      4'd1:    return 32'd1;
      4'd2:    return {16'd0, timeout_model};
      4'd3:    return {28'd0, credits_model};
      default: return event_count[address[5:2] - 4'd4];
    endcase
  endfunction

  task automatic apply_write(input logic [15:0] address, input logic [31:0] data);
    if (address >= 16'h1000) begin
      limit_model[address[9:2]] = data[18:0];
    end else if (address == 16'h0008) begin
      timeout_model = data[15:0];
    end else if (address == 16'h000C) begin
      credits_model = data[3:0];
    end
  endtask

  // Accept limit changes, stalling at random when asked
  int delta_stall = 0;
  int delta_count = 0;
  int delta_queue [$];
  int delta_value [$];

  always @(posedge core_clk) begin
    if (limit_delta_valid && limit_delta_ready && !core_rst) begin
      delta_count++;
      delta_queue.push_back(int'(limit_delta_queue));
      delta_value.push_back(int'($signed(limit_delta)));
    end
    #0.1;
    limit_delta_ready = (delta_stall == 0) || ($urandom_range(delta_stall) == 0);
  end

  // Count requests to the core
  int   request_count = 0;
  logic request_before = 1'b0;

  always @(posedge fabric_clk) begin
    if (xfer_req && !request_before) begin
      request_count++;
    end
    request_before = xfer_req;
  end

  // Raise events at random while enabled
  logic events_on = 1'b0;

  always @(posedge core_clk) begin
    #0.1;
    if (events_on) begin
      events = 8'($urandom()) & 8'($urandom());
      for (int i = 0; i < 8; i++) begin
        if (events[i]) begin
          event_count[i]++;
        end
      end
    end else begin
      events = 8'd0;
    end
  end

  // Master
  localparam int SLOTS = 64;
  localparam int DECOY_QUEUE = 250;

  logic        t_write   [SLOTS];
  logic [15:0] t_address [SLOTS];
  logic [2:0]  t_size    [SLOTS];
  logic [31:0] t_wdata   [SLOTS];
  logic        r_done    [SLOTS];
  logic        r_error   [SLOTS];
  logic [31:0] r_rdata   [SLOTS];
  int          r_waits   [SLOTS];
  logic        master_abort = 1'b0;
  logic        master_busy = 1'b0;

  task automatic fabric_step();
    @(posedge fabric_clk);
    #0.1;
  endtask

  task automatic core_step(input int count);
    repeat (count) @(posedge core_clk);
    #0.1;
  endtask

  task automatic set_transfer(input int slot, input logic write, input logic [15:0] address,
                              input logic [2:0] size, input logic [31:0] data);
    t_write[slot]   = write;
    t_address[slot] = address;
    t_size[slot]    = size;
    t_wdata[slot]   = data;
  endtask

  // Run transfers in order, back to back unless gaps is set. Each result keeps
  // its wait states, and the response shape is checked on the way.
  task automatic run_transfers(input int count, input logic gaps);
    int   next;
    int   address_slot;
    int   data_slot;
    int   done;
    int   waits;
    int   cycles;
    logic wait_error;

    next = 0;
    address_slot = -1;
    data_slot = -1;
    done = 0;
    waits = 0;
    cycles = 0;
    wait_error = 1'b0;
    for (int i = 0; i < count; i++) begin
      r_done[i] = 1'b0;
    end
    master_busy = 1'b1;
    while (done < count && !master_abort) begin
      if (address_slot < 0 && next < count && (!gaps || data_slot < 0)) begin
        address_slot = next;
        next++;
      end
      if (address_slot >= 0) begin
        ahb_hsel   = 1'b1;
        ahb_htrans = 2'b10;
        ahb_haddr  = t_address[address_slot];
        ahb_hwrite = t_write[address_slot];
        ahb_hsize  = t_size[address_slot];
      end else begin
        ahb_hsel   = 1'($urandom());
        ahb_htrans = 2'b00;
        ahb_haddr  = 16'($urandom());
        ahb_hwrite = 1'($urandom());
        ahb_hsize  = 3'($urandom());
      end
      if (data_slot >= 0 && t_write[data_slot]) begin
        ahb_hwdata = t_wdata[data_slot];
      end else begin
        ahb_hwdata = $urandom();
      end

      if (data_slot >= 0) begin
        if (ahb_hreadyout) begin
          r_done[data_slot]  = 1'b1;
          r_error[data_slot] = ahb_hresp;
          r_rdata[data_slot] = ahb_hrdata;
          r_waits[data_slot] = waits;
          if (ahb_hresp && !wait_error) begin
            fail($sformatf("transfer %0d: ERROR without a first cycle of hreadyout low", data_slot));
          end
          if (!ahb_hresp && wait_error) begin
            fail($sformatf("transfer %0d: hresp fell before the last cycle", data_slot));
          end
          data_slot = -1;
          done++;
        end else begin
          if (wait_error) begin
            fail($sformatf("transfer %0d: ERROR longer than one wait cycle", data_slot));
          end
          wait_error = ahb_hresp;
          waits++;
        end
      end else if (!ahb_hreadyout || ahb_hresp) begin
        fail("hreadyout low or hresp high with no transfer in its data phase");
      end

      if (ahb_hreadyout && address_slot >= 0) begin
        data_slot = address_slot;
        address_slot = -1;
        waits = 0;
        wait_error = 1'b0;
      end

      fabric_step();
      cycles++;
      if (cycles > 5000) begin
        fail("transfers stuck");
        break;
      end
    end
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    master_busy = 1'b0;
  endtask

  // Check results against the reference and apply the writes
  task automatic check_results(input int count, input string label);
    for (int i = 0; i < count; i++) begin
      logic error;

      error = expect_error(t_write[i], t_address[i], t_size[i]);
      if (!r_done[i]) begin
        fail($sformatf("%s %0d: not finished", label, i));
      end else if (r_error[i] !== error) begin
        fail($sformatf("%s %0d: %s %h size %0d gave hresp %b", label, i,
                       t_write[i] ? "write" : "read", t_address[i], t_size[i], r_error[i]));
      end else if (error) begin
        check(r_waits[i] == 1, $sformatf("%s %0d: ERROR took %0d wait cycles", label, i, r_waits[i]));
      end else begin
        check(r_waits[i] >= 1, $sformatf("%s %0d: access without wait states", label, i));
        if (t_write[i]) begin
          apply_write(t_address[i], t_wdata[i]);
        end else if (r_rdata[i] !== expect_read(t_address[i])) begin
          fail($sformatf("%s %0d: read %h gave %h, expected %h", label, i, t_address[i],
                         r_rdata[i], expect_read(t_address[i])));
        end
      end
    end
  endtask

  task automatic single(input logic write, input logic [15:0] address, input logic [31:0] data,
                        output logic error, output logic [31:0] rdata, output int waits);
    set_transfer(0, write, address, 3'd2, data);
    run_transfers(1, 1'b1);
    error = r_error[0];
    rdata = r_rdata[0];
    waits = r_waits[0];
  endtask

  task automatic read_expect(input logic [15:0] address);
    set_transfer(0, 1'b0, address, 3'd2, 32'd0);
    run_transfers(1, 1'b1);
    check_results(1, "read");
  endtask

  task automatic write_checked(input logic [15:0] address, input logic [31:0] data);
    set_transfer(0, 1'b1, address, 3'd2, data);
    run_transfers(1, 1'b1);
    check_results(1, "write");
  endtask

  // Wait for the core to answer OKAY, counting the ERROR answers
  task automatic wait_ready(output int refused);
    logic        error;
    logic [31:0] rdata;
    int          waits;

    refused = 0;
    forever begin
      single(1'b0, 16'h0004, 32'd0, error, rdata, waits);
      if (!error) begin
        check(rdata == 32'd1, "STATUS.READY low on an OKAY read");
        break;
      end
      refused++;
      if (refused > 500) begin
        fail("core never became ready");
        break;
      end
    end
  endtask

  // Pulse a reset port, short or over several cycles
  task automatic pulse_fabric_reset(input logic short_pulse);
    if (short_pulse) begin
      @(negedge fabric_clk);
      fabric_rst_n = 1'b0;
      #(fabric_half / 2);
      fabric_rst_n = 1'b1;
    end else begin
      fabric_rst_n = 1'b0;
      repeat (3) @(posedge fabric_clk);
      #0.3;
      fabric_rst_n = 1'b1;
    end
  endtask

  // Step to the first cycle after the fabric reset has ended
  task automatic after_fabric_reset();
    repeat (2) @(posedge fabric_clk);
    #0.1;
    check(!fabric_rst, "fabric reset still active two edges after its release");
  endtask

  int unsigned seed;
  int          fabric_ps;
  int          core_ps;
  int          delay_ps;

  initial begin
    logic        error;
    logic [31:0] rdata;
    int          waits;
    int          refused;
    int          requests;
    int          taken;
    int          okay_count;
    int          error_count;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if ($value$plusargs("fabric_ps=%d", fabric_ps)) begin
      fabric_half = real'(fabric_ps) / 2000.0;
    end
    if ($value$plusargs("core_ps=%d", core_ps)) begin
      core_half = real'(core_ps) / 2000.0;
    end
    if ($value$plusargs("request_ps=%d", delay_ps)) begin
      request_delay = real'(delay_ps) / 1000.0;
    end
    if ($value$plusargs("ack_ps=%d", delay_ps)) begin
      ack_delay = real'(delay_ps) / 1000.0;
    end
    if ($value$plusargs("data_ps=%d", delay_ps)) begin
      data_delay = real'(delay_ps) / 1000.0;
    end
    void'($urandom(seed));
    $display("configuration path: core %0.3f ns, fabric %0.3f ns, seed %0d", 2.0 * core_half, 2.0 * fabric_half, seed);
    $display("crossing delays: request %0.3f ns, acknowledge %0.3f ns, data %0.3f ns", request_delay, ack_delay, data_delay);

    // Measure both clocks
    begin
      realtime core_edge;
      realtime fabric_edge;

      @(posedge core_clk);
      core_edge = $realtime;
      @(posedge core_clk);
      core_edge = $realtime - core_edge;
      @(posedge fabric_clk);
      fabric_edge = $realtime;
      @(posedge fabric_clk);
      fabric_edge = $realtime - fabric_edge;
      $display("clocks: core period %0.3f ns, fabric period %0.3f ns", core_edge, fabric_edge);
      check(core_edge > 2.0 * core_half - 0.001 && core_edge < 2.0 * core_half + 0.001, "core clock period");
      check(fabric_edge > 2.0 * fabric_half - 0.001 && fabric_edge < 2.0 * fabric_half + 0.001, "fabric clock period");
    end

    // Power up
    $display("power-up: hreadyout high in reset");
    reset_model();
    repeat (4) fabric_step();
    check(ahb_hreadyout && !ahb_hresp, "hreadyout low or hresp high in reset");
    fork
      begin
        core_step(1);
        core_rst_n = 1'b1;
        core_step(60);
        alloc_init_done = 1'b1;
      end
      begin
        #0.7;
        fabric_rst_n = 1'b1;
      end
    join
    after_fabric_reset();

    $display("power-up: accesses during the sweep end with ERROR");
    requests = request_count;
    wait_ready(refused);
    $display("  %0d accesses refused before STATUS read OKAY", refused);
    check(refused > 0, "no access was refused during the sweep");
    check(request_count == requests + 1, "a refused access reached the core");

    $display("registers: reset values and writes with wait states");
    for (int a = 0; a < 12; a++) begin
      read_expect(16'(a * 4));
    end
    write_checked(16'h0008, 32'h1234_5678);
    read_expect(16'h0008);
    check(cfg_timeout == 16'h5678, "cfg_timeout after the AHB-Lite write");
    write_checked(16'h000C, 32'hFFFF_FFF2);
    read_expect(16'h000C);
    check(cfg_credits == 4'd2, "cfg_credits after the AHB-Lite write");
    single(1'b0, 16'h0000, 32'd0, error, rdata, waits);
    $display("  a register read takes %0d wait cycles", waits);

    $display("errors: size, alignment, unmapped and read-only writes");
    requests = request_count;
    begin
      int n;

      n = 0;
      for (int size = 0; size < 8; size++) begin
        if (size != 2) begin
          set_transfer(n++, 1'b0, 16'h0000, 3'(size), 32'd0);
          set_transfer(n++, 1'b1, 16'h0008, 3'(size), 32'hDEAD);
        end
      end
      set_transfer(n++, 1'b0, 16'h0001, 3'd2, 32'd0);
      set_transfer(n++, 1'b1, 16'h000A, 3'd2, 32'hDEAD);
      set_transfer(n++, 1'b1, 16'h1003, 3'd2, 32'hDEAD);
      set_transfer(n++, 1'b0, 16'h0030, 3'd2, 32'd0);
      set_transfer(n++, 1'b0, 16'h003C, 3'd2, 32'd0);
      set_transfer(n++, 1'b0, 16'h0040, 3'd2, 32'd0);
      set_transfer(n++, 1'b0, 16'h0FFC, 3'd2, 32'd0);
      set_transfer(n++, 1'b0, 16'h1400, 3'd2, 32'd0);
      set_transfer(n++, 1'b1, 16'h13FC + 16'd4, 3'd2, 32'hDEAD);
      set_transfer(n++, 1'b0, 16'h2000, 3'd2, 32'd0);
      set_transfer(n++, 1'b0, 16'h8000, 3'd2, 32'd0);
      set_transfer(n++, 1'b1, 16'hFFFC, 3'd2, 32'hDEAD);
      set_transfer(n++, 1'b1, 16'h0000, 3'd2, 32'hDEAD);
      set_transfer(n++, 1'b1, 16'h0004, 3'd2, 32'hDEAD);
      set_transfer(n++, 1'b1, 16'h0010, 3'd2, 32'hDEAD);
      set_transfer(n++, 1'b1, 16'h002C, 3'd2, 32'hDEAD);
      run_transfers(n, 1'b0);
      check_results(n, "error case");
      check(request_count == requests, "an ERROR case reached the core");
      $display("  %0d ERROR cases back to back", n);
    end
    read_expect(16'h0008);
    read_expect(16'h000C);

    $display("no transfer: IDLE and BUSY with hsel high, and hsel low");
    requests = request_count;
    for (int n = 0; n < 6; n++) begin
      ahb_hsel   = (n < 4);
      ahb_htrans = (n % 2 == 0) ? 2'b00 : 2'b01;
      ahb_haddr  = 16'h0008;
      ahb_hwrite = 1'b1;
      ahb_hsize  = 3'd2;
      if (n >= 4) begin
        ahb_htrans = 2'b10;
      end
      fabric_step();
      check(ahb_hreadyout && !ahb_hresp, "no transfer gave wait states or ERROR");
    end
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    fabric_step();
    check(request_count == requests, "no transfer reached the core");

    $display("limits: writes and reads through the SRAM with the delta");
    delta_stall = 6;
    begin
      automatic int queues [6] = '{0, 1, 7, 128, 254, 255};
      automatic int values [6] = '{100, 4096, 524287, 0, 9000, 1};

      for (int n = 0; n < 6; n++) begin
        int sent;
        int expected;

        sent = delta_count;
        expected = values[n] - int'(limit_model[queues[n]]);
        write_checked(16'h1000 + 16'(queues[n] * 4), 32'hFFF8_0000 | 32'(values[n]));
        if (delta_count != sent + 1) begin
          fail($sformatf("limit write to queue %0d sent %0d changes", queues[n], delta_count - sent));
        end else begin
          check(delta_queue[$] == queues[n], "limit change queue");
          check(delta_value[$] == expected,
                $sformatf("limit change %0d, expected %0d", delta_value[$], expected));
        end
        read_expect(16'h1000 + 16'(queues[n] * 4));
      end
    end
    delta_stall = 0;

    $display("mixed transfers back to back, with events counting");
    events_on = 1'b1;
    for (int round = 0; round < 8; round++) begin
      int n;

      n = 0;
      for (int i = 0; i < 24; i++) begin
        int          kind;
        logic [15:0] address;

        kind = $urandom_range(9);
        case (kind)
          0, 1, 2: address = 16'h1000 + 16'($urandom_range(255) * 4);
          3:       address = 16'h0008 + 16'($urandom_range(1) * 4);
          4:       address = 16'($urandom_range(15) * 4);
          5:       address = 16'($urandom());
          default: address = 16'h1000 + 16'($urandom_range(7) * 4);
        endcase
        if (address >= 16'h0010 && address < 16'h0030) begin
          address = address ^ 16'h4000;
        end
        set_transfer(n++, 1'($urandom()), address, ($urandom_range(15) == 0) ? 3'd1 : 3'd2, $urandom());
      end
      delta_stall = $urandom_range(3);
      run_transfers(n, 1'($urandom_range(3) == 0));
      check_results(n, "mixed");
    end
    events_on = 1'b0;
    delta_stall = 0;
    core_step(6);
    for (int a = 4; a < 12; a++) begin
      read_expect(16'(a * 4));
    end

    // The interrupted handshake is only guaranteed to settle when the core
    // samples the request faster than the fabric side can drop and raise it
    if (fabric_half < core_half) begin
      $display("fabric reset trials skipped: they need a fabric clock slower than the core clock");
    end else begin
      $display("fabric reset in mid-access: completes whole or not at all");
      taken = 0;
      for (int trial = 0; trial < 200; trial++) begin
        int          queue;
        int          sent;
        logic [18:0] old_limit;
        logic [18:0] new_limit;
        logic [15:0] old_timeout;

        queue = 40 + trial % 200;
        old_limit = limit_model[queue];
        new_limit = 19'(20000 + trial) ^ {18'd0, old_limit == 19'(20000 + trial)};
        old_timeout = timeout_model;
        sent = delta_count;
        delta_stall = trial % 3;
        set_transfer(0, 1'b1, 16'h1000 + 16'(queue * 4), 3'd2, 32'(new_limit));
        master_abort = 1'b0;
        fork
          run_transfers(1, 1'b1);
          begin
            repeat (trial % 14) @(posedge fabric_clk);
            #(0.05 + 0.037 * real'(trial % 50));
            // Present a transfer during the reset, which must be ignored
            if (trial % 4 == 1) begin
              master_abort = 1'b1;
              wait (!master_busy);
              ahb_hsel   = 1'b1;
              ahb_htrans = 2'b10;
              ahb_haddr  = 16'h1000 + 16'(DECOY_QUEUE * 4);
              ahb_hwrite = 1'b1;
              ahb_hsize  = 3'd2;
              pulse_fabric_reset(trial % 8 == 1);
              ahb_hsel   = 1'b0;
              ahb_htrans = 2'b00;
            end else begin
              pulse_fabric_reset(trial % 2 == 0);
              master_abort = 1'b1;
            end
          end
        join
        master_abort = 1'b0;
        ahb_hsel = 1'b0;
        ahb_htrans = 2'b00;
        after_fabric_reset();

        set_transfer(0, 1'b0, 16'h1000 + 16'(queue * 4), 3'd2, 32'd0);
        run_transfers(1, 1'b1);
        delta_stall = 0;
        if (!r_done[0] || r_error[0]) begin
          fail($sformatf("trial %0d: read after the fabric reset did not end OKAY", trial));
        end else if (r_rdata[0] == {13'd0, new_limit}) begin
          taken++;
          limit_model[queue] = new_limit;
          if (delta_count != sent + 1 || delta_queue[$] != queue
              || delta_value[$] != int'(new_limit) - int'(old_limit)) begin
            fail($sformatf("trial %0d: completed write sent %0d changes", trial, delta_count - sent));
          end
        end else if (r_rdata[0] == {13'd0, old_limit}) begin
          check(delta_count == sent, $sformatf("trial %0d: write that did not happen sent a change", trial));
        end else begin
          fail($sformatf("trial %0d: limit reads %h, neither old nor new", trial, r_rdata[0]));
        end
        check(timeout_model == old_timeout, "model moved");
        read_expect(16'h0008);
      end
      read_expect(16'h1000 + 16'(DECOY_QUEUE * 4));
      $display("  %0d of 200 interrupted writes completed, the rest did not happen", taken);
      check(taken > 0 && taken < 200, "fabric reset trials did not reach both outcomes");

      $display("fabric reset in mid-read, then a write in the first cycle after it");
      for (int trial = 0; trial < 12; trial++) begin
        set_transfer(0, 1'b0, 16'h0000, 3'd2, 32'd0);
        fork
          run_transfers(1, 1'b1);
          begin
            repeat (trial) @(posedge fabric_clk);
            #0.2;
            pulse_fabric_reset(trial % 2 == 1);
            master_abort = 1'b1;
          end
        join
        master_abort = 1'b0;
        ahb_hsel = 1'b0;
        ahb_htrans = 2'b00;
        after_fabric_reset();
        write_checked(16'h0008, 32'(trial * 3 + 1));
        read_expect(16'h0008);
      end
    end

    $display("core reset in mid-access: ERROR unless already complete");
    okay_count = 0;
    error_count = 0;
    for (int trial = 0; trial < 24; trial++) begin
      set_transfer(0, 1'b1, 16'h1000 + 16'(trial * 4), 3'd2, 32'd333);
      fork
        run_transfers(1, 1'b1);
        begin
          core_step(trial);
          core_rst_n = 1'b0;
          alloc_init_done = 1'b0;
          core_step(2);
          core_rst_n = 1'b1;
        end
      join
      if (r_error[0]) begin
        error_count++;
      end else begin
        okay_count++;
      end
      reset_model();

      repeat (2) @(posedge core_clk);
      #0.1;
      check(!core_rst, "core reset still active two edges after its release");
      single(1'b0, 16'h0008, 32'd0, error, rdata, waits);
      check(error, "access right after a core reset did not end with ERROR");
      core_step(20);
      alloc_init_done = 1'b1;
      wait_ready(refused);
      read_expect(16'h0008);
      read_expect(16'h000C);
      read_expect(16'h0010);
      read_expect(16'h1000 + 16'(trial * 4));
    end
    $display("  %0d interrupted accesses ended ERROR, %0d completed before the reset", error_count, okay_count);
    check(error_count > 0, "no core reset trial ended with ERROR");

    $display("core reset alone leaves the fabric side idle");
    check(ahb_hreadyout && !ahb_hresp, "slave not idle");
    write_checked(16'h000C, 32'd9);
    read_expect(16'h000C);

    repeat (4) fabric_step();
    if (failures == 0) begin
      $display("PASS bm_ahb_slave_tb");
      $finish;
    end else begin
      $fatal(1, "FAIL bm_ahb_slave_tb: %0d failures", failures);
    end
  end

  // Watchdog
  initial begin
    #5000000;
    $fatal(1, "FAIL bm_ahb_slave_tb: watchdog");
  end

endmodule
