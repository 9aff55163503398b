diff --git a/tb/README.rst b/tb/README.rst
index 47c4ca5..a181d24 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -68,7 +68,9 @@ workload       Traffic on 1,024 connections with ``ev_valid`` every cycle and
                checked. Prints ``FIGURE events_per_kcycle_without_reads``
                and ``FIGURE events_per_kcycle`` (with the reads, at least
                541), and the second window as ``workload_start_ns`` and
-               ``workload_end_ns`` for the power activity.
+               ``workload_end_ns`` for the power activity. PEAK is read
+               once, after the second window, so that both windows start
+               as in release 1.0.
 wakeup         Holder and one or two waiters on a connection, nothing else in
                flight. Prints ``FIGURE wakeup_cycles``, the worst of 15 wakes.
 order          Parks around a release, LANES + 1 wakes in a row, reads that
@@ -78,15 +80,27 @@ backpressure   ``res_ready`` low for up to 800 cycles at a time under
                colliding traffic, then bursts of reads to two banks while
                completions write the same banks.
 park_full      All 512 parking slots filled and drained, then hot traffic with
-               long ``res_ready`` low periods.
+               long ``res_ready`` low periods. PEAK with 100 parked, with
+               parking full (exactly 512) and after the drain (still 512),
+               unchanged by ``reg_rst_n`` alone at rest, and 0 after a
+               clear at rest.
 set_full       A fifth connection of a full set, exact stall count and timing,
-               then traffic on two sets.
+               then traffic on two sets. Then review finding E1 on set 0
+               and on a random set: PEAK reads exactly 4 locks and none
+               parked while STALLS counts every cycle and ``ev_ready`` stays
+               low, and again after the drain.
 regs           Reset values, unmapped and read-only addresses, row masking,
                rows rewritten under traffic, counters read while counting,
-               ``CTRL.enable`` and ``CTRL.clear``.
+               ``CTRL.enable`` and ``CTRL.clear``. ID with revision 0x02.
+               PEAK is 0 after reset, ignores writes, keeps its value across
+               ``reg_rst_n`` alone, reads 0 after a clear at rest, and is
+               read after twelve clears under traffic.
 resets         Each reset alone and both together, mid-traffic, at 8 ns, with
                the egress full, just before a transferring edge, and in each
-               core cycle of a register write and read.
+               core cycle of a register write and read. PEAK reads 0 during
+               the zeroing after each core reset and after both, and
+               ``reg_rst_n`` alone leaves it unchanged at rest and never
+               lowers it in traffic.
 ops            Every micro-operation and its edges with hand-computed fields,
                every opcode of the reset table, rewritten and random rows.
 ctx            Context reads. Reset values. One connection in each bank,
@@ -108,6 +122,12 @@ ctx            Context reads. Reset values. One connection in each bank,
                for the zeroing, each with a write of another connection
                held across its release. A CTX_CONN write held across the
                release of each reset alone and of both.
+peak           PEAK with parking full, then a clear, ``reg_rst_n`` alone
+               and ``core_rst_n`` alone while parking stays full. As many
+               locks as the ports can reach, on 64 connections four to a
+               set. Sixteen clears under colliding traffic, each followed
+               by PEAK, STATUS and PARKS reads, and each reset in traffic.
+               Each reset in each core cycle of a PEAK read.
 =============  ===============================================================
 
 Port checks in every run
@@ -125,6 +145,28 @@ Port checks in every run
   0 to ``CTRL.enable``.
 - Outputs are judged only from 2 ns on, after both resets have been applied.
 
+PEAK checks
+-----------
+
+Every PEAK read in every run lies between a floor and a ceiling that the
+bench keeps from the ports, and is checked exactly where the two meet.
+
+- The floor holds the highest counts of the STATUS and PEAK reads since the
+  last clear or core reset. It is at least 1 lock once an event accepted
+  after the clear's ``rp_ack`` has delivered its result before the read's
+  ``rp_req``, and at least 1 parked event once PARKS has read nonzero.
+- The ceiling is the highest port bound since the clear's ``rp_req`` or the
+  core reset. A lock is held only while its connection has an event in
+  flight, one per connection and four per set, so the locks are at most the
+  sum over the sets of the lesser of 4 and the set's connections in flight.
+  An event parks only on a lock held by another event of its connection, so
+  the parked events are at most the events in flight of connections that
+  have had two events in flight at once since they were last idle.
+- Reads that a core reset may have met are checked by the sequences that
+  make them. They must return the old value or 0.
+
+STATUS reads are held to the same ceiling in every run.
+
 Context read checks
 -------------------
 
@@ -171,6 +213,25 @@ done raised during zeroing                      Done before STATUS.zeroed,
 LANES = 2                                       Workload below 541 (524)
 ==============================================  ================================
 
+The PEAK checks were seen to fail on the patched RTL with one fault each,
+built outside the repository with every run. The first two faults are kept
+as patches in ``eco/1-peak/faults``.
+
+==============================================  ================================
+Fault in the copy                               Runs that failed
+==============================================  ================================
+A clear does not reach PEAK                     park_full, set_full, regs, peak
+Bit 2 of the locks field stuck at 0             set_full, regs, peak
+A core reset does not reach PEAK                resets, peak
+Bit 9 of the parked field stuck at 0            park_full, peak
+PEAK cleared by ``reg_rst_n`` alone             park_full, regs, resets, peak
+ID revision left at 0x01                        regs, resets, peak
+Parked field compare inverted                   workload, park_full, set_full,
+                                                regs, resets, peak
+PEAK returns the present counts                 workload, park_full, set_full,
+                                                regs, resets, peak
+==============================================  ================================
+
 Timing derived at the ports
 ---------------------------
 
