Lane pin window
===============

The lane pins must keep 600 ps of setup and of hold to their forwarded
clock at SS and FF, as ``make pin-timing`` and sign-off's output hold read
them. Route-8v missed hold by up to 30.2 ps at SS and 5.6 ps at FF with setup
at +14.9 ps or more. These runs took the flow from the floorplan to the
routed and extracted layout on eight clients, at six threads, each from the
commit before it with the change named, and were judged with
``make pin-timing`` on the final layout. Slack is the worst pin of a lane;
figures for lane 0 unless stated. Route-9a to route-9h ran in a working tree
without the chain reordering of commit 9e3cf4d, so their commits in runs.csv
carry a star: route-9f is commit 6ccd3aa without it.

Runs
----

Route-9a put each lane's launch and toggle registers on a two-level tree
built by script (``flow/clock_lanes.tcl``). The data registers of a lane
then lay within about 2 ps of each other instead of 19 to 27 ps, but the sum
of setup and hold slack did not grow (SS -9.1 ps), because the forwarded
clock's own early and late arrival still differed by 31 ps at the pin.

Path reports of route-9a showed where. The root mux's and-or cell has
several timing arcs, one for each level of its other inputs, and with
``scan_clk`` free in func the timer took the slowest for the late path and
the fastest for the early one, 6 to 9 ps apart at SS. The launch cells were
LVT with an RVT XOR, and the XOR makes the forwarded rising edge from two
alternating arcs (A rising with B low, A falling with B high), whose delays
in the library are 34.8 and 50.5 ps at SS.

Route-9b held ``scan_clk`` low in func and made every launch cell SLVT. The
sum at SS grew to +8.5 ps (setup +27.9, hold -19.4), and FF passed setup
with +31.2 ps and missed hold by 0.7 ps. The forwarded edge now sat 24 ps
late at SS and 16 ps at FF.

Route-9c and route-9f kept the forwarded clock's cells SLVT and made the
data's LVT, which delays the data by about the clock's lateness at each
corner. Route-9f is route-9c on the frozen outline and gave identical
figures.

Route-9d and route-9e replaced the launch XOR by ``XNOR2xp5``, whose two
rising arcs from A differ by under 2 ps in the library. The sum at SS fell
to -8 ps (setup -28.6, hold +20.6 in route-9e), the XNOR's weak output
slowing the port buffer's falling edge. The RTL change was not kept. Route-9d
also showed the floorplan's outline following the netlist's cell area: the
die grew to 238.680 x 199.800 um, the macro pin edges fell back on M5 tracks
and detailed routing left 708 markers. The outline is now fixed.

Route-9g and route-9h used ``XOR2x1`` for the forwarded clock, with the data
faster (SLVT flop, route-9g; SLVT inverter, XOR and buffer, route-9h). The
clock's early and late arrival spread by 32.6 ps, more than with ``XOR2x2``,
and the sum at SS was -4.1 and -1.3 ps.

.. list-table::
   :header-rows: 1

   * - Run
     - SS setup / hold (ps)
     - FF setup / hold (ps)
     - Change
   * - route-8v
     - +21.8 / -26.5
     - +27.4 / -4.1
     - before
   * - route-9a
     - +21.8 / -30.9
     - +31.1 / -9.3
     - launch tree by script
   * - route-9b
     - +27.9 / -19.4
     - +31.2 / -0.7
     - ``scan_clk`` held low, launch cells SLVT
   * - route-9f
     - -1.8 / +7.0
     - +21.2 / +8.0
     - clock cells SLVT, data cells LVT, frozen outline
   * - route-9e
     - -28.6 / +20.6
     - +7.3 / +18.0
     - ``XNOR2xp5`` launch cell (not kept)
   * - route-9g
     - +4.7 / -8.8
     - +22.6 / +6.7
     - ``XOR2x1`` on the clock, SLVT data flop (not kept)
   * - route-9h
     - +3.1 / -4.4
     - +21.2 / +8.0
     - ``XOR2x1`` on the clock, SLVT data logic (not kept)

Route-9f, all lanes:

.. list-table::
   :header-rows: 1

   * - Lane
     - SS setup / hold (ps)
     - FF setup / hold (ps)
   * - 0
     - -1.8 / +7.0
     - +21.2 / +8.0
   * - 1
     - -2.6 / +8.7
     - +20.3 / +8.7
   * - 2
     - -1.0 / +7.2
     - +20.9 / +8.5
   * - 3
     - +2.9 / +2.2
     - +23.2 / +4.9

Route-9i is the layout of the whole sign-off, built from a clean clone of
commit 6ccd3aa with the chains reordered along the trees as well
(runs/pin-timing.rst): lanes 0 to 2 miss setup at SS by 0.2 to 2.5 ps, and FF
passes with +4.9 ps of hold or more.

Where the window goes is tabled in the clocking document (Lane pins). The
largest shares at SS are the data's own early-to-late spread (25.6 ps), the
forwarded clock's (22.5 ps), derates (13.8 ps net) and uncertainty (13 ps).
The pin window stays open by 2.6 ps at SS on lanes 0 to 2. Not tried: a
launch structure other than two toggle registers and an XOR, which would
change the architecture and need its own review.
