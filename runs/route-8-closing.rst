Closing the routed design at eight clients
==========================================

These runs follow the whole sign-off of route-8l (runs/signoff-whole.rst).
Each took the flow from the floorplan to the routed, filled and extracted
layout and its GDS, at eight threads unless stated. A run named with a star
in runs.csv used the working tree of the commit it names, with the changes
its paragraph gives, which then landed in the commits named there. Slack
figures marked "flow" come from the flow's own extraction with both corners
loaded; sign-off figures from ``signoff run --only`` on the same layout.

Route-8m: macro pin edges off the M5 tracks
-------------------------------------------

Every router marker of route-8l, and the one lvs short, sat at x = 94.956
um, the pin edge of the east macro column, which lay exactly on an M5 track.
Route-8m moved each macro column by less than half a track so that its pin
edge falls midway between two M5 tracks, ordered the chains root by root,
and kept 5 ps of slew margin in the ECO stage. Detailed routing ended with
no marker. Flow slack: ``core_clk`` +73.5 ps, but ``fab_clk`` -223.9 ps on
scan hops from lane-side to fabric registers, which the functional
constraints timed as synchronous paths (commits be9380b, d77ccd0).

Route-8n: fabric and lane-side clocks bounded
---------------------------------------------

With the fabric and lane-side clocks bounded like the core crossings
(commit 251c1bf), every clock met setup in the flow's view: ``core_clk``
+26.1, ``fab_clk`` +141.5, ``phy_tx_clk`` +84.5 ps, lanes +149.9 ps or
more, no router marker, SLVT share 10.3%.

Route-8o: a shift-mode hold stage and macro straps
--------------------------------------------------

Route-8o added the scan_hold stage (shift-mode hold repair after the clock
tree, 5 ps margin) and M5 straps of the macros' own. Sign-off on its layout:
routing 5 of 5 items pass, crossings 12 of 12 with the new ``scan_out``
entry; slack still missed hold in shift mode on one endpoint at SS (-115.5
ps), 25 at TT and 134 at FF, and functional hold at FF on 5 endpoints by up
to 2.2 ps; ir 4.62% on VDD and 4.00% on VSS, against 3%.

The SS shift miss was the hop from the toggle register of lane 1 to that of
lane 2. The clock tree stage's repair had cloned the lane-side root mux and
put two inverters on one branch of ``scan_clk``, so lane 2's tree ran 140
ps behind lane 1's in shift mode, and the hop starts on a launch net that
repair may not touch. The FF misses were functional paths from the writer's
base registers into the refill, which shift mode times with its own clock
arrival.

The IR drop map (20 um tiles, worst drop per tile) showed 13 to 25 mV over
the macro field against 4 to 6 mV elsewhere. Each macro draws about 8 mA
through its M4 pins, about seven times the current of the same area of
cells, and its current ran along the M6 straps to core M7 straps 20 um
apart.

Route-8p: scan clock kept, macro straps to M8, hold after routing
-----------------------------------------------------------------