@@ -220,6 +281,10 @@ R7       resets: ``core_rst_n`` 300 ps and 100 ps before a transferring edge,
          resets at 8 ns in each core cycle of a register transfer
 R8       None. Static IR drop at SS is a sign-off power check
 R9       None. The south row margin is checked by the floorplan script
+E1       set_full: connections 0x000, 0x011, 0x022 and 0x033 hold set 0 and
+         0x044 waits. PEAK reads 4 locks while STALLS grows by the cycles
+         between two reads and ``ev_ready`` stays low, then the same on a
+         random set
 D1       ctx: every field after directed events in each bank and lane. A
          scratch copy of the RTL with bit 114 of lane 0's updated context
          inverted (``snd_wnd`` bit 2, mutant 24) fails ctx with 20 errors
@@ -261,6 +326,16 @@ Limitations
   reaches 2^32 events.
 - ``scan_out`` is not checked, because it carries the chains once scan is
   inserted.
+- The lock table is never seen full. A lock is held from the lock check to
+  the write-back and, with waiters, until the next waiter is dispatched
+  again, so the locks stay near the events in flight (4 + 3 x LANES + 2,
+  21 at LANES = 5, see ``doc/plan.rst``, Sizes and margins). The peak run's
+  64 connections, four to a set with runs of waiters, reach 20
+  locks. Bits 5 and 6 of PEAK's locks field are therefore seen only at 0,
+  and a fault that holds either at 0 is not caught.
+- PEAK lags STATUS by one cycle, and a clear drops its own cycle. Neither
+  can be seen at the ports, so a PEAK that also took the read's own cycle,
+  or the clear's, would pass.
 - The mutant that holds ``a != b`` at 1 in the lane's ``after`` test for
   ``nxt_advance`` survives every run. When the acknowledgment number equals
   ``snd_nxt`` it writes ``snd_nxt`` with the same value, so it changes no
diff --git a/tb/grazer_tb.sv b/tb/grazer_tb.sv
index 2dd993d..142f21d 100644
--- a/tb/grazer_tb.sv
+++ b/tb/grazer_tb.sv
@@ -16,6 +16,7 @@ module grazer_tb;
   localparam logic [11:0] ADDR_ID         = 12'h000;
   localparam logic [11:0] ADDR_CTRL       = 12'h001;
   localparam logic [11:0] ADDR_STATUS     = 12'h002;
+  localparam logic [11:0] ADDR_PEAK       = 12'h003;
   localparam logic [11:0] ADDR_EVENTS_LO  = 12'h010;
   localparam logic [11:0] ADDR_EVENTS_HI  = 12'h011;
   localparam logic [11:0] ADDR_RESULTS_LO = 12'h012;
@@ -28,8 +29,15 @@ module grazer_tb;
   localparam logic [11:0] ADDR_CTX_DATA   = 12'h028;
   localparam logic [11:0] ADDR_OPCODE     = 12'h100;
 
-  localparam logic [31:0] ID_VALUE = {16'h475A, 8'h01, 8'(LANES)};
+  localparam logic [31:0] ID_VALUE = {16'h475A, 8'h02, 8'(LANES)};
   localparam logic [31:0] STATUS_QUIET = 32'h0000_0003;
+  localparam logic [31:0] PEAK_FIELDS = 32'h03FF_7F00;
+
+  // CAPACITIES
+  localparam int LOCKS = 64;
+  localparam int SLOTS = 512;
+  localparam int SETS = 16;
+  localparam int WAYS = 4;
 
   // OPCODES OF THE RESET TABLE BY LENGTH
   localparam logic [3:0] OP_TWO   = 4'd5;         // WND, CREDIT
@@ -332,6 +340,103 @@ module grazer_tb;
   offer_t   offer_q [$];
   bit       accepted_now = 1'b0;
 
+  // OCCUPANCY BOUNDS AT THE PORTS
+  // A lock is held only while an event of its connection is accepted and its result not yet
+  // transferred, one lock per connection and four per set. An event parks only on the lock of
+  // another event of its connection, so a connection has nothing parked until two of its events
+  // have been in flight at once, and then at most its events in flight.
+  int      inflight [CONNS];
+  bit      parkable [CONNS];
+  int      set_members [SETS];
+  int      lock_bound = 0;
+  int      park_bound = 0;
+
+  // Ceilings are the highest bounds since the last clear request or core reset, and floors the
+  // highest counts read since then. Every PEAK read must lie between them.
+  int      ceiling_locks = 0;
+  int      ceiling_parked = 0;
+  int      floor_locks = 0;
+  int      floor_parked = 0;
+  realtime epoch_start = 0.0;                    // acknowledge of the last clear, or the last core reset
+  realtime lock_evidence = FAR;                  // first result of an event accepted after epoch_start
+  int      peak_reads = 0;
+  int      peak_locks_seen = 0;
+  int      peak_parked_seen = 0;
+
+  function automatic int lock_set(int conn);
+    logic [10:0] c;
+    c = 11'(conn);
+    return int'(c[3:0] ^ c[7:4] ^ {1'b0, c[10:8]});
+  endfunction
+
+  function automatic void occupancy_accept(int conn);
+    int set;
+    set = lock_set(conn);
+    inflight[conn]++;
+    if (inflight[conn] == 1) begin
+      set_members[set]++;
+      if (set_members[set] <= WAYS)
+        lock_bound++;
+    end
+    if (parkable[conn]) begin
+      park_bound++;
+    end else if (inflight[conn] == 2) begin
+      parkable[conn] = 1'b1;
+      park_bound += 2;
+    end
+  endfunction
+
+  function automatic void occupancy_result(int conn, realtime accepted);
+    int set;
+    set = lock_set(conn);
+    if (parkable[conn])
+      park_bound--;
+    inflight[conn]--;
+    if (inflight[conn] == 0) begin
+      parkable[conn] = 1'b0;
+      if (set_members[set] <= WAYS)
+        lock_bound--;
+      set_members[set]--;
+    end
+    if (accepted > epoch_start && lock_evidence == FAR)
+      lock_evidence = $realtime;
+  endfunction
+
+  function automatic void occupancy_edge();
+    if (lock_bound > ceiling_locks)
+      ceiling_locks = lock_bound;
+    if (park_bound > ceiling_parked)
+      ceiling_parked = park_bound;
+  endfunction
+
+  function automatic void occupancy_reset();
+    for (int c = 0; c < CONNS; c++) begin
+      inflight[c] = 0;
+      parkable[c] = 1'b0;
+    end
+    for (int s = 0; s < SETS; s++)
+      set_members[s] = 0;
+    lock_bound = 0;
+    park_bound = 0;
+    ceiling_locks = 0;
+    ceiling_parked = 0;
+    floor_locks = 0;
+    floor_parked = 0;
+    epoch_start = $realtime;
+    lock_evidence = FAR;
+  endfunction
+
+  // The clear is performed after its request, so the ceilings restart from the bounds of that
+  // moment. Evidence of a lock counts only for events accepted after the acknowledge.
+  function automatic void occupancy_clear_request();
+    ceiling_locks = lock_bound;
+    ceiling_parked = park_bound;
+    floor_locks = 0;
+    floor_parked = 0;
+    epoch_start = FAR;
+    lock_evidence = FAR;
+  endfunction
+
   function automatic void reset_versions();
     for (int op = 0; op < OPCODES; op++) begin
       version_row[op].delete();
