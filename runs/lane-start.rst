Lane start with no lane permitted
=================================

Fault
-----

On the RTL of 8c217d9 (the lane start permit of runs/lane-join.rst) two
sequences of enables and disables let a lane start with almost no blocks and
underrun at once:

* Lanes enabled one after another while no lane runs. A lane enabled alone
  waits 20 to 26 ns for ``LANE_START_FILL`` blocks before its permit, and a
  second lane whose FIFO ran in that time, or in the very cycle of the first
  lane's permit, counted as enabled together and was permitted on its own
  fill of 24 blocks, up to 32 blocks below the first.
* Lanes waiting when the last reading lane is disabled. With no open lane
  permitted, the first waiting lane was permitted on its own fill and became
  the level reference at 24 blocks, and a lane waiting beside it joined
  within ``LANE_JOIN_LEAD`` below it with 0 to 6 blocks.

The bench tests ``lanestart`` and ``lanehandover`` (commit d53a143) replay the
known sequences over a spread of start phases and then try random ones under
random marker settings (``AM_PERIOD`` 20 to 60, ``AM_LENGTH`` a fifth to
three fifths of it):

::

   +test=lanestart +seed=1 on the RTL of 8c217d9
   ERROR at 8723.638 ns, core edge 11773: lanestart: lanes 2 and 0 from lane cycle 0, delay 1: LANE_STATUS reads 0x1a with lanes 0101 enabled
   +test=lanehandover +seed=1 on the RTL of 8c217d9
   ERROR at 17777.115 ns, core edge 23991: lanehandover: lanes 0 and 2 join lane 3 from lane cycle 33, delay 2: LANE_STATUS reads 0x4a with lanes 0101 enabled
   ERROR at 102654.087 ns, core edge 138535: lanehandover: lanes 1 and 3 join lane 0 from lane cycle 26, delay 5: LANE_STATUS reads 0x85 with lanes 1010 enabled

Fix
---

Commit 4ebd0dc. A lane is fresh if no open lane had a permit in the cycle
before its FIFO ran, or if a cycle passes with no open lane permitted while it
waits. A fresh lane is permitted on its own write-side fill of
``LANE_START_FILL`` + ``LANE_JOIN_LEAD`` = 39 blocks, and only while no open
lane, permitted or not, stands more than ``LANE_JOIN_LEAD`` above its level.
Every other lane joins by the unchanged level rule. Lanes enabled together
still start at one level, a lane that missed writes waits until the lanes
above it have read down to the lead, and a lane that joins a start holds at
least the start fill of 24 at its level (sizing document, Long marker gaps and
joining lanes).

A first form of the mend (cb79090) started only the highest waiting lane and
let the others join it by the lead. Lanes enabled together stand 5 blocks
apart per instance before they read, so lane 3 started 15 blocks below lane 0
at every bring-up. The timing model at depth 64 showed it: lowest fill 17
blocks against 29 with starts on each lane's own fill. 4ebd0dc replaced it
before any layout was made of it.

Two bench weaknesses showed on the new RTL and were mended in the bench
(50e88fc, acbd669): lanes kept sending the old walk's entries for a few edges
after a PHY reset's assertion, which re-locked the lane receiver, and a lane
that leaves reset inside a long gap can legitimately send FIFO data as its
first valid blocks.

Tests
-----

.. list-table::
   :header-rows: 1

   * - RTL
     - ``+test=lanestart``
     - ``+test=lanehandover``
   * - 8c217d9
     - fails at seeds 1 to 3 (13 to 16 errors)
     - fails at seeds 1 to 3 (4 to 7 errors)
   * - 4ebd0dc
     - passes at seeds 1 to 3 (196 tries at seed 1)
     - passes at seeds 1 to 3

The thirteen bench runs pass at seed 1 in the simulator on 4ebd0dc with the
bench of d53a143.

A temporary probe, a test in a copy of the bench, not committed, ran random
sequences in four families (lanes enabled 0 to 60 cycles apart from every
lane disabled; two or three lanes joining one reading lane that is then
disabled; a third lane joining while the first is disabled; lower lanes joining
late before the first leaves) under random marker settings and the reset
settings, and recorded the lowest read-side occupancy of each started lane
outside gaps:

.. list-table::
   :header-rows: 1

   * - RTL
     - Tries
     - Tries with an underrun
     - Lowest occupancy
   * - 8c217d9
     - 28,800 (three families)
     - 102
     - 0 entries
   * - 4ebd0dc
     - 17,600 (four families and a directed one)
     - 0
     - 5 entries (10 blocks)

Not covered, or weak:

* The derivation leaves one case below the start fill: if the highest lane of
  a start is disabled before the walk has filled it, a lane that then joins
  the next lane 15 blocks below can start with 9 blocks at its level. The
  directed probe family for it gave no underrun and a lowest occupancy of 6
  entries, which shows only that the sequences tried did not reach it.
* The bench tests find the fault by replays and by the number of random tries.
  They check the underrun flag and the lane streams, not where a lane starts.
* The long-gap bound of 0 blocks after the worst gap is unchanged and still
  reached by no bench test.
