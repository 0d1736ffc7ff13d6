Frame-start wait after a recent frame end
=========================================

Client 0 owned all 80 slots of calendar A with a region of 16 units and
``OH_PERIOD`` = 1. Five segments reached the bus at consecutive core edges: a
148-byte frame A in three segments, then the first 112 bytes of a frame B in
two, with nothing after them for 3,000 cycles. With the RTL of 4301f33 the
client started B with 15 of its blocks written, and its slots then carried E
blocks for the rest of the 3,000 cycles (12,873 counted as underruns by the
testbench). With eight or more idle cycles between A and B, B waited.

A trace of the placement showed the group that decided the T and I blocks of A
running on into the first three blocks of B in the same cycle. The frame-start
wait is judged for a client at the start of a group, where this client counted
as mid-frame, and a group does not see the types of the blocks it decides.
Before the fix a boundary ahead of written blocks was known only from the
read-out or from the end flag of the last decided block, once its queue entry
had landed.

Fix
---

The writer now counts, per client, the blocks written since the last T, I or
E block, up to 16, in place of its last-block bit. From that count the
placement knows exactly where a frame without a written end starts. A group
decides the client's blocks only up to that start while fewer than 16 of the
frame's blocks are written, and the client's later positions carry I blocks.
A client whose decided pointer stands on that start waits.

.. list-table::
   :header-rows: 1

   * - Run
     - 4301f33
     - With the count
   * - case above, scratch copy of the testbench
     - 12,873 underruns
     - 0 underruns, B waits
   * - 448 variants (10 to 80 slots, A of 8 to 300 bytes, 0 to 9 idle
       cycles, gap deletion on and off)
     - underruns in 275
     - underruns in none
   * - ``load50``
     - pass, 18 underruns
     - pass, 0 underruns
   * - ``mix300``
     - pass, 124 underruns
     - pass, 44 underruns
   * - ``workload``
     - pass, 399.74 Gb/s
     - pass, 399.74 Gb/s

All twelve bench runs pass with the fix.

Trial not kept
--------------

A further trial held the whole group whenever a client with a block to decide
had its last decided block in flight and none of the three release conditions
held, so that a frame whose end is already written would wait too. In
``load80`` that state came in 3,639 of 23,370 cycles, and in 1,302 of them the
group started a frame. With the hold, ``load50`` and ``load80`` failed with
lane underruns (``LANE_STATUS`` 0xF0 at 2,014 ns in ``load80``), while the
workload gave 399.73 Gb/s. Such a frame cannot run dry, so the specification
now states that it may start in that state.

Not checked
-----------

Synthesis and timing of the changed placement were not run. The new compare
feeds the per-client decided count, which closes in one cycle. The cases above
ran only in a scratch copy of the testbench and are not among the bench runs.
