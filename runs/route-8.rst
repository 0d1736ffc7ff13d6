Clock trees and routing at eight clients
========================================

These runs took the placed design of run place-8c through clock tree
synthesis, global and detailed routing, fill and extraction. A run named
with a star in runs.csv used the working tree of the commit it names, with
the one change that its paragraph gives, which then landed in the next
commit. Slack figures marked "flow" come from the flow's own extraction with
both corners loaded; the lane pins are left out there and judged one corner
at a time by ``make pin-timing``.

Launch cells and the forwarded clock
------------------------------------

The first tree (run cts-8a, commit 1e1c1c8 before the launch cells were
kept) met every clock at the slow corner, but the lane pins did not. The
repair had sized each data path to ``SDFHx4``, ``INVx3`` and ``XOR2x2`` of
SLVT, while the forwarded clock's path, which it treats as clock network,
kept ``SDFLx2``, ``INVx1``, ``XOR2x2`` and ``BUFx2`` of RVT. At the slow
corner, lane 0 in a session of its own::

   data    SDFHx4_SL 39.7  INVx3_SL  7.1  XOR2x2_SL 18.6  BUFx6f_SL 15.6
   clock   SDFLx2_L  95.1  INVx1_R  29.6  XOR2x2_R  56.0  BUFx2_R   41.9
   hold slack -146.6 ps

The flow now sets one set of cells for every lane pin (``SDFHx2`` or
``SDFLx2``, ``INVx2``, ``XOR2x2``, ``BUFx4``), fences them with the lane and
keeps them from repair. The falling toggle then drives the XOR's A input,
like the data bits (commit fd3cec6). A falling toggle clocked two levels up
its lane tree (commits 1e1c1c8 to cbd9de9) turned out 57 ps early, and
sign-off also timed the pins against a false rising edge through the rising
toggle, since the XOR is non-unate. Sign-off's slow-corner timing of run
route-8e::

   lane 0  setup -33.3  hold -42.8 ps
   lane 1  setup -32.8  hold -45.8 ps
   lane 2  setup -47.1  hold -38.7 ps
   lane 3  setup -21.6  hold -61.7 ps

Commit 4dcd5b3 disables the B-to-Y arc of each lane's clock XOR in the
constraints and drops the tap.

Routing
-------

Run route-8a gave global route 25% of every layer, as the platform does.
M6, the only horizontal layer across the macro field, overflowed on 1,682
gcell edges. With 10% on M6 and M7, 53 edges stayed over by one track, all
with free tracks. Detailed routing then left 1,352 markers: 1,102
RightWayOnGridOnly on M4 and 136 on M5 at the west, east and north pins,
and the rest along the pin edge of the east macro column. The pins had
taken the LEF's layer offset, not the tracks that make_tracks lays.

With pins on the tracks (route-8b), 266 markers were left, all but a few at
x = 94.9 um, the west edge of the east column, where that column's pins meet
the crossbar's wires climbing to M6 to cross it. Mirroring the column to
face east (route-8c) made it worse, 2,430 markers. Giving up part of M5 and
M6 in a strip along every macro pin edge helped:

.. list-table::
   :header-rows: 1

   * - Run
     - Strip
     - Markers after routing
     - After finishing rounds
   * - route-8b
     - none
     - 266
     - not run
   * - route-8d
     - 2.16 um, 60%
     - 135
     - not run
   * - route-8e
     - 3.24 um, 85%
     - 101
     - 52, then 57
   * - route-8f
     - 3.24 um, 100%
     - global route failed (GRT-0116)
     -
   * - route-8g
     - 3.24 um, 85%, slew repair at global route
     - 136
     - 87, 63, 32

A finishing round is the router's own mending of markers and another pass
of detailed routing. The round of route-8e that ended with more markers is
now taken back. No run has closed the route yet, and every marker left is
at a macro pin edge.

Timing after routing
--------------------

Run route-8h (commit cbd9de9, tree skew bound 20 ps, forwarded clock
untapped) left 59 markers after three finishing rounds, but the queue
read-out missed by 82.6 ps (flow, slow corner)::

   u_read_path.u_placement.read_client[27] -> u_read_path.u_queues.read_data[206]
   OA222x2_R 82.9  AND4x1_L 184.0  AND5x1_SL 137.6  AND4x1_L 39.1    slack -82.6 ps

The repair had stopped with x1 gates on long wires, weighing 1% of the
period against 2.8% of area. Run route-8i (commit ac1ef98) prices the period
higher:

.. list-table::
   :header-rows: 1

   * - Run
     - core_clk after global route (ps)
     - core_clk final, flow (ps)
     - Hold, fast (ps)
     - Markers
     - SLVT
   * - route-8h
     - -218.1
     - -82.6
     - +5.6
     - 59
     - 9.5%
   * - route-8i
     - -17.2
     - +39.0
     - +0.6
     - 109
     - 12.0%

The finishing round of route-8i ended with 124 markers and was taken back.

Target scripts on route-8i
--------------------------

