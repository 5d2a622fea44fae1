// Scan shift through every chain

`timescale 1ns / 1ps

module scan_shift_tb;

  `include "chains.svh"

  // Bits that leave each chain and are compared
  localparam int CHECKED = 128;
  localparam int REPORT_EVERY = 1000;

  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b1;
  logic         fabric_clk = 1'b0;
  logic         fabric_rst_n = 1'b1;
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
  logic         out_tready = 1'b0;
  logic [63:0]  deq_data = '0;
  logic         deq_valid = 1'b0;
  logic         deq_ready;
  logic [63:0]  desc_data;
  logic         desc_valid;
  logic         desc_ready = 1'b0;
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
  logic         scan_en = 1'b1;
  logic         test_mode = 1'b1;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  tomatillo_bm dut (.*);

  // Shift clocks at 100 MHz, the fabric clock a quarter period behind
  initial begin
    #2.5;
    forever #5.0 fabric_clk = ~fabric_clk;
  end

  always #5.0 core_clk = ~core_clk;

  bit pattern [CHAINS][$];
  int matched [CHAINS];
  int mismatched [CHAINS];
  int first_known [CHAINS];

  // Shift the chains of one clock, comparing each bit that comes out
  task automatic shift(input bit fabric);
    int shifts = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (ON_FABRIC[chain] == fabric && LENGTH[chain] + CHECKED > shifts) begin
        shifts = LENGTH[chain] + CHECKED;
      end
    end

    for (int count = 1; count <= shifts; count++) begin
      if (fabric) begin
        @(negedge fabric_clk);
      end else begin
        @(negedge core_clk);
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (ON_FABRIC[chain] != fabric) begin
          continue;
        end

        // Compare what has passed the whole chain
        if (first_known[chain] < 0 && !$isunknown(scan_out[chain])) begin
          first_known[chain] = count;
        end
        if (count >= LENGTH[chain] && count < LENGTH[chain] + CHECKED) begin
          logic expected;
          expected = pattern[chain][count - LENGTH[chain]] ^ INVERT[chain];
          if (scan_out[chain] === expected) begin
            matched[chain]++;
          end else begin
            mismatched[chain]++;
            if (mismatched[chain] <= 3) begin
              $display("scan_shift: chain %0d shift %0d: scan_out %b, expected %b",
                       chain, count, scan_out[chain], expected);
            end
          end
        end

        // Next bit in
        scan_in[chain] = (count < pattern[chain].size()) ? pattern[chain][count] : 1'b0;
      end
      if (count % REPORT_EVERY == 0) begin
        $display("scan_shift: %s, %0d of %0d shifts", fabric ? "fabric_clk" : "core_clk", count, shifts);
      end
    end
  endtask

  function automatic string pad(string text, int width);
    while (text.len() < width) begin
      text = {text, " "};
    end
    return text;
  endfunction

  int failures;

  initial begin
    $display("scan_shift: test_mode and scan_en high, %0d chains, %0d bits compared on each", CHAINS, CHECKED);
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int bit_index = 0; bit_index < LENGTH[chain] + CHECKED; bit_index++) begin
        pattern[chain].push_back(1'($urandom));
      end
      scan_in[chain] = pattern[chain][0];
      first_known[chain] = -1;
    end

    fork
      shift(1'b0);
      shift(1'b1);
    join

    // Summary by chain
    $display("scan_shift: %5s %s %7s %9s %8s %9s %11s", "chain", pad("clock", 11), "length", "polarity",
             "matched", "wrong", "first known");
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan_shift: %5d %s %7d %9s %8d %9d %11d", chain, pad(ON_FABRIC[chain] ? "fabric_clk" : "core_clk", 11),
               LENGTH[chain], INVERT[chain] ? "inverted" : "same", matched[chain], mismatched[chain],
               first_known[chain]);
      if (mismatched[chain] != 0 || matched[chain] != CHECKED) begin
        failures++;
      end

      // From an unknown start nothing known can come out before the pattern
      if (first_known[chain] >= 0 && first_known[chain] < LENGTH[chain]) begin
        $display("scan_shift: chain %0d gave a known bit after %0d shifts, before its pattern arrived",
                 chain, first_known[chain]);
        failures++;
      end
    end

    if (failures != 0) begin
      $error("SCAN SHIFT FAIL: %0d chains did not return their pattern", failures);
    end else begin
      $display("SCAN SHIFT PASS");
    end
    $finish;
  end

endmodule
