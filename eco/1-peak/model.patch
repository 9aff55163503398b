diff --git a/model/grazer_ref.py b/model/grazer_ref.py
index c66bf09..a33910b 100644
--- a/model/grazer_ref.py
+++ b/model/grazer_ref.py
@@ -177,6 +177,70 @@ def set_hash(conn):
     return (conn & 15) ^ ((conn >> 4) & 15) ^ ((conn >> 8) & 7)
 
 
+# REGISTERS
+ID_MAGIC = 0x475A
+REVISION = 0x02
+LOCKS = 64
+SLOTS = 512
+WAYS = 4
+
+
+def id_value(lanes, revision=REVISION):
+    return (ID_MAGIC << 16) | (revision << 8) | lanes
+
+
+def status_word(zeroed, idle, locks, parked):
+    return int(zeroed) | (int(idle) << 1) | (locks << 8) | (parked << 16)
+
+
+def peak_word(locks, parked):
+    if not 0 <= locks <= LOCKS or not 0 <= parked <= SLOTS:
+        raise ValueError(f"occupancy {locks} locks, {parked} parked is beyond the capacity")
+    return (locks << 8) | (parked << 16)
+
+
+def peak_fields(word):
+    return (word >> 8) & 0x7F, (word >> 16) & 0x3FF
+
+
+class Peak:
+    """PEAK, stepped once per core_clk cycle with that cycle's STATUS counts.
+
+    A read returns the value at the start of its cycle, so a rise in the read's own cycle
+    shows from the next read. A clear drops its own cycle's counts."""
+
+    def __init__(self):
+        self.locks = 0
+        self.parked = 0
+
+    def cycle(self, locks, parked, access=None):
+        value = peak_word(self.locks, self.parked)
+        if access == "clear":
+            self.locks = 0
+            self.parked = 0
+        else:
+            self.locks = max(self.locks, locks)
+            self.parked = max(self.parked, parked)
+        return value if access == "read" else None
+
+    def read(self):
+        return peak_word(self.locks, self.parked)
+
+    def core_reset(self):
+        self.__init__()
+
+    def reg_reset(self):
+        pass
+
+
+def lock_ceiling(conns):
+    """Most locks that the connections with an event in flight can hold: one each, four a set."""
+    members = {}
+    for conn in set(conns):
+        members[set_hash(conn)] = members.get(set_hash(conn), 0) + 1
+    return sum(min(WAYS, count) for count in members.values())
+
+
 # SERIAL NUMBER COMPARE
 def after(a, b):
     difference = (a - b) & MASK32
@@ -443,6 +507,50 @@ def self_test():
     model.core_reset()
     check("zeroed by a core reset", model.read_prefix(30, 0, 0, 0), 0)
 
+    # ID revision
+    check("ID of revision 2 at LANES = 4", id_value(4), 0x475A0204)
+    check("ID of revision 2 at LANES = 5", id_value(5), 0x475A0205)
+    check("ID of release 1.0", id_value(4, revision=0x01), 0x475A0104)
+
+    # PEAK fields sit where STATUS has them
+    check("peak at capacity", peak_word(LOCKS, SLOTS), 0x02004000)
+    check("peak fields", peak_fields(peak_word(17, 300)), (17, 300))
+    check("status fields", peak_fields(status_word(1, 0, 17, 300)), (17, 300))
+    try:
+        peak_word(LOCKS + 1, 0)
+        failures.append("peak_word took 65 locks")
+    except ValueError:
+        pass
+
+    # PEAK follows the highest counts and lags its read's own cycle by one
+    peak = Peak()
+    check("peak after core reset", peak.read(), 0)
+    for locks, parked in ((1, 0), (3, 2), (2, 5), (0, 0)):
+        peak.cycle(locks, parked)
+    check("peak after a burst", peak.read(), peak_word(3, 5))
+    check("read misses its own cycle", peak.cycle(9, 7, "read"), peak_word(3, 5))
+    check("next read sees it", peak.cycle(0, 0, "read"), peak_word(9, 7))
+
+    # clear drops its own cycle and follows the counts again from the next one
+    peak.cycle(4, 512, "clear")
+    check("read right after a clear", peak.cycle(0, 0, "read"), 0)
+    peak.cycle(4, 512, "clear")
+    peak.cycle(4, 512)
+    check("steady counts across a clear", peak.cycle(4, 512, "read"), peak_word(4, 512))
+
+    # resets
+    peak.reg_reset()
+    check("reg_clk reset alone keeps PEAK", peak.read(), peak_word(4, 512))
+    peak.core_reset()
+    check("core reset zeroes PEAK", peak.read(), 0)
+
+    # a full set while the table is nearly empty
+    review_set = [0x000, 0x011, 0x022, 0x033, 0x044]
+    check("review connections share set 0", [set_hash(conn) for conn in review_set], [0] * 5)
+    check("locks of a full set and its fifth", lock_ceiling(review_set), 4)
+    check("locks of one connection", lock_ceiling([0x123, 0x123]), 1)
+    check("locks of every connection", lock_ceiling(range(2048)), LOCKS)
+
     for failure in failures:
         print("FAIL", failure)
     print(f"self-test: {'PASS' if not failures else 'FAIL'} ({len(failures)} failures)")
