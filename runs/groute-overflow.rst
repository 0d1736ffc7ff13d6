Groute-11: overflow at the east macro column
=============================================

Route-10f ends global routing one track over on 18 gcell edges, on the pin
edge of the east macro column and in the read crossbar east of it. The runs
below look for the cause and try three changes against it. Every run is
``make groute NUM_THREADS=4`` from the synthesized netlist of the release
build, so floorplan, placement, clock trees, shift-mode hold repair and
global routing were rebuilt each time and synthesis was not. Runs were judged
at global routing only. Detailed routing was not run on any of them.

Baseline
--------

Groute-11a is the release tree (commit 1c910ec, whose flow is that of
50570c7) at four threads. Its global-route DEF is identical to that of the
release build at eight threads, so the baseline is route-10f itself. The
first global route ends 24 tracks over on 24 edges and the route after the
repair 18 over on 18, each edge one track over and every one with free
tracks. Layers of the first route:

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   M2              619875        196497           31.70%             1 /  0 /  6
   M4             1102726        494012           44.80%             1 /  0 /  2
   M5             1102724        328409           29.78%             0 /  1 /  1
   M6              948652        327471           34.52%             1 /  0 / 15

Of the 18 edges after the repair, six lie in the gcell column at x = 94.62 um
that straddles the east column's pin edge (x = 94.98 um), three at x =
102.6 um on its east edge, and nine at x = 117 to 134 um, y = 55 to 104 um,
among the queue select cells (``OA332x1``, ``OA222x2``) and queue entries:

::

   violation type: Horizontal congestion
     comment: capacity:8 usage:9 congestion:1
     bbox = (94.6200, 15.9600) - (95.1900, 16.5300) on Layer -
   violation type: Horizontal congestion
     comment: capacity:21 usage:22 congestion:1
     bbox = (117.4200, 98.0400) - (117.9900, 98.6100) on Layer -

Gcells are 0.57 um square. Over a macro M1 to M4 are blocked, so M6 is the
only horizontal layer across a column. A gcell holds eight or nine M6 tracks,
less the 10% held back, which matches the capacity of 7 or 8 at the column's
edges.

Cause
-----

The read-ahead queues spill across the east column. The channel of the east
pair holds 6,811 cells (1,061 um2, 56% of its rows). Of these, 441 are queue
entry flops and about 500 more are select logic wired to queue cells alone.
Much of the rest is the flags of banks 3, 4 and 5 with their read
multiplexers. The part east of the field is at 65%, close to the placement
density of 0.70, and the channel is the nearest free space. The route guides
show 1,230 nets crossing the middle of the column on M6 between y = 2.16 and
136.56 um, and 1,179 nets join cells in the channel with cells east of the
column, mostly entry outputs and select terms on their way to the rest of the
select logic. Only the 520 bank data bits and the read addresses need to
cross. The M6 capacity over that height is at most about 1,890 tracks, so the
column is not full on average, but some gcell rows carry eight or nine
crossings against an average of five.

Rerunning the first route with ``-congestion_iterations 100`` gave the same 24
tracks after the same 26 rounds, so the rip-up rounds are not what stops it.

The flags are not placed as Lantana-FETX floorplan, Macro field, says. In the
release layout the flags of banks 6 and 7 stand in the channel between
columns 0 and 1, and those of bank 3 in the channel of the east pair.

Attempts
--------

Groute-11b caps the cell density of the east pair's channel at 35% with a
placement blockage, to leave room for the flags and keep the queues east. The
placer treated the cap as a full blockage. The channel was left empty, the
flags of bank 4 joined those of banks 6 and 7 in the west channel, and the
crossings of the east column rose to about 1,470.

Groute-11c puts the queue cells (``u_read_path.u_queues.*``, 4,549 named
cells) in an inclusive region east of the field. Placement refused it,
because the region was taken away from every cell outside its group, and a
suggested region fared the same:

::

   [ERROR GPL-0301] Utilization 150.155 % exceeds 100% in region top-level.

Groute-11d gives M6 its full capacity over the macro columns, where no cell
pins lie below it, and holds back its 10% with region adjustments around the
columns. With the regions ending at the macro edges, the gcells that straddle
an edge dropped to as little as one track:

::

   violation type: Horizontal congestion
     comment: capacity:1 usage:3 congestion:2
     bbox = (94.6200, 29.0700) - (95.1900, 29.6400) on Layer -

Groute-11e is the same change with the regions ending at the halo. In its
first route 81 of the 92 edges over lay in the gcells on the regions'
boundary beside the pin edges (x = 93.48 and 58.71 um), and the M6 capacity
after adjustment fell from 948,652 to 945,196 tracks, where it should have
grown.

.. list-table:: Global routing by run
   :header-rows: 1

   * - Run
     - Change
     - First route, tracks over by layer
     - After repair, tracks over
     - ``core_clk`` WNS
     - Design area
   * - groute-11a
     - none
     - 24 (M2 6, M4 2, M5 1, M6 15)
     - 18 on 18 edges
     - +36.0 ps
     - 30,467 um2, 67%
   * - groute-11b
     - east channel capped at 35%
     - 54 (M2 1, M3 1, M5 2, M6 50)
     - 54 on 54 edges
     - +27.2 ps
     - 30,685 um2, 67%
   * - groute-11c
     - queues in a region east of the field
     - not routed, placement stopped
     - not routed
     - not timed
     - not measured
   * - groute-11d
     - M6 full over the columns, regions to the macro edge
     - 267 (M2 6, M4 5, M5 1, M6 255)
     - 265 on 214 edges
     - +33.3 ps
     - 30,456 um2, 67%
   * - groute-11e
     - as 11d, regions to the halo
     - 100 (M2 2, M4 3, M6 95)
     - 45 on 45 edges
     - +36.9 ps
     - 30,492 um2, 67%

WNS is the slow-corner figure of the stage's timing report after global
routing. No hold figure was read.

Outcome
-------

No change removed the overflow, and none is kept. The flow is unchanged, and
groute-11a stays the best result. Two limits were met. The placer offers no
way to keep the queue cells out of the channel without keeping every other
cell out as well, since partial blockages act as full ones and regions shut
out every cell outside their group. Region adjustments of routing capacity
create a bottleneck in the gcells on their boundary, which is worse than the
10% they move. The M5 strip along each pin edge is such a region, and its
boundary lies on the pin edge. Whether it cuts the straddling gcells in the
same way was not checked. A change that keeps the queue entries east of the
column without a region or blockage (for example padding on the bank flag
cells, so that they fill the channel) was not tried.

Not checked
-----------

Detailed routing, the lane window (``make pin-timing``), hold and the
sign-off checks were not run on any of these layouts. The placement density,
the channel width and the halo were not changed. The ``-routability_driven``
placement tried on route-9l was not tried again here.
