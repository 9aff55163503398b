deliberate test bug: a counter clear (CTRL bit 1) does not reach PEAK, which keeps its old high-water marks.
The testbench must fail on it (a PEAK read after a clear at rest must be 0).

diff --git a/build/eco1/src/rtl/grz_regs.sv b/build/eco1/src/rtl/grz_regs.sv
index 3d96328..a836e7b 100644
--- a/build/eco1/src/rtl/grz_regs.sv
+++ b/build/eco1/src/rtl/grz_regs.sv
@@ -297,7 +297,7 @@ module grz_regs
   logic [9:0] peak_events;
 
   always_ff @(posedge clk) begin
-    if (!rst_n || clear) begin
+    if (!rst_n) begin
       peak_locks <= '0;
       peak_events <= '0;
     end else begin
