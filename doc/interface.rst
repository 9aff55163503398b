======================
Grazer-CUE interface
======================

This document specifies Grazer-CUE as it is seen at its ports and registers:
the signals, the event, context and result formats, the micro-operations,
the registers, the latencies, and what happens when requests meet on one
connection, counter or register. The testbench is written from it. The
internal design is in the specification (``doc/plan.rst``), cited below as
*plan*.

Release 1.0 is the base of this document. Revision 2 adds the PEAK
register and sets the revision field of ID to 0x02, and every rule that
holds only for it is marked so.

Cycle *n* is the ``core_clk`` period that begins at rising edge *n*. Bit
fields are given LSB first, and all arithmetic wraps at the width of its
field unless a rule says otherwise.


Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 14 50

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``core_clk``
     - in
     - 1
     -
     - Core clock, 1.1 GHz (100 MHz in scan shift)
   * - ``reg_clk``
     - in
     - 1
     -
     - Register port clock, 250 MHz, asynchronous to ``core_clk``
       (100 MHz in scan shift)
   * - ``core_rst_n``
     - in
     - 1
     - async
     - Reset of the ``core_clk`` domain, active low
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - Reset of the ``reg_clk`` domain, active low
   * - ``ev_valid``
     - in
     - 1
     - ``core_clk``
     - An event is offered on ``ev_data``
   * - ``ev_ready``
     - out
     - 1
     - ``core_clk``
     - The block can take an event
   * - ``ev_data``
     - in
     - 128
     - ``core_clk``
     - Event (see Events)
   * - ``res_valid``
     - out
     - 1
     - ``core_clk``
     - A result is offered on ``res_data``
   * - ``res_ready``
     - in
     - 1
     - ``core_clk``
     - The notification block can take a result
   * - ``res_data``
     - out
     - 128
     - ``core_clk``
     - Result (see Results)
   * - ``rp_req``
     - in
     - 1
     - ``reg_clk``
     - Register request
   * - ``rp_we``
     - in
     - 1
     - ``reg_clk``
     - 1 for a write, 0 for a read
   * - ``rp_addr``
     - in
     - 12
     - ``reg_clk``
     - Word address
   * - ``rp_wdata``
     - in
     - 32
     - ``reg_clk``
     - Write data
   * - ``rp_ack``
     - out
     - 1
     - ``reg_clk``
     - Register acknowledge
   * - ``rp_rdata``
     - out
     - 32
     - ``reg_clk``
     - Read data, valid while ``rp_ack`` is 1 after a read
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable, 0 in functional use
   * - ``test_mode``
     - in
     - 1
     -
     - Test mode, 0 in functional use
   * - ``scan_in``
     - in
     - 16
     -
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 16
     -
     - Scan chain outputs

``ev_ready``, ``res_valid``, ``res_data``, ``rp_ack`` and ``rp_rdata`` come
from flops. ``ev_ready``, ``res_valid`` and ``rp_ack`` also pass an AND with
the reset of the logic behind them. Until the scan chains are stitched,
``scan_in`` is unused and ``scan_out`` is 0.


Protocols
=========

Event and result ports
----------------------

Both are valid/ready ports on ``core_clk``. A transfer happens at a rising
edge at which valid and ready are both 1. The sender must hold valid and data
stable until the transfer, and may drop valid while ``core_rst_n`` is
asserted. Ready may change at any time.

- ``ev_ready`` falls only when the ingress skid buffer is full, when
  CTRL.enable is 0, while ``core_rst_n`` is asserted, or until zeroing has
  finished after a core reset.
- Once ``res_valid`` is 1 it stays 1 with ``res_data`` stable until the
  transfer, unless a core reset is asserted. ``res_ready`` has no effect while
  ``res_valid`` is 0.

Register port
-------------

The register port is a four-phase handshake on ``reg_clk``. Only one access
is in progress at a time.

#. The requester raises ``rp_req`` with ``rp_we``, ``rp_addr`` and
   ``rp_wdata`` stable.
#. The block raises ``rp_ack``. For a read, ``rp_rdata`` is valid and stable
   while ``rp_ack`` is 1.
#. The requester lowers ``rp_req``.
#. The block lowers ``rp_ack``. A new request may start once ``rp_ack`` is
   sampled low.

