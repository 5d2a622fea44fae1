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
  logic [3:0]        buffer_valid;
  logic [3:0]        buffer_wanted;
  logic [3:0]        buffer_first;
  logic [3:0]        buffer_free;
  logic [3:0]        buffer_take;
  logic [3:0]        select_entry;
  logic [3:0]        buffer_load;
  logic [3:0]        buffer_valid_next;
  logic              buffer_room;
  logic              buffer_any;
  logic              buffer_push;

  logic              beat_wanted;
  logic              wanted;
  logic              write_pending;
  logic              write;
  logic              write_beat;
  logic              select_beat;
  logic [7:0]        write_address;
  logic [511:0]      write_data;

  logic [7:0]        read_pointer;
  logic [255:0]      filled;

  // Find the wanted slot among the buffered and incoming beats
  for (genvar entry = 0; entry < 4; entry++) begin : g_match
    assign buffer_wanted[entry] = buffer_valid[entry] & (buffer_address[entry] == read_pointer);
  end

  assign beat_wanted = beat_valid & (beat_address == read_pointer);
  assign wanted      = beat_wanted | (buffer_wanted != 4'd0);

  // Choose the write: the wanted slot first, then the lowest buffered entry,
  // then the incoming beat
  // The wanted slot is written ahead of older beats so that egress can read
  // it on the half's next turn.
  // The selection does not wait for the read, which only decides whether
  // the write takes place.
  assign buffer_first  = buffer_valid & (~buffer_valid + 4'd1);
  assign buffer_any    = (buffer_valid != 4'd0);
  assign select_beat   = beat_wanted | ~buffer_any;
  assign select_entry  = select_beat ? 4'd0 : (wanted ? buffer_wanted : buffer_first);
  assign write_pending = buffer_any | beat_valid;
  assign write         = write_pending & ~read;
  assign write_beat    = write & select_beat;
  assign buffer_take   = {4{write}} & select_entry;

  always_comb begin
    write_address = '0;
    write_data    = '0;
    if (select_beat) begin
      write_address = beat_address;
      write_data    = beat_data;
    end
    for (int entry = 0; entry < 4; entry++) begin
      if (select_entry[entry]) begin
        write_address = write_address | buffer_address[entry];
        write_data    = write_data | buffer_data[entry];
      end
    end
  end

  // Buffer an incoming beat that is not written this cycle
  // It takes the lowest entry that is free or written this cycle.
  assign buffer_push = beat_valid & ~write_beat;

  assign buffer_free = ~buffer_valid | buffer_take;
  assign buffer_load = buffer_free & (~buffer_free + 4'd1);

  assign buffer_valid_next = (buffer_valid & ~buffer_take) | ({4{buffer_push}} & buffer_load);
  assign buffer_room       = (buffer_valid_next != 4'b1111);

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
      .enable      ((buffer_push & buffer_load[entry]) | rst),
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

  // Mark buffer entries taken and freed
  always_ff @(posedge clk) begin
    if (rst)
      buffer_valid <= 4'd0;
    else
      buffer_valid <= buffer_valid_next;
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
  // The flag is also held low while all four buffer entries are taken. A
  // read would block the write, and a beat arriving beside it would find no
  // entry, because the memory's returns cannot be held back.
  always_ff @(posedge clk) begin
    if (rst)
      ready <= 1'b0;
    else
      ready <= ~read & buffer_room & (filled[read_pointer] | wanted);
  end

endmodule
