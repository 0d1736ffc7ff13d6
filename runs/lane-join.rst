Lane join behind a joining lane
===============================

Fault
-----

On the RTL of 186dc5b a lane that joined running lanes was permitted to
start once its level came within ``LANE_JOIN_LEAD`` (then 8) blocks of at
least one running lane with a permit, which is the lowest of them. A lane
that joined while an earlier joiner still ran up to 8 blocks low could start
up to 16 blocks below the highest lane, on which the walk holds, and ran dry
in long marker gaps. The bench test ``joinchain`` (below) shows it:

::

   +test=joinchain +seed=1 on 186dc5b
   ERROR at 4468.593 ns, core edge 6030: lane 3: no overhead after 1 rounds, OH_PERIOD is 1
   ERROR at 4489.458 ns, core edge 6059: joinchain: chain 3 (lanes 2, 1, 3), LANE_STATUS reads 0x80

Seeds 2 and 3 fail the same way at chains 37 and 8.

Diagnosis
---------

Comparing with every running lane (commit 0829b08) removes the case above
but not two further causes, which a temporary probe showed. The probe was a
wrapper around the bench, not committed, that printed the levels of all
lanes (free count and written-position count of the placement) every 997
core cycles with all lanes running, and, at the cycle a lane's launch
started, the highest running lane's level less the joining lane's as the
write side saw it.

* Lanes enabled together do not have one level. In ``+test=workload`` lanes
  1, 2 and 3 stood 6, 10 and 16 blocks above lane 0, at every sample. The
  walk passes one instance in a quarter of its round, in which every lane
  reads 5 blocks, so a lane whose instance comes later in the walk reads
  that much less before its own writes. A permit on raw levels therefore
  placed a joining lane up to 15 blocks off the others' level depending on
  its instance, lane 3 lowest.
* A joining lane could start above the highest lane. The running lanes read
  up to 14 blocks between the level the write side sees and the joining
  lane's first read (sizing document, Long marker gaps and joining lanes),
  and the launch waited after the permit for ``LANE_START_FILL`` blocks,
  which a lane whose writes of the round had not yet come did not hold. In
  ``+test=lanejoin`` at seeds 1 to 3 the joining lane started up to 4 blocks
  above lane 0 as the write side saw it, in 7 of 111 starts beside a running
  lane with a lead of 8 and in 7 of 111 with a lead of 15. Joins in turn could then raise the
  highest level step by step.

Fix
---

Commit 96ad0e0: the permit compares levels less ``WALK_PHASE_BLOCKS`` (5)
per instance, needs the joining lane within ``LANE_JOIN_LEAD`` of every
running lane with a permit, and ``LANE_JOIN_LEAD`` is 15, the largest lag
plus one, so a joining lane starts between 15 blocks below the highest lane
and level with it. The launch starts on the permit alone; lanes that found
no lane with a permit while closed are permitted on their own write-side fill
of ``LANE_START_FILL``. The sizing document derives the bound: every lane
stays within 15 blocks of the highest for any order and timing of joins, and
its lowest fill after the worst long gap is at least 0 blocks.

.. list-table:: Probe figures
   :header-rows: 1

   * - Figure
     - Raw levels, lead 8, launch waits for fill
     - Raw levels, lead 15, launch waits for fill
     - Commit 96ad0e0
   * - lanes 1, 2, 3 less lane 0, workload
     - 6, 10, 16
     - not run
     - -1, 0, -1
   * - highest less joining lane at its start, lanejoin seeds 1 to 3
     - -4 to 8
     - -4 to 15
     - 5 to 15

Test
----

``joinchain`` (commit 583e8d7) runs 60 chains under marker gaps of 28 in 47
lane cycles with ``OH_PERIOD`` 1, and one client in instance 0's 20 slots
with MAC traffic under ``mac_pause``: lane 1 or 2 is enabled 3 to 5 lane
cycles into a read window, the other 100 to 119 core cycles later, and lane 3
70 to 110 cycles after that, each before the lane ahead of it reads.
``LANE_STATUS`` is read for 600 to 900 cycles after each chain, and lanes 1
to 3 are then disabled for 20 to 200 cycles. The run ends with every lane
enabled, a drain and the counter check.

.. list-table::
   :header-rows: 1

   * - RTL
     - ``+test=joinchain``
   * - 186dc5b
     - fails at seeds 1 to 30, 164 of 1,800 chains with an underrun, the
       first at chain 3 to 49 (seed 1: chain 3)
   * - 0829b08
     - passes at seeds 1 to 30
   * - this tree (RTL of c730082)
     - passes at seeds 1 to 5, no underrun in 60 chains each

The sign-off run ``lanes,lanejoin,joinchain`` passes at seed 1 and takes
about 2.2 s against 1.0 s for ``lanes,lanejoin`` (median of six to eight
runs, Verilator at -O1). The bench's other eleven sign-off runs pass on this
tree.

Not covered, or weak:

* About one chain in eleven underran on 186dc5b, so the test finds the fault
  by the number of chains. Its gaps and the phase of the first enable were
  chosen from runs on 186dc5b, and a change of the crossing timing could take
  its power away without making it fail.
* One marker setting, lane 3 always joining last (with lane 3 second, 1,200
  chains on 186dc5b gave no underrun), lane 0 never disabled, no reset during
  a chain, and no client block in a joined lane's slots.
* It checks the underrun flag, not where a joining lane starts. The bound of
  0 blocks assumes the worst long gap, which no bench test reaches, and the
  probe's start figures rest on three seeds.