``rp_ack`` rises at most 8 ``reg_clk`` cycles after the edge at which
``rp_req`` is first sampled high, and falls at most 2 ``reg_clk`` cycles after
the edge at which ``rp_req`` is first sampled low. When ``rp_req`` is high at
the release of a reset, the 8 cycles count from the first ``reg_clk`` edge
after the release of both pins. The exact counts depend on the phase of the
two clocks. ``rp_rdata`` is not defined while ``rp_ack`` is
0. An access is performed in the ``core_clk`` domain in one ``core_clk``
cycle, after ``rp_req`` is first sampled high and before ``rp_ack`` rises.


Events
======

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - Field
     - Bits
     - Meaning
   * - ``conn``
     - [10:0]
     - Connection index. Bits [2:0] select the context bank, bits [10:3] the
       row.
   * - ``opcode``
     - [14:11]
     - Selects the opcode row, and with it the micro-operations
   * - ``flags``
     - [22:15]
     - Packet flags. Bit 7 reloads the timer in TIMER.
   * - ``length``
     - [38:23]
     - Payload length in bytes
   * - ``seq``
     - [70:39]
     - Sequence number
   * - ``ack``
     - [102:71]
     - Acknowledgment number
   * - ``window``
     - [118:103]
     - Window, credit grant or timer value
   * - ``tag``
     - [127:119]
     - Copied to the result unchanged

Every value of every field is legal. Connections that share a lock set
(``conn[3:0] ^ conn[7:4] ^ {0, conn[10:8]}``) are independent at the ports.


Contexts
========

The block keeps one 256-bit context for each of the 2,048 connections. Every
context reads as all zeros after a core reset.

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - Field
     - Bits
     - Meaning
   * - ``rcv_nxt``
     - [31:0]
     - Next expected receive sequence number
   * - ``snd_una``
     - [63:32]
     - Oldest unacknowledged send sequence number
   * - ``snd_nxt``
     - [95:64]
     - Highest acknowledged send sequence number
   * - ``rcv_wnd``
     - [111:96]
     - Receive window
   * - ``snd_wnd``
     - [127:112]
     - Send window
   * - ``credit``
     - [143:128]
     - Credit in bytes
   * - ``packets``
     - [175:144]
     - Packet counter
   * - ``bytes``
     - [223:176]
     - Byte counter, 48 bits
   * - ``timer``
     - [239:224]
     - Timer
   * - ``state``
     - [243:240]
     - 0 IDLE, 1 OPEN, 2 CLOSED
   * - ``flags_seen``
     - [251:244]
     - OR of the flags of RCV and INIT
   * - ``errors``
     - [255:252]
     - Out-of-order count, saturating at 15

A context is read through the register port (see Context read).


Results
=======

Each accepted event gives exactly one result. The four context fields are
those of the context after the event's last micro-operation.

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - Field
     - Bits
     - Meaning
   * - ``conn``
     - [10:0]
     - From the event
   * - ``opcode``
     - [14:11]
     - From the event
   * - ``tag``
     - [23:15]
     - From the event
   * - ``status``
     - [31:24]
     - OR of the status bits of the micro-operations, 0 when none sets a bit
   * - ``rcv_nxt``
     - [63:32]
     - Context ``rcv_nxt``
   * - ``snd_una``
     - [95:64]
     - Context ``snd_una``
   * - ``packets``
     - [111:96]
     - Context ``packets[15:0]``
   * - ``credit``
     - [127:112]
     - Context ``credit``

.. list-table:: Status bits
   :header-rows: 1
   :widths: 10 30 60

   * - Bit
     - Name
     - Set by
   * - 0
     - IN_ORDER
     - SEQ with the expected sequence number
   * - 1
     - OUT_OF_ORDER
     - SEQ with any other sequence number
   * - 2
     - ACK_ADVANCE
     - ACK that moves ``snd_una``
   * - 3
     - ACK_DUP
     - ACK that does not
   * - 4
     - CREDIT_SHORT
     - CREDIT without enough credit for the length
   * - 5
     - TIMER_EXPIRE
     - TIMER on a timer that is already 0
   * - 6
     - CLOSED
     - CLOSE
   * - 7
     - INIT
     - INIT


Micro-operations
================

An event runs the micro-operations ``op0`` to ``op[last]`` of the opcode row
of its opcode, one after the other, each on the context that the previous one
left. In the table, *e* is the event and *c* the context before the
micro-operation. after(*a*, *b*) is true when the 32-bit difference *a* - *b*,
taken as signed, is greater than zero. Comparisons of other fields are
unsigned. Micro-operations do not depend on ``state``.

