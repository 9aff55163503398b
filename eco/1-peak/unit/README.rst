PEAK unit testbench
===================

``peak_unit_tb`` connects the patched lock table and register unit as ``grazer`` does, with its four reset synchronizers.
The lock table's ports are driven directly (new events, releases, free slots, and the wake pick and head load at the park unit's uncontended timing), and the register port runs on a 4 ns ``reg_clk`` of unrelated phase.
We fill the table to 64 locks and the lists to 512 parked events, set each bit of both PEAK fields alone, drain, clear, mix parks with wakes, and reset each domain alone and both together in traffic with a PEAK read held across the release.
Expected values follow the interface specification (Peak occupancy).
A PEAK read is checked against the occupancy of the cycles before the one in which it is performed, and a STATUS read against that cycle. The bench takes the cycle from the register unit's access strobes, so the one-cycle lag of PEAK and the dropped cycle of a clear are checked exactly.

``make eco-unit`` (seed 1) passed with 168 register checks and 20,269 handshake checks in 13,075 core cycles, and the same bench passed with ``+seed=1`` to ``30``.
``make eco-unit-test`` applies each fault patch to a scratch copy, and the bench failed on each:

================  ===========================
Fault patch       First failing check
================  ===========================
peak_clear        PEAK after a clear at rest
peak_locks_stuck  PEAK at 4 locks
peak_locks_bit5   PEAK at 32 locks
================  ===========================

Limitations:

- The bench does not show that the block reaches 64 locks or 512 parked events at its own ports, because it drives the lock table directly.
- The waiter queue is tied off and the dispatch room is fixed at 4 entries, so a wake is never delayed and a new event never waits for room.
- Only LANES = 5 is run, and the egress is always empty.
- A park onto a list whose tail lies in the macro half that a wake is reading waits for that cycle (``way_conflict``). With wakes every cycle into half 0, where the bench's lists all lay, a park waited more than 40 cycles, so the mixed phase spaces wakes every third cycle. In the block the wait has a bound, because the held event stops the lock check from taking new events, no new event is parked meanwhile, and every wake uses up one of at most 512 parked waiters. That bound is from reading the RTL, and no bench measures the longest wait.
