// Read command FIFO

module bm_read_fifo (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        push,
  input  logic [32:0] push_cmd,
  output logic        head_valid,
  output logic [32:0] head_cmd,
  input  logic        pop
);

  localparam int OUT_DEPTH = 4;

  // Holding register, SRAM pointers and output queue
  logic        hold_valid;
  logic [32:0] hold_cmd;
  logic [7:0]  write_ptr;
  logic [7:0]  read_ptr;
  logic [8:0]  words;
  logic        read_pending;
  logic [2:0]  out_count;
  logic [32:0] out_cmd [OUT_DEPTH];

  // Move a lone command straight to the output once the SRAM is empty
  logic [2:0] out_kept;
  logic       bypass;
  logic       sram_write;
  logic       sram_read;

  assign out_kept = out_count - 3'(pop);
  assign bypass = hold_valid && words == 9'd0 && !read_pending
               && out_kept < 3'(OUT_DEPTH);

  // Write a pair when the second command arrives, read on other cycles
  // Reads wait for room for both commands of the word, counting the word
  // still on its way from the SRAM.
  assign sram_write = hold_valid && push && !bypass;
  assign sram_read = !sram_write && words != 9'd0
                  && 4'(out_kept) + (read_pending ? 4'd2 : 4'd0) <= 4'(OUT_DEPTH - 2);

  // Command SRAMs, older command in u_sram0
  logic        sram_enable;
  logic [7:0]  sram_addr;
  logic [33:0] read_low;
  logic [33:0] read_high;

  assign sram_enable = sram_write || sram_read;
  assign sram_addr = sram_write ? write_ptr : read_ptr;

  bm_sram_command u_sram0 (
    .clk   (clk),
    .ce    (sram_enable),
    .we    (sram_write),
    .addr  (sram_addr),
    .wdata ({1'b0, hold_cmd}),
    .rdata (read_low)
  );

  bm_sram_command u_sram1 (
    .clk   (clk),
    .ce    (sram_enable),
    .we    (sram_write),
    .addr  (sram_addr),
    .wdata ({1'b0, push_cmd}),
    .rdata (read_high)
  );

  // Update the holding register
  logic hold_load;
  logic hold_clk;

  assign hold_load = push && (!hold_valid || bypass);

  bm_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (hold_load || rst),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk)
    hold_cmd <= push_cmd;

  // Advance the pointers
  // The reorder reservation bounds the commands in flight to its 512
  // slots, so the SRAM never overflows and there is no full flag.
  always_ff @(posedge clk) begin
    if (rst) begin
      hold_valid <= 1'b0;
      write_ptr <= '0;
      read_ptr <= '0;
      words <= '0;
      read_pending <= 1'b0;
    end else begin
      hold_valid <= hold_load || (hold_valid && !bypass && !sram_write);
      write_ptr <= write_ptr + 8'(sram_write);
      read_ptr <= read_ptr + 8'(sram_read);
      words <= words + 9'(sram_write) - 9'(sram_read);
      read_pending <= sram_read;
    end
  end

  // Fill the output queue behind the commands that stay
  logic [OUT_DEPTH-1:0] out_load;
  logic [32:0]          out_next [OUT_DEPTH];

  always_comb begin
    for (int index = 0; index < OUT_DEPTH; index++) begin
      out_load[index] = 1'b0;
      out_next[index] = read_pending ? read_low[32:0] : hold_cmd;
      if (3'(index) < out_kept) begin
        out_load[index] = pop;
        if (index + 1 < OUT_DEPTH)
          out_next[index] = out_cmd[index + 1];
      end else if (3'(index) == out_kept) begin
        out_load[index] = read_pending || bypass;
      end else if (3'(index) == out_kept + 3'd1) begin
        out_load[index] = read_pending;
        out_next[index] = read_high[32:0];
      end
    end
  end

  for (genvar index = 0; index < OUT_DEPTH; index++) begin : g_out
    logic        out_clk;
    logic [32:0] stored;

    bm_clock_gate u_gate (
      .clk         (clk),
      .enable      (out_load[index] || rst),
      .test_enable (scan_en),
      .gated_clk   (out_clk)
    );

    always_ff @(posedge out_clk)
      stored <= out_next[index];

    assign out_cmd[index] = stored;
  end

  always_ff @(posedge clk) begin
    if (rst)
      out_count <= '0;
    else
      out_count <= out_kept + (read_pending ? 3'd2 : 3'd0) + 3'(bypass);
  end

  assign head_valid = out_count != 3'd0;
  assign head_cmd = out_cmd[0];

endmodule
