Route-12: layout of the design repairs
======================================

The repairs of the marker-gap phase and its crossing, the damaged-frame
close, the lane join, the frame-start wait, the lane FIFO's type codes at a
core reset and the core-in-reset flag change the RTL of route-11d, so the
block was laid out again. Both runs below are ``make final`` at eight
threads from synthesis.

Route-12a
---------

The first layout of the merged RTL failed setup by a wide margin. Synthesis
gave 123,745 cells against 119,299 for route-11d. Of the 4,400 more, about
630 came from the marker settings' fetch and the fabric flag synchronizer,
830 from the lane start permits, 90 from the damaged-frame close and 2,700
from the frame-start wait, measured by synthesizing each change alone.

::

   func   slow   setup  core_clk         -335.9      -8665.1       107    final
   func   slow   setup  core_clk           -7.9        -56.5        11    cts
   worst path after the repair at global routing: u_writer.fill[1][2] to
   u_read_path.u_placement.known_end[7], slack -21.0 ps
   global route: 67 tracks over on 67 gcell edges

The repair at global routing ended at -21 ps on a path from the writer's
fill through the frame-start offset (fill less the blocks being fetched,
less the blocks of the frame whose end is not yet written) and the add of
*D* into the placement's one-cycle decision loop, 30 cells deep. The route
after the repair then detoured nets around the east macro column, which the
larger placement logic had crowded further, and the estimate fell to
-692.8 ps on the queue read-out select (``read_client`` to ``read_data``).
After detailed routing the worst path was the bank 7 read data into the
queue entries, -335.9 ps, through an ``AO32x1`` of 354 ps and a ``BUFx2`` of
369 ps on detoured wires.

A second repair pass on the routes after the first one was tried in the
global-route stage. It reached -13.0 ps on the estimate, but the route after
it detoured again (-191.9 ps), so it was dropped.

Route-12b
---------

The frame-start offset is now registered in the writer beside the fill,
from the next fill and the next count of blocks since the last frame end,
and the placement subtracts only the pending fetch from it (commit 52a841d).
Within the reach of a decision the value is the one computed before.

.. list-table::
   :header-rows: 1

   * - Figure
     - Route-12a
     - Route-12b
   * - synthesized cells
     - 123,745
     - 126,001
   * - core setup, flow, after CTS
     - -7.9 ps
     - +19.3 ps
   * - core setup, flow, global route
     - -692.8 ps
     - +17.9 ps
   * - global route overflow
     - 67 tracks on 67 edges
     - 1 track on 1 edge
   * - core setup, flow, final
     - -335.9 ps
     - +15.0 ps
   * - hold, flow, final, FF
     - +7.9 ps (``fab_clk``)
     - +10.8 ps (``fab_clk``)
   * - router markers
     - 0
     - 0

Route-12b's other flow figures: 148,521 standard cells placed, SLVT 6.3%,
design area 31,398 um2, shift mode setup +1,620.2 ps and hold +13.8 ps at FF.
``make pin-timing`` passes at both corners, with the thinnest pin at SS on
lane 0 (setup +0.1 ps on ``lane0_data[2]``, hold +1.8 ps on
``lane0_data[34]``). ``make clock-tree`` passes: the core tree reaches its
35,615 sinks in 292.0 to 320.0 ps with 28.0 ps of skew, and the lane trees
have 11.6 to 23.4 ps of skew at up to 289.1 ps.

Lane pin trim
-------------

A partial sign-off of route-12b (crossings, slack, electrical and others)
failed one item of 39:

::

   FAIL  slack  38 of 39 items passed
   fail output_setup/func/SS: -0.00058 ns (at least 0),
   g_lane[0].u_launch.data_out[2]$_DFF_P_/QN to lane0_data[2]; 1 of 575 endpoints miss

The flow's own timer read +0.09 ps on that pin, 0.8 ps below any other pin,
with 5.37 ps of hold. Its port buffer was an LVT ``BUFx4`` like every data
pin's, and the centring, which moves a whole lane, could not help one pin.
The final stage now times every lane pin at SS after centring, tries a port
buffer one class faster on each pin below 1.0 ps of setup, times the same
swaps at FF, and keeps those that leave 1.0 ps or more of setup and hold at
both corners:

::

   lane trim: lane0_data[2] port buffer output4371 to SL, setup 6.24 / 23.29 and hold 1.18 / 7.15 ps at SS / FF
   lane trim: lane2_data[67] kept, a SL buffer would leave setup 7.09 / 22.72 and hold 0.24 / 7.68 ps at SS / FF
   lane trim: lane2_data[70] kept, a SL buffer would leave setup 7.04 / 22.68 and hold 0.29 / 7.70 ps at SS / FF
   lane trim: lane2_data[72] kept, a SL buffer would leave setup 7.12 / 22.78 and hold 0.22 / 7.64 ps at SS / FF

Route-12b's figures in the run table are those after the trim; the swap
changes one cell in place, so no wire moved.
