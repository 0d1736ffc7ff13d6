Route-13: layout of the lane start permit and the idle clock gates
==================================================================

The start permit of a joining lane (runs/lane-join.rst) and four clock gates
for registers that stand still in idle (commit c730082) change the RTL of
route-12b, so the block was laid out again with ``make final`` at eight
threads from synthesis.

Route-13a
---------

The layout met timing but its idle power at SS rose instead of falling:

::

   FAIL SS: idle/workload standard-cell power 20.0% (idle 12.74 mW, full load 63.75 mW), limit 18%
   REPORT TT: idle/workload standard-cell power 16.5% (idle 12.42 mW, full load 75.12 mW), not judged
   REPORT FF: idle/workload standard-cell power 16.6% (idle 16.16 mW, full load 97.62 mW), not judged

The registers behind the new gates took almost nothing in idle (the counters'
registers 0.05 mW against 0.16 mW on route-12b, the held and in-use marker
settings and the placement flags under 0.01 mW). The rise was in the clock
trees. The tree builder made 2,872 clock buffers for ``core_clk`` against
1,868 for the RTL of 186dc5b on the same flow, and the ungated core tree took
3.57 mW of idle power at SS (578 cells) against 2.71 mW (308 cells) on
route-12b; the gated trees of the refill and encoder branches grew from 267
and 330 cells to 814 and 463, all SLVT, and leaked 0.36 mW while shut. The
tree builder's log gave the reason (quoted in tools/README.rst): it kept
49 ps back for the skew that cells, legalizing and routing may add to a tree
with skew on purpose. With its whole skew bound of 20 ps taken by that
reserve, the builder padded the subtrees to one latency. The tree stage alone, run on route-13a's
placement, gave:

.. list-table::
   :header-rows: 1

   * - Run
     - Core clock buffers
     - Ungated / refill / encoder tree cells
     - Latency at the tree stage
   * - RTL of 186dc5b, skew bound 20 ps
     - 1,868
     - 308 / 267 / 330
     - 299.5 to 321.4 ps
   * - RTL of 96ad0e0 (permit only), 20 ps
     - 2,222
     - 417 / 401 / 334
     - 308.4 to 333.0 ps
   * - route-13a, 20 ps
     - 2,872
     - 578 / 814 / 463
     - 309.1 to 330.2 ps
   * - route-13a's placement, 30 ps
     - 2,872
     - same
     - 309.1 to 330.2 ps
   * - route-13a's placement, 40 ps
     - 1,804
     - 268 / 470 / 263
     - 318.8 to 343.8 ps

Route-13a's other figures: 127,896 cells after synthesis, 151,249 standard
cells placed, SLVT 9.10%, core setup +15.0 ps in the flow, hold +8.6 ps at FF
(``fab_clk``), global route 16 tracks over on 16 gcell edges at the east
edge of the macro field, no router marker; core tree 301.2 to 349.5 ps with
48.3 ps of skew. ``make pin-timing``, ``clock-tree``, ``slvt-share``,
``utilization``, ``route-check``, ``equivalence``, ``scan-shift`` and
``views-check`` passed. Its whole sign-off was stopped by the kernel for
memory after the equiv check (every check up to it had passed), because the
idle-power analysis and a second flow ran beside it.

Route-13b
---------

The tree builder's skew bound is 40 ps (commit 7877c23). The recovery stage
then stopped at the round with a guard of 100 ps: a core path from the
encoder's word count to the writer's bank write data fell from over 15.6 to
14.88 ps with no swapped cell on it or on its nets, so the round had nothing
to take back. Taking the round back whole let every later round fail the
same way (8,592 cells taken back), so a path may now end up to 0.5 ps under
the floor (commit 48951bd). Recovery then left 11,803 SLVT cells (7.7%)
against 13,766 on route-13a, at +15.0 ps of core setup; global routing ended
13 tracks over on 13 edges, with no router marker.

``make pin-timing`` failed lane 3 at SS:

::

   3    slow          7.4 lane3_data[75]           -2.8 lane3_data[97]       FAIL
   FAIL pin timing slow (failures: 1)

The centring had already chosen the fastest forwarded-clock inverters for
lane 3, and its classes gave setup and hold at SS of 12.60 / -9.63 ps (RVT),
9.19 / -5.28 ps (LVT) and 7.38 / -2.76 ps (SLVT); the clock XOR and port
buffer were SLVT too. Pins 66 to 131 of lane 3 were short of hold, by up to
2.8 ps. The final stage's trim now also gives a pin short of hold a slower
port buffer (commit 2cd08a0), but the one slower class cost each
of these pins about 11 ps of setup (``lane3_data[97]``: setup 9.54 to
-1.43 ps, hold -2.76 to +4.91 ps), so none was kept. The lane launch trees
are built by script and do not take the skew bound, so the change came with
the new placement and routes rather than from the bound itself, but no
layout at 40 ps met the window. Its idle power was not measured: the power
run was stopped to leave memory to the whole sign-off of route-13c.

Route-13c
---------

The skew bound is back at 20 ps (commit f6c9f62), with the recovery's
tolerance and the trim's hold case kept. From the tree stage on, route-13c
repeats route-13a: 2,872 core clock buffers at 309.1 to 330.2 ps, the same
recovery rounds and class counts (13,766 SLVT), 151,249 standard cells,
core setup +15.0 ps and hold +8.6 ps at FF in the flow, 16 tracks over on 16
gcell edges, no router marker and no pin for the trim. Its DEF was not
compared with route-13a's, which was overwritten.

