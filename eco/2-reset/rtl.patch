diff --git a/rtl/grazer.sv b/rtl/grazer.sv
index 33ef3b9..7ee4380 100644
--- a/rtl/grazer.sv
+++ b/rtl/grazer.sv
@@ -39,6 +39,7 @@ module grazer
   logic reg_rst_in_core_n;
   logic reg_side_rst_n;
   logic handshake_rst_n;
+  logic handshake_sampled_rst_n;
 
   grz_reset_sync u_core_reset_sync (
     .clk       (core_clk),
@@ -71,7 +72,16 @@ module grazer
   );
 
   assign reg_side_rst_n  = reg_rst_sync_n & core_rst_in_reg_n;
-  assign handshake_rst_n = core_rst_sync_n & reg_rst_in_core_n;
+
+  // The core side takes the reg_clk reset at a core_clk edge. The registers
+  // that an access writes are not reset with the handshake, and an assertion
+  // that reached them by separate paths within one cycle could part them on
+  // one write. The core reset, which resets them too, still acts at once.
+  always_ff @(posedge core_clk) begin
+    handshake_sampled_rst_n <= core_rst_sync_n & reg_rst_in_core_n;
+  end
+
+  assign handshake_rst_n = core_rst_sync_n & handshake_sampled_rst_n;
 
   // CONTROL BETWEEN UNITS
   logic                 ctrl_enable;
