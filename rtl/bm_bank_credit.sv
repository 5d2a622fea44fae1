// Bank credit counters

module bm_bank_credit (
  input  logic        clk,
  input  logic        rst,
  input  logic [3:0]  cfg_credits,
  input  logic [15:0] mem_credit,
  input  logic [15:0] claim_hot,
  output logic        claim_grant,
  input  logic [15:0] read_bank,
  output logic [15:0] read_ok_fresh,
  output logic [15:0] read_ok_repeat
);

  logic [15:0] credit_return;
  logic [15:0] writable;
  logic [15:0] write_taken;
  logic [15:0] within_limit;
  logic [15:0] one_free;
  logic [15:0] two_free;
  logic [3:0]  outstanding [16];

  // Register the returned credits at the port
  always_ff @(posedge clk) begin
    if (rst)
      credit_return <= '0;
    else
      credit_return <= mem_credit;
  end

  // Grant the write ahead of reads
  // A credit returned in this cycle is not yet in the flags, so it moves
  // each test down by one flag.
  for (genvar bank = 0; bank < 16; bank++) begin : g_eligible
    always_comb begin
      if (credit_return[bank])
        writable[bank] = read_bank[bank] ? one_free[bank] : within_limit[bank];
      else
        writable[bank] = read_bank[bank] ? two_free[bank] : one_free[bank];
    end

    // Reserve the claimed bank's credit against reads
    always_comb begin
      if (credit_return[bank]) begin
        read_ok_fresh[bank] = claim_hot[bank] ? one_free[bank] : within_limit[bank];
        read_ok_repeat[bank] = claim_hot[bank] ? two_free[bank] : one_free[bank];
      end else begin
        read_ok_fresh[bank] = claim_hot[bank] ? two_free[bank] : one_free[bank];
        read_ok_repeat[bank] = !claim_hot[bank] && two_free[bank];
      end
    end
  end

  assign write_taken = claim_hot & writable;
  assign claim_grant = |write_taken;

  // Count commands per bank and flag the free credits
  // The flags leave out the read picked in the cycle before, which the
  // scheduler adds back through read_ok_repeat.
  for (genvar bank = 0; bank < 16; bank++) begin : g_bank
    logic [4:0] count_next;

    assign count_next = 5'(outstanding[bank])
                      + 5'(read_bank[bank])
                      + 5'(write_taken[bank])
                      - 5'(credit_return[bank]);

    always_ff @(posedge clk) begin
      if (rst) begin
        outstanding[bank] <= '0;
        within_limit[bank] <= 1'b1;
        one_free[bank] <= cfg_credits >= 4'd1;
        two_free[bank] <= cfg_credits >= 4'd2;
      end else begin
        outstanding[bank] <= count_next[3:0];
        within_limit[bank] <= count_next <= 5'(cfg_credits);
        one_free[bank] <= count_next < 5'(cfg_credits);
        two_free[bank] <= count_next + 5'd1 < 5'(cfg_credits);
      end
    end
  end

endmodule
