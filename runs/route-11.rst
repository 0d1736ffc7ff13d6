Route-11: idle power at the slow corner
=======================================

Release 1.0 judged the idle ratio at the typical corner (17.2%). At SS, the
corner of every target, route-10f read 20.8% (idle 12.81 mW, full load
61.61 mW). Leakage was 2.68 mW of the idle figure, 2.11 mW of it in SLVT
cells, and 1.13 mW of idle switching sat in logic between ``core_clk`` and
the lane clocks. The runs below act on both. Every layout was built by
``make final`` at eight threads. runs/idle-power.rst has the power figures by
corner, unit and threshold class.

Threshold recovery on route-10f
-------------------------------

The router's own power recovery (``repair_timing -recover_power``) resized
cells across footprints on placement estimates and changed nothing on
extracted wires, so the new stage ``flow/recover.tcl`` swaps classes itself
on the routed ECO layout (commit f799026). RVT, LVT and SLVT cells share one
footprint in the kit, so no wire moves and the extraction stays exact. Logic
cells step one class up where their setup slack exceeds a guard falling from
150 to 25 ps, and steps are taken back along every path that ends under
15 ps. Clock tree drivers, lane launch cells and registers keep their class.

::

   recover: before, RVT 104113, LVT 19305, SLVT 16561, worst setup slack 37.9 ps
   recover: guard 150 ps,  8116 cells one class up,    0 taken back, worst slack 37.9 ps
   recover: guard  50 ps,  2974 cells one class up,    8 taken back, worst slack 16.2 ps
   recover: guard  25 ps,   670 cells one class up,  837 taken back, worst slack 15.0 ps
   recover: after, RVT 125353, LVT 7733, SLVT 6893

With route-10f's own activity the SS ratio fell to 19.6% (idle 11.62 mW,
full load 59.33 mW). Combinational leakage fell from 1.51 to 0.58 mW; the
clock trees keep 0.91 mW.

Lane FIFO read multiplexer and register read pipeline
-----------------------------------------------------

The payload words of idle and error blocks were never written, so after
power-up (random in the bench) or after traffic (stale client blocks) the
read pointer swept different words through each lane FIFO's 32-entry read
multiplexer every lane cycle. Commit ef6a785 clears a word when an idle or
error block replaces a payload block and gives each row of eight words its
own gate. Its first form put the reset into every slot enable, and synthesis
then kept a multiplexer on all 16,640 payload bits: 147,542 cells, 1,280
fewer inferred clock gates, and a first global route 70,583 tracks over. That
build was stopped at global routing. Commit 400a04b keeps the reset out of the
slot enables (a reset marks every type code as payload, so the first pass
clears every word), declares the words packed, puts the register read
pipeline behind a gate of its own and zeroes the counters' event client
numbers outside events: 119,484 cells.

Route-11a is that RTL with the recovery stage. Its SS ratio is 18.6% (idle
10.65 mW, full load 57.18 mW). The logic between clocks fell from 1.13 to
0.28 mW and the core registers from 0.22 to 0.04 mW. It missed the lane
window at SS on lane 0 (setup -0.6 ps, hold +5.9 ps).

Select crossbar, lane centring and the core tree
------------------------------------------------

Commit 55bb83b presents zero to the select crossbar at positions without a
payload block and holds the queues' first select unless its position loads.
Commit 3ace599 centres each lane's forwarded clock after extraction by the
class of its two inverters (doc/clocking.rst, Launch cells). Route-11b:

::

   lane centre: lane 0 clock inverters L, worst slack 2.5 ps (setup and hold at SS and FF)
   lane centre: lane 1 clock inverters SL, worst slack 2.6 ps (setup and hold at SS and FF)
   lane centre: lane 2 clock inverters L, worst slack 2.5 ps (setup and hold at SS and FF)
   lane centre: lane 3 clock inverters L, worst slack 1.1 ps (setup and hold at SS and FF)

The SS ratio read 18.5% (idle 10.77 mW, full load 58.36 mW). The select's
idle power did not fall (0.71 to 0.81 mW): its cells are mostly the
high-fanout buffers of the crossbar's select lines, which follow the walk's
instance and split every cycle whatever the data. ``make clock-tree`` failed
on the core tree, 381.9 ps of insertion at SS against 380 ps, behind a trunk
buffer that drove 47 fF at 75 ps of slew. The tree builder's slew bound went
from 55 to 45 ps (commit 20584d1). Route-11c, rebuilt from the clock tree
stage, has 299.7 to 352.4 ps of core insertion and 52.7 ps of skew. Its ECO
layout ended at 10.9 ps of setup slack, under the recovery's 15 ps margin,
which stopped the stage until it held such paths where they stand (commit
2abb7ae).

.. list-table:: Layouts (flow figures; pin slack from make pin-timing)
   :header-rows: 1

   * - Run
     - Synthesis cells
     - Placed cells
     - core_clk setup
     - Lane pins SS, setup / hold
     - Core insertion SS
     - Global route over
     - SS idle ratio
   * - route-10f
     - 120,049
     - 139,979
     - +37.9 ps
     - +0.4 / +2.5 ps
     - 313.2 to 355.3 ps
     - 18
     - 20.8%
   * - route-11a
     - 119,484
     - 140,243
     - +15.0 ps
     - -0.6 / +1.3 ps
     - not read
     - 27
     - 18.6%
   * - route-11b
     - 119,299
     - 141,136
     - +15.0 ps
     - +1.1 / +2.4 ps
     - 326.7 to 381.9 ps
     - 60
     - 18.5%
   * - route-11c
     - 119,299
     - 143,074
     - +11.3 ps
     - +1.4 / +1.8 ps
     - 299.7 to 352.4 ps
     - 88
     - 18.5%

Route-11d is route-11c with the recovery stage of commit 831dd72, which
keeps the cells of the ``scan_en`` and ``test_mode`` trees in their class
after the whole sign-off of route-11c failed the slew of eleven pins on the
``scan_en`` tree (runs/signoff-route-11c.rst). Only the recovery and final
stages were rebuilt; 21 cells differ in class from route-11c, and the flow's
figures are those of route-11c.

Every layout routed with no marker and no negative slack in
``make route-check``. Route-11c also passes ``make pin-timing`` at both
corners, ``make clock-tree``, ``make slvt-share`` (5.49%) and ``make
utilization``.

What limits the ratio
---------------------

Three changes acted on the idle power at its cause: the threshold recovery
(route-10f, 20.8 to 19.6%), the lane FIFO words, register read pipeline and
counter clients (18.6%), and the select crossbar (18.5%, no gain in the
select). What remains at SS is mostly the ungated core tree (2.6 to 2.8 mW),
the walk (1.1 mW), the placement (0.8 mW), the select (0.7 to 0.8 mW), each
lane launch and lane FIFO (about 0.42 mW each) and clock tree leakage
(1.0 mW, SLVT buffers left as the insertion budget needs them). The walk, the
placement and the lanes work in idle as in full load. Holding the select
lines of the data crossbar while no position carries payload, and moving
registers that idle does not change off the ungated branch, were not tried.

Global routing ends 27 to 88 tracks over on as many gcell edges in these
layouts, one track each and all with free tracks, against 18 on route-10f.
The three attempts on route-10f's placement are in runs/groute-overflow.rst.
Detailed routing ends with no marker on every layout.