@@ -371,6 +476,7 @@ module grazer_tb;
     for (int t = 0; t < TAGS; t++)
       golden_armed[t] = 1'b0;
     reset_versions();
+    occupancy_reset();
     recent.delete();
     outstanding = 0;
     n_accepted = 0;
@@ -403,6 +509,7 @@ module grazer_tb;
     p.accept_cycle = cycle;
     p.low_version = low_version(e.opcode, $realtime);
     expected[e.conn].push_back(p);
+    occupancy_accept(e.conn);
     accept_log[e.conn].push_back($realtime);
     outstanding++;
     n_accepted++;
@@ -439,6 +546,7 @@ module grazer_tb;
       return;
     end
     p = expected[got.conn].pop_front();
+    occupancy_result(got.conn, p.accept_time);
     op = p.ev.opcode;
     low = p.low_version;
     if (conn_version[got.conn][op] > low)
@@ -752,6 +860,7 @@ module grazer_tb;
     end
     if (res_valid === 1'b1 && res_ready && core_rst_n)
       check_result(res_data);
+    occupancy_edge();
 
     res_valid_prev = (res_valid === 1'b1);
     res_ready_prev = res_ready;
@@ -974,6 +1083,8 @@ module grazer_tb;
       end
       if (we && addr == ADDR_CTRL && data[0])
         enable_low_from = NEVER;
+      if (we && addr == ADDR_CTRL && data[1])
+        occupancy_clear_request();
 
       waited = 0;
       forever begin
@@ -989,6 +1100,10 @@ module grazer_tb;
       end
       reg_cmd_rdata = rp_rdata;
       reg_ack_time = $realtime;
+      if (!we)
+        observe_read(addr, rp_rdata, reg_req_time);
+      if (we && addr == ADDR_CTRL && data[1])
+        epoch_start = $realtime;
       accepted_at_ack = n_accepted;
       results_at_ack = n_results;
       if (reg_version >= 0)
@@ -1052,6 +1167,65 @@ module grazer_tb;
       fail($sformatf("%s counter reads %0d, expected %0d", name, got, value));
   endtask
 
+  // PEAK AND STATUS READS
+  // Reads that a core reset may have met are left to the sequences that made them.
+  function automatic void observe_read(logic [11:0] addr, logic [31:0] data, realtime req_time);
+    int locks;
+    int parked;
+    int low_locks;
+    if (core_reset_time >= req_time)
+      return;
+    locks = int'(data[14:8]);
+    parked = int'(data[25:16]);
+    case (addr)
+      ADDR_STATUS: begin
+        if (locks > ceiling_locks || parked > ceiling_parked)
+          fail($sformatf("STATUS %h beyond the bounds at the ports (%0d locks, %0d parked)",
+                         data, ceiling_locks, ceiling_parked));
+        if (locks > floor_locks)
+          floor_locks = locks;
+        if (parked > floor_parked)
+          floor_parked = parked;
+      end
+      ADDR_PARKS_LO: begin
+        if (data != 32'd0 && floor_parked == 0)
+          floor_parked = 1;
+      end
+      ADDR_PEAK: begin
+        low_locks = floor_locks;
+        if (lock_evidence < req_time && low_locks == 0)
+          low_locks = 1;
+        if ((data & ~PEAK_FIELDS) != 32'd0)
+          fail($sformatf("PEAK reserved bits set: %h", data));
+        if (locks < low_locks || locks > ceiling_locks || locks > LOCKS)
+          fail($sformatf("PEAK locks %0d outside %0d..%0d", locks, low_locks, ceiling_locks));
+        if (parked < floor_parked || parked > ceiling_parked || parked > SLOTS)
+          fail($sformatf("PEAK parked %0d outside %0d..%0d", parked, floor_parked, ceiling_parked));
+        if (locks > floor_locks)
+          floor_locks = locks;
+        if (parked > floor_parked)
+          floor_parked = parked;
+        if (locks > peak_locks_seen)
+          peak_locks_seen = locks;
+        if (parked > peak_parked_seen)
+          peak_parked_seen = parked;
+        peak_reads++;
+      end
+      default: ;
+    endcase
+  endfunction
+
+  task automatic read_peak(output int locks, output int parked);
+    logic [31:0] word;
+    reg_read(ADDR_PEAK, word);
+    locks = int'(word[14:8]);
+    parked = int'(word[25:16]);
+  endtask
+
+  task automatic expect_peak(input int locks, input int parked, input string name);
+    reg_expect(ADDR_PEAK, {6'd0, 10'(parked), 1'b0, 7'(locks), 8'd0}, name);
+  endtask
+
   task automatic expect_row(input int op, input row_t row);
     reg_expect(ADDR_OPCODE + 12'(op), row_word(row), $sformatf("OPCODE[%0d]", op));
   endtask
@@ -1278,6 +1452,21 @@ module grazer_tb;
     note($sformatf("at rest: %0d events, %0d results, %0d stall cycles", n_accepted, n_results, stalls));
   endtask
 
+  // A clear with nothing in flight leaves the bench's counts exact.
+  task automatic clear_at_rest(input string name);
+    wait_idle();
+    reg_write(ADDR_CTRL, 32'd3);
+    n_accepted = 0;
+    n_results = 0;
+    expect_peak(0, 0, name);
+  endtask
+
+  // The access is performed between its request, first sampled half a reg_clk period after it
+  // is driven, and its acknowledge. These give the core cycles between two accesses.
+  function automatic longint cycles_between(realtime from, realtime to);
+    return longint'((to - from) / core_period);
+  endfunction
+
   // RESET PULSES
   task automatic pulse_resets(input bit core, input bit regs, input real length_ns);
     if (core)
@@ -1467,6 +1656,9 @@ module grazer_tb;
     wait_cycles(2);
     workload_window(1'b1, rate);
     $display("FIGURE events_per_kcycle %0d", rate);
+
+    // PEAK is read only here, so that both windows start as in release 1.0.
+    expect_peak_between(1, LOCKS, 1, SLOTS, "PEAK after the workload with context reads");
     if (rate < REQUIRED_PER_KCYCLE)
       fail($sformatf("%0d events per 1,000 cycles with context reads, below %0d", rate, REQUIRED_PER_KCYCLE));
     if (rate != quiet_rate)
@@ -1691,6 +1883,7 @@ module grazer_tb;
     int     fillers;
     longint stalls_before;
     longint stalls_after;
+    longint parks;
     ready_mode = READY_LOW;
     fillers = 0;
     stuck = 0;
@@ -1718,12 +1911,14 @@ module grazer_tb;
     wait_cycles(20);
     reg_expect(ADDR_STATUS, {6'd0, 10'd100, 1'b0, 7'(stuck + 3), 6'd0, 2'b01}, "STATUS with 100 parked");
     expect_counter(ADDR_PARKS_LO, 100, "PARKS");
+    expect_peak_between(stuck + 3, LOCKS, 100, 103, "PEAK with 100 parked");
 
     for (int i = 0; i < 420; i++)
       void'(offer(make_event(holders[i % 3], pick_opcode()), 0));
     wait_cycles(600);
     reg_expect(ADDR_STATUS, {6'd0, 10'd512, 1'b0, 7'(stuck + 3), 6'd0, 2'b01}, "STATUS with parking full");
     expect_counter(ADDR_PARKS_LO, 512, "PARKS with parking full");
+    expect_peak_between(stuck + 3, LOCKS, SLOTS, SLOTS, "PEAK with parking full");
     if (cycle - last_ready_high < 200)
       fail($sformatf("ev_ready high %0d cycles ago with parking full", cycle - last_ready_high));
     read_counter(ADDR_STALLS_LO, stalls_before);
@@ -1735,6 +1930,12 @@ module grazer_tb;
     ready_mode = READY_HIGH;
     wait_idle();
     check_quiet(520);
+    expect_peak_between(stuck + 3, LOCKS, SLOTS, SLOTS, "PEAK after parking drained");
+    reg_read(ADDR_PEAK, word);
+    random_phase();
+    pulse_resets(1'b0, 1'b1, RESET_NS);
+    reg_expect(ADDR_PEAK, word, "PEAK after reg_rst_n alone at rest");
+    clear_at_rest("PEAK after a clear at rest");
 
     use_pool(4);
     ops_mode = OPS_ANY;
@@ -1746,6 +1947,8 @@ module grazer_tb;
     gen_mode = GEN_RANDOM;
     wait_cycles(6000);
     check_quiet(-1);
+    read_counter(ADDR_PARKS_LO, parks);
+    expect_peak_between(1, WAYS, (parks > 0) ? 1 : 0, SLOTS, "PEAK after hot traffic on four connections");
   endtask
 
   task automatic wait_idle_offers();
@@ -1811,8 +2014,80 @@ module grazer_tb;
     end
   endtask
 
+  // A full set while the table is nearly empty. The egress is filled with results of the set's
+  // own connections, and every event in flight belongs to that set, so no more than four locks
+  // can be held at any time. Four connections then hold the set's ways in lanes that can't
+  // complete, and a fifth one is held in the lock check with ev_ready low. STALLS counts every
+  // cycle of it while PEAK shows exactly 4 locks.
+  task automatic full_set_peak(input int capacity, input int members [5]);
+    int          others [$];
+    int          tags [5];
+    int          set;
+    bit          used;
+    logic [31:0] stalls_low [2];
+    realtime     req_at [2];
+    realtime     ack_at [2];
+    longint      low;
+    longint      high;
+    set = lock_set(members[0]);
+    foreach (members[i])
+      if (lock_set(members[i]) != set)
+        fail($sformatf("bench error: connection %03h is not in set %0d", members[i], set));
+    for (int c = 0; c < CONNS; c++) begin
+      used = 1'b0;
+      foreach (members[i])
+        if (members[i] == c)
+          used = 1'b1;
+      if (!used && lock_set(c) == set)
+        others.push_back(c);
+    end
+    clear_at_rest($sformatf("PEAK after a clear before set %0d fills", set));
+
+    ready_mode = READY_LOW;
+    for (int i = 0; i < capacity; i++)
+      void'(offer(make_event(others[i], OP_TWO), 0));
+    wait_cycles(150);
+    for (int i = 0; i < 4; i++)
+      tags[i] = offer(make_event(members[i], OP_TWO), 0);
+    wait_cycles(80);
+    tags[4] = offer(make_event(members[4], OP_THREE), 0);
+    for (int i = 0; i < 3; i++)
+      void'(offer(make_event(others[capacity + i], OP_TWO), 0));
+    wait_cycles(60);
+    if (cycle - last_ready_high < 30)
+      fail($sformatf("ev_ready high %0d cycles ago with set %0d full and its fifth connection held",
+                     cycle - last_ready_high, set));
+    reg_expect(ADDR_STATUS, {6'd0, 10'd0, 1'b0, 7'd4, 6'd0, 2'b01}, "STATUS with one set full");
+
+    // STALLS and PEAK together
+    reg_read(ADDR_STALLS_LO, stalls_low[0]);
+    req_at[0] = last_req_time + reg_period / 2.0;
+    ack_at[0] = last_ack_time;
+    expect_peak(4, 0, "PEAK with one set full and the lock check stalled");
+    reg_read(ADDR_STALLS_LO, stalls_low[1]);
+    req_at[1] = last_req_time + reg_period / 2.0;
+    ack_at[1] = last_ack_time;
+    low = cycles_between(ack_at[0], req_at[1]) - 1;
+    high = cycles_between(req_at[0], ack_at[1]) + 1;
+    if (longint'(stalls_low[1] - stalls_low[0]) < low || longint'(stalls_low[1] - stalls_low[0]) > high)
+      fail($sformatf("STALLS rose by %0d across a PEAK read with the lock check held, expected %0d..%0d",
+                     stalls_low[1] - stalls_low[0], low, high));
+    if (cycle - last_ready_high < 30)
+      fail("ev_ready rose while the set was full");
+
+    ready_mode = READY_HIGH;
+    wait_idle();
+    if (result_edge[tags[4]] <= result_edge[tags[0]])
+      fail("the fifth connection's result left before the set's first release");
+    expect_peak(4, 0, "PEAK after the full set drained");
+    check_quiet(0);
+  endtask
+
   task automatic test_set_full();
-    int sets [2];
+    int     sets [2];
+    int     capacity;
+    int     members [5];
+    longint parks;
     measure_lone(OP_TWO);
     measure_lone(OP_THREE);
     for (int i = 0; i < 12; i++)
@@ -1831,6 +2106,28 @@ module grazer_tb;
     gen_mode = GEN_RANDOM;
     wait_cycles(3000);
     check_quiet(-1);
+    read_counter(ADDR_PARKS_LO, parks);
+    expect_peak_between(1, 2 * WAYS, (parks > 0) ? 1 : 0, SLOTS, "PEAK after traffic on two sets");
+
+    probe_egress(capacity);
+    members = '{12'h000, 12'h011, 12'h022, 12'h033, 12'h044};
+    full_set_peak(capacity, members);
+    sets[0] = rand_below(SETS);
+    for (int i = 0; i < 5; i++)
+      members[i] = conn_in(sets[0], (i + sets[0]) % 8);
+    full_set_peak(capacity, members);
+  endtask
+
+  // Field ranges of one PEAK read, on top of the bounds that every read is held to.
+  task automatic expect_peak_between(input int locks_low, input int locks_high, input int parked_low,
+                                     input int parked_high, input string name);
+    int locks;
+    int parked;
+    read_peak(locks, parked);
+    if (locks < locks_low || locks > locks_high || parked < parked_low || parked > parked_high)
+      fail($sformatf("%s reads %0d locks and %0d parked, expected %0d..%0d and %0d..%0d",
+                     name, locks, parked, locks_low, locks_high, parked_low, parked_high));
+    note($sformatf("%s: %0d locks, %0d parked", name, locks, parked));
   endtask
 
   // REGS
@@ -1861,16 +2158,18 @@ module grazer_tb;
     longint      value;
     longint      clear_at_req;
     longint      clear_at_ack;
+    logic [31:0] peak_word;
 
     reg_expect(ADDR_ID, ID_VALUE, "ID");
     reg_expect(ADDR_CTRL, 32'd1, "CTRL after reset");
     reg_expect(ADDR_STATUS, STATUS_QUIET, "STATUS after reset");
+    expect_peak(0, 0, "PEAK after reset");
     for (int i = 0; i < 8; i++)
       reg_expect(ADDR_EVENTS_LO + 12'(i), 32'd0, "counter after reset");
     for (int op = 0; op < OPCODES; op++)
       expect_row(op, reset_row(op));
 
-    unmapped = '{12'h003, 12'h00F, 12'h018, 12'h01F, 12'h021, 12'h027, 12'h030, 12'h0FF, 12'h110,
+    unmapped = '{12'h004, 12'h00F, 12'h018, 12'h01F, 12'h021, 12'h027, 12'h030, 12'h0FF, 12'h110,
                  12'h11F, 12'h200, 12'h401, 12'h411, 12'h501, 12'h801, 12'h901, 12'h911, 12'hFFF};
     foreach (unmapped[i]) begin
       reg_write(unmapped[i], 32'hFFFF_FFFF);
@@ -1884,11 +2183,13 @@ module grazer_tb;
     reg_expect(ADDR_CTRL, 32'd1, "CTRL after writes to its neighbouring addresses");
     reg_write(ADDR_ID, 32'h0);
     reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
+    reg_write(ADDR_PEAK, 32'hFFFF_FFFF);
     for (int i = 0; i < 8; i++)
       reg_write(ADDR_EVENTS_LO + 12'(i), 32'hFFFF_FFFF);
     reg_expect(ADDR_ID, ID_VALUE, "ID after a write");
     reg_expect(ADDR_CTRL, 32'd1, "CTRL after unmapped writes");
     reg_expect(ADDR_STATUS, STATUS_QUIET, "STATUS after a write");
+    expect_peak(0, 0, "PEAK after a write");
     for (int i = 0; i < 8; i++)
       reg_expect(ADDR_EVENTS_LO + 12'(i), 32'd0, "counter after a write");
     for (int op = 0; op < OPCODES; op++)
@@ -1907,6 +2208,7 @@ module grazer_tb;
     gen_mode = GEN_RANDOM;
     wait_cycles(800);
     check_quiet(-1);
+    expect_peak_between(1, LOCKS, 0, SLOTS, "PEAK after random rows");
 
     // rows rewritten under traffic
     pattern_a[0] = make_row(3, UOP_COUNT, UOP_COUNT, UOP_COUNT, UOP_COUNT);
@@ -1961,10 +2263,14 @@ module grazer_tb;
     wait_outstanding(4000);
     reg_expect(ADDR_CTRL, 32'd0, "CTRL after disable");
     reg_expect(ADDR_STATUS, STATUS_QUIET, "STATUS while disabled and drained");
+    reg_read(ADDR_PEAK, peak_word);
     #(rand_below(4000) / 1000.0);
     pulse_resets(1'b0, 1'b1, RESET_NS);
     wait_cycles(100);
     reg_expect(ADDR_CTRL, 32'd0, "CTRL after reg_rst_n alone");
+    reg_expect(ADDR_PEAK, peak_word, "PEAK after reg_rst_n alone");
+    if (peak_word[14:8] == 7'd0 || peak_word[25:16] == 10'd0)
+      fail($sformatf("bench: PEAK %h before reg_rst_n has an empty field", peak_word));
     reg_write(ADDR_CTRL, 32'd1);
     wait_cycles(400);
 
@@ -1974,6 +2280,7 @@ module grazer_tb;
     n_accepted = 0;
     n_results = 0;
     reg_expect(ADDR_CTRL, 32'd1, "CTRL after clear");
+    expect_peak(0, 0, "PEAK after a clear at rest");
     for (int i = 0; i < 8; i++)
       reg_expect(ADDR_EVENTS_LO + 12'(i), 32'd0, "counter after clear");
     gen_mode = GEN_RANDOM;
@@ -1990,7 +2297,19 @@ module grazer_tb;
     if (longint'(word) < accepted_at_req - clear_at_ack - 2 || longint'(word) > accepted_at_ack - clear_at_req)
       fail($sformatf("EVENTS reads %0d after a clear under traffic, outside %0d..%0d", word,
                      accepted_at_req - clear_at_ack - 2, accepted_at_ack - clear_at_req));
+
+    // clears under traffic, each followed by STATUS, PEAK, PARKS and PEAK again
+    for (int i = 0; i < 12; i++) begin
+      wait_cycles(rand_below(200));
+      reg_write(ADDR_CTRL, 32'd3);
+      read_status(word);
+      reg_read(ADDR_PEAK, peak_word);
+      reg_read(ADDR_PARKS_LO, word);
+      reg_read(ADDR_PEAK, peak_word);
+    end
     drain();
+    note($sformatf("%0d PEAK reads checked, highest %0d locks and %0d parked", peak_reads, peak_locks_seen,
+                   peak_parked_seen));
   endtask
 
   task automatic wait_outstanding(input int limit);
@@ -2100,6 +2419,7 @@ module grazer_tb;
     // zeroed contexts seen through events without INIT
     touch_all(1'b1);
     check_quiet(-1);
+    expect_peak_between(1, LOCKS, 0, SLOTS, "PEAK before a core reset at rest");
 
     // an access held across each reset is performed after it
     fork
@@ -2112,6 +2432,7 @@ module grazer_tb;
     join
     if (word !== 32'h0000_0002)
       fail($sformatf("STATUS read in the first access after core reset gave %h, expected zeroing in progress", word));
+    expect_peak(0, 0, "PEAK during the zeroing after core_rst_n alone");
     wait_ready();
     fork
       reg_read(ADDR_ID, word);
@@ -2147,12 +2468,20 @@ module grazer_tb;
     gen_mode = GEN_RANDOM;
     for (int i = 0; i < 4; i++) begin
       wait_cycles(100 + rand_below(200));
+      reg_read(ADDR_PEAK, word);
       random_phase();
       pulse_resets(1'b0, 1'b1, RESET_NS);
+      reg_read(ADDR_PEAK, word);
     end
     wait_cycles(200);
     check_quiet(-1);
     expect_row(11, custom);
+    reg_read(ADDR_PEAK, word);
+    random_phase();
+    pulse_resets(1'b0, 1'b1, RESET_NS);
+    reg_expect(ADDR_PEAK, word, "PEAK after reg_rst_n alone at rest");
+    if (word[14:8] == 7'd0 || word[25:16] == 10'd0)
+      fail($sformatf("bench: PEAK %h before reg_rst_n has an empty field", word));
 
     // both in traffic, then core_rst_n 300 ps and 100 ps before an edge that transfers
     ops_mode = OPS_WORKLOAD;
@@ -2161,6 +2490,7 @@ module grazer_tb;
     wait_cycles(300);
     random_phase();
     pulse_both(rand_below(3000) / 1000.0);
+    expect_peak(0, 0, "PEAK during the zeroing after both resets in traffic");
     wait_ready();
     for (int i = 0; i < 2; i++) begin
       ready_mode = READY_HIGH;
@@ -2172,6 +2502,7 @@ module grazer_tb;
       end while (!(ev_valid && ev_ready === 1'b1 && res_valid === 1'b1));
       #(last_rise + core_period - ((i == 0) ? 0.3 : 0.1) - $realtime);
       pulse_resets(1'b1, 1'b0, RESET_NS);
+      expect_peak(0, 0, "PEAK during the zeroing after core_rst_n in traffic");
       wait_ready();
     end
     wait_cycles(300);
@@ -2830,6 +3161,199 @@ module grazer_tb;
   endtask
 
 
+  // PEAK
+  // Parking filled to 512, then a clear, a reg_clk reset and a core reset while it stays full.
+  task automatic peak_parking_full();
+    logic [31:0] word;
+    logic [31:0] full;
+    int          holders [3];
+    int          stuck;
+    int          fillers;
+    clear_at_rest("PEAK after a clear before parking fills");
+    ready_mode = READY_LOW;
+    fillers = 0;
+    stuck = 0;
+    while (stuck == 0 && fillers < 40) begin
+      for (int i = 0; i < 10; i++)
+        void'(offer(make_event(fresh_conn(), OP_TWO), 0));
+      fillers += 10;
+      wait_cycles(150);
+      read_status(word);
+      stuck = int'(word[14:8]);
+    end
+    for (int i = 0; i < 3; i++) begin
+      holders[i] = fresh_conn();
+      void'(offer(make_event(holders[i], OP_TWO), 0));
+    end
+    wait_cycles(80);
+    for (int i = 0; i < SLOTS + 8; i++)
+      void'(offer(make_event(holders[i % 3], pick_opcode()), 0));
+    wait_cycles(1200);
+    full = {6'd0, 10'(SLOTS), 1'b0, 7'(stuck + 3), 6'd0, 2'b01};
+    reg_expect(ADDR_STATUS, full, "STATUS with parking full");
+    expect_peak_between(stuck + 3, LOCKS, SLOTS, SLOTS, "PEAK with parking full");
+
+    // Nothing is accepted or delivered while parking is full and res_ready is low, so the
+    // bench's counts stay exact across the clear.
+    reg_write(ADDR_CTRL, 32'd3);
+    n_accepted = 0;
+    n_results = 0;
+    reg_read(ADDR_PEAK, word);
+    reg_expect(ADDR_STATUS, full, "STATUS after a clear with parking full");
+    expect_peak_between(stuck + 3, LOCKS, SLOTS, SLOTS, "PEAK after a clear with parking full");
+    random_phase();
+    pulse_resets(1'b0, 1'b1, RESET_NS);
+    expect_peak_between(stuck + 3, LOCKS, SLOTS, SLOTS, "PEAK after reg_rst_n alone with parking full");
+    reg_expect(ADDR_STATUS, full, "STATUS after reg_rst_n alone with parking full");
+    expect_counter(ADDR_PARKS_LO, 0, "PARKS after a clear with parking full");
+    random_phase();
+    pulse_resets(1'b1, 1'b0, RESET_NS);
+    expect_peak(0, 0, "PEAK during the zeroing after core_rst_n alone with parking full");
+    ready_mode = READY_HIGH;
+    wait_ready();
+    wait_idle();
+  endtask
+
+  // As many locks at once as the ports can reach: 64 connections, four in each set so that a
+  // full set never blocks the ingress, each offered runs of events so that most locks keep
+  // waiters, with res_ready in long bursts. STATUS is polled throughout.
+  task automatic peak_many_locks(input int rounds);
+    logic [31:0] word;
+    int          conns [LOCKS];
+    int          highest;
+    int          conn;
+    int          run;
+    clear_at_rest("PEAK after a clear before the lock table fills");
+    for (int set = 0; set < SETS; set++)
+      for (int way = 0; way < WAYS; way++)
+        conns[set * WAYS + way] = conn_in(set, way * 2 + set % 2);
+    highest = 0;
+    ready_mode = READY_BURSTS;
+    ready_percent = 100;
+    burst_low_max = 400;
+    burst_high_max = 40;
+    for (int round = 0; round < rounds; round++) begin
+      for (int i = 0; i < LOCKS; i++) begin
+        conn = conns[(i * 37 + round * 11) % LOCKS];
+        run = 1 + rand_below(4);
+        for (int j = 0; j < run; j++)
+          void'(offer(make_event(conn, pick_opcode()), 0));
+      end
+      while (offer_q.size() > 40) begin
+        read_status(word);
+        if (int'(word[14:8]) > highest)
+          highest = int'(word[14:8]);
+      end
+    end
+    drain();
+    note($sformatf("many locks: STATUS showed at most %0d locks", highest));
+    expect_peak_between(highest, LOCKS, 0, SLOTS, "PEAK after many locks");
+  endtask
+
+  // Clears under colliding traffic, each followed by reads that raise the floors, and each reset
+  // in traffic.
+  task automatic peak_traffic();
+    logic [31:0] word;
+    use_pool(48);
+    ops_mode = OPS_WORKLOAD;
+    collide_permille = 200;
+    ready_mode = READY_RANDOM;
+    ready_percent = 60;
+    gen_mode = GEN_RANDOM;
+    for (int i = 0; i < 16; i++) begin
+      wait_cycles(rand_below(300));
+      reg_write(ADDR_CTRL, 32'd3);
+      case (i % 4)
+        0: reg_read(ADDR_PEAK, word);
+        1: read_status(word);
+        2: reg_read(ADDR_PARKS_LO, word);
+        default: ;
+      endcase
+      reg_read(ADDR_PEAK, word);
+      read_status(word);
+      reg_read(ADDR_PARKS_LO, word);
+      reg_read(ADDR_PEAK, word);
+    end
+
+    for (int i = 0; i < 3; i++) begin
+      reg_read(ADDR_PEAK, word);
+      random_phase();
+      pulse_resets(1'b0, 1'b1, RESET_NS);
+      reg_read(ADDR_PEAK, word);
+    end
+    random_phase();
+    pulse_resets(1'b1, 1'b0, RESET_NS);
+    expect_peak(0, 0, "PEAK during the zeroing after core_rst_n alone in traffic");
+    wait_ready();
+    wait_cycles(300);
+    random_phase();
+    pulse_both(rand_below(3000) / 1000.0);
+    expect_peak(0, 0, "PEAK during the zeroing after both resets in traffic");
+    wait_ready();
+    wait_cycles(300);
+    gen_mode = GEN_OFF;
+    drain();
+  endtask
+
+  // Each reset in each core cycle of a PEAK read, with PEAK raised by a park first. A read
+  // that meets a core reset returns the old value or 0.
+  task automatic peak_read_reset(input int kind, input int delay);
+    logic [31:0] previous;
+    logic [31:0] word;
+    int          conn;
+    conn = fresh_conn();
+    for (int i = 0; i < 3; i++)
+      void'(offer(make_event(conn, OP_FOUR), 0));
+    wait_idle();
+    reg_read(ADDR_PEAK, previous);
+    if (previous[14:8] == 7'd0)
+      fail($sformatf("bench: PEAK %h has no lock before the reset", previous));
+    fork
+      reg_read(ADDR_PEAK, word);
+      begin
+        wait (rp_req === 1'b1);
+        repeat (delay) @(posedge core_clk);
+        #(rand_below(900) / 1000.0);
+        if (kind == 2)
+          pulse_both(rand_below(3000) / 1000.0);
+        else
+          pulse_resets(kind == 0, kind == 1, RESET_NS);
+      end
+    join
+    if (word !== previous && (kind == 1 || word !== 32'd0))
+      fail($sformatf("PEAK read across a reset (kind %0d, cycle %0d) gave %h, PEAK was %h", kind, delay, word, previous));
+    reg_expect(ADDR_PEAK, (kind == 1) ? previous : 32'd0, $sformatf("PEAK after a reset (kind %0d) in its read", kind));
+    wait_ready();
+  endtask
+
+  task automatic test_peak();
+    int span;
+    expect_peak(0, 0, "PEAK after reset");
+    reg_expect(ADDR_ID, ID_VALUE, "ID");
+    peak_parking_full();
+    peak_many_locks(12);
+    peak_traffic();
+
+    measure_transfer(span);
+    for (int kind = 0; kind < 3; kind++)
+      for (int delay = 0; delay <= span + 2; delay++)
+        peak_read_reset(kind, delay);
+
+    clear_at_rest("PEAK after the last clear at rest");
+    use_pool(16);
+    ops_mode = OPS_ANY;
+    collide_permille = 100;
+    ready_mode = READY_RANDOM;
+    ready_percent = 80;
+    gen_mode = GEN_RANDOM;
+    wait_cycles(1000);
+    check_quiet(-1);
+    expect_peak_between(1, LOCKS, 0, SLOTS, "PEAK at the end");
+    note($sformatf("%0d PEAK reads checked, highest %0d locks and %0d parked", peak_reads, peak_locks_seen,
+                   peak_parked_seen));
+  endtask
+
+
   // MAIN SEQUENCE
   initial begin
     logic [31:0] word;
@@ -2873,6 +3397,7 @@ module grazer_tb;
       "resets":       test_resets();
       "ops":          test_ops();
       "ctx":          test_ctx();
+      "peak":         test_peak();
       default:        fail($sformatf("unknown test %s", test_name));
     endcase
 
diff --git a/tb/reset_four_state_tb.sv b/tb/reset_four_state_tb.sv
index ee7cd69..5534fa9 100644
--- a/tb/reset_four_state_tb.sv
+++ b/tb/reset_four_state_tb.sv
@@ -9,7 +9,7 @@ module reset_four_state_tb;
   localparam int  RESULT_LIMIT = 300;
   localparam int  ACK_LIMIT = 20;                // reg_clk cycles
   localparam int  TAIL_CYCLES = 100;
-  localparam logic [31:0] ID_VALUE = {16'h475A, 8'h01, 8'(LANES)};
+  localparam logic [31:0] ID_VALUE = {16'h475A, 8'h02, 8'(LANES)};
 
   // PLUSARGS
   // +reset_ns=N changes the length of every reset pulse, and +fault=table_gate
