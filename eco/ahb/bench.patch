--- a/tb/ftc_tb.sv
+++ b/tb/ftc_tb.sv
@@ -28,12 +28,14 @@
   localparam int OP_WRITE_FABRIC_RESET = 5;
   localparam int OP_ACCESS_CORE_RESET  = 6;
   localparam int OP_BOTH_RESET         = 7;
+  localparam int OP_SHARED_RESET       = 8;
 
   localparam int FLAG_WRITE  = 1;
   localparam int FLAG_ALT    = 2;
   localparam int FLAG_ACCESS = 4;
   localparam int FLAG_CHAIN  = 8;
   localparam int FLAG_RAIL   = 16;
+  localparam int FLAG_IDLE   = 32;
 
   localparam logic [15:0] RAIL_ADDR = 16'h0018;
 
@@ -82,8 +84,24 @@
   logic         scan_mode;
   logic [11:0]  scan_out;
 
-  // Single slave: the bus ready is the slave's own
-  assign ahb_hready = ahb_hreadyout;
+  // Bus with one slave, or with another slave beside the block. With
+  // two, the bus ready is the block's own only in a data phase of its
+  // own, and the other slave's otherwise.
+  bit shared_bus;
+  bit other_ready;
+  bit own_phase;
+
+  initial begin : bus_start
+    shared_bus = 1'b0;
+    other_ready = 1'b1;
+    own_phase = 1'b0;
+  end
+
+  always @(posedge fabric_clk)
+    if (ahb_hready)
+      own_phase <= ahb_hsel;
+
+  assign ahb_hready = (!shared_bus || own_phase) ? ahb_hreadyout : other_ready;
 
   ftc_top dut (
     .adc_data      (adc_data),
@@ -456,6 +474,21 @@
           fail("ahb_hreadyout high during the fabric reset");
         after_fabric_reset = 1;
         after_count = 0;
+      end else if (shared_bus && !own_phase) begin
+        // Outside its own data phase the bus does not see the block's
+        // response, and a ready bus shows that no data phase was cut short
+        if (ahb_hresp === 1'bx || ahb_hreadyout === 1'bx)
+          fail("AHB response unknown");
+        if (after_fabric_reset && ahb_hready === 1'b1)
+          after_fabric_reset = 0;
+        else if (after_fabric_reset) begin
+          after_count++;
+          if (after_count > 12)
+            fail("slave not ready after the fabric reset");
+        end
+        last_ready = 1'b1;
+        last_resp = 1'b0;
+        continue;
       end else begin
         if (ahb_hresp === 1'b1 && ahb_hreadyout === 1'b1 && !(last_resp && !last_ready))
           fail("ERROR response without its first cycle");
@@ -608,6 +641,108 @@
                         $past(dut.u_rail.set & dut.u_rail.clear)));
 `endif
 
+
+  // ===================================================================
+  // Fabric reset on a bus with another slave
+  // ===================================================================
+
+  // The fabric reset is released just after a fabric edge (edge 0), and
+  // the transfer's address phase is driven in the block's first ERROR
+  // cycle, while the other slave's data phase ends there (param 0), or in
+  // the cycle from edge 2 on, with the bus idle since before the reset
+  // (param 1). A transfer must get either OKAY or the two-cycle ERROR, an
+  // IDLE the zero-wait OKAY, and a read of the register afterwards shows
+  // whether a write was made.
+  task automatic shared_reset(input int number, input logic [319:0] op);
+    bit          idle;
+    bit          write;
+    bit          held;
+    bit          ready;
+    bit          resp;
+    bit          last_first;
+    logic [31:0] rdata;
+    logic [31:0] expect_data;
+    logic [15:0] addr;
+    int          waited;
+    int          length;
+
+    idle = (int'(op[123:116]) & FLAG_IDLE) != 0;
+    write = (int'(op[123:116]) & FLAG_WRITE) != 0;
+    held = op[288 +: 8] == 0;
+    addr = op[111:96];
+
+    @(posedge fabric_clk);
+    #1;
+    shared_bus = 1'b1;
+    other_ready = !held;
+    @(posedge fabric_clk);
+    #2;
+    fabric_rst_n = 1'b0;
+    #25;
+    fabric_rst_n = 1'b1;
+
+    waited = 0;
+    do begin
+      @(posedge fabric_clk);
+      #1;
+      if (++waited > 12)
+        finish_fail($sformatf("operation %0d: no %s after the fabric reset", number,
+                              held ? "ERROR cycle" : "second edge"));
+    end while (held ? !(ahb_hresp === 1'b1 && ahb_hreadyout === 1'b0) : released_edges != 2);
+
+    ahb_hsel = 1'b1;
+    ahb_htrans = idle ? 2'b00 : 2'b10;
+    ahb_haddr = addr;
+    ahb_hwrite = write;
+    ahb_hsize = 3'd2;
+    other_ready = 1'b1;
+    @(negedge fabric_clk);
+    if (ahb_hready !== 1'b1)
+      fail($sformatf("operation %0d: bus not ready for the address phase", number));
+    @(posedge fabric_clk);
+
+    #1;
+    ahb_idle();
+    ahb_hwdata = write ? op[159:128] : 32'hDEAD_BEEF;
+    length = 0;
+    last_first = 1'b0;
+    do begin
+      @(negedge fabric_clk);
+      ready = ahb_hreadyout;
+      resp = ahb_hresp;
+      rdata = ahb_hrdata;
+      length++;
+      if (!ready)
+        last_first = resp;
+      @(posedge fabric_clk);
+      if (length > AHB_LIMIT)
+        finish_fail($sformatf("operation %0d: data phase never ended", number));
+    end while (!ready);
+    #1;
+    ahb_hwdata = '0;
+
+    if (idle && (length != 1 || resp))
+      fail($sformatf("operation %0d: IDLE %s after the fabric reset ended with %s after %0d cycles", number,
+                     held ? "in the first ERROR cycle" : "at the second edge", resp ? "ERROR" : "OKAY", length));
+    if (!idle && resp && !(length > 1 && last_first))
+      fail($sformatf("operation %0d: %s %s after the fabric reset got a one-cycle ERROR", number,
+                     write ? "write" : "read", held ? "in the first ERROR cycle" : "at the second edge"));
+    if (!idle && resp && !write && rdata !== '0)
+      fail($sformatf("operation %0d: read data 0x%08h with ERROR", number, rdata));
+    if (trace)
+      $display("operation %0d shared-bus %s 0x%04h: %s in %0d cycles", number, idle ? "IDLE" : write ? "write" : "read",
+               addr, resp ? "ERROR" : "OKAY", length);
+
+    expect_data = (write && !idle && !resp) ? op[159:128] : op[191:160];
+    if (!idle && !resp && !write && (rdata & op[223:192]) !== (expect_data & op[223:192]))
+      fail($sformatf("operation %0d: read of 0x%04h 0x%08h, expected 0x%08h", number, addr, rdata, expect_data));
+    ahb_transfer(1'b0, addr, 3'd2, '0, resp, rdata);
+    if (resp || (rdata & op[223:192]) !== (expect_data & op[223:192]))
+      fail($sformatf("operation %0d: read of 0x%04h after the transfer %s 0x%08h, expected 0x%08h", number, addr,
+                     resp ? "ERROR" : "OKAY", rdata, expect_data));
+    shared_bus = 1'b0;
+  endtask
+
   // ===================================================================
   // Host operations
   // ===================================================================
@@ -701,6 +836,9 @@
           join
         end
 
+        OP_SHARED_RESET:
+          shared_reset(number, op);
+
         OP_FABRIC_RESET: begin
           @(posedge fabric_clk);
           #2;
