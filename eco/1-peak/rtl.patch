diff --git a/rtl/grz_regs.sv b/rtl/grz_regs.sv
index 4ffab99..3d96328 100644
--- a/rtl/grz_regs.sv
+++ b/rtl/grz_regs.sv
@@ -39,12 +39,13 @@ module grz_regs
 );
 
   localparam int COUNTERS = 4;
-  localparam logic [31:0] ID_VALUE = {16'h475A, 8'h01, 8'(LANES)};
+  localparam logic [31:0] ID_VALUE = {16'h475A, 8'h02, 8'(LANES)};
 
   // ADDRESS MAP
   localparam logic [11:0] ADDR_ID = 12'h000;
   localparam logic [11:0] ADDR_CTRL = 12'h001;
   localparam logic [11:0] ADDR_STATUS = 12'h002;
+  localparam logic [11:0] ADDR_PEAK = 12'h003;
   localparam logic [8:0]  PAGE_COUNTERS = 9'h002;      // 0x010 to 0x017
   localparam logic [7:0]  PAGE_OPCODES = 8'h10;        // 0x100 to 0x10F
   localparam logic [11:0] ADDR_CTX_CONN = 12'h020;
@@ -291,6 +292,24 @@ module grz_regs
     end
   end
 
+  // PEAK OCCUPANCY
+  logic [6:0] peak_locks;
+  logic [9:0] peak_events;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n || clear) begin
+      peak_locks <= '0;
+      peak_events <= '0;
+    end else begin
+      if (locks_held > peak_locks) begin
+        peak_locks <= locks_held;
+      end
+      if (events_parked > peak_events) begin
+        peak_events <= events_parked;
+      end
+    end
+  end
+
   // CONTEXT READ
   // The read crossbar requests the bank and holds the context. A start while
   // a read is pending is ignored, and only the core reset ends a read, so it
@@ -362,6 +381,8 @@ module grz_regs
       read_value = {31'b0, ctrl_enable};
     end else if (access_addr == ADDR_STATUS) begin
       read_value = status;
+    end else if (access_addr == ADDR_PEAK) begin
+      read_value = {6'b0, peak_events, 1'b0, peak_locks, 8'b0};
     end
   end
 