``make clock-tree``: the core tree reaches its 35,435 sinks in 277.8 to
332.8 ps, 55.1 ps of skew, and each lane tree in about 180 ps with 6 to
7 ps of skew, all within 60 ps and 380 ps. ``make utilization`` gives 62.3%
on the placed layout and 67% on the final one, whose clock, hold and repair
buffers are not in the placed figure.

``make pin-timing`` fails at both corners. Slack with the constraints'
output delays, uncertainty and derates::

   lane  slow setup  slow hold  fast setup  fast hold  (ps)
   0       12.9      -36.1       20.1       -3.9
   1       17.2      -35.0       18.1       -0.6
   2        0.6      -25.1       12.7        2.1
   3       50.2      -78.4       35.1      -21.4

Without derates and uncertainty, data leaves each lane's pins over a spread
of 45 to 71 ps against the forwarded clock at the slow corner (lane 0:
-55.6 to +8.7 ps), beyond the 40 ps on each side that the window allows,
and lane 3 sits 63 ps off centre. Setup and hold slack of a lane add up to
-18 to -28 ps, so no shift of the forwarded clock alone can pass both. A
read of lane 0 at the slow corner without derates shows where the window
goes: the latest data arrivals of the 133 pins lie within 20 ps of each
other (329 to 350 ps from the clock edge, against 341 ps for the forwarded
rising edge), but hold takes each pin's faster transition and the forwarded
clock's slower one, and the two transitions differ by about 20 ps on each
side. The 5% derates then cost about 16 ps on each check, since data and
forwarded clock part at the root of the lane tree, about 230 ps before the
pins. The launch path needs shorter and more symmetric stages after the
point where data and clock part, which has not been tried.

Sign-off
--------

The first whole sign-off run (route-8b) was stopped by the machine's memory
limit after the grid check, with other jobs running beside it. Up to then it
reported::

   PASS  size         2 of 2 items passed, 51 s
   PASS  placement    4 of 4 items passed, 73 s
   FAIL  structure    5 of 6 items passed, 89 s
           fail unread_input: 22 unread inputs not listed under [[allow]]
   PASS  design       14 of 14 items passed, 97 s
   PASS  grid         7 of 7 items passed, 425 s

The 22 unread inputs (``ahb_htrans[0]``, ``ahb_hburst``, ``ahb_hprot`` and
``ahb_hwdata[31:18]``) are listed under ``[[allow]]`` with their reason
(commit 60b907f). Sign-off's timing of route-8e found ten pins up to 65 ps
over the 320 ps slew limit, so global routing now repairs slew and
capacitance before timing.

Whole sign-off of route-8h
--------------------------

The whole ``signoff run`` of route-8h (commit cbd9de9, ``-j 2``) was
stopped after 90 minutes, with its drc check at 10 of 96 windows. The
checks it had finished::

   PASS  lock         2 of 2 items passed
   PASS  size         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  structure    7 of 7 items passed
   PASS  placement    4 of 4 items passed
   PASS  grid         7 of 7 items passed
   FAIL  lvs          6 of 7 items passed
           fail shorts: 13 shorts
   PASS  equiv        6 of 6 items passed
   PASS  macros       7 of 7 items passed
   FAIL  crossings    1 of 2 items passed
           fail unlisted/func: 51162 crossings with no [[crossing]] entry
   ERROR power        0 of 1 items passed
           error run: power.workload is plusargs, or one of the bench's runs
   ERROR ir           0 of 1 items passed
   PASS  rtl          6 of 6 items passed
   FAIL  electrical   10 of 13 items passed
           fail slew/func/SS: 83 pins over; worst _153137_/A3 0.487 ns (at most 0.32)
           fail port_buffers: 14 ports meet logic with no buffer or pad between
   PASS  parasitics   3 of 3 items passed
   FAIL  slack        31 of 39 items passed
           fail setup/func/SS: -0.08499 ns, read_client[27] to read_data[206]
           fail output_hold/func/SS: -0.07848 ns, 532 of 575 endpoints
           fail hold/shift/SS: -0.19111 ns, 493 of 75723 endpoints
   PASS  corners      11 of 11 items passed

Not reached: drc, routing, clocks, sdc, exceptions, constrained, bench on
the netlists, coverage and mutants. The drc check runs KLayout over 96
windows of the layout, about 7 minutes each here, so a whole run at this
size takes far longer than a working session; it needs more jobs for that
check alone.

What followed: the crossings are listed under ``[[crossing]]`` and the
workload is named with its seed (commit e44dca2); the ports are buffered
after the chains are stitched (commit da83ea6); the setup miss is the path
that route-8i closes in the flow's view. The lvs shorts are the router's
markers. The slew misses and the hold misses of the shift mode, on the
chains and on paths between domains that ``scan_clk`` times as one clock,
are open.

A flow that times the shift mode's paths beside the functional ones after
the tree is built (``test_mode`` and ``scan_en`` freed, ``scan_clk`` added,
run route-8j on a copy of the working tree of commit c3ed9c1) put 8,195 hold
buffers in at the clock tree stage against 5,389, and left the core clock
94 ps short after routing, so it was not taken.
