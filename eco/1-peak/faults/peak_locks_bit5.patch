deliberate test bug: bit 5 of PEAK's locks field is held at 0, so a high-water mark of 32 to 64 locks reads 32 less.
The top-level testbench reaches about 20 locks and cannot see it. The unit testbench (eco/1-peak/unit) must fail on it (32 locks read as 0).

diff --git a/build/eco1/src/rtl/grz_regs.sv b/build/eco1/src/rtl/grz_regs.sv
index 3d96328..2bbb2aa 100644
--- a/build/eco1/src/rtl/grz_regs.sv
+++ b/build/eco1/src/rtl/grz_regs.sv
@@ -302,7 +302,7 @@ module grz_regs
       peak_events <= '0;
     end else begin
       if (locks_held > peak_locks) begin
-        peak_locks <= locks_held;
+        peak_locks <= locks_held & 7'b1011111;
       end
       if (events_parked > peak_events) begin
         peak_events <= events_parked;
