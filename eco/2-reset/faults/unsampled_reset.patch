deliberate test bug: the core side of the register handshake takes reg_rst_n unsampled again,
so its asynchronous assertion reaches the access strobes within a core_clk cycle.
The register-reset access test must fail on it.

--- a/build/eco2/src/rtl/grazer.sv
+++ b/build/eco2/src/rtl/grazer.sv
@@ -81,7 +81,7 @@
     handshake_sampled_rst_n <= core_rst_sync_n & reg_rst_in_core_n;
   end
 
-  assign handshake_rst_n = core_rst_sync_n & handshake_sampled_rst_n;
+  assign handshake_rst_n = core_rst_sync_n & reg_rst_in_core_n;
 
   // CONTROL BETWEEN UNITS
   logic                 ctrl_enable;
