// Unknown outputs after reset

`timescale 1ns / 1ps

module xcheck_tb;

  localparam int RESET_CYCLES = 10;
  localparam int CHECK_CYCLES = 400;
  localparam int REPORT_EVERY = 100;

  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         fabric_clk = 1'b0;
  logic         fabric_rst_n = 1'b0;
  logic [511:0] in_tdata = '0;
  logic [63:0]  in_tkeep = '0;
  logic         in_tlast = 1'b0;
  logic [19:0]  in_tuser = '0;
  logic         in_tvalid = 1'b0;
  logic         in_tready;
  logic [511:0] out_tdata;
  logic [63:0]  out_tkeep;
  logic         out_tlast;
  logic [7:0]   out_tuser;
  logic         out_tvalid;
  logic         out_tready = 1'b1;
  logic [63:0]  deq_data = '0;
  logic         deq_valid = 1'b0;
  logic         deq_ready;
  logic [63:0]  desc_data;
  logic         desc_valid;
  logic         desc_ready = 1'b1;
  logic         mem_wr_valid;
  logic [3:0]   mem_wr_bank;
  logic [13:0]  mem_wr_addr;
  logic [3:0]   mem_wr_beats;
  logic         mem_rd_valid;
  logic [3:0]   mem_rd_bank;
  logic [13:0]  mem_rd_addr;
  logic [3:0]   mem_rd_beats;
  logic [8:0]   mem_rd_tag;
  logic [15:0]  mem_credit = '0;
  logic [511:0] mem_wdata;
  logic         mem_wvalid;
  logic         mem_wlast;
  logic [511:0] mem_rdata = '0;
  logic         mem_rvalid = 1'b0;
  logic         mem_rlast = 1'b0;
  logic [8:0]   mem_rtag = '0;
  logic         ahb_hsel = 1'b0;
  logic [15:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = 2'b00;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready = 1'b1;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  always #0.588 core_clk = ~core_clk;
  always #1.0 fabric_clk = ~fabric_clk;

  tomatillo_bm dut (.*);

  // Signals under watch, one entry each
  typedef enum int {
    IN_TREADY, OUT_TVALID, OUT_TLAST, DEQ_READY, DESC_VALID, MEM_WR_VALID,
    MEM_RD_VALID, MEM_WVALID, MEM_WLAST, AHB_HREADYOUT, AHB_HRESP,
    OUT_DATA, DESC_DATA, MEM_WR_COMMAND, MEM_RD_COMMAND, MEM_WDATA,
    WATCHED
  } watched_t;

  localparam int FIRST_DATA = OUT_DATA;

  string names [WATCHED] = '{
    "in_tready", "out_tvalid", "out_tlast", "deq_ready", "desc_valid", "mem_wr_valid",
    "mem_rd_valid", "mem_wvalid", "mem_wlast", "ahb_hreadyout", "ahb_hresp",
    "out_tdata/tkeep/tuser while out_tvalid", "desc_data while desc_valid",
    "mem_wr_bank/addr/beats while mem_wr_valid",
    "mem_rd_bank/addr/beats/tag while mem_rd_valid", "mem_wdata while mem_wvalid"
  };

  int unknown_cycles [WATCHED];
  int first_unknown [WATCHED];
  int valid_cycles [WATCHED];
  int core_cycle = -1;
  int fabric_cycle = -1;
  int in_ready_cycle = -1;
  int deq_ready_cycle = -1;
  bit checking = 1'b0;

  function automatic void note(watched_t which, logic unknown, int cycle);
    if (unknown) begin
      if (unknown_cycles[which] == 0) begin
        first_unknown[which] = cycle;
        $display("xcheck: %s unknown at cycle %0d after reset", names[which], cycle);
      end
      unknown_cycles[which]++;
    end
  endfunction

  function automatic void note_valid(watched_t which, logic valid, logic unknown, int cycle);
    if (valid === 1'b1) begin
      valid_cycles[which]++;
      note(which, unknown, cycle);
    end
  endfunction

  // Sample core outputs in mid-cycle
  always @(negedge core_clk) begin
    if (checking) begin
      core_cycle++;
      note(IN_TREADY, $isunknown(in_tready), core_cycle);
      note(OUT_TVALID, $isunknown(out_tvalid), core_cycle);
      note(OUT_TLAST, $isunknown(out_tlast), core_cycle);
      note(DEQ_READY, $isunknown(deq_ready), core_cycle);
      note(DESC_VALID, $isunknown(desc_valid), core_cycle);
      note(MEM_WR_VALID, $isunknown(mem_wr_valid), core_cycle);
      note(MEM_RD_VALID, $isunknown(mem_rd_valid), core_cycle);
      note(MEM_WVALID, $isunknown(mem_wvalid), core_cycle);
      note(MEM_WLAST, $isunknown(mem_wlast), core_cycle);
      note_valid(OUT_DATA, out_tvalid, $isunknown({out_tdata, out_tkeep, out_tuser}), core_cycle);
      note_valid(DESC_DATA, desc_valid, $isunknown(desc_data), core_cycle);
      note_valid(MEM_WR_COMMAND, mem_wr_valid, $isunknown({mem_wr_bank, mem_wr_addr, mem_wr_beats}), core_cycle);
      note_valid(MEM_RD_COMMAND, mem_rd_valid,
                 $isunknown({mem_rd_bank, mem_rd_addr, mem_rd_beats, mem_rd_tag}), core_cycle);
      note_valid(MEM_WDATA, mem_wvalid, $isunknown(mem_wdata), core_cycle);
      if (in_ready_cycle < 0 && in_tready === 1'b1) begin
        in_ready_cycle = core_cycle;
      end
      if (deq_ready_cycle < 0 && deq_ready === 1'b1) begin
        deq_ready_cycle = core_cycle;
      end
      if (core_cycle > 0 && core_cycle % REPORT_EVERY == 0) begin
        $display("xcheck: core cycle %0d", core_cycle);
      end
    end
  end

  // Sample fabric outputs in mid-cycle
  always @(negedge fabric_clk) begin
    if (checking) begin
      fabric_cycle++;
      note(AHB_HREADYOUT, $isunknown(ahb_hreadyout), fabric_cycle);
      note(AHB_HRESP, $isunknown(ahb_hresp), fabric_cycle);
    end
  end

  function automatic string pad(string text, int width);
    while (text.len() < width) begin
      text = {text, " "};
    end
    return text;
  endfunction

  int failures;

  initial begin
    $display("xcheck: both resets asserted from an unknown start, test_mode and scan_en low");
    repeat (RESET_CYCLES) @(posedge core_clk);
    @(negedge fabric_clk);
    fabric_rst_n = 1'b1;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    checking = 1'b1;
    $display("xcheck: resets released at %0t, checking %0d core cycles", $realtime, CHECK_CYCLES);
    wait (core_cycle == CHECK_CYCLES);
    checking = 1'b0;

    // Summary, controls first
    $display("xcheck: %s %8s %8s %8s", pad("signal", 48), "judged", "unknown", "first");
    for (int which = 0; which < WATCHED; which++) begin
      int judged;
      if (which < FIRST_DATA) begin
        judged = (which >= AHB_HREADYOUT) ? fabric_cycle + 1 : core_cycle + 1;
      end else begin
        judged = valid_cycles[which];
      end
      if (which == FIRST_DATA) begin
        $display("xcheck: data while its valid is high");
      end
      $display("xcheck: %s %8d %8d %8s", pad(names[which], 48), judged, unknown_cycles[which],
               unknown_cycles[which] ? $sformatf("%0d", first_unknown[which]) : "-");
      if (unknown_cycles[which] != 0) begin
        failures++;
      end
    end
    $display("xcheck: ahb_hrdata is not judged, because no read is made on the idle bus");
    $display("xcheck: in_tready rose at core cycle %0d, deq_ready at %0d", in_ready_cycle, deq_ready_cycle);

    // The window must reach past the initialization sweep
    if (in_ready_cycle < 0 || deq_ready_cycle < 0) begin
      $display("xcheck: the ports did not open within %0d cycles, so the sweep was not covered", CHECK_CYCLES);
      failures++;
    end

    if (failures != 0) begin
      $error("XCHECK FAIL: %0d signal groups went unknown or the sweep did not end", failures);
    end else begin
      $display("XCHECK PASS");
    end
    $finish;
  end

endmodule
