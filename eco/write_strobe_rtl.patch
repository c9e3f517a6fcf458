Refuse AXI4-Lite writes whose cfg_wstrb is not 4'b1111 (release 1.4, RTL)

A write data beat taken without all four strobes marks the write as refused in
the front end's core_lost register, so the write completes with SLVERR and
reaches no register or counter, whichever of AW and W is taken last. Apply with
patch -p1 to a copy of the release 1.3 tree.

diff -ru a/rtl/axi_lite_slave.sv b/rtl/axi_lite_slave.sv
--- a/rtl/axi_lite_slave.sv
+++ b/rtl/axi_lite_slave.sv
@@ -12,6 +12,7 @@
   input  logic        wvalid,
   output logic        wready,
   input  logic [31:0] wdata,
+  input  logic [3:0]  wstrb,
   output logic        bvalid,
   input  logic        bready,
   output logic [1:0]  bresp,
@@ -55,6 +56,8 @@
   logic       ar_accept;
   logic       address_held;
   logic       data_held;
+  logic       strobe_refused;
+  logic       lost_seen;
   logic       want_write;
   logic       want_read;
   logic       can_start;
@@ -85,6 +88,12 @@
   assign address_held = address_taken || aw_accept;
   assign data_held = data_taken || w_accept;
 
+  // Refuse write data without all four strobes
+  // The refusal is kept with a lost core, so the write completes with SLVERR
+  // and never reaches the registers, whichever of AW and W is taken last.
+  assign strobe_refused = w_accept && (wstrb != 4'b1111);
+  assign lost_seen = core_lost || strobe_refused;
+
   // Take turns when a read and a write both wait
   assign want_write = (awvalid || wvalid) && !(arvalid && last_write);
   assign want_read = arvalid && !want_write;
@@ -107,6 +116,11 @@
       rvalid <= 1'b0;
       response <= OKAY;
     end else begin
+      // Keep a refused beat with a lost core in every state
+      // w_accept is high only in WRITE, so no other state sees a change. The
+      // layouts' metal-only change gives every reader of core_lost the
+      // refusal in the same way.
+      core_lost <= lost_seen;
       case (state)
         IDLE: begin
           address_taken <= 1'b0;
@@ -126,15 +140,16 @@
           end
         end
 
-        // Once either half is taken the write completes, with SLVERR if the core was reset
+        // Once either half is taken the write completes, with SLVERR if the core was
+        // reset or a strobe was low
         WRITE: begin
           address_taken <= address_held;
           data_taken <= data_held;
           awready_reg <= !address_held;
           wready_reg <= !data_held;
-          core_lost <= core_lost || !core_up;
+          core_lost <= lost_seen || !core_up;
           if (address_held && data_held) begin
-            if (core_up && !core_lost) begin
+            if (core_up && !lost_seen) begin
               state <= REQUEST;
               request <= 1'b1;
             end else begin
diff -ru a/rtl/config_unit.sv b/rtl/config_unit.sv
--- a/rtl/config_unit.sv
+++ b/rtl/config_unit.sv
@@ -51,8 +51,8 @@
   logic        response_error;
   logic        unused_inputs;
 
-  // Protection and strobes are ignored
-  assign unused_inputs = ^{awprot, arprot, wstrb};
+  // Protection is ignored
+  assign unused_inputs = ^{awprot, arprot};
 
   // Show the core reset to the front end
   // The clocks are synchronous, so the synchronized core reset crosses as a
@@ -76,6 +76,7 @@
     .wvalid(wvalid),
     .wready(wready),
     .wdata(wdata),
+    .wstrb(wstrb),
     .bvalid(bvalid),
     .bready(bready),
     .bresp(bresp),
