deliberate test bug: bit 2 of PEAK's locks field is stuck at 0, so a high-water mark of 4 locks reads 0.
The testbench must fail on it (the full-set case of the set_full run expects exactly 4 locks).

diff --git a/build/eco1/src/rtl/grz_regs.sv b/build/eco1/src/rtl/grz_regs.sv
index 3d96328..6b39a91 100644
--- a/build/eco1/src/rtl/grz_regs.sv
+++ b/build/eco1/src/rtl/grz_regs.sv
@@ -302,7 +302,7 @@ module grz_regs
       peak_events <= '0;
     end else begin
       if (locks_held > peak_locks) begin
-        peak_locks <= locks_held;
+        peak_locks <= locks_held & 7'b1111011;
       end
       if (events_parked > peak_events) begin
         peak_events <= events_parked;
