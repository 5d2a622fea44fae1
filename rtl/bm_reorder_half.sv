// Reorder buffer half

module bm_reorder_half (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // Returned beat for this half
  input  logic         beat_valid,
  input  logic [7:0]   beat_address,
  input  logic [511:0] beat_data,

  // Egress side
  input  logic         read,
  output logic         ready,

  // SRAM port
  output logic         sram_ce,
  output logic         sram_we,
  output logic [7:0]   sram_addr,
  output logic [511:0] sram_wdata
);

  logic [3:0][511:0] buffer_data;
  logic [3:0][7:0]   buffer_address;
  logic [1:0]        buffer_head;
  logic [1:0]        buffer_tail;
  logic [2:0]        buffer_count;
  logic              buffer_any;
  logic              buffer_push;
  logic              buffer_pop;

  logic              write_pending;
  logic              write;
  logic [7:0]        write_address;
  logic [511:0]      write_data;

  logic [7:0]        read_pointer;
  logic [255:0]      filled;

  // Choose the write, oldest buffered beat first
  assign buffer_any    = (buffer_count != 3'd0);
  assign write_pending = buffer_any | beat_valid;
  assign write         = write_pending & ~read;
  assign write_address = buffer_any ? buffer_address[buffer_head] : beat_address;
  assign write_data    = buffer_any ? buffer_data[buffer_head] : beat_data;

  // Buffer a beat that meets a read or waits behind older ones
  assign buffer_push = beat_valid & (read | buffer_any);
  assign buffer_pop  = write & buffer_any;

  // Drive the SRAM
  assign sram_ce    = read | write_pending;
  assign sram_we    = ~read;
  assign sram_addr  = read ? read_pointer : write_address;
  assign sram_wdata = write_data;

  // Store buffer entries
  for (genvar entry = 0; entry < 4; entry++) begin : g_entry
    logic         entry_clk;
    logic [511:0] entry_data;
    logic [7:0]   entry_address;

    bm_clock_gate u_gate (
      .clk         (clk),
      .enable      ((buffer_push & (buffer_tail == entry)) | rst),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data    <= beat_data;
      entry_address <= beat_address;
    end

    assign buffer_data[entry]    = entry_data;
    assign buffer_address[entry] = entry_address;
  end

  // Move buffer pointers
  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_head  <= 2'd0;
      buffer_tail  <= 2'd0;
      buffer_count <= 3'd0;
    end else begin
      if (buffer_pop)
        buffer_head <= buffer_head + 2'd1;
      if (buffer_push)
        buffer_tail <= buffer_tail + 2'd1;
      buffer_count <= buffer_count + {2'd0, buffer_push} - {2'd0, buffer_pop};
    end
  end

  // Mark slots written and read
  always_ff @(posedge clk) begin
    if (rst) begin
      filled <= '0;
    end else begin
      if (write)
        filled[write_address] <= 1'b1;
      if (read)
        filled[read_pointer] <= 1'b0;
    end
  end

  // Advance the read pointer
  always_ff @(posedge clk) begin
    if (rst)
      read_pointer <= 8'd0;
    else if (read)
      read_pointer <= read_pointer + 8'd1;
  end

  // Look up the next slot, including this cycle's write
  // A read moves the pointer, so the flag is cleared for one cycle. Egress
  // reads the other half in that cycle, so no read is lost.
  always_ff @(posedge clk) begin
    if (rst)
      ready <= 1'b0;
    else
      ready <= ~read & (filled[read_pointer] | (write_pending & (write_address == read_pointer)));
  end

endmodule