.. list-table::
   :header-rows: 1
   :widths: 8 12 80

   * - Code
     - Name
     - Effect
   * - 0
     - NOP
     - No change. Codes 10 to 15 behave as NOP.
   * - 1
     - INIT
     - Every field is cleared. Then ``rcv_nxt`` = *e*.seq, ``snd_una`` =
       ``snd_nxt`` = *e*.ack, ``rcv_wnd`` = ``snd_wnd`` = *e*.window,
       ``state`` = OPEN and ``flags_seen`` = *e*.flags. Status INIT.
   * - 2
     - SEQ
     - If *e*.seq = *c*.rcv_nxt, then ``rcv_nxt`` = *c*.rcv_nxt + *e*.length
       (zero-extended, modulo 2\ :sup:`32`) with status IN_ORDER. Otherwise
       status OUT_OF_ORDER and ``errors`` = min(*c*.errors + 1, 15).
   * - 3
     - RCV
     - ``flags_seen`` = *c*.flags_seen | *e*.flags. ``rcv_wnd`` =
       *c*.rcv_wnd - *e*.length if *c*.rcv_wnd > *e*.length, else 0.
   * - 4
     - ACK
     - If after(*e*.ack, *c*.snd_una), then ``snd_una`` = *e*.ack with status
       ACK_ADVANCE, else status ACK_DUP. Also, if after(*e*.ack,
       *c*.snd_nxt), then ``snd_nxt`` = *e*.ack. Both tests use *c*'s values.
   * - 5
     - WND
     - ``snd_wnd`` = *e*.window.
   * - 6
     - CREDIT
     - With the 17-bit sum *s* = *c*.credit + *e*.window: if *s* >=
       *e*.length, then ``credit`` = min(*s* - *e*.length, 65535). Otherwise
       ``credit`` = 0 with status CREDIT_SHORT.
   * - 7
     - COUNT
     - ``packets`` = *c*.packets + 1 and ``bytes`` = *c*.bytes + *e*.length
       (48 bits).
   * - 8
     - TIMER
     - If *e*.flags[7], then ``timer`` = *e*.window. Otherwise, if *c*.timer
       = 0, status TIMER_EXPIRE and no change, else ``timer`` = *c*.timer -
       1.
   * - 9
     - CLOSE
     - ``state`` = CLOSED, ``credit`` = 0, ``timer`` = 0. Status CLOSED.


Registers
=========

Registers are 32 bits wide and ``rp_addr`` is a word address. Unmapped
addresses read 0 and ignore writes. Writes to read-only registers are
ignored, and bits not listed read 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 12 18 8 62

   * - Address
     - Name
     - Access
     - Content
   * - 0x000
     - ID
     - RO
     - [31:16] 0x475A, [15:8] the revision, [7:0] LANES. The revision is
       0x01 in release 1.0 and 0x02 in revision 2, and LANES is 5, so the
       register reads 0x475A0105 in release 1.0 and 0x475A0205 in revision 2.
   * - 0x001
     - CTRL
     - RW
     - [0] enable, reset 1. While 0, ``ev_ready`` stays low, and events
       already accepted are processed. [1] clear, write only: a write with
       bit 1 set clears the four counters. It reads 0. Every write of CTRL
       also sets enable from bit 0, so 0x3 clears and keeps the block
       enabled.
   * - 0x002
     - STATUS
     - RO
     - [0] zeroed: the contexts have been cleared since the last core reset.
       [1] idle: no lock is held and the egress is empty. [14:8] locks held
       (0 to 64), a lock being handed to a woken waiter included. [25:16]
       events parked (0 to 512).
   * - 0x003
     - PEAK
     - RO
     - Revision 2 only (release 1.0 reads 0). [14:8] the most locks held at
       once and [25:16] the most events parked at once since the last core
       reset or clear. See Peak occupancy.
   * - 0x010
     - EVENTS_LO
     - RO
     - Events accepted at the event port, bits [31:0]
   * - 0x011
     - EVENTS_HI
     - RO
     - [15:0] the snapshot of EVENTS bits [47:32]
   * - 0x012
     - RESULTS_LO
     - RO
     - Results delivered at the result port, bits [31:0]
   * - 0x013
     - RESULTS_HI
     - RO
     - [15:0] the snapshot of RESULTS bits [47:32]
   * - 0x014
     - PARKS_LO
     - RO
     - Events placed in a parking list, bits [31:0]
   * - 0x015
     - PARKS_HI
     - RO
     - [15:0] the snapshot of PARKS bits [47:32]
   * - 0x016
     - STALLS_LO
     - RO
     - Cycles in which the lock check held its event, bits [31:0]
   * - 0x017
     - STALLS_HI
     - RO
     - [15:0] the snapshot of STALLS bits [47:32]
   * - 0x020
     - CTX_CONN
     - RW
     - [10:0] ``conn``, the connection of the last context read started.
       A write starts a context read of connection ``rp_wdata[10:0]``
       unless a read is pending, in which case the whole write is ignored.
       [16] busy, read only: a context read is pending. [17] done, read
       only: CTX_DATA holds the context of ``conn``. Busy and done are never
       1 together. All fields are 0 after a core reset.
   * - 0x028 + *n*
     - CTX_DATA[*n*], *n* = 0 to 7
     - RO
     - Bits [32\ *n* + 31 : 32\ *n*] of the context read, while CTX_CONN.done
       is 1. 0 while done is 0.
   * - 0x100 + *n*
     - OPCODE[*n*], *n* = 0 to 15
     - RW
     - [1:0] ``last`` (micro-operations less one), [7:4] ``op0``, [11:8]
       ``op1``, [15:12] ``op2``, [19:16] ``op3``

