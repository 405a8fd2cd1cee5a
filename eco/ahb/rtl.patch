--- a/rtl/ftc_ahb_slave.sv
+++ b/rtl/ftc_ahb_slave.sv
@@ -75,9 +75,12 @@
 
   // Address phase
   // Sequential and nonsequential transfers are served alike, and write
-  // data bits 31:30 lie in no register.
+  // data bits 31:30 lie in no register. The slave drives ahb_hreadyout low
+  // in the first cycle of an ERROR response, so ahb_hready high there
+  // comes from another slave and shows that this one owns no data phase.
+  // That cycle is then an address phase like any other.
   assign unused_bus_bits = {ahb_htrans[0], ahb_hwdata[31:30]};
-  assign accept = ahb_hsel && ahb_htrans[1] && ahb_hready && ahb_hreadyout;
+  assign accept = ahb_hsel && ahb_htrans[1] && ahb_hready && (ahb_hreadyout || state == ERROR_FIRST);
   assign bad_format = (ahb_hsize != 3'd2) || (ahb_haddr[1:0] != 2'b00);
 
   // Transfer state
@@ -88,12 +91,26 @@
     request_next = request;
     rdata_next = '0;
     unique case (state)
+      // The first cycle after the release. With ahb_hready low the reset
+      // may have cut a data phase of this slave's short, and the ERROR
+      // response ends it. With ahb_hready high it owns none: an IDLE gets
+      // its zero-wait OKAY, and a transfer is refused, since the held
+      // request is not loaded in this cycle.
       RESET: begin
-        state_next = ERROR_FIRST;
-        resp_next = 1'b1;
+        if (ahb_hready && !(ahb_hsel && ahb_htrans[1])) begin
+          state_next = IDLE;
+          ready_next = 1'b1;
+        end else begin
+          state_next = ERROR_FIRST;
+          resp_next = 1'b1;
+        end
       end
-      IDLE, ERROR_SECOND: begin
-        if (!accept) begin
+      IDLE, ERROR_SECOND, ERROR_FIRST: begin
+        if (state == ERROR_FIRST && !ahb_hready) begin
+          state_next = ERROR_SECOND;
+          ready_next = 1'b1;
+          resp_next = 1'b1;
+        end else if (!accept) begin
           state_next = IDLE;
           ready_next = 1'b1;
         end else if (bad_format || core_reset_sync) begin
@@ -130,11 +147,6 @@
           rdata_next = held_write ? 32'd0 : return_rdata;
         end
       end
-      ERROR_FIRST: begin
-        state_next = ERROR_SECOND;
-        ready_next = 1'b1;
-        resp_next = 1'b1;
-      end
       default: begin
         state_next = ERROR_FIRST;
         resp_next = 1'b1;
@@ -160,9 +172,10 @@
   end
 
   // Held request
-  // No reset, and loaded only while the slave is ready or in the first
-  // data-phase cycle, never during a fabric reset, so that a request
-  // already in the core's synchronizer completes with its own data.
+  // No reset, and loaded only at an accepted address phase or in the
+  // first data-phase cycle, never during a fabric reset or in the cycle
+  // after it, so that a request already in the core's synchronizer
+  // completes with its own data.
   always_ff @(posedge clk) begin
     if (accept) begin
       held_addr <= ahb_haddr[15:2];