.. list-table::
   :header-rows: 1

   * - Check on route-13c
     - Result
   * - ``make pin-timing``, SS
     - setup +1.7 ps or more (``lane2_data[0]``), hold +1.1 ps or more
       (``lane3_data[97]``)
   * - ``make pin-timing``, FF
     - setup +21.6 ps or more, hold +4.5 ps or more
   * - ``make clock-tree``
     - core 301.2 to 349.5 ps, 48.3 ps of skew; lanes 13.2 to 33.3 ps of
       skew, up to 285.3 ps
   * - ``make slvt-share``
     - 9.10%
   * - ``make utilization``
     - 64.56% placed, aspect 1.194:1
   * - ``make route-check``
     - no router marker, no negative setup or hold slack

Its whole ``signoff run --record`` passed every check it reached (lock to
gatesim, among them slack, corners, drc, lvs and ir), but the machine was
restarted while it ran the constrained check, so the run has no verdict.
It was not run again, since route-13d replaced the layout.

Route-13d
---------

The tree builder now asks for no skew on purpose (commit f493fe3), so it
keeps nothing back for it. The tree stage on route-13a's placement then
built 1,804 core clock buffers, the tree of route-13b, with 25.1 ps of skew
before routing. A trial that built the tree without looking at the data
paths gave 3,169 buffers at 351.5 to 385.3 ps and was not kept
(tools/README.rst).

That layout left lane 3 as route-13b did (SS setup +7.38, hold -2.76 ps
with the fastest clock inverters). The centring now also times the data
pins' inverters in the three classes and takes the best pair of clock and
data classes for each lane, and a pin still under 1 ps at SS is timed with
the 27 mixes of classes of its own inverter, XOR and port buffer (commit
9cb11a0). Timed at SS on the same layout:

.. list-table:: Lane 3 at SS, worst setup / hold (ps)
   :header-rows: 1

   * - Clock inverters
     - Data inverters LVT
     - RVT
     - SLVT
   * - LVT
     - 9.19 / -5.28
     - 5.13 / -2.03
     - 11.45 / -6.85
   * - SLVT
     - 7.38 / -2.76
     - 3.32 / 0.49
     - 9.64 / -4.33
   * - RVT
     - 12.60 / -9.63
     - 8.54 / -6.37
     - 14.87 / -11.20

Lanes 0 to 2 took LVT clock inverters with RVT, SLVT and SLVT data
inverters and a worst slack of 1.5, 1.5 and 2.3 ps; lane 3 took SLVT and
RVT at 0.49 ps. Three pins of lane 3 stayed under 1 ps and the trim moved
them:

::

   lane trim: lane3_data[97] inverter, xor and port buffer R/L/L to R/R/SL, worst slack 0.49 to 0.94 ps (setup and hold at SS and FF)
   lane trim: lane3_data[98] inverter, xor and port buffer R/L/L to L/R/SL, worst slack 0.80 to 1.20 ps (setup and hold at SS and FF)
   lane trim: lane3_data[99] inverter, xor and port buffer R/L/L to L/R/SL, worst slack 0.61 to 1.02 ps (setup and hold at SS and FF)

No mix of the 27 put ``lane3_data[97]`` above 0.94 ps, so it stays under
the trim's margin of 1 ps. Separate sessions with all data inverters
swapped gave the same slacks as the swaps within one session (lane 3, SLVT
clock and RVT data inverters, 3.32 / 0.49 ps both ways). An RVT XOR on
every data pin moved lane 3 by about 8 ps (setup -3.46, hold +5.20 ps from
the LVT centring), and other sizes of the forwarded clock's port buffer
(x3, x5, x6f) moved it by 3.4 to 7.5 ps, but a cell of another size needs
new wires, so sizes were not used.

Route-13d's figures, with ``make final gds views`` at eight threads in the
checkout (flow of commit 9cb11a0, views committed at af6f00f):

.. list-table::
   :header-rows: 1

   * - Check on route-13d
     - Result
   * - flow
     - 127,896 cells after synthesis, 152,883 standard cells, core setup
       +15.0 ps at SS, hold +9.2 ps at FF (``fab_clk``), global route 13
       tracks over on 13 gcell edges at the east edge of the macro field
       (x 94.6 to 103.2 um), no router marker
   * - ``make pin-timing``, SS
     - setup +0.9 ps or more (``lane3_data[97]``), hold +1.0 ps or more
       (``lane3_data[99]``); lanes 0 to 2 +1.5 ps or more
   * - ``make pin-timing``, FF
     - setup +22.5 ps or more, hold +3.2 ps or more
   * - ``make clock-tree``
     - core 305.5 to 346.9 ps, 41.3 ps of skew; lanes 15.1 to 44.3 ps of
       skew, up to 257.5 ps
   * - ``make slvt-share``
     - 7.90%
   * - ``make utilization``
     - 64.56% placed, aspect 1.194:1
   * - ``make route-check``, ``make scan-shift``
     - pass (no router marker, no negative slack; 16 chains, 2,405 shift
       cycles)
   * - ``make equivalence``, ``make views-check``
     - pass (routed netlist equal to the RTL; views read back)
