diff --git a/rtl/bm_ahb_slave.sv b/rtl/bm_ahb_slave.sv
index 7b86907..6ef5e19 100644
--- a/rtl/bm_ahb_slave.sv
+++ b/rtl/bm_ahb_slave.sv
@@ -48,20 +48,22 @@ module bm_ahb_slave (
     .q   (ready_sync)
   );
 
-  // Access states, one flop each
+  // Bus states, one flop each
+  // The data phase that waits for the core's answer is the state in which
+  // none of the four is set.
   logic idle;
   logic start;
-  logic waiting;
+  logic loaded;
   logic error_cycle;
   logic response_error;
+  logic answering;
 
   assign ahb_hreadyout = idle;
   assign ahb_hresp     = response_error;
-  assign xfer_req      = waiting;
+  assign answering     = ~(idle | start | loaded | error_cycle);
 
   // Decode the address phase
-  // A transfer during a fabric reset is ignored, so that the address register
-  // holds while the core may still take the interrupted request.
+  // A transfer during a fabric reset is ignored.
   logic address_phase;
   logic register_hit;
   logic limit_hit;
@@ -77,63 +79,82 @@ module bm_ahb_slave (
                        | ~(register_hit | limit_hit)
                        | (ahb_hwrite & ~writable);
 
-  // Count an acknowledge only after it was seen low during the request
-  // After a fabric reset, the core can still raise a short acknowledge for the
-  // interrupted request, and this keeps it from ending the next one.
-  logic ack_low_seen;
+  // Keep the request through a fabric reset
+  // The request falls only once the core has answered it or is not ready, so
+  // that an access that the reset interrupts still ends its handshake and no
+  // acknowledge comes after the request has fallen. A new access loads its
+  // fields while both handshake signals are low and raises the request an
+  // edge later. The reset arrives asynchronously and can meet the flops of
+  // one edge differently, so it must never meet the load and the rise at the
+  // same edge. The rise looks at the ready flag again, because a load in the
+  // first edges after the core's ready flag falls still sees it high, and a
+  // request raised then could outlast a short core reset and its sweep.
+  logic waiting;
+  logic handshake_free;
+  logic load;
   logic acknowledged;
 
-  assign acknowledged = waiting & ack_sync & ack_low_seen;
+  assign xfer_req       = waiting;
+  assign handshake_free = ~waiting & ~ack_sync & ready_sync;
+  assign load           = start & handshake_free & ~rst;
+  assign acknowledged   = answering & waiting & ack_sync;
+
+  always_ff @(posedge clk) begin
+    waiting <= (loaded & ~rst & ready_sync) | (waiting & ~ack_sync & ready_sync);
+  end
 
   // Step through the access
   logic idle_next;
   logic start_next;
-  logic waiting_next;
+  logic loaded_next;
   logic error_next;
 
-  assign idle_next    = (idle & ~address_phase)
-                      | (acknowledged & ~xfer_error)
-                      | error_cycle;
-  assign start_next   = (address_phase & ~access_error)
-                      | (start & ready_sync & ack_sync);
-  assign waiting_next = (start & ready_sync & ~ack_sync)
-                      | (waiting & ~acknowledged & ready_sync);
-  assign error_next   = (address_phase & access_error)
-                      | (start & ~ready_sync)
-                      | (acknowledged & xfer_error)
-                      | (waiting & ~acknowledged & ~ready_sync);
+  assign idle_next   = (idle & ~address_phase)
+                     | (acknowledged & ~xfer_error)
+                     | error_cycle;
+  assign start_next  = (address_phase & ~access_error)
+                     | (start & ready_sync & ~handshake_free);
+  assign loaded_next = start & handshake_free;
+  assign error_next  = (address_phase & access_error)
+                     | (start & ~ready_sync)
+                     | (loaded & ~ready_sync)
+                     | (acknowledged & xfer_error)
+                     | (answering & ~acknowledged & ~ready_sync);
 
   always_ff @(posedge clk) begin
     if (rst) begin
       idle           <= 1'b1;
       start          <= 1'b0;
-      waiting        <= 1'b0;
+      loaded         <= 1'b0;
       error_cycle    <= 1'b0;
       response_error <= 1'b0;
-      ack_low_seen   <= 1'b0;
     end else begin
       idle           <= idle_next;
       start          <= start_next;
-      waiting        <= waiting_next;
+      loaded         <= loaded_next;
       error_cycle    <= error_next;
       response_error <= error_next | error_cycle;
-      ack_low_seen   <= waiting & (ack_low_seen | ~ack_sync);
     end
   end
 
-  // Hold the address and direction for the core
+  // Hold the address phase until its request rises
   // The slave has no scan enable port, so its wide registers load through
   // enable multiplexers instead of clock gates, which would stop the shift.
+  logic [15:0] address_hold;
+  logic        write_hold;
+
   always_ff @(posedge clk) begin
     if (address_phase) begin
-      xfer_addr  <= ahb_haddr;
-      xfer_write <= ahb_hwrite;
+      address_hold <= ahb_haddr;
+      write_hold   <= ahb_hwrite;
     end
   end
 
-  // Take the write data in the data phase
+  // Load what the core reads, an edge before the request
   always_ff @(posedge clk) begin
-    if (start) begin
+    if (load) begin
+      xfer_addr  <= address_hold;
+      xfer_write <= write_hold;
       xfer_wdata <= ahb_hwdata;
     end
   end