Counters
--------

The four counters are 48 bits wide, count from 0 after a core reset and wrap.
EVENTS counts transfers at the event port and RESULTS transfers at the result
port. PARKS counts each event placed in a parking list, once. STALLS counts
each cycle in which the lock check holds an event, a waiter or a new one,
without dispatching or parking it (set full, parking full, no dispatch room,
or a pointer-macro conflict).

Each counter has its own 16-bit snapshot. A read of a LO word returns bits
[31:0] of the counter and stores bits [47:32] of the same value in that
counter's snapshot. A read of the HI word returns the snapshot. A snapshot is
0 after a core reset and is not changed by a clear.

Peak occupancy
--------------

PEAK (revision 2) gives software the high-water marks of the lock table and
the parking lists, which a poll of STATUS at the register port's rate misses
in a burst. Each field holds the highest value that the STATUS field at the
same bit positions has taken since the last core reset or clear. The rules
below are exact, and the testbench checks them.

- Both fields are sampled in one cycle, the cycle in which the read is
  performed, as STATUS is.
- PEAK covers the occupancy up to the cycle before the read. A rise in the
  read's own cycle shows in STATUS at once and in PEAK from the next read,
  so a PEAK read may be lower than a STATUS read of the same cycle but never
  lower than one of an earlier cycle since the clear.
- A clear (CTRL bit 1) sets both fields to 0, and from the next cycle they
  follow the occupancy again. Reads and clears are accesses of the register
  port, which performs one at a time, so a read never meets a clear in one
  cycle. A read after the clear's ``rp_ack`` returns at least the occupancy
  of every cycle from the one after the clear to the one before the read.
- A core reset sets both fields to 0. A ``reg_clk`` reset alone leaves PEAK
  unchanged, as it leaves the counters.
- The locks field is a total over the table. A set whose four ways are all
  held stalls the lock check (counted in STALLS) while the total may be as
  low as 4, so a full set shows only in STALLS.

Context read
------------

A context is read in four steps, which stay correct across a reset of
either domain:

#. Write the connection index to CTX_CONN.
#. Read CTX_CONN until busy is 0.
#. If done is 0 or ``conn`` is not the index written, start again at step 1.
#. Read CTX_DATA[0] to CTX_DATA[7] in any order, then read CTX_CONN again.
   The data is good if done is still 1 and ``conn`` is unchanged.

The eight words come from one read of both SRAMs of the connection's bank,
so they never mix two updates. The data stays until the next context read
is started or a core reset.

The read returns the context as stored in the SRAMs at one point in time.
It is never delayed by the connection's lock, so while events of the
connection are in flight it returns the context before or after each of
them, and the order of the read and those updates is free. Counting only
events accepted since the last core reset, this gives at the ports:

- Every event of the connection whose result was transferred before the
  CTX_CONN write's ``rp_req`` was first sampled high is included.
- No event accepted after the ``rp_ack`` of the CTX_CONN read that first
  returned done = 1 is included.
- The context equals the one left by some prefix of the connection's
  accepted events, in acceptance order, and never a mix of two. With no
  event of the connection accepted, it is all zeros.

A read started during the zeroing after a core reset waits until zeroing
has finished.