Route-8p (commits d1db13d to f862864) kept the scan clock's path to the root
muxes from repair, repaired shift-mode hold with 15 ps in hand (12,261
buffers, 3.1% more cell area), repaired hold again on the routed database
in the ECO stage (213 buffers), and gave each macro M5 straps 2.16 um and M7
straps 4.32 um apart, joined to M6 and M8, under an M8 and M9 mesh of 10 um
pitch. Flow slack: ``core_clk`` +44.0, ``fab_clk`` +228.3, ``phy_tx_clk``
+136.8 ps, lanes +132.7 ps or more, fast-corner hold +12.6 ps, no router
marker. Sign-off on its layout::

   PASS  crossings    12 of 12 items passed
   FAIL  lvs          7 of 8 items passed
           fail pending/*: nothing fails under the pending row fetx:lvs: remove the row
   FAIL  electrical   13 of 14 items passed
           fail pending/*: nothing fails under the pending row fetx:electrical: remove the row
   OPEN  slack        35 of 39 items passed
           fail output_setup/func/SS: -0.007484 ns, lane2_data[131]; 4 of 575 endpoints miss
           fail output_hold/func/SS: -0.082274 ns, lane3_data[131]; 527 of 575 endpoints miss
           fail output_hold/func/TT: -0.045207 ns, lane3_data[61]; 478 of 575 endpoints miss
           fail output_hold/func/FF: -0.028053 ns, lane3_data[72]; 398 of 575 endpoints miss
   PASS  routing      5 of 5 items passed
   FAIL  power        5 of 6 items passed
           fail pending/*: nothing fails under the pending row fetx:power: remove the row
   FAIL  ir           2 of 3 items passed
           fail pending/*: nothing fails under the pending row fetx:ir: remove the row
   figures: power_mw=238.95 wire_length_um=1.2264e+06 setup_slack_ns=-0.007484 hold_slack_ns=-0.082274

The ir check passed at 1.71% on VDD (11.9 mV) and 0.99% on VSS (6.9 mV);
these rest on the macro's typical-only model and are estimates. No hold
miss was left in shift mode, nor a functional one inside the block; what
fails is the lane pins. The project's scripts on route-8p: ``make
clock-tree`` passes (core 33.7 ps skew, 281.3 to 315.0 ps insertion; lanes
2.5 to 9.4 ps skew), ``make slvt-share`` 12.20%, ``make utilization`` 62.28%
and 1.194:1 on the placed layout, ``make pin-timing`` fails.

Sign-off's output hold on lane 3 traced to the toggle register of lane 3:
its output drove 20 fF, because the next flop of its chain lay far off, and
its forwarded clock left 112 ps after the clock edge against 70 ps for the
data registers (lane 0: 83 ps, 6.5 fF).

Route-8q: launch registers' scan inputs buffered
------------------------------------------------

Route-8q (commit d583622, four threads) hangs the scan input after each
launch register on a buffer at that register. Flow slack: ``core_clk``
+27.6 ps, ``fab_clk`` +249.1, ``phy_tx_clk`` +165.5 ps, lanes +126.0 ps or
more, fast-corner hold +13.0 ps, no router marker. ``make pin-timing``:

.. code-block:: text

   lane corner setup_ps  hold_ps  data-clock_skew  setup_slack  hold_slack
   0    slow      635.0    589.5     -50.5..5.0          21.9       -26.6
   1    slow      636.6    587.1     -52.9..3.4          23.9       -28.6
   2    slow      638.8    586.8     -53.2..1.2          25.0       -30.0
   3    slow      627.6    595.8     -44.2..12.4         15.3       -19.2
   0    fast      636.3    608.2     -31.8..3.7          27.5        -4.1
   1    fast      636.7    608.0     -32.0..3.3          27.5        -4.4
   2    fast      638.2    606.9     -33.1..1.8          28.4        -5.5
   3    fast      629.9    613.8     -26.2..10.1         21.1         1.9

The four lanes now behave alike, and every raw margin at the fast corner is
above 600 ps, but the data still spread over 54 to 57 ps against the
forwarded clock at the slow corner, so slow-corner hold misses by 4 to 13 ps
raw and by 19 to 30 ps once derates and uncertainty are counted.

Global routing overflow
-----------------------

Global routing of route-8q ended with 575 tracks over the adjusted capacity
on 302 gcell edges, all but four on M6 and all with free tracks; detailed
routing then finished with no marker. Of that overflow, 538 tracks sit in
the two gcell columns at x = 59.3 and 94.6 um, on the pin edges of the two
columns whose pins face west, inside the strips that hold back 85% of M5
and M6 (runs/route-8.rst): every wire that crosses those columns on M6 must
pass the strip. Global routes of the same database:

.. list-table::
   :header-rows: 1

   * - Run
     - Strip along each pin edge
     - Overflow, tracks
   * - route-8q
     - 3.24 um, 85% of M5 and M6
     - 575
   * - groute-8r
     - 3.24 um, 50% of M5 and M6
     - 691
   * - groute-8s
     - none
     - 1,382
   * - route-8t
     - 3.24 um, 85% of M5 only
     - 15, then 13 after the repair's incremental route

Route-8t kept the strip on M5 alone, since the M6 tracks in it carry the
crossing wires, not the pins' vias. The 13 tracks left over lie on 13 gcell
edges in the gcell column at x = 94.6 um, which straddles the east column's
pin edge, each one track over and all with free tracks. Detailed routing of
route-8t ended with no marker. Holding back 5% of M6 and M7 instead of 10%
(groute-8u, not in the table) left the same 15 tracks, so the layer setting
is not what limits those edges. The strip on M5 alone landed in commit
542222f; the remaining overflow is open.

In route-9l (commit f5e2ed2 with the ``scan_clk`` delay) global routing ends
33 tracks over on 33 gcell edges, the same count before and after the
repair's incremental route, each one track over and all with free tracks.
The groute stage now also writes the congestion report of that final route
(``congestion_final.rpt``). Nine edges lie in the gcell column at x = 94.6
to 98.6 um on the east column's pin edge, as before. The other 24 lie east
of that column, at x = 112 to 124 um and y = 99 to 121 um, where the read
crossbar's buffered select and data nets (20 to 33 pins, up to 30 um across)
pass between the east column and the lane FIFOs. Two placement settings
aimed at that spot, judged at global route from the same floorplan:

.. list-table::
   :header-rows: 1

   * - Run
     - Timing-driven placement
     - Overflow, tracks
     - core_clk WNS at global route
   * - route-9l
     - as committed
     - 33
     - +49.2 ps
   * - groute-9l-a
     - with ``-routability_driven``
     - 33 (identical placement)
     - +49.2 ps
   * - groute-9l-b
     - with ``-routability_target_rc_metric 0.9``
     - 37
     - +18.3 ps

Neither was kept. The placer's own estimate left the top 1% of routing
demand at 1.09 of its target in route-9l and at 1.17 in groute-9l-b, so
swelling cells more spread the crossbar without thinning it. Detailed
routing of route-9l ended with no marker, and the overflow stays open.

Route-9o (commit 3475aec with the input buffers kept at their pins) ends
global routing 53 tracks over, on the same two spots. Its placement differs
from route-9l everywhere, so the change of 20 tracks is the spread of one
layout to the next rather than an effect of the west-edge buffers, none of
whose gcells is over.
