// AHB-Lite configuration slave

module bm_ahb_slave (
  input  logic        clk,
  input  logic        rst,

  // AHB-Lite
  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,

  // Request to the core
  output logic        xfer_req,
  output logic        xfer_write,
  output logic [15:0] xfer_addr,
  output logic [31:0] xfer_wdata,
  input  logic        xfer_ack,
  input  logic        xfer_error,
  input  logic [31:0] xfer_rdata,
  input  logic        core_ready
);

  // Synchronize the core's handshake
  // These two synchronizers take no reset, so that right after a fabric reset
  // they show the core's ready flag and any acknowledge that an interrupted
  // access has left high.
  logic ack_sync;
  logic ready_sync;

  bm_sync u_ack_sync (
    .clk (clk),
    .rst (1'b0),
    .d   (xfer_ack),
    .q   (ack_sync)
  );

  bm_sync u_ready_sync (
    .clk (clk),
    .rst (1'b0),
    .d   (core_ready),
    .q   (ready_sync)
  );

  // Access states, one flop each
  logic idle;
  logic start;
  logic waiting;
  logic error_cycle;
  logic response_error;

  assign ahb_hreadyout = idle;
  assign ahb_hresp     = response_error;
  assign xfer_req      = waiting;

  // Decode the address phase
  // A transfer during a fabric reset is ignored, so that the address register
  // holds while the core may still take the interrupted request.
  logic address_phase;
  logic register_hit;
  logic limit_hit;
  logic writable;
  logic access_error;

  assign address_phase = idle & ~rst & ahb_hsel & ahb_htrans[1] & ahb_hready;
  assign register_hit  = (ahb_haddr[15:6] == 10'd0) & (ahb_haddr[5:2] <= 4'd11);
  assign limit_hit     = (ahb_haddr[15:10] == 6'b000100);
  assign writable      = limit_hit | (register_hit & (ahb_haddr[5:3] == 3'b001));
  assign access_error  = (ahb_hsize != 3'b010)
                       | (ahb_haddr[1:0] != 2'b00)
                       | ~(register_hit | limit_hit)
                       | (ahb_hwrite & ~writable);

  // Count an acknowledge only after it was seen low during the request
  // After a fabric reset, the core can still raise a short acknowledge for the
  // interrupted request, and this keeps it from ending the next one.
  logic ack_low_seen;
  logic acknowledged;

  assign acknowledged = waiting & ack_sync & ack_low_seen;

  // Step through the access
  logic idle_next;
  logic start_next;
  logic waiting_next;
  logic error_next;

  assign idle_next    = (idle & ~address_phase)
                      | (acknowledged & ~xfer_error)
                      | error_cycle;
  assign start_next   = (address_phase & ~access_error)
                      | (start & ready_sync & ack_sync);
  assign waiting_next = (start & ready_sync & ~ack_sync)
                      | (waiting & ~acknowledged & ready_sync);
  assign error_next   = (address_phase & access_error)
                      | (start & ~ready_sync)
                      | (acknowledged & xfer_error)
                      | (waiting & ~acknowledged & ~ready_sync);

  always_ff @(posedge clk) begin
    if (rst) begin
      idle           <= 1'b1;
      start          <= 1'b0;
      waiting        <= 1'b0;
      error_cycle    <= 1'b0;
      response_error <= 1'b0;
      ack_low_seen   <= 1'b0;
    end else begin
      idle           <= idle_next;
      start          <= start_next;
      waiting        <= waiting_next;
      error_cycle    <= error_next;
      response_error <= error_next | error_cycle;
      ack_low_seen   <= waiting & (ack_low_seen | ~ack_sync);
    end
  end

  // Hold the address and direction for the core
  // The slave has no scan enable port, so its wide registers load through
  // enable multiplexers instead of clock gates, which would stop the shift.
  always_ff @(posedge clk) begin
    if (address_phase) begin
      xfer_addr  <= ahb_haddr;
      xfer_write <= ahb_hwrite;
    end
  end

  // Take the write data in the data phase
  always_ff @(posedge clk) begin
    if (start) begin
      xfer_wdata <= ahb_hwdata;
    end
  end

  // Take the read data with the acknowledge
  always_ff @(posedge clk) begin
    if (acknowledged) begin
      ahb_hrdata <= xfer_rdata;
    end
  end

endmodule