A read is done soon enough that a CTX_CONN read whose ``rp_req`` is first
sampled high at least 7 ``reg_clk`` cycles after the ``rp_ack`` of the
CTX_CONN write, and at least 312 ``core_clk`` cycles after the release of
``core_rst_n``, returns done = 1 for that write's read.

A read takes one slot of its bank, in a cycle in which no lane wants that
bank if one comes within 16 ``core_clk`` cycles, and otherwise ahead of the
lanes' reads. Event reads waiting for that bank are then granted one free
slot of the bank later. The event rate of the workload with back-to-back
context reads stays at least 541 events per 1,000 cycles.


Opcode table
------------

The register layout of a row is not the packing of ``grz_pkg::row_t``. After
a core reset the rows hold the values of ``grz_pkg::reset_row``:

.. list-table::
   :header-rows: 1
   :widths: 12 16 72

   * - Opcode
     - Register value
     - Micro-operations run
   * - 0
     - 0x00007322
     - SEQ, RCV, COUNT
   * - 1
     - 0x00006542
     - ACK, WND, CREDIT
   * - 2
     - 0x00073423
     - SEQ, ACK, RCV, COUNT
   * - 3
     - 0x00000711
     - INIT, COUNT
   * - 4
     - 0x00000971
     - COUNT, CLOSE
   * - 5
     - 0x00000651
     - WND, CREDIT
   * - 6
     - 0x00000781
     - TIMER, COUNT
   * - 7
     - 0x00007482
     - TIMER, ACK, COUNT
   * - 8
     - 0x00007622
     - SEQ, CREDIT, COUNT
   * - 9
     - 0x00067843
     - ACK, TIMER, COUNT, CREDIT
   * - 10 to 15
     - 0x00007422
     - SEQ, ACK, COUNT

Codes beyond ``op[last]`` are stored and read back but not run.


Latencies
=========

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Latency
     - Value
   * - Ingress
     - An event transferred at edge *k* is in the lock check in cycle *k* + 1
       when nothing is ahead of it.
   * - Egress
     - A result committed in cycle *W*, the cycle in which its context write
       reaches the SRAM and its lock is released, is on ``res_data`` with
       ``res_valid`` = 1 in cycle *W* + 1 when the egress is empty.
   * - Wakeup
     - A waiter is in the lock check in cycle *W* + 5 after the write-back
       *W* of the event that held its lock, when nothing else contends. The
       limit is 6 cycles.
   * - Zeroing
     - ``ev_ready`` rises between 256 and 272 ``core_clk`` cycles after the
       release of ``core_rst_n``, with CTRL.enable at its reset value.
       STATUS.zeroed is 1 from then on.
   * - Register access
     - ``rp_ack`` rises at most 8 ``reg_clk`` cycles after ``rp_req`` is
       first sampled high.
   * - Context read
     - A CTX_CONN read whose ``rp_req`` is first sampled high at least 7
       ``reg_clk`` cycles after the ``rp_ack`` of the CTX_CONN write, and at
       least 312 ``core_clk`` cycles after the release of ``core_rst_n``,
       returns done = 1.
   * - Progress
     - While the block holds an accepted event, a result is delivered
       within every 1,000 ``core_clk`` cycles in which ``res_ready`` is 1,
       consecutive or not.

The latency from an event to its result is not fixed, because it depends on
lane choice, bank arbitration and parking. The testbench checks results by
order and content, and uses the progress rule as its watchdog.

