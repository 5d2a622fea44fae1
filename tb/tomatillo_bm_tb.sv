// Tomatillo-BM testbench

module tomatillo_bm_tb;
  import bm_tb_pkg::*;

  localparam real FABRIC_PERIOD = 2.0;
  localparam int  DRAIN_PER_QUEUE = 96;
  localparam int  FULL_RATE = 1000;
  localparam int  RATE_PART = 20000;

  // Clocks and resets
  logic core_clk;
  logic fabric_clk;
  logic core_rst_n;
  logic fabric_rst_n;
  real  core_period;

  // Ports
  logic [511:0] in_tdata;
  logic [63:0]  in_tkeep;
  logic         in_tlast;
  logic [19:0]  in_tuser;
  logic         in_tvalid;
  logic         in_tready;
  logic [511:0] out_tdata;
  logic [63:0]  out_tkeep;
  logic         out_tlast;
  logic [7:0]   out_tuser;
  logic         out_tvalid;
  logic         out_tready;
  logic [63:0]  deq_data;
  logic         deq_valid;
  logic         deq_ready;
  logic [63:0]  desc_data;
  logic         desc_valid;
  logic         desc_ready;
  logic         mem_wr_valid;
  logic [3:0]   mem_wr_bank;
  logic [13:0]  mem_wr_addr;
  logic [3:0]   mem_wr_beats;
  logic         mem_rd_valid;
  logic [3:0]   mem_rd_bank;
  logic [13:0]  mem_rd_addr;
  logic [3:0]   mem_rd_beats;
  logic [8:0]   mem_rd_tag;
  logic [15:0]  mem_credit;
  logic [511:0] mem_wdata;
  logic         mem_wvalid;
  logic         mem_wlast;
  logic [511:0] mem_rdata;
  logic         mem_rvalid;
  logic         mem_rlast;
  logic [8:0]   mem_rtag;
  logic         ahb_hsel;
  logic [15:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic         scan_en;
  logic         test_mode;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  // The block is the only slave on its AHB-Lite segment
  assign ahb_hready = ahb_hreadyout;
  assign scan_en = 1'b0;
  assign test_mode = 1'b0;
  assign scan_in = '0;

  tomatillo_bm dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .fabric_clk    (fabric_clk),
    .fabric_rst_n  (fabric_rst_n),
    .in_tdata      (in_tdata),
    .in_tkeep      (in_tkeep),
    .in_tlast      (in_tlast),
    .in_tuser      (in_tuser),
    .in_tvalid     (in_tvalid),
    .in_tready     (in_tready),
    .out_tdata     (out_tdata),
    .out_tkeep     (out_tkeep),
    .out_tlast     (out_tlast),
    .out_tuser     (out_tuser),
    .out_tvalid    (out_tvalid),
    .out_tready    (out_tready),
    .deq_data      (deq_data),
    .deq_valid     (deq_valid),
    .deq_ready     (deq_ready),
    .desc_data     (desc_data),
    .desc_valid    (desc_valid),
    .desc_ready    (desc_ready),
    .mem_wr_valid  (mem_wr_valid),
    .mem_wr_bank   (mem_wr_bank),
    .mem_wr_addr   (mem_wr_addr),
    .mem_wr_beats  (mem_wr_beats),
    .mem_rd_valid  (mem_rd_valid),
    .mem_rd_bank   (mem_rd_bank),
    .mem_rd_addr   (mem_rd_addr),
    .mem_rd_beats  (mem_rd_beats),
    .mem_rd_tag    (mem_rd_tag),
    .mem_credit    (mem_credit),
    .mem_wdata     (mem_wdata),
    .mem_wvalid    (mem_wvalid),
    .mem_wlast     (mem_wlast),
    .mem_rdata     (mem_rdata),
    .mem_rvalid    (mem_rvalid),
    .mem_rlast     (mem_rlast),
    .mem_rtag      (mem_rtag),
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
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  bm_ingress_source u_source (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .in_tdata  (in_tdata),
    .in_tkeep  (in_tkeep),
    .in_tlast  (in_tlast),
    .in_tuser  (in_tuser),
    .in_tvalid (in_tvalid),
    .in_tready (in_tready)
  );

  bm_egress_sink u_sink (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .out_tready (out_tready)
  );

  bm_traffic_manager u_tm (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .desc_data  (desc_data),
    .desc_valid (desc_valid),
    .desc_ready (desc_ready),
    .deq_data   (deq_data),
    .deq_valid  (deq_valid),
    .deq_ready  (deq_ready)
  );

  bm_memory_model u_memory (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .mem_wr_valid (mem_wr_valid),
    .mem_wr_bank  (mem_wr_bank),
    .mem_wr_addr  (mem_wr_addr),
    .mem_wr_beats (mem_wr_beats),
    .mem_rd_valid (mem_rd_valid),
    .mem_rd_bank  (mem_rd_bank),
    .mem_rd_addr  (mem_rd_addr),
    .mem_rd_beats (mem_rd_beats),
    .mem_rd_tag   (mem_rd_tag),
    .mem_credit   (mem_credit),
    .mem_wdata    (mem_wdata),
    .mem_wvalid   (mem_wvalid),
    .mem_wlast    (mem_wlast),
    .mem_rdata    (mem_rdata),
    .mem_rvalid   (mem_rvalid),
    .mem_rlast    (mem_rlast),
    .mem_rtag     (mem_rtag)
  );

  bm_ahb_master u_ahb (
    .hclk          (fabric_clk),
    .hresetn       (fabric_rst_n),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp)
  );

  bm_scoreboard u_scoreboard (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .in_tdata     (in_tdata),
    .in_tlast     (in_tlast),
    .in_tuser     (in_tuser),
    .in_tvalid    (in_tvalid),
    .in_tready    (in_tready),
    .out_tdata    (out_tdata),
    .out_tkeep    (out_tkeep),
    .out_tlast    (out_tlast),
    .out_tuser    (out_tuser),
    .out_tvalid   (out_tvalid),
    .out_tready   (out_tready),
    .deq_data     (deq_data),
    .deq_valid    (deq_valid),
    .deq_ready    (deq_ready),
    .desc_data    (desc_data),
    .desc_valid   (desc_valid),
    .desc_ready   (desc_ready),
    .mem_wr_valid (mem_wr_valid),
    .mem_wr_bank  (mem_wr_bank),
    .mem_wr_addr  (mem_wr_addr),
    .mem_wr_beats (mem_wr_beats),
    .mem_wdata    (mem_wdata),
    .mem_wvalid   (mem_wvalid),
    .mem_rd_valid (mem_rd_valid),
    .mem_rd_bank  (mem_rd_bank),
    .mem_rd_addr  (mem_rd_addr),
    .mem_rd_beats (mem_rd_beats),
    .mem_rvalid   (mem_rvalid),
    .mem_rlast    (mem_rlast),
    .mem_rtag     (mem_rtag)
  );

  string  test;
  int     seed;
  longint watchdog_cycles;
  int     errors;
  int     failures [string];
  longint unsigned rng;
  int     limit_value [256];
  int     credits_value;
  bit     background_stop;

  // Progress and failures
  task automatic note(input string message);
    $display("[%0d] %s: %s", u_scoreboard.cycle, test, message);
  endtask

  task automatic fail(input string message);
    string kind;
    kind = message_kind(message);
    errors++;
    if (!failures.exists(kind)) failures[kind] = 0;
    failures[kind]++;
    if (failures[kind] <= 3) $display("ERROR %s: %s (cycle %0d)", test, message, u_scoreboard.cycle);
  endtask

  function automatic int total_errors();
    return errors + u_scoreboard.errors + u_memory.errors + u_ahb.errors;
  endfunction

  function automatic longint now();
    return u_scoreboard.cycle;
  endfunction

  // Step to the middle of the next core cycle, after every model has sampled
  task automatic tick(input int count = 1);
    repeat (count) @(negedge core_clk);
  endtask

  function automatic int random_below(input int bound);
    return rng_below(rng, bound);
  endfunction

  function automatic int random_length(input int low, input int high);
    return low + rng_below(rng, high - low + 1);
  endfunction

  // Shortest valid length of a beat count
  function automatic int shortest(input int beats);
    return (beats == 1) ? 64 : 64 * (beats - 1) + 1;
  endfunction

  function automatic int mixed_length();
    case (rng_below(rng, 4))
      0: return 64;
      1: return 576;
      2: return 1500;
      default: return 2048;
    endcase
  endfunction

  // Resets
  task automatic assert_core_reset();
    #(core_period * 0.37);
    core_rst_n = 1'b0;
  endtask

  task automatic release_core_reset();
    #(core_period * 0.29);
    core_rst_n = 1'b1;
  endtask

  task automatic wait_ready(input string what);
    longint start;
    start = now();
    while (!in_tready) begin
      tick();
      if (now() - start > 2000) begin
        fail($sformatf("in_tready still low %0d cycles after %s", now() - start, what));
        return;
      end
    end
    note($sformatf("in_tready rose %0d cycles after %s", now() - start, what));
  endtask

  task automatic start_up();
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    tick(20);
    #(0.41);
    fabric_rst_n = 1'b1;
    release_core_reset();
    wait_ready("reset");
    expect_read(REG_STATUS, 32'h1, "STATUS after reset");
  endtask

  // Register access, through the master's own process
  task automatic serve(input ahb_request_t request, output ahb_response_t response);
    u_ahb.request = request;
    u_ahb.pair = 0;
    u_ahb.requested++;
    wait (u_ahb.served == u_ahb.requested);
    response = u_ahb.response;
  endtask

  task automatic serve_pair(input ahb_request_t first, input ahb_request_t second,
                            output ahb_response_t first_response, output ahb_response_t second_response);
    u_ahb.request = first;
    u_ahb.second_request = second;
    u_ahb.pair = 1;
    u_ahb.requested++;
    wait (u_ahb.served == u_ahb.requested);
    first_response = u_ahb.response;
    second_response = u_ahb.second_response;
  endtask

  task automatic access(input bit write, input logic [15:0] addr, input logic [2:0] size,
                        input logic [31:0] wdata, output ahb_response_t response);
    ahb_request_t request;
    request.write = write;
    request.addr = addr;
    request.size = size;
    request.wdata = wdata;
    request.select = 1;
    serve(request, response);
  endtask

  task automatic reg_read(input logic [15:0] addr, output logic [31:0] value);
    ahb_response_t response;
    access(0, addr, 3'd2, '0, response);
    if (response.error || response.aborted)
      fail($sformatf("read of 0x%04h ended with %s", addr, response.aborted ? "no response" : "ERROR"));
    value = response.rdata;
  endtask

  task automatic reg_write(input logic [15:0] addr, input logic [31:0] value);
    ahb_response_t response;
    access(1, addr, 3'd2, value, response);
    if (response.error || response.aborted)
      fail($sformatf("write of 0x%08h to 0x%04h ended with %s", value, addr,
                     response.aborted ? "no response" : "ERROR"));
  endtask

  task automatic expect_read(input logic [15:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] value;
    reg_read(addr, value);
    if (value !== expected) fail($sformatf("%s reads 0x%08h, expected 0x%08h", what, value, expected));
  endtask

  task automatic expect_error(input bit write, input logic [15:0] addr, input logic [2:0] size,
                              input logic [31:0] wdata, input string what);
    ahb_response_t response;
    access(write, addr, size, wdata, response);
    if (!response.error) fail($sformatf("%s ended with OKAY, expected ERROR", what));
  endtask

  function automatic logic [15:0] limit_addr(input int queue);
    return REG_LIMIT + 16'(4 * queue);
  endfunction

  // Change a queue limit, keeping both values possible until the change has settled
  task automatic limit_write(input int queue, input int value);
    int old_value;
    int new_value;
    old_value = limit_value[queue];
    new_value = value & 32'h7FFFF;
    u_scoreboard.limit_low[queue] = (old_value < new_value) ? old_value : new_value;
    u_scoreboard.limit_high[queue] = (old_value < new_value) ? new_value : old_value;
    reg_write(limit_addr(queue), 32'(value));
    tick(24);
    limit_value[queue] = new_value;
    u_scoreboard.limit_low[queue] = new_value;
    u_scoreboard.limit_high[queue] = new_value;
  endtask

  task automatic credits_write(input int value);
    if (value > credits_value) u_memory.credit_limit = value;
    reg_write(REG_CREDITS, 32'(value));
    tick(16);
    credits_value = value;
    u_memory.credit_limit = value;
  endtask

  // Change the timeout only while no packet is in progress
  task automatic timeout_write(input int value);
    reg_write(REG_TIMEOUT, 32'(value));
    tick(16);
    u_scoreboard.timeout_cycles = value;
  endtask

  task automatic reset_settings();
    for (int q = 0; q < 256; q++) limit_value[q] = DEFAULT_LIMIT;
    credits_value = DEFAULT_CREDITS;
  endtask

  // Traffic manager and sink set-ups
  task automatic prompt_traffic_manager(input int delay, input bit reorder);
    u_tm.release_all();
    u_tm.ready_mode = READY_ALWAYS;
    u_tm.delay_max = delay;
    u_tm.pick_random = reorder;
    u_tm.return_percent = 100;
  endtask

  // Wait until every packet that is not held by the traffic manager has left
  task automatic wait_quiet(input longint limit, input string what);
    longint start;
    start = now();
    forever begin
      tick();
      if (!u_source.busy() && u_scoreboard.ingress_idle() && u_scoreboard.egress.size() == 0
          && u_scoreboard.live_desc.size() == u_tm.stored && !u_tm.presenting && u_memory.idle()
          && now() - u_scoreboard.last_activity > 100)
        break;
      if (now() - start > limit) begin
        fail($sformatf("%s did not drain in %0d cycles: source %0d packets, %0d to egress, %0d live descriptors, %0d held",
                       what, limit, u_source.backlog(), u_scoreboard.egress.size(),
                       u_scoreboard.live_desc.size(), u_tm.stored));
        break;
      end
    end
    u_scoreboard.settle();
  endtask

  task automatic wait_until_sent(input longint count, input longint limit, input string what);
    longint start;
    start = now();
    while (u_scoreboard.tx < count) begin
      tick();
      if (now() - start > limit) begin
        fail($sformatf("%s: %0d of %0d packets sent after %0d cycles", what, u_scoreboard.tx, count, limit));
        return;
      end
    end
  endtask

  task automatic wait_source(input longint limit, input string what);
    longint start;
    start = now();
    while (u_source.busy()) begin
      tick();
      if (now() - start > limit) begin
        fail($sformatf("%s: the source still holds %0d packets after %0d cycles", what, u_source.backlog(), limit));
        return;
      end
    end
  endtask

  // Beats per 1,000 cycles over a window
  task automatic measure(input int cycles, output int ingress_rate, output int egress_rate);
    longint in_start;
    longint out_start;
    in_start = u_scoreboard.in_beats;
    out_start = u_scoreboard.out_beats;
    tick(cycles);
    ingress_rate = int'((u_scoreboard.in_beats - in_start) * 1000 / cycles);
    egress_rate = int'((u_scoreboard.out_beats - out_start) * 1000 / cycles);
  endtask

  // Length of a rate run's window in cycles, from +window_cycles=N
  function automatic longint window_cycles();
    longint cycles;
    if (!$value$plusargs("window_cycles=%d", cycles)) cycles = RATE_PART;
    return cycles;
  endfunction

  // Count the beats of a window in parts of 20,000 cycles and print each
  // part's rates, so that a loss late in a long window shows
  task automatic measure_parts(input string name, input longint cycles, output longint in_beats,
                               output longint out_beats);
    longint in_start;
    longint out_start;
    longint done;
    int part;
    in_start = u_scoreboard.in_beats;
    out_start = u_scoreboard.out_beats;
    done = 0;
    part = 0;
    while (done < cycles) begin
      longint length;
      longint in_part;
      longint out_part;
      length = (cycles - done < RATE_PART) ? cycles - done : RATE_PART;
      in_part = u_scoreboard.in_beats;
      out_part = u_scoreboard.out_beats;
      tick(int'(length));
      part++;
      $display("%s: part %0d cycles %0d to %0d ingress %0.2f egress %0.2f", name, part, done, done + length,
               real'(u_scoreboard.in_beats - in_part) * 1000.0 / real'(length),
               real'(u_scoreboard.out_beats - out_part) * 1000.0 / real'(length));
      done += length;
    end
    in_beats = u_scoreboard.in_beats - in_start;
    out_beats = u_scoreboard.out_beats - out_start;
  endtask

  // Count the cycles of a window in which each dequeue and egress signal is
  // high, and show the first cycles in which no egress beat moved
  task automatic watch_window(input int cycles, output int offered);
    int deq_valid_count;
    int deq_ready_count;
    int read_count;
    int return_count;
    int out_valid_count;
    int out_ready_count;
    int missed;
    deq_valid_count = 0;
    deq_ready_count = 0;
    read_count = 0;
    return_count = 0;
    out_valid_count = 0;
    out_ready_count = 0;
    missed = 0;
    repeat (cycles) begin
      @(posedge core_clk);
      deq_valid_count += int'(deq_valid);
      deq_ready_count += int'(deq_ready);
      read_count += int'(mem_rd_valid);
      return_count += int'(mem_rvalid);
      out_valid_count += int'(out_tvalid);
      out_ready_count += int'(out_tready);
      if (!(out_tvalid && out_tready)) begin
        missed++;
        if (missed <= 4)
          note($sformatf("no egress beat: deq_valid %b, deq_ready %b, mem_rd_valid %b, mem_rvalid %b, out_tvalid %b, out_tready %b",
                         deq_valid, deq_ready, mem_rd_valid, mem_rvalid, out_tvalid, out_tready));
      end
    end
    offered = deq_valid_count;
    note($sformatf("cycles high of %0d: deq_valid %0d, deq_ready %0d, mem_rd_valid %0d, mem_rvalid %0d, out_tvalid %0d, out_tready %0d, %0d without an egress beat",
                   cycles, deq_valid_count, deq_ready_count, read_count, return_count, out_valid_count,
                   out_ready_count, missed));
  endtask

  task automatic check_counters();
    logic [31:0] value;
    logic [31:0] drop_queue;
    u_scoreboard.settle();
    reg_read(REG_RX, value);
    u_scoreboard.check_counter("RX", value, u_scoreboard.rx);
    reg_read(REG_ADMITTED, value);
    u_scoreboard.check_counter("ADMITTED", value, u_scoreboard.admitted);
    reg_read(REG_DROPLEN, value);
    u_scoreboard.check_counter("DROPLEN", value, u_scoreboard.drop_length);
    reg_read(REG_DROPQ, drop_queue);
    reg_read(REG_DROPBUF, value);
    u_scoreboard.check_drops(drop_queue, value);
    reg_read(REG_LENERR, value);
    u_scoreboard.check_counter("LENERR", value, u_scoreboard.length_error);
    reg_read(REG_FREECLR, value);
    u_scoreboard.check_counter("FREECLR", value, u_scoreboard.free_clear);
    reg_read(REG_TX, value);
    u_scoreboard.check_counter("TX", value, u_scoreboard.tx);
    note($sformatf("counters: RX %0d, ADMITTED %0d, DROPLEN %0d, DROPQ+DROPBUF %0d, LENERR %0d, FREECLR %0d, TX %0d",
                   u_scoreboard.rx, u_scoreboard.admitted, u_scoreboard.drop_length,
                   u_scoreboard.drop_queue + u_scoreboard.drop_buffer + u_scoreboard.drop_either,
                   u_scoreboard.length_error, u_scoreboard.free_clear, u_scoreboard.tx));
  endtask

  task automatic send_odd(input int queue, input int length, input int send_beats, input bit last_flag);
    send_t packet;
    packet.queue = queue;
    packet.length = length;
    packet.send_beats = send_beats;
    packet.last_flag = last_flag;
    packet.stall_after = -1;
    packet.stall_cycles = 0;
    packet.gap_before = 0;
    packet.beat_gap = 0;
    packet.later_user = -1;
    u_source.send(packet);
  endtask

  task automatic send_stalled(input int queue, input int length, input int stall_after, input int stall_cycles);
    send_t packet;
    packet.queue = queue;
    packet.length = length;
    packet.send_beats = beats_of(length);
    packet.last_flag = 1;
    packet.stall_after = stall_after;
    packet.stall_cycles = stall_cycles;
    packet.gap_before = 0;
    packet.beat_gap = 0;
    packet.later_user = -1;
    u_source.send(packet);
  endtask

  task automatic send_late_rest(input int queue, input int length, input int stall_after, input int stall_cycles,
                                input logic [19:0] later_user);
    send_t packet;
    packet.queue = queue;
    packet.length = length;
    packet.send_beats = beats_of(length);
    packet.last_flag = 1;
    packet.stall_after = stall_after;
    packet.stall_cycles = stall_cycles;
    packet.gap_before = 0;
    packet.beat_gap = 0;
    packet.later_user = int'(later_user);
    u_source.send(packet);
  endtask

  // Sustained rate, O1 drain and O5 limit writes
  task automatic test_workload();
    int in_mixed;
    int out_mixed;
    int in_fill;
    int unused;
    int out_drain;
    int written [8];
    int queues [8];
    int in_same;
    int out_same;
    int in_late_4;
    int out_late_4;
    int in_late_8;
    int out_late_8;
    longint first;
    longint base;
    longint drain;
    longint start;
    int held;
    int stock;
    int offered;

    start_up();
    prompt_traffic_manager(4, 1);

    // Store a stock of descriptors whose packets are all written before the
    // window opens, so that no dequeue in it waits on a packet still arriving
    note("stock of 400 mixed packets of 64, 576, 1,500 and 2,048 bytes over all 256 queues, all held");
    u_tm.hold_all = 1;
    for (int i = 0; i < 400; i++) u_source.send_packet(random_below(256), mixed_length());
    wait_quiet(20000, "stock");
    stock = u_tm.stored;

    // Offer the stock back to back while new mixed traffic arrives and is held
    u_tm.release_stock();
    note($sformatf("%0d stored descriptors offered back to back, 400 new mixed packets held as they arrive", stock));
    for (int i = 0; i < 400; i++) u_source.send_packet(random_below(256), mixed_length());
    tick(500);

    fork
      measure(2000, in_mixed, out_mixed);
      watch_window(2000, offered);
      begin
        tick(200);
        for (int i = 0; i < 8; i++) begin
          queues[i] = random_below(256);
          written[i] = DEFAULT_LIMIT + random_below(1000);
          limit_write(queues[i], written[i]);
        end
      end
    join
    if (!u_source.busy()) fail("bench: the traffic ended inside the measuring window");
    if (u_tm.stock_left() == 0) fail("bench: the stock of stored descriptors ran out inside the measuring window");
    if (offered < 2000) fail($sformatf("bench: the traffic manager offered a dequeue in only %0d of 2000 cycles", offered));
    note($sformatf("steady state: %0d ingress and %0d egress beats per 1,000 cycles, %0d stored descriptors left, 8 limit writes",
                   in_mixed, out_mixed, u_tm.stock_left()));
    u_tm.release_all();
    wait_quiet(40000, "mixed traffic");
    for (int i = 0; i < 8; i++)
      expect_read(limit_addr(queues[i]), 32'(limit_value[queues[i]]), $sformatf("LIMIT[%0d]", queues[i]));

    note($sformatf("drain pattern: %0d 64-byte packets round robin over 256 queues, all held",
                   DRAIN_PER_QUEUE * 256));
    u_tm.hold_all = 1;
    for (int i = 0; i < DRAIN_PER_QUEUE * 256; i++) u_source.send_packet(i % 256, 64);
    tick(1000);
    measure(2000, in_fill, unused);
    note($sformatf("drain fill: %0d ingress beats per 1,000 cycles", in_fill));
    wait_source(2 * DRAIN_PER_QUEUE * 256, "drain fill");
    while (u_tm.stored < DRAIN_PER_QUEUE * 256 && now() - u_scoreboard.last_activity < 1000) tick();

    note("queue 0 alone dequeued at one per cycle");
    u_tm.delay_max = 0;
    u_tm.only_queue = 0;
    u_tm.hold_all = 0;
    base = u_scoreboard.out_beats;
    drain = now();
    while (u_scoreboard.out_beats == base && now() - drain < 2000) tick();
    first = now();
    while (u_scoreboard.out_beats < base + DRAIN_PER_QUEUE && now() - drain < 20000) tick();
    out_drain = int'((u_scoreboard.out_beats - base) * 1000 / (now() - first + 1));
    note($sformatf("queue 0 drain: %0d beats in %0d cycles, %0d per 1,000 cycles",
                   u_scoreboard.out_beats - base, now() - first + 1, out_drain));
    if (u_scoreboard.out_beats - base < DRAIN_PER_QUEUE || out_drain < FULL_RATE)
      fail($sformatf("queue 0 drain: %0d of %0d beats at %0d per 1,000 cycles, expected %0d",
                     u_scoreboard.out_beats - base, DRAIN_PER_QUEUE, out_drain, FULL_RATE));

    note("remaining queues dequeued");
    u_tm.release_all();
    wait_quiet(200000, "drain");
    check_counters();

    // A block's four banks are one bank group (block bits 1:0 xor 5:4). Freed
    // blocks are reused at once, so the distance between reads and writes alone
    // does not put them in one group. The blocks of groups 1 to 3 among the lowest
    // 80 are filled and held, and so are pool 0's current and next blocks, so
    // that the 64-byte stream reuses blocks of group 0 alone and each of its four
    // banks takes a write and a read every four cycles.
    note("blocks of bank groups 1 to 3 filled and held, then a 64-byte stream with 512 descriptors held back");
    prompt_traffic_manager(0, 0);
    for (int q = 200; q < 205; q++) u_tm.hold_queue[q] = 1;
    for (int i = 0; i < 640; i++) u_source.send_packet(200 + i % 4, 320);
    wait_quiet(20000, "bank group fill");
    for (int q = 200; q < 204; q++) u_tm.release_group(q, 0);
    wait_quiet(20000, "bank group 0 freed");
    for (int i = 0; i < 128; i++) u_source.send_packet(204, 64);
    wait_quiet(20000, "pool 0 blocks held");
    held = u_tm.stored;
    u_tm.keep_back = held + 512;
    background_stop = 0;
    fork
      begin
        int queue;
        queue = 0;
        while (!background_stop) begin
          if (u_source.backlog() < 16)
            for (int i = 0; i < 16; i++) u_source.send_packet(queue++ % 192, 64);
          tick();
        end
      end
    join_none
    start = now();
    while (u_tm.stored < held + 512 && now() - start < 4000) tick();
    if (u_tm.stored < held + 512) fail($sformatf("bench: the traffic manager holds only %0d descriptors", u_tm.stored));
    tick(500);
    measure_shared(2000, in_same, out_same);
    note($sformatf("model's credit return, MEM_CREDITS 4: %0d ingress and %0d egress beats per 1,000 cycles",
                   in_same, out_same));
    if (in_same < 1000 || out_same < 1000)
      fail($sformatf("reads and writes on the same banks: %0d ingress and %0d egress beats per 1,000 cycles",
                     in_same, out_same));

    note("each credit returned 12 cycles after its command arrives");
    credits_write(8);
    u_memory.credit_delay = 12;
    tick(300);
    measure_shared(1000, in_late_8, out_late_8);
    note($sformatf("credit after 12 cycles, MEM_CREDITS 8: %0d ingress and %0d egress beats per 1,000 cycles",
                   in_late_8, out_late_8));
    credits_write(DEFAULT_CREDITS);
    tick(300);
    measure_shared(1000, in_late_4, out_late_4);
    note($sformatf("credit after 12 cycles, MEM_CREDITS 4: %0d ingress and %0d egress beats per 1,000 cycles",
                   in_late_4, out_late_4));
    u_memory.credit_delay = 0;

    background_stop = 1;
    u_tm.release_all();
    wait_quiet(40000, "shared banks");
    check_counters();

    // Give each phase's rate apart for the seed regression
    $display("rate: mixed ingress %0d egress %0d, drain ingress %0d egress %0d, same-bank ingress %0d egress %0d",
             in_mixed, out_mixed, in_fill, out_drain, in_same, out_same);
    $display("FIGURE ingress_beats_per_kcycle %0d", (in_mixed < in_fill) ? in_mixed : in_fill);
    $display("FIGURE egress_beats_per_kcycle %0d", (out_mixed < out_drain) ? out_mixed : out_drain);
    $display("FIGURE same_bank_ingress_beats_per_kcycle %0d", in_same);
    $display("FIGURE same_bank_egress_beats_per_kcycle %0d", out_same);
    $display("FIGURE same_bank_credit_after_12_credits_4_ingress_beats_per_kcycle %0d", in_late_4);
    $display("FIGURE same_bank_credit_after_12_credits_4_egress_beats_per_kcycle %0d", out_late_4);
    $display("FIGURE same_bank_credit_after_12_credits_8_ingress_beats_per_kcycle %0d", in_late_8);
    $display("FIGURE same_bank_credit_after_12_credits_8_egress_beats_per_kcycle %0d", out_late_8);
  endtask

  // Measure a window and check that most reads went to a bank that a write used just before
  task automatic measure_shared(input int cycles, output int ingress_rate, output int egress_rate);
    longint shared_start;
    longint reads_start;
    longint reads;
    int held_start;
    shared_start = u_memory.shared_reads;
    reads_start = u_memory.read_count;
    held_start = u_tm.stored;
    measure(cycles, ingress_rate, egress_rate);
    reads = u_memory.read_count - reads_start;
    note($sformatf("%0d of %0d reads went to a bank written in the 8 cycles before, descriptors held %0d then %0d",
                   u_memory.shared_reads - shared_start, reads, held_start, u_tm.stored));
    if (reads == 0 || 2 * (u_memory.shared_reads - shared_start) < reads)
      fail("bench: reads and writes did not share their banks");
  endtask

  // Descriptor latency on an idle slice
  task automatic test_latency();
    int lengths [$];
    lengths = '{64, 65, 127, 128, 129, 192, 193, 256, 257, 320, 512, 513, 576, 577, 640, 641,
                704, 1024, 1025, 1088, 1089, 1152, 1153, 1500, 1536, 1537, 2047, 2048};
    start_up();
    prompt_traffic_manager(0, 0);
    u_scoreboard.measure_latency = 1;
    note($sformatf("%0d packets, one at a time", lengths.size()));
    foreach (lengths[i]) begin
      u_source.send_packet(random_below(256), lengths[i]);
      wait_until_sent(i + 1, 2000, $sformatf("packet of %0d bytes", lengths[i]));
      tick(16);
    end
    wait_quiet(2000, "latency packets");
    check_counters();
    note($sformatf("worst descriptor latency %0d cycles over %0d packets",
                   u_scoreboard.worst_latency, u_scoreboard.latency_count));
    $display("FIGURE descriptor_latency_cycles %0d", u_scoreboard.worst_latency);
  endtask

  // Core reset alone in mid-traffic and mid-access (L4)
  task automatic test_core_reset();
    ahb_response_t response;
    logic [31:0] value;
    longint ready_cycle;

    start_up();
    prompt_traffic_manager(8, 1);
    timeout_write(500);
    credits_write(3);
    limit_write(9, 100);

    note("queue 3 filled to its limit and held");
    u_tm.hold_queue[3] = 1;
    for (int i = 0; i < 129; i++) u_source.send_packet(3, 2048);
    for (int i = 0; i < 300; i++) u_source.send_packet(10 + random_below(240), random_length(64, 2048));
    tick(6000);
    if (u_scoreboard.out_beats == 0 || !u_source.busy()) fail("bench: no traffic in flight at the reset");

    note("core reset during traffic and during a limit write");
    fork
      access(1, limit_addr(20), 3'd2, 32'd77, response);
      begin
        #(2.5 * FABRIC_PERIOD);
        assert_core_reset();
      end
    join
    if (response.aborted) fail("a limit write met by the core reset never ended");
    note($sformatf("limit write met by the reset ended with %s", response.error ? "ERROR" : "OKAY"));
    u_source.clear();
    tick(10);
    expect_error(0, REG_ID, 3'd2, '0, "read of ID during core reset");
    tick(20);

    reset_settings();
    u_source.send_packet(3, 2048);
    release_core_reset();
    tick(40);
    expect_error(0, REG_STATUS, 3'd2, '0, "read of STATUS during the initialization sweep");
    while (!in_tready && now() - u_scoreboard.release_cycle < 2000) tick();
    ready_cycle = now();
    note($sformatf("in_tready rose %0d cycles after the reset", ready_cycle - u_scoreboard.release_cycle));
    fork
      expect_read(REG_STATUS, 32'h1, "STATUS in the first cycle after the sweep");
      begin
        tick();
        if (u_scoreboard.rx != 1 || u_scoreboard.packets[u_scoreboard.packets.size() - 1].first_cycle != ready_cycle + 1)
          fail("the first ingress beat was not taken in the first cycle in_tready was high");
      end
    join

    expect_read(REG_TIMEOUT, DEFAULT_TIMEOUT, "TIMEOUT after core reset");
    expect_read(REG_CREDITS, DEFAULT_CREDITS, "CREDITS after core reset");
    expect_read(limit_addr(9), DEFAULT_LIMIT, "LIMIT[9] after core reset");
    expect_read(limit_addr(20), DEFAULT_LIMIT, "LIMIT[20] after core reset");
    expect_read(REG_DROPQ, 0, "DROPQ after core reset");

    // Queues whose limits were written before the reset must have the default again
    note("queues 9 and 20 take four 2,048-byte packets each");
    u_tm.hold_queue[9] = 1;
    u_tm.hold_queue[20] = 1;
    for (int i = 0; i < 4; i++) begin
      u_source.send_packet(9, 2048);
      u_source.send_packet(20, 2048);
    end

    note("queue 3 filled again: 128 packets fit its headroom, the next is dropped");
    for (int i = 0; i < 128; i++) u_source.send_packet(3, 2048);
    for (int i = 0; i < 300; i++) u_source.send_packet(10 + random_below(240), random_length(64, 2048));
    wait_source(30000, "traffic after reset");
    u_tm.hold_queue[3] = 0;
    u_tm.hold_queue[9] = 0;
    u_tm.hold_queue[20] = 0;
    wait_quiet(40000, "traffic after reset");
    check_counters();

    // The source is reset with core_rst_n and starts again on a first beat, so the
    // first packet after the sweep must be taken whole and not as the rest of the cut one
    prompt_traffic_manager(0, 0);
    note("core reset after 10 of 32 beats, in a pause of the source");
    send_stalled(60, 2048, 10, 150);
    u_source.send_packet(61, 2048);
    pulse_core_reset_after(10);
    wait_until_sent(1, 2000, "first packet after a reset in a paused packet");
    wait_quiet(2000, "first packet after a reset in a paused packet");
    check_counters();

    note("core reset while beat 11 of 32 is offered");
    u_source.send_packet(62, 2048);
    u_source.send_packet(63, 1500);
    pulse_core_reset_after(10);
    wait_until_sent(1, 2000, "first packet after a reset in a flowing packet");
    wait_quiet(2000, "first packet after a reset in a flowing packet");
    check_counters();
  endtask

  // Pulse the core reset for three cycles once the source has sent this many more beats
  task automatic pulse_core_reset_after(input int beats);
    longint start;
    start = u_source.beats_sent;
    while (u_source.beats_sent < start + beats) tick();
    assert_core_reset();
    tick(3);
    reset_settings();
    release_core_reset();
    wait_ready("a three-cycle core reset");
  endtask

  // Fabric reset alone in the middle of limit writes (L5)
  task automatic test_fabric_reset();
    ahb_response_t response;
    logic [31:0] value;

    start_up();
    prompt_traffic_manager(4, 1);
    u_source.gap_percent = 10;
    u_source.gap_max = 4;
    background_stop = 0;
    note("traffic to queues 100 to 199 throughout");
    fork
      while (!background_stop) begin
        if (u_source.backlog() < 3) u_source.send_packet(100 + random_below(100), random_length(64, 1500));
        tick();
      end
    join_none

    for (int k = 0; k < 10; k++) begin
      int queue;
      int new_value;
      queue = 10 + k;
      new_value = 20 + k;
      u_scoreboard.limit_low[queue] = new_value;
      u_scoreboard.limit_high[queue] = DEFAULT_LIMIT;
      fork
        access(1, limit_addr(queue), 3'd2, 32'(new_value), response);
        begin
          #(FABRIC_PERIOD * (0.6 + 1.1 * k));
          fabric_rst_n = 1'b0;
          #(FABRIC_PERIOD * 2.7);
          fabric_rst_n = 1'b1;
        end
      join

      // First access once the reset has passed its two-stage synchronizer
      @(posedge fabric_clk);
      @(posedge fabric_clk);
      reg_read(limit_addr(queue), value);
      if (value != DEFAULT_LIMIT && value != new_value)
        fail($sformatf("LIMIT[%0d] reads %0d after a write of %0d met a fabric reset", queue, value, new_value));
      note($sformatf("fabric reset %0d: the write was %0s, LIMIT[%0d] reads %0d", k,
                     response.aborted ? "cut off" : "answered", queue, value));
      limit_value[queue] = int'(value);
      u_scoreboard.limit_low[queue] = int'(value);
      u_scoreboard.limit_high[queue] = int'(value);
      expect_read(limit_addr(0), DEFAULT_LIMIT, "LIMIT[0]");
      expect_read(REG_TIMEOUT, DEFAULT_TIMEOUT, "TIMEOUT");

      // Headroom must follow the limit that reads back
      u_tm.hold_queue[queue] = 1;
      for (int i = 0; i < 40; i++) u_source.send_packet(queue, 64);
      tick(200);
    end

    // The master drives other writes through each reset, so that a slave that
    // loads address or data during the reset would hand the core a wrong write.
    // The resets start every 0.5 ns from the address phase of a limit write, so
    // one of them falls in the cycle after the request to the core rises.
    note("fabric resets with writes of zero, TIMEOUT, LIMIT[0] and LIMIT[31] on the bus");
    u_ahb.noise_addr = '{16'h0000, REG_TIMEOUT, limit_addr(31), limit_addr(0)};
    u_ahb.noise_data = '{32'h0, 32'h0, 32'h0000_0321, 32'h0000_0ABC};
    u_ahb.noise = 1;
    for (int k = 0; k < 20; k++) begin
      int queue;
      int new_value;
      int follow;
      queue = 40 + k;
      new_value = 100 + k;
      follow = 60 + k;
      fork
        access(1, limit_addr(queue), 3'd2, 32'(new_value), response);
        begin
          @(u_ahb.address_taken);
          #(0.25 + 0.5 * k);
          fabric_rst_n = 1'b0;
          #(FABRIC_PERIOD * 2.7);
          fabric_rst_n = 1'b1;
        end
      join

      // First access once the reset has passed its synchronizer, a write on every other reset
      @(posedge fabric_clk);
      @(posedge fabric_clk);
      if (k % 2 == 1) begin
        reg_write(limit_addr(follow), 32'(200 + k));
        expect_read(limit_addr(follow), 32'(200 + k), "limit written right after a fabric reset");
      end
      reg_read(limit_addr(queue), value);
      if (value != DEFAULT_LIMIT && value != new_value)
        fail($sformatf("LIMIT[%0d] reads %0d after a write of %0d met a fabric reset with other writes on the bus",
                       queue, value, new_value));
      note($sformatf("fabric reset %0.2f ns after the address phase: the write was %0s, LIMIT[%0d] reads %0d",
                     0.25 + 0.5 * k, response.aborted ? "cut off" : "answered", queue, value));
      limit_value[queue] = int'(value);
      expect_read(REG_TIMEOUT, DEFAULT_TIMEOUT, "TIMEOUT after a fabric reset with other writes");
      expect_read(REG_CREDITS, DEFAULT_CREDITS, "CREDITS after a fabric reset with other writes");
      expect_read(limit_addr(0), DEFAULT_LIMIT, "LIMIT[0] after a fabric reset with other writes");
      expect_read(limit_addr(31), DEFAULT_LIMIT, "LIMIT[31] after a fabric reset with other writes");
      expect_read(REG_ID, ID_VALUE, "ID after a fabric reset with other writes");
    end
    u_ahb.noise = 0;
    note($sformatf("%0d other transfers driven during the resets", u_ahb.noise_index));
    if (u_ahb.noise_index == 0) fail("bench: no other transfer was driven during a fabric reset");

    // Earlier resets must not have moved a limit that read back
    for (int q = 40; q < 60; q++)
      expect_read(limit_addr(q), 32'(limit_value[q]), $sformatf("LIMIT[%0d] at the end", q));
    for (int k = 1; k < 20; k += 2)
      expect_read(limit_addr(60 + k), 32'(200 + k), $sformatf("LIMIT[%0d] at the end", 60 + k));

    background_stop = 1;
    for (int q = 10; q < 20; q++) u_tm.hold_queue[q] = 0;
    wait_quiet(40000, "traffic");
    check_counters();
  endtask

  // Buffer full with egress held (L1)
  task automatic test_buffer_full();
    int rate;
    int unused;
    int capacity;
    int sent;
    logic [31:0] admitted_before;
    logic [31:0] admitted_after;
    longint start;
    longint fill_start;
    longint whole_before;
    int whole;

    start_up();
    prompt_traffic_manager(0, 0);

    // Blocks freed while their pool still allocates nearby are listed, fetched as
    // the next block and freed further there. A free lost on the way leaves a
    // block that never returns, which the fill below would miss.
    note("64-byte stream dequeued at a quarter of its rate four blocks behind, so blocks are fetched while still being freed");
    u_tm.keep_back = 256;
    for (int i = 0; i < 2000; i++) u_source.send_packet(16 + i % 64, 64);
    start = now();
    while (u_source.busy() && now() - start < 10000) begin
      u_tm.return_budget = 1;
      tick(4);
    end
    if (u_source.busy()) fail("64-byte reuse stream: the source still holds packets after 10,000 cycles");
    u_tm.return_budget = -1;
    u_tm.keep_back = 0;
    wait_quiet(10000, "64-byte reuse stream");
    note($sformatf("%0d frees landed in the block that its pool allocated from next", u_scoreboard.next_block_frees));

    note("320-byte stream dequeued four blocks behind in random queue order");
    u_tm.pick_random = 1;
    u_tm.keep_back = 32;
    for (int i = 0; i < 400; i++) u_source.send_packet(16 + i % 64, 320);
    wait_source(10000, "320-byte reuse stream");
    u_tm.keep_back = 0;
    wait_quiet(10000, "320-byte reuse stream");
    u_tm.pick_random = 0;
    if (u_scoreboard.next_block_frees == 0) fail("bench: no free landed in a prefetched next block");

    // Four frees to one block in a row merge into one bitmap write, which takes
    // the block from full straight back to free. Batches of 16 packets fit the
    // empty reorder buffer, so their reads and frees are not paced by egress.
    // The blocks fill the lowest state words, so a lost free or a word not
    // marked as holding a free block again shows in the fill below.
    note("128 packets of 2,048 bytes held, then dequeued 16 at a time, so each block's four segments are freed together");
    u_tm.hold_all = 1;
    for (int i = 0; i < 128; i++) u_source.send_packet(80 + i % 16, 2048);
    wait_quiet(10000, "2,048-byte stream held");
    sent = int'(u_scoreboard.tx);
    whole_before = u_scoreboard.whole_block_frees;
    u_tm.hold_all = 0;
    for (int batch = 1; batch <= 8; batch++) begin
      u_tm.return_budget = 16;
      wait_until_sent(sent + 16 * batch, 2000, $sformatf("batch %0d of 2,048-byte packets", batch));
    end
    u_tm.return_budget = -1;
    wait_quiet(10000, "2,048-byte stream");
    whole = int'(u_scoreboard.whole_block_frees - whole_before);
    note($sformatf("%0d of 64 blocks had all four segments freed within 4 cycles", whole));
    if (whole < 32) fail($sformatf("bench: only %0d blocks had their four segments freed together", whole));

    for (int q = 0; q < 16; q++) limit_write(q, 32'h7FFFF);
    u_tm.hold_all = 1;
    capacity = BUFFER_UNITS / 8;
    reg_read(REG_ADMITTED, admitted_before);
    start = now();
    fill_start = u_source.packets_sent;
    note($sformatf("%0d packets of 320 bytes into 16 queues with egress held", capacity + 400));
    for (int i = 0; i < capacity + 400; i++) u_source.send_packet(i % 16, 320);
    while (u_source.packets_sent - fill_start < capacity + 100 && now() - start < 2 * 5 * (capacity + 400)) tick();
    measure(1000, rate, unused);
    note($sformatf("buffer full: %0d ingress beats per 1,000 cycles, %0d packets still without a descriptor",
                   rate, u_scoreboard.awaiting.size()));
    if (rate < 990) fail($sformatf("in_tready fell for dropped packets: %0d beats in 1,000 cycles", rate));

    // With every block free but the other pools' current and next blocks, pool 2
    // has 4,090 blocks of eight segments
    wait_source(5000, "buffer fill");
    tick(50);
    reg_read(REG_ADMITTED, admitted_after);
    note($sformatf("the fill admitted %0d packets of 320 bytes", admitted_after - admitted_before));
    if (admitted_after - admitted_before != (4096 - 6) * 8)
      fail($sformatf("the fill admitted %0d packets of 320 bytes, the free buffer holds %0d",
                     admitted_after - admitted_before, (4096 - 6) * 8));

    note("mixed sizes at the full point");
    u_source.send_packet(100, 64);
    u_source.send_packet(101, 64);
    u_source.send_packet(102, 64);
    u_source.send_packet(103, 2048);
    u_source.send_packet(104, 128);
    u_source.send_packet(105, 1500);
    u_source.send_packet(106, 1024);
    u_source.send_packet(107, 192);
    wait_quiet(20000, "buffer fill");
    if (u_scoreboard.drop_buffer + u_scoreboard.drop_either == 0) fail("no packet was dropped for buffer space");

    note("1,024 oldest packets released");
    sent = int'(u_scoreboard.tx);
    u_tm.return_budget = 1024;
    u_tm.hold_all = 0;
    wait_until_sent(sent + 1024, 20000, "release");
    note("400 new packets must be admitted");
    for (int i = 0; i < 400; i++) u_source.send_packet(200, 320);
    wait_source(10000, "refill");
    tick(100);
    u_tm.return_budget = -1;
    u_tm.only_queue = 200;
    wait_until_sent(sent + 1024 + 400, 20000, "refill");
    wait_quiet(20000, "refill");
    check_counters();
  endtask

  // Length rules, early and late tlast, timeout (L2, L3)
  task automatic test_lengths();
    start_up();
    prompt_traffic_manager(2, 1);
    note("every beat count from 1 to 32");
    for (int beats = 1; beats <= 32; beats++) begin
      u_source.send_packet(random_below(256), 64 * beats);
      u_source.send_packet(random_below(256), random_length(shortest(beats), 64 * beats - 1));
    end
    wait_quiet(20000, "beat counts");

    // Two packets fit a limit of twice their units and the third is dropped,
    // which holds every row of the segmentation table to its units
    note("units of every beat count, through the headroom of queues 100 to 131");
    for (int beats = 1; beats <= 32; beats++) begin
      limit_write(99 + beats, 2 * packet_units(beats));
      u_tm.hold_queue[99 + beats] = 1;
      for (int i = 0; i < 3; i++) u_source.send_packet(99 + beats, random_length(shortest(beats), 64 * beats));
    end
    wait_quiet(20000, "units of every beat count");
    for (int q = 100; q < 132; q++) u_tm.hold_queue[q] = 0;
    wait_quiet(20000, "units of every beat count");

    note("lengths 0, 1, 63, 2,049, 2,050 and 4,095");
    send_odd(50, 0, 1, 1);
    send_odd(51, 1, 2, 1);
    send_odd(52, 63, 1, 1);
    send_odd(53, 2049, 33, 1);
    send_odd(54, 2050, 1, 1);
    send_odd(55, 4095, 64, 1);
    u_source.send_packet(56, 64);
    note("early tlast");
    send_odd(60, 1500, 10, 1);
    send_odd(61, 128, 1, 1);
    send_odd(62, 2048, 1, 1);
    send_odd(63, 576, 8, 1);
    note("late tlast");
    send_odd(70, 576, 14, 1);
    send_odd(71, 64, 3, 1);
    send_odd(72, 2048, 40, 1);
    u_source.send_packet(73, 1500);
    wait_quiet(20000, "length cases");

    note("stall past INGRESS_TIMEOUT 256, dequeued while it waits");
    send_stalled(40, 2048, 4, 400);
    u_source.send_packet(41, 256);
    wait_quiet(20000, "timeout case");

    // The rest of a timed-out packet must be discarded up to its tlast even when
    // each of its beats would be a good first beat for another queue
    note("rest of timed-out packets with the queue and length of a new packet on every beat");
    send_late_rest(46, 2048, 4, 400, {8'd47, 12'd64});
    u_source.send_packet(48, 256);
    send_late_rest(49, 1500, 7, 400, {8'd58, 12'd1088});
    u_source.send_packet(59, 64);
    wait_quiet(20000, "rest of timed-out packets");

    note("stall shorter than the timeout");
    send_stalled(42, 2048, 6, 200);
    wait_quiet(20000, "short stall");

    timeout_write(64);
    note("INGRESS_TIMEOUT 64: stalls of 120 and 40 cycles");
    send_stalled(43, 1500, 3, 120);
    send_stalled(44, 1500, 3, 40);
    wait_quiet(20000, "timeout 64");
    timeout_write(0);
    note("INGRESS_TIMEOUT 0: a stall of 600 cycles");
    send_stalled(45, 1500, 3, 600);
    wait_quiet(20000, "timeout off");
    timeout_write(DEFAULT_TIMEOUT);
    check_counters();
  endtask

  // Tag wrap with one descriptor held back, then a repeated descriptor (L3, L6)
  task automatic test_tag_wrap();
    logic [63:0] held;
    int held_id;
    int old_tag;
    longint sent;
    longint start;

    start_up();
    prompt_traffic_manager(6, 1);
    u_tm.hold_queue[250] = 1;
    note("620 packets pass one descriptor held back");
    for (int i = 0; i < 3; i++) u_source.send_packet(random_below(100), random_length(64, 512));
    u_source.send_packet(250, 1500);
    for (int i = 0; i < 620; i++) u_source.send_packet(random_below(100), random_length(64, 512));
    wait_until_sent(623, 60000, "packets behind the held descriptor");
    wait_quiet(20000, "packets behind the held descriptor");
    if (u_tm.held_count(250) != 1) fail("bench: the held descriptor is missing");

    note("held descriptor released");
    held_id = -1;
    for (int i = 0; i < u_scoreboard.packets.size(); i++)
      if (u_scoreboard.packets[i].queue == 250) held_id = i;
    held = u_scoreboard.packets[held_id].desc;
    u_tm.hold_queue[250] = 0;
    wait_quiet(20000, "held descriptor");
    expect_read(REG_FREECLR, 0, "FREECLR before the repeat");

    note("held descriptor returned a second time");
    u_scoreboard.expect_repeat(held);
    u_tm.inject_desc(held);
    wait_quiet(20000, "repeated descriptor");
    check_counters();

    // A dequeue waits only for its own packet's writes, so a descriptor held over
    // 256 admissions must not wait for a newer packet that has the same tag
    note("64-byte packet held while 255 pass, then a 2,048-byte packet with its tag and beats 200 cycles apart");
    prompt_traffic_manager(0, 0);
    u_tm.hold_queue[251] = 1;
    u_tm.hold_queue[252] = 1;
    u_tm.hold_queue[253] = 1;
    old_tag = u_scoreboard.tag_count % 256;
    sent = u_scoreboard.tx;
    u_source.send_packet(251, 64);
    for (int i = 0; i < 5; i++) u_source.send_packet(252, random_length(64, 512));
    for (int i = 0; i < 250; i++) u_source.send_packet(random_below(100), 64);
    send_spaced(253, 2048, 200);
    wait_until_sent(sent + 250, 3000, "packets between the held one and the slow one");
    start = now();
    while (u_tm.held_count(253) == 0 && now() - start < 1000) tick();
    if (u_tm.held_count(253) == 0) fail("bench: no descriptor for the slow packet");
    else if (u_tm.fifo_data[253][0][7:0] != 8'(old_tag))
      fail($sformatf("bench: the slow packet has tag %0d, not the held packet's %0d",
                     u_tm.fifo_data[253][0][7:0], old_tag));
    tick(400);

    note("held packets released while the slow packet's writes are pending");
    start = now();
    u_tm.hold_queue[251] = 0;
    u_tm.hold_queue[252] = 0;
    while (u_scoreboard.tx < sent + 256 && now() - start < 500) tick();
    note($sformatf("%0d of 6 held packets left in %0d cycles", u_scoreboard.tx - sent - 250, now() - start));
    if (u_scoreboard.tx < sent + 256)
      fail($sformatf("%0d of 6 held packets left in 500 cycles while a pending write shared the oldest one's tag",
                     u_scoreboard.tx - sent - 250));
    if (!u_source.busy()) fail("bench: the slow packet ended before the held packets were judged");

    // The rest of the slow packet may come at full rate once the held packets are judged
    note("slow packet finished at full rate and dequeued");
    u_source.current.beat_gap = 0;
    wait_source(10000, "slow packet");
    u_tm.hold_queue[253] = 0;
    wait_quiet(20000, "slow packet");
    check_counters();
  endtask

  task automatic send_spaced(input int queue, input int length, input int beat_gap);
    send_t packet;
    packet.queue = queue;
    packet.length = length;
    packet.send_beats = beats_of(length);
    packet.last_flag = 1;
    packet.stall_after = -1;
    packet.stall_cycles = 0;
    packet.gap_before = 0;
    packet.beat_gap = beat_gap;
    packet.later_user = -1;
    u_source.send(packet);
  endtask

  // Long back-pressure on egress and descriptors
  task automatic test_backpressure();
    start_up();
    prompt_traffic_manager(40, 1);
    u_tm.return_percent = 70;
    u_tm.ready_mode = READY_BURSTY;
    u_tm.ready_run_min = 20;
    u_tm.ready_run_max = 600;
    u_sink.ready_mode = READY_BURSTY;
    u_sink.ready_run_min = 20;
    u_sink.ready_run_max = 800;
    u_source.gap_percent = 15;
    u_source.gap_max = 6;
    note("900 packets under bursty egress and descriptor back-pressure");
    for (int i = 0; i < 900; i++) u_source.send_packet(random_below(256), random_length(64, 2048));
    wait_source(120000, "back-pressure traffic");
    u_sink.ready_mode = READY_RANDOM;
    u_sink.ready_percent = 50;
    u_tm.ready_mode = READY_RANDOM;
    u_tm.ready_percent = 30;
    note("300 packets under random back-pressure");
    for (int i = 0; i < 300; i++) u_source.send_packet(random_below(256), random_length(64, 2048));
    wait_quiet(120000, "back-pressure traffic");

    // Sixty-three 8-beat packets take 504 slots and single-beat packets the rest,
    // so that a reservation of the 513th slot would overwrite the oldest beat
    note("egress held until the reorder buffer is full");
    prompt_traffic_manager(0, 0);
    u_sink.ready_mode = READY_NEVER;
    for (int i = 0; i < 63; i++) u_source.send_packet(random_below(256), 512);
    for (int i = 0; i < 40; i++) u_source.send_packet(random_below(256), 64);
    tick(3000);
    u_sink.ready_mode = READY_ALWAYS;
    wait_quiet(20000, "reorder buffer full");
    check_counters();
  endtask

  // Register map, errors, pipelined transfers, limits and headroom
  task automatic test_ahb();
    ahb_request_t first;
    ahb_request_t second;
    ahb_response_t first_response;
    ahb_response_t second_response;
    logic [31:0] value;
    logic [31:0] previous;

    start_up();
    prompt_traffic_manager(0, 0);
    note("reset values");
    expect_read(REG_ID, ID_VALUE, "ID");
    expect_read(REG_STATUS, 32'h1, "STATUS");
    expect_read(REG_TIMEOUT, DEFAULT_TIMEOUT, "TIMEOUT");
    expect_read(REG_CREDITS, DEFAULT_CREDITS, "CREDITS");
    for (logic [15:0] addr = REG_RX; addr <= REG_TX; addr += 4)
      expect_read(addr, 0, $sformatf("counter at 0x%04h", addr));
    expect_read(limit_addr(0), DEFAULT_LIMIT, "LIMIT[0]");
    expect_read(limit_addr(1), DEFAULT_LIMIT, "LIMIT[1]");
    expect_read(limit_addr(128), DEFAULT_LIMIT, "LIMIT[128]");
    expect_read(limit_addr(255), DEFAULT_LIMIT, "LIMIT[255]");

    note("read-write registers and their unnamed bits");
    reg_write(REG_TIMEOUT, 32'hFFFF_0123);
    expect_read(REG_TIMEOUT, 32'h0123, "TIMEOUT");
    timeout_write(DEFAULT_TIMEOUT);
    u_memory.credit_limit = 15;
    reg_write(REG_CREDITS, 32'hFFFF_FFF6);
    expect_read(REG_CREDITS, 32'h6, "CREDITS");
    credits_value = 6;
    credits_write(DEFAULT_CREDITS);
    limit_write(5, 32'hFFFF_FFFF);
    expect_read(limit_addr(5), 32'h7FFFF, "LIMIT[5]");
    limit_write(5, DEFAULT_LIMIT);
    expect_read(limit_addr(5), DEFAULT_LIMIT, "LIMIT[5]");

    note("writes to read-only registers");
    for (logic [15:0] addr = REG_ID; addr <= REG_TX; addr += 4) begin
      if (addr == REG_TIMEOUT || addr == REG_CREDITS) continue;
      expect_error(1, addr, 3'd2, 32'h5A5A_5A5A, $sformatf("write to read-only 0x%04h", addr));
    end
    expect_read(REG_ID, ID_VALUE, "ID after a write");
    expect_read(REG_RX, 0, "RX after a write");

    note("bad sizes, misaligned and unmapped addresses");
    expect_error(0, REG_ID, 3'd0, '0, "byte read");
    expect_error(0, REG_ID, 3'd1, '0, "halfword read");
    expect_error(0, REG_ID, 3'd3, '0, "doubleword read");
    expect_error(1, REG_TIMEOUT, 3'd0, 32'h11, "byte write");
    expect_error(1, limit_addr(2), 3'd1, 32'h11, "halfword write");
    expect_error(0, 16'h0001, 3'd2, '0, "misaligned read");
    expect_error(0, 16'h0006, 3'd2, '0, "misaligned read");
    expect_error(1, 16'h100A, 3'd2, 32'h11, "misaligned write");
    expect_error(0, 16'h0030, 3'd2, '0, "read of unmapped 0x0030");
    expect_error(0, 16'h0FFC, 3'd2, '0, "read of unmapped 0x0FFC");
    expect_error(0, 16'h1400, 3'd2, '0, "read of unmapped 0x1400");
    expect_error(0, 16'h8000, 3'd2, '0, "read of unmapped 0x8000");
    expect_error(1, 16'h1400, 3'd2, 32'h11, "write to unmapped 0x1400");
    expect_read(REG_TIMEOUT, DEFAULT_TIMEOUT, "TIMEOUT after bad writes");
    expect_read(limit_addr(2), DEFAULT_LIMIT, "LIMIT[2] after a bad write");

    note("transfer to another slave and pipelined transfers");
    first = '{write: 1, addr: REG_TIMEOUT, size: 3'd2, wdata: 32'd999, select: 0};
    serve(first, first_response);
    expect_read(REG_TIMEOUT, DEFAULT_TIMEOUT, "TIMEOUT after a transfer to another slave");
    first = '{write: 1, addr: REG_TIMEOUT, size: 3'd2, wdata: 32'd300, select: 1};
    second = '{write: 0, addr: REG_TIMEOUT, size: 3'd2, wdata: 32'd0, select: 1};
    serve_pair(first, second, first_response, second_response);
    if (first_response.error || second_response.error || second_response.rdata != 300)
      fail($sformatf("pipelined write and read of TIMEOUT: %0b %0b, read %0d",
                     first_response.error, second_response.error, second_response.rdata));
    first = '{write: 0, addr: REG_ID, size: 3'd0, wdata: 32'd0, select: 1};
    second = '{write: 0, addr: REG_ID, size: 3'd2, wdata: 32'd0, select: 1};
    serve_pair(first, second, first_response, second_response);
    if (!first_response.error || second_response.error || second_response.rdata != ID_VALUE)
      fail("a bad-size read followed at once by a good read");
    timeout_write(DEFAULT_TIMEOUT);

    note("headroom follows limit writes on queue 7");
    u_tm.hold_queue[7] = 1;
    limit_write(7, 10);
    for (int i = 0; i < 12; i++) u_source.send_packet(7, 64);
    wait_quiet(2000, "limit 10");
    limit_write(7, 15);
    for (int i = 0; i < 6; i++) u_source.send_packet(7, 64);
    wait_quiet(2000, "limit 15");
    limit_write(7, 5);
    for (int i = 0; i < 3; i++) u_source.send_packet(7, 64);
    wait_quiet(2000, "limit 5");
    u_tm.return_budget = 11;
    u_tm.hold_queue[7] = 0;
    wait_until_sent(11, 2000, "11 of queue 7");
    wait_quiet(2000, "partial release");
    u_tm.hold_queue[7] = 1;
    u_tm.return_budget = -1;
    for (int i = 0; i < 2; i++) u_source.send_packet(7, 64);
    wait_quiet(2000, "headroom 1");
    limit_write(8, 31);
    u_source.send_packet(8, 2048);
    wait_quiet(2000, "limit 31");
    limit_write(8, 32);
    u_source.send_packet(8, 2048);
    wait_quiet(2000, "queue 8");
    u_tm.release_all();
    wait_quiet(4000, "headroom cases");
    limit_write(7, DEFAULT_LIMIT);
    limit_write(8, DEFAULT_LIMIT);
    check_counters();

    // Every queue is filled to a small limit and must drop the packet beyond it.
    // One packet per queue goes first and one more after the drop, so that each
    // queue's headroom is also read from its register and not passed on from the
    // packet before, and the rest follow back to back. The limits are odd because
    // a headroom bit that reads inverted can cancel out over one-unit packets
    // from an even limit.
    note("headroom of every queue, at limits of 1, 3, 5 and 7 units, with one packet per queue before and after");
    u_tm.hold_all = 1;
    for (int q = 0; q < 256; q++) limit_write(q, 1 + 2 * (q % 4));
    for (int q = 0; q < 256; q++) u_source.send_packet(q, 64);
    for (int q = 0; q < 256; q++)
      for (int i = 0; i < 1 + 2 * (q % 4); i++) u_source.send_packet(q, 64);
    for (int q = 0; q < 256; q++) u_source.send_packet(q, 64);
    wait_quiet(20000, "headroom of every queue");
    u_tm.release_all();
    wait_quiet(20000, "headroom of every queue");
    check_counters();

    note("core reset to restore the limits");
    assert_core_reset();
    tick(20);
    reset_settings();
    release_core_reset();
    wait_ready("core reset");

    note("accesses during traffic");
    prompt_traffic_manager(4, 1);
    for (int i = 0; i < 400; i++) u_source.send_packet(20 + random_below(200), random_length(64, 2048));
    previous = 0;
    for (int i = 0; i < 12; i++) begin
      reg_read(REG_RX, value);
      if (value < previous || longint'(value) > u_scoreboard.rx)
        fail($sformatf("RX read %0d during traffic, after %0d, with %0d first beats seen", value, previous, u_scoreboard.rx));
      previous = value;
      reg_read(REG_TX, value);
      if (longint'(value) > u_scoreboard.tx)
        fail($sformatf("TX read %0d during traffic, with %0d packets seen", value, u_scoreboard.tx));
      limit_write(230 + i, 100 + i);
      expect_read(limit_addr(230 + i), 100 + i, "LIMIT during traffic");
      credits_write(1 + i % 4);
      reg_write(REG_TIMEOUT, 32'(DEFAULT_TIMEOUT + i));
      tick(100);
    end
    credits_write(DEFAULT_CREDITS);
    reg_write(REG_TIMEOUT, DEFAULT_TIMEOUT);
    wait_quiet(40000, "traffic with accesses");
    check_counters();
  endtask

  // Lone packet (O4), then a free meeting a block fill in one bitmap word (O3)
  task automatic test_single();
    start_up();
    prompt_traffic_manager(0, 0);
    note("one 64-byte packet, then idle ingress");
    u_source.send_packet(17, 64);
    wait_until_sent(1, 1000, "lone 64-byte packet");
    tick(200);
    note("one 192-byte packet, then idle ingress");
    u_source.send_packet(18, 192);
    wait_until_sent(2, 1000, "lone 192-byte packet");
    tick(200);
    note("one 1,500-byte packet, then idle ingress");
    u_source.send_packet(19, 1500);
    wait_until_sent(3, 1000, "lone 1,500-byte packet");
    wait_quiet(1000, "lone packets");

    note("64-byte stream with dequeues 256 packets behind, so frees meet block fills");
    u_tm.keep_back = 256;
    for (int i = 0; i < 6000; i++) u_source.send_packet(i % 64, 64);
    for (int step = 0; step < 12; step++) begin
      tick(500);
      u_tm.keep_back = 250 + random_below(13);
    end
    wait_source(20000, "word stream");
    u_tm.keep_back = 0;
    wait_quiet(20000, "word stream");
    note($sformatf("%0d frees landed within 4 cycles of a block fill in the same bitmap word",
                   u_scoreboard.word_meetings));
    if (u_scoreboard.word_meetings == 0) fail("bench: no free met a block fill in one bitmap word");
    check_counters();
  endtask

  // Directed tests from the protocol models' counterexamples
  task automatic test_protocol();
    start_up();
    prompt_traffic_manager(0, 0);
    note("descriptors returned at once while the last beat is held back");
    send_stalled(30, 128, 1, 100);
    send_stalled(31, 576, 8, 100);
    send_stalled(32, 1088, 16, 60);
    send_stalled(33, 1500, 23, 100);
    send_stalled(34, 2048, 31, 100);
    wait_quiet(10000, "held-back last beats");

    note("bank 5 holds its credits for 1,500 cycles while 64-byte packets flow, MEM_CREDITS 2");
    credits_write(2);
    u_memory.hold_bank = 5;
    u_memory.hold_until = now() + 1500;
    for (int i = 0; i < 2500; i++) u_source.send_packet(random_below(256), 64);
    wait_source(20000, "bank 5 held");
    wait_quiet(20000, "bank 5 held");
    u_memory.hold_bank = -1;
    credits_write(DEFAULT_CREDITS);

    // A lower MEM_CREDITS applies at once, so a bank that still holds more
    // commands than the new value takes no command until its count is below it
    note("every bank holds its credits for 400 cycles under 64-byte packets, and MEM_CREDITS falls from 4 to 1 meanwhile");
    u_memory.hold_every = 1;
    u_memory.hold_until = now() + 400;
    for (int i = 0; i < 1200; i++) u_source.send_packet(random_below(256), 64);
    tick(200);
    credits_write(1);
    while (now() < u_memory.hold_until) tick();
    u_memory.hold_every = 0;
    wait_source(40000, "credits lowered");
    wait_quiet(40000, "credits lowered");
    credits_write(DEFAULT_CREDITS);

    note("read bursts returned out of command order");
    u_memory.any_order = 1;
    prompt_traffic_manager(4, 1);
    for (int i = 0; i < 600; i++) u_source.send_packet(random_below(256), random_length(64, 2048));
    wait_quiet(40000, "bursts out of order");
    note($sformatf("%0d bursts returned ahead of an older one", u_memory.reordered));
    if (u_memory.reordered == 0) fail("bench: no burst was returned out of command order");
    u_memory.any_order = 0;
    check_counters();
  endtask

  // Core reset between the phases of a test, so that each gives its own verdict
  task automatic reset_between(input string what);
    note($sformatf("core reset before %s", what));
    assert_core_reset();
    u_source.clear();
    tick(20);
    reset_settings();
    release_core_reset();
    wait_ready("core reset");
  endtask

  // Read bursts returned out of command order, each bank's in order, while
  // egress runs at full rate
  task automatic test_return_order();
    start_up();
    prompt_traffic_manager(0, 0);

    // Dequeue a stock of one-beat packets oldest first, so that the reads take
    // slots in order and the memory returns long runs of one slot parity
    note("240 64-byte packets held, then dequeued one a cycle while the memory returns runs of one slot parity");
    u_tm.hold_all = 1;
    for (int i = 0; i < 240; i++) u_source.send_packet(random_below(256), 64);
    wait_source(4000, "stock of 64-byte packets");
    wait_quiet(4000, "stock of 64-byte packets");
    u_memory.return_order = RETURN_PARITY;
    u_memory.longest_run = 0;
    u_tm.release_all();
    wait_quiet(20000, "parity runs");
    note($sformatf("%0d packets sent, longest run of one slot parity %0d bursts, %0d bursts returned ahead of an older one",
                   u_scoreboard.tx, u_memory.longest_run, u_memory.reordered));
    if (u_memory.longest_run < 16) fail("bench: the memory returned no run of 16 bursts of one slot parity");
    check_counters();

    reset_between("mixed traffic");
    note("mixed lengths on random queues, bursts of different banks returned in random order, read latency 1 to 100 cycles");
    u_memory.return_order = RETURN_BANK;
    u_memory.reordered = 0;
    u_memory.longest_run = 0;
    prompt_traffic_manager(4, 1);
    for (int i = 0; i < 1500; i++) u_source.send_packet(random_below(256), random_length(64, 2048));
    wait_source(60000, "mixed traffic");
    wait_quiet(40000, "mixed traffic");
    note($sformatf("%0d bursts returned ahead of an older one", u_memory.reordered));
    check_counters();

    reset_between("the 64-byte stream");
    note("64-byte packets on random queues, bursts of different banks returned in random order");
    u_memory.return_order = RETURN_BANK;
    u_memory.reordered = 0;
    u_memory.longest_run = 0;
    for (int i = 0; i < 4000; i++) u_source.send_packet(random_below(256), 64);
    wait_source(40000, "64-byte stream");
    wait_quiet(40000, "64-byte stream");
    note($sformatf("%0d bursts returned ahead of an older one, longest run of one slot parity %0d bursts",
                   u_memory.reordered, u_memory.longest_run));
    if (u_memory.reordered == 0) fail("bench: no burst was returned out of command order");
    u_memory.return_order = RETURN_COMMAND;
    check_counters();
  endtask

  // Half the returns follow the writes' bank group and half take the oldest
  // held packet, judged against full rate like the workload's mixed window
  task automatic test_half_follow();
    int credits;
    longint window;
    longint start;
    longint in_beats;
    longint out_beats;
    longint idle_start;
    int ingress_rate;
    int egress_rate;

    if (!$value$plusargs("mem_credits=%d", credits)) credits = DEFAULT_CREDITS;
    window = window_cycles();
    if (window <= 0) begin
      fail($sformatf("bench: a window of %0d cycles", window));
      window = RATE_PART;
    end

    start_up();
    prompt_traffic_manager(0, 0);
    if (credits != DEFAULT_CREDITS) credits_write(credits);
    u_memory.latency_spread = 17;
    u_tm.follow_writes = 1;
    u_tm.hold_first = 6000;
    u_tm.follow_delay_max = 47;
    u_tm.follow_percent = 50;
    note($sformatf("MEM_CREDITS %0d, read latency 24 to 40, 64-byte packets to queues 0 to 15 in turn, 6,000 descriptors held",
                   credits_value));
    note("then one return a cycle, the oldest held packet or, with even chance, the oldest of the writes' bank group after 0 to 47 cycles");

    background_stop = 0;
    fork
      begin
        int queue;
        queue = 0;
        while (!background_stop) begin
          if (u_source.backlog() < 16)
            for (int i = 0; i < 16; i++) u_source.send_packet(queue++ % 16, 64);
          tick();
        end
      end
    join_none

    // Measure the window from 3,000 cycles after the first return
    start = now();
    while (u_tm.follow_start < 0 && now() - start < 20000) tick();
    if (u_tm.follow_start < 0) fail("bench: the traffic manager never began to return packets");
    note($sformatf("%0d descriptors held, returns began, measuring %0d cycles", u_tm.stored, window));
    tick(3000);
    idle_start = u_tm.follow_idle;
    measure_parts("half-follow", window, in_beats, out_beats);
    ingress_rate = int'(in_beats * 1000 / window);
    egress_rate = int'(out_beats * 1000 / window);
    $display("half-follow: seed %0d credits %0d window %0d ingress %0.2f egress %0.2f beats per 1,000 cycles, %0d descriptors held, %0d cycles without a return",
             seed, credits_value, window, real'(in_beats) * 1000.0 / real'(window),
             real'(out_beats) * 1000.0 / real'(window), u_tm.stored, u_tm.follow_idle - idle_start);
    if (ingress_rate < FULL_RATE || egress_rate < FULL_RATE) begin
      $display("half-follow: below full rate of %0d beats per 1,000 cycles", FULL_RATE);
      fail($sformatf("half-follow rate: %0d ingress and %0d egress beats per 1,000 cycles", ingress_rate, egress_rate));
    end else begin
      $display("half-follow: full rate");
    end

    // Return the rest oldest first
    background_stop = 1;
    u_tm.follow_percent = 0;
    u_tm.hold_first = 0;
    wait_source(20000, "half-follow stream");
    wait_quiet(40000, "half-follow stream");
    u_tm.follow_writes = 0;
    check_counters();
  endtask

  task automatic finish_run();
    note($sformatf("%0d checks failed", total_errors()));
    if (total_errors() == 0) begin
      $display("BENCH PASS");
    end else begin
      foreach (failures[kind]) $display("failed %0d times: %s: %s", failures[kind], run_name, kind);
      u_scoreboard.report_failures();
      u_memory.report_failures();
      u_ahb.report_failures();
      $display("BENCH FAIL: %0d checks failed in %s", total_errors(), run_name);
      $error("%0d checks failed in %s", total_errors(), run_name);
    end
    $finish;
  endtask

  // Clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 1.176;
    core_clk = 1'b0;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    fabric_clk = 1'b0;
    #(0.337);
    forever #(FABRIC_PERIOD / 2.0) fabric_clk = ~fabric_clk;
  end

  // Watchdog
  initial begin
    watchdog_cycles = 0;
    wait (watchdog_cycles > 0);
    while (u_scoreboard.cycle < watchdog_cycles && total_errors() < 20000) @(posedge core_clk);
    if (total_errors() >= 20000) begin
      note("stopped after 20,000 failed checks");
      finish_run();
    end
    $display("BENCH FAIL: watchdog after %0d core cycles of %s", watchdog_cycles, test);
    $error("watchdog");
    $finish;
  end

  // Run each test in an initial block of its own, so that Verilator makes a
  // separate function of each. With all the tests in one block, one function
  // took 18 of the bench build's 19 minutes to compile.
  int running = -1;
  bit test_done = 1'b0;

  function automatic int test_number(input string name);
    case (name)
      "workload": return 0;
      "latency": return 1;
      "core_reset": return 2;
      "fabric_reset": return 3;
      "buffer_full": return 4;
      "lengths": return 5;
      "tag_wrap": return 6;
      "backpressure": return 7;
      "ahb": return 8;
      "single": return 9;
      "protocol": return 10;
      "return_order": return 11;
      "half_follow": return 12;
      default: return -1;
    endcase
  endfunction

  // Watchdog budget of each test in core cycles
  function automatic longint test_budget(input int number);
    case (number)
      0: return 400000;
      1: return 60000;
      2: return 120000;
      3: return 120000;
      4: return 400000;
      5: return 100000;
      6: return 120000;
      7: return 300000;
      8: return 150000;
      9: return 100000;
      10: return 100000;
      11: return 200000;
      12: return 80000 + window_cycles();
      default: return 0;
    endcase
  endfunction

  initial begin
    wait (running == 0);
    if (test == "workload") begin
      test_workload();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (running == 1);
    if (test == "latency") begin
      test_latency();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (running == 2);
    if (test == "core_reset") begin
      test_core_reset();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (running == 3);
    if (test == "fabric_reset") begin
      test_fabric_reset();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (running == 4);
    if (test == "buffer_full") begin
      test_buffer_full();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (running == 5);
    if (test == "lengths") begin
      test_lengths();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (running == 6);
    if (test == "tag_wrap") begin
      test_tag_wrap();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (running == 7);
    if (test == "backpressure") begin
      test_backpressure();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (running == 8);
    if (test == "ahb") begin
      test_ahb();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (running == 9);
    if (test == "single") begin
      test_single();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (running == 10);
    if (test == "protocol") begin
      test_protocol();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (running == 11);
    if (test == "return_order") begin
      test_return_order();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (running == 12);
    if (test == "half_follow") begin
      test_half_follow();
      test_done = 1'b1;
    end
  end

  // Tell the traffic manager the bank group of each write command
  always @(posedge core_clk) if (mem_wr_valid) u_tm.write_group = int'(mem_wr_bank[3:2]);

  // Start the tests that the plusargs name, in turn. A run can name several
  // tests joined by '+', because the sign-off takes at most twelve runs.
  string run_name;
  string run_tests [$];

  initial begin
    string name;
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    errors = 0;
    if (!$value$plusargs("test=%s", run_name)) run_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    #(0.01);
    rng = rng_seed(seed, 0);
    u_source.rng = rng_seed(seed, 1);
    u_tm.rng = rng_seed(seed, 2);
    u_memory.rng = rng_seed(seed, 3);
    u_sink.rng = rng_seed(seed, 4);
    u_ahb.rng = rng_seed(seed, 5);
    reset_settings();
    $display("%s: seed %0d, core clock %0.3f ns, fabric clock %0.3f ns", run_name, seed, core_period, FABRIC_PERIOD);

    // Split the run into its tests
    name = "";
    for (int i = 0; i <= run_name.len(); i++) begin
      if (i == run_name.len() || run_name[i] == "+") begin
        run_tests.push_back(name);
        name = "";
      end else begin
        name = {name, string'(run_name[i])};
      end
    end

    test = run_tests[0];
    foreach (run_tests[i]) begin
      if (test_number(run_tests[i]) < 0) begin
        fail($sformatf("no test named %s", run_tests[i]));
        finish_run();
      end
    end
    foreach (run_tests[i]) watchdog_cycles += test_budget(test_number(run_tests[i]));

    foreach (run_tests[i]) begin
      test = run_tests[i];
      if (run_tests.size() > 1) $display("%s: test %0d of %0d", test, i + 1, run_tests.size());
      test_done = 1'b0;
      running = test_number(test);
      wait (test_done);
      running = -1;
      tick(10);
    end
    finish_run();
  end

endmodule
