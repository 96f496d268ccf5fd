--- a/rtl/caiman_ddc.sv
+++ b/rtl/caiman_ddc.sv
@@ -50,6 +50,7 @@
 
   logic          rst;
   logic          hrst;
+  logic          core_released;
 
   // AHB side and bridge
   logic [8:0]    bank_wen;
@@ -188,14 +189,16 @@
     .clk       (clk),
     .rst_n_in  (rst_n),
     .test_mode (test_mode),
-    .rst       (rst)
+    .rst       (rst),
+    .released  (core_released)
   );
 
   ddc_reset_sync u_rst_fabric (
     .clk       (hclk),
     .rst_n_in  (hresetn),
     .test_mode (test_mode),
-    .rst       (hrst)
+    .rst       (hrst),
+    .released  ()
   );
 
   // AHB slave, bridge and configuration
@@ -352,8 +355,9 @@
     .next_copy       (next_copy)
   );
 
-  // The core reset port closes the render port at once, before the synchronized reset arrives
-  assign render_ready = ready & rst_n;
+  // The core reset port closes the render port at once, and the synchronizer keeps it closed until the
+  // core is out of reset, so that a pulse between two edges is seen too
+  assign render_ready = ready & rst_n & core_released;
 
   // Layer 1
   ddc_cov_buffer u_cov_buf (
--- a/rtl/ddc_cfg_bridge.sv
+++ b/rtl/ddc_cfg_bridge.sv
@@ -2,7 +2,9 @@
 // The fabric side holds one operation with req high, and the core side takes it once the synchronized
 // request rises, passes it to the configuration registers and holds their answer with ack high (four-phase).
 // After a reset each side waits until the other's handshake signal is seen low, so a reset on either side
-// repeats or drops an operation but never tears one. The status levels of the core cross here too.
+// repeats or drops an operation but never tears one. After its own reset the core also waits until the fabric
+// has seen that reset, so an operation that ends in an error because of a core reset never acts after it.
+// The status levels of the core cross here too.
 module ddc_cfg_bridge
   import ddc_pkg::*;
 (
@@ -53,6 +55,9 @@
   logic        answer_error;
   logic [4:0]  reset_history;
   logic        core_reset_level;
+  logic        fabric_seen_reset;
+  logic        fabric_seen_sync;
+  logic        seen_reset;
 
   // Synchronizers toward hclk
   ddc_sync u_sync_ack (
@@ -90,7 +95,7 @@
     .q   (core_idle_sync)
   );
 
-  // Synchronizer toward clk
+  // Synchronizers toward clk
   ddc_sync u_sync_req (
     .clk (clk),
     .rst (rst),
@@ -98,6 +103,13 @@
     .q   (req_sync)
   );
 
+  ddc_sync u_sync_fabric_seen (
+    .clk (clk),
+    .rst (rst),
+    .d   (fabric_seen_reset),
+    .q   (fabric_seen_sync)
+  );
+
   // Fabric handshake
   // The synchronizers read 0 for two cycles after hrst, so no operation starts before they have settled.
   // A core reset seen on hclk ends the operation at once with an error.
@@ -120,6 +132,13 @@
     end
   end
 
+  // Core reset as the fabric sees it
+  // High while the fabric is in reset or sees the core in reset. An operation that the fabric started before
+  // it saw a core reset has ended once this level falls, since the fabric ends it as soon as it sees the reset.
+  always_ff @(posedge hclk) begin
+    fabric_seen_reset <= hrst | core_reset_sync;
+  end
+
   // Held operation
   // No reset here, because the core samples these fields only while req is high.
   always_ff @(posedge hclk) begin
@@ -135,11 +154,14 @@
   assign op_data = held_data;
 
   // Core handshake
+  // After a reset the core takes no operation until it has seen the fabric's view of the reset rise and fall.
+  // Every request raised before the fabric saw the reset has fallen by then, so the next one is safe to take.
   // An operation whose request falls before it is done (a fabric reset) is finished without ack.
   always_ff @(posedge clk) begin
     if (rst) begin
       core_settle <= 2'b00;
       draining <= 1'b1;
+      seen_reset <= 1'b0;
       busy <= 1'b0;
       dropped <= 1'b0;
       ack <= 1'b0;
@@ -147,8 +169,11 @@
     end else begin
       core_settle <= {core_settle[0], 1'b1};
       op_valid <= 1'b0;
+      if (fabric_seen_sync) begin
+        seen_reset <= 1'b1;
+      end
       if (draining) begin
-        if (core_settle[1] & ~req_sync) begin
+        if (core_settle[1] & seen_reset & ~fabric_seen_sync) begin
           draining <= 1'b0;
         end
       end else if (busy) begin
--- a/rtl/ddc_reset_sync.sv
+++ b/rtl/ddc_reset_sync.sv
@@ -3,7 +3,8 @@
   input  logic clk,
   input  logic rst_n_in,
   input  logic test_mode,
-  output logic rst
+  output logic rst,
+  output logic released
 );
 
   logic sync_meta;
@@ -28,4 +29,7 @@
   // Test mode drives the domain reset straight from the port
   assign rst = test_mode ? ~rst_n_in : rst_q;
 
+  // Low from the fall of the port until the release, however short the pulse
+  assign released = sync_out | test_mode;
+
 endmodule