Cycle *W* and the lock check are not visible at the ports, so the wakeup is
derived from port timings. A lone event accepted at edge *a* whose result
appears at edge *r* gives the check-to-result latency *D* = *r* - *a* - 1.
For an event *A* whose result appears at edge *R_A* and a waiter *B* of the
same connection and opcode whose result appears at *R_B*, with nothing else
in the block, the wakeup is *R_B* - *R_A* - *D* + 1.


Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Events of one connection
     - Results leave in the order in which the events were accepted. Each
       event sees the context left by the one before it, including when
       the later event was parked and woken.
   * - Events of different connections
     - The order of their results is free, including connections in one
       lock set or one bank. Each event still gives exactly one result.
   * - CTRL.enable written to 0 while events are offered
     - Events may be accepted until the write's ``rp_ack`` rises, and none
       after. Accepted events are processed.
   * - Counter clear and increment in one cycle
     - The clear wins and the increment is lost. A read after the clear's
       ``rp_ack`` therefore returns at least the transfers counted after that
       ``rp_ack`` and at most those counted after the clear's ``rp_req``.
   * - Counter read while counting
     - Every counter returns a value between its counts when ``rp_req`` was
       first sampled high and when ``rp_ack`` rose.
   * - LO and HI reads
     - HI returns bits [47:32] of the same 48-bit value whose bits [31:0]
       the last LO read of that counter returned, so LO then HI gives one
       consistent value. Reads of other counters in between do not change
       it.
   * - Opcode row write and events
     - The row is committed in one ``core_clk`` cycle. An event runs the row
       committed when it was pushed into the dispatch queue, the old or the
       new one, never a mix. Events accepted after the write's ``rp_ack``
       rises run the new row. Events whose results left before the write's
       ``rp_req`` rose ran the old row. For the events in between either row
       is correct, but once an event of a connection has run the new row,
       every later event of that connection runs it too.
   * - STATUS read and traffic
     - STATUS is sampled in the cycle in which the access is performed. Its
       counts may be any value that the block passed through during the
       access.
   * - PEAK read and traffic (revision 2)
     - PEAK is sampled in the cycle in which the access is performed, and
       holds the highest occupancy up to the cycle before. A PEAK read
       returns at least each count of every earlier STATUS read since the
       last clear or core reset, and at most the capacity (64 and 512).
   * - Context read and updates of its connection
     - The read returns the context left by a prefix of the connection's
       events, never a mix of two updates. Which events the prefix holds
       between the bounds in Context read is free.
   * - CTX_CONN written while a context read is pending
     - The write is ignored, and ``conn``, the pending read and the data it
       returns are unchanged. A write that meets the end of a read may be
       ignored or may start a new read, and ``conn`` tells the two apart.
       The write's ``rp_ack`` rises as for any write.
   * - Context read and event traffic
     - A read takes one bank slot, and event reads waiting for that bank
       are granted one free slot later. The workload with back-to-back
       context reads keeps at least 541 events per 1,000 cycles.
   * - Register access and a reset
     - An access in flight when either reset is asserted is performed once or
       not at all, and ``rp_ack`` falls at once. If ``rp_req`` is still high
       when the reset ends, the access is performed as a new one. Register
       writes are idempotent, so a write performed twice leaves the same
       state, and a repeated clear clears the counters again at its second
       performance. A CTX_CONN write performed twice reads the same
       connection once or twice.
   * - Register write and a core reset
     - A write of CTRL, an opcode row or CTX_CONN that is performed before
       or during a core reset is lost, because the reset returns the
       register to its reset value and abandons a pending context read.
   * - Event or result at the edge of a core reset
     - ``ev_ready`` and ``res_valid`` fall combinationally with the reset, so
       no transfer happens at an edge at which ``core_rst_n`` is low. Events
       accepted before the reset give no result, and undelivered results
       are lost.

A requester that sees ``rp_ack`` low while it still holds ``rp_req`` keeps
waiting for ``rp_ack``. This includes ``rp_ack`` falling because of a reset.


Resets
======

Both resets are active low and asynchronous. The minimum length of each, alone
or together, and the reasons for it are given in the plan (Resets). A reset
may be asserted and released at any phase of either clock, and the two resets
may be asserted and released in any order.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Reset
     - Seen at the ports
   * - ``core_rst_n`` alone
     - ``ev_ready``, ``res_valid`` and ``rp_ack`` fall at once and stay low.
       Events and results in the block are discarded. Counters, snapshots,
       PEAK (revision 2), CTRL, the opcode rows and CTX_CONN return to their reset values, a
       pending context read is abandoned, and every context is zeroed. ``ev_ready`` rises after zeroing (see Latencies).
       Register accesses resume once both sides of the handshake have left
       reset, two ``reg_clk`` edges and three ``core_clk`` edges after the
       release, and they are served during zeroing.
   * - ``reg_rst_n`` alone
     - ``rp_ack`` falls at once and the register handshake returns to idle.
       Events, results, counters, snapshots, PEAK (revision 2), CTRL, the
       opcode rows and a pending or finished context read are not affected. The read goes on
       in the ``core_clk`` domain, and done rises as without the reset.
   * - Both
     - The effects of both. Each side of the register handshake stays in
       reset until the release of both pins has been synchronized into its
       own clock.

The first ``reg_clk`` edge after the release may already see ``rp_req`` high,
and that access is performed normally. An event offered in the first cycle
after zeroing ends is accepted normally.
