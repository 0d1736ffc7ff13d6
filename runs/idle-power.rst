Idle power ratio
================

The requirement is an idle standard-cell power of at most 18% of full load,
at SS like every target. ``make idle-power`` measures both runs on the routed
netlist with its extracted parasitics and the clock trees built, with
activity from the bench in the simulator on that netlist, at SS, TT and FF
side by side. It holds the SS figure to the limit and reports the other two.
The three corners share the one extraction that the kit's rules give, and
one activity. The macros' power is left out of both sides. Runs up to
release 1.0 were judged at TT.

Activity runs
-------------

.. list-table::
   :header-rows: 1

   * - Run
     - Bench test
     - Setting
   * - idle
     - ``+test=idle_standard +seed=1``
     - all four lanes up at OH_PERIOD 1023, AM_PERIOD 163840 and AM_LENGTH 10
       (the reset values), calendars A and B programmed, eight clients with
       regions of 16 blocks, no MAC traffic
   * - full load
     - ``+test=workload +seed=1``
     - 80 slots assigned to eight clients, every client offered more than
       its slot rate, same spacing

Each run is simulated twice from time zero, stopped 3,000 and 20,680 core
cycles after the lanes lock, and the window is the difference of the two
activity files: 17,680 core cycles (13.1 us). That is one overhead period
(1023 rounds of 12.8 ns), so each lane sends exactly one overhead block in
the window. The next alignment-marker gap comes about 283,000 core cycles
after the lock, so none falls in it; leaving it out overstates the lanes'
power by under 0.01%. Earlier measurements (route-8l, route-8v) used the
functional idle test, which shortens the overhead period to 1 round and the
marker spacing to 100, and a 4,000-cycle window.

Runs
----

Route-8w, before the gates: 36.2% (idle 31.21 mW, full load 86.27 mW). The
ungated core tree took 14.2 mW of the idle power. Behind it each lane FIFO
had about 320 inferred gates on its payload words, all shut in idle, and the
core registers had 1,459 flops with no gate. The buffers between the root
mux and the four branch gates were 6 (74 fF), so placing the branch gates at
the root, tried on the CTS stage of route-8w, removed only 0.7 of about
13.6 pF of always-running clock load and was not kept.

Route-9j, commit 202addb with the RTL gates of commit a73dfbb (a payload gate
in each lane FIFO, gates for the core configuration registers and the region
shadow) and a global-route setting that was not kept: 22.5%. The ungated core
tree fell from 14.2 to 3.36 mW idle, and full load fell by 12.6 mW as well,
most of it the same clock tree. After the tree, the largest idle consumers
were the walk (1.28 mW), each lane FIFO (1.20 to 1.25 mW), the placement
(1.16 mW), the writer (0.88 mW, registers) and the select (0.81 mW).

Route-9m, commit f5e2ed2, the same RTL on the present flow: 23.8% (idle
17.88 mW, full load 75.18 mW), with 4.41 mW in the ungated core tree. Its
cell figures put the lane FIFOs' idle power less on the type codes than the
unit breakdown suggested. Of about 1.2 mW per FIFO, the 128 type code flops
took 0.20 mW, clocked every cycle while each idle block rewrote the idle code
they held. The payload flops took 0.34 mW without a clock edge, on their data
pins, and the write-side logic 0.50 mW, most of it the rotation onto the write
lanes. The five write words hold whatever the select stage loaded last, and
as the pointer moves, the rotation sweeps them across the eight write lanes
every cycle, each lane feeding eight rows of 65 flops. Most of the writer's
0.84 mW was its region state and flush registers, about 470 flops on the
ungated branch that do not change in idle, and the per-client state of the
placement added 0.39 mW in the same way. The ungated core tree drove 1,921
flops and 213 gates through 393 buffers, and these three groups were about
1,200 of the flops.

Route-9n, commit f5e2ed2 with the new gates: 16.4% (idle 11.89 mW, full load
72.33 mW). Each row of eight type codes has a gate that opens only for a write
that changes a stored code, and the writer's region state and flush registers
and the per-client state of the placement have a gate each (see Lantana-FETX
clocking and constraints, Clock gates). Every write position that does not
carry a payload block presents zero to the rotation, so the rotation and the
payload data pins stay still in idle. The ungated core tree now drives 756
flops and 247 gates through 177 buffers. A layout with only the type and
region gates read 20.5% (idle 15.28 mW, full load 74.42 mW).

The ports are unchanged cycle for cycle. Every bench test at seeds 1 to 5
gave the same values on every output, sampled after every edge of the three
clocks, as f5e2ed2, and the routed netlist of route-9n is equivalent to the
RTL. Neither layout has a setup or hold failure. The worst core clock slack
at SS is 39 ps in both, and the enables of the new gates keep at least 67 ps,
the type gates being the tightest.

.. list-table:: Standard-cell power, mW, TT
   :header-rows: 1

   * - Run
     - Idle register / logic / clock
     - Idle total
     - Full load total
     - Ratio
   * - route-8w
     - 8.87 / 5.60 / 16.74
     - 31.21
     - 86.27
     - 36.2%
   * - route-9j
     - 6.54 / 5.57 / 4.47
     - 16.58
     - 73.62
     - 22.5%
   * - route-9m
     - 6.56 / 5.67 / 5.64
     - 17.88
     - 75.18
     - 23.8%
   * - route-9n
     - 3.24 / 4.66 / 3.99
     - 11.89
     - 72.33
     - 16.4%
   * - route-9q
     - 3.24 / 4.57 / 4.10
     - 11.91
     - 72.59
     - 16.4%
   * - route-9r
     - 3.24 / 4.57 / 4.10
     - 11.91
     - 72.59
     - 16.4%

.. list-table:: Idle power by unit, mW, TT
   :header-rows: 1

   * - Unit
     - route-9m
     - route-9n
   * - ungated core tree
     - 4.41
     - 2.82
   * - each lane FIFO
     - 1.19 to 1.26
     - 0.44 to 0.45
   * - placement
     - 1.20
     - 0.84
   * - writer
     - 0.88
     - 0.07
   * - walk
     - 1.32
     - 1.34
   * - select
     - 0.84
     - 0.85
   * - each lane launch
     - 0.70 to 0.81
     - 0.69 to 0.79

Route-9q is the layout of a clean clone of commit 89a9dd5, which carries
these gates together with the ``scan_clk`` delay and the input buffers kept at
their pins, built at eight threads. ``make idle-power`` on it, with the same
bench runs, seed and window, reads 16.4% (idle 11.91 mW, full load 72.59 mW).
Route-9r, the same layout with the four forwarded-clock inverters set to LVT
in the final stage, reads the same figures to within 0.001 mW.

Full load fell by 2.9 mW as well, 1.7 mW of it in the ungated core tree. The
largest idle consumers left are the ungated core tree, the walk, the select
and the lane launches, which all move with the idle blocks themselves.

Release 1.0
-----------

Route-10f is the layout of release 1.0, with the packed type codes of commit
382856c, the lane inverter pairs taken out and the scan ECO. ``make
idle-power`` in the release run (runs/release-1.0.rst), with the same bench
runs, seed and window on its routed netlist and extracted parasitics, at the
typical corner, reads 17.2%.

::

   corner TT, parasitics extracted, clock tree built
   standard cells, mW   internal  switching    leakage      total
   idle                   6.7467     5.2846     0.3851    12.4164
   workload              41.0320    30.7958     0.3275    72.1554

   groups, mW         sequential combinational  clock  macro (left out)
   idle                   3.2323        4.6069 4.5771 2.0624
   workload              26.6025       24.7226 20.8302 100.5189

.. list-table:: By clock, mW (register, logic and clock power together)
   :header-rows: 1

   * - Clock
     - Idle
     - Full load
   * - ``core_clk``
     - 8.76
     - 67.81
   * - more than one clock
     - 1.27
     - 1.36
   * - ``lane0_tx`` to ``lane3_tx``, each
     - 0.52 to 0.53
     - 0.67 to 0.68
   * - ``phy_tx_clk``
     - 0.19
     - 0.19
   * - ``fab_clk``
     - 0.11
     - 0.11

.. list-table:: Largest idle consumers by unit, mW (register, logic, clock)
   :header-rows: 1

   * - Unit
     - Idle
     - Full load
   * - ungated core tree (``u_core_mux``)
     - 3.39 (clock)
     - 4.13
   * - walk
     - 1.32 (0.66, 0.50, 0.16)
     - 1.37
   * - placement
     - 0.87 (0.40, 0.37, 0.10)
     - 3.17
   * - select
     - 0.86 (0.19, 0.56, 0.11)
     - 5.38
   * - each lane launch
     - 0.69 to 0.80
     - 0.85 to 0.99
   * - each lane FIFO
     - 0.43 to 0.44
     - 1.53 to 1.59
   * - core registers
     - 0.25
     - 0.25

Idle is 0.5 mW above route-9q and full load 0.4 mW below it. The netlist of
382856c differs from that of 89a9dd5 in the type code storage and in every
placement and repair decision after it, so the change was not traced to one
cause. The ratio meets the 18% limit by 0.8 points.

The figures rest on the typical-only SRAM model for the clock pins of the
macros and are estimates. Not measured: the ratio at SS or FF.

Three corners
-------------

At SS the cells leak about seven times as much as at TT, and most of it is in
SLVT cells, so the ratio rises there. Route-10f is the layout of release 1.0;
route-11c is the layout of this release (runs/route-11.rst). Both use the
bench runs, seed and window above.

.. list-table:: Standard cells, mW (internal / switching / leakage, total)
   :header-rows: 1

   * - Run
     - Corner
     - Idle
     - Full load
     - Ratio
   * - route-10f
     - SS
     - 6.03 / 4.10 / 2.68, 12.81
     - 35.32 / 24.02 / 2.27, 61.61
     - 20.8%
   * - route-10f
     - TT
     - 6.75 / 5.28 / 0.39, 12.42
     - 41.03 / 30.80 / 0.33, 72.16
     - 17.2%
   * - route-10f
     - FF
     - 9.07 / 6.81 / 0.24, 16.12
     - 54.12 / 39.41 / 0.21, 93.73
     - 17.2%
   * - route-11c
     - SS
     - 5.27 / 3.81 / 1.97, 11.05
     - 34.44 / 23.69 / 1.68, 59.81
     - 18.5%
   * - route-11c
     - TT
     - 6.00 / 4.92 / 0.27, 11.19
     - 41.05 / 30.31 / 0.23, 71.59
     - 15.6%
   * - route-11c
     - FF
     - 8.02 / 6.37 / 0.17, 14.56
     - 54.09 / 38.68 / 0.15, 92.92
     - 15.7%
   * - route-12b
     - SS
     - 5.40 / 4.04 / 2.16, 11.60
     - 35.16 / 23.91 / 1.85, 60.92
     - 19.0%
   * - route-12b
     - TT
     - 6.15 / 5.22 / 0.31, 11.68
     - 41.77 / 30.65 / 0.26, 72.68
     - 16.1%
   * - route-12b
     - FF
     - 8.22 / 6.76 / 0.19, 15.18
     - 55.12 / 39.22 / 0.17, 94.51
     - 16.1%

.. list-table:: Idle leakage at SS by threshold class, mW (cells, fill and decap included)
   :header-rows: 1

   * - Class
     - route-10f
     - route-11c
   * - SLVT
     - 2.106 (29,961)
     - 1.465 (22,592)
   * - LVT
     - 0.319 (34,972)
     - 0.215 (22,107)
   * - RVT
     - 0.257 (214,403)
     - 0.294 (235,560)

Of route-11c's 1.97 mW of idle leakage at SS, the clock trees hold 1.06 mW,
logic 0.63 mW and registers 0.28 mW; the gated trees of the refill and
encoder branches alone leak 0.37 mW while they stand still. Route-10f had
1.51 mW in logic before the threshold recovery.

.. list-table:: Idle power at SS by unit, mW (register / logic / clock)
   :header-rows: 1

   * - Unit
     - route-10f
     - route-11c
   * - ungated core tree
     - 2.91
     - 2.81
   * - walk
     - 0.54 / 0.46 / 0.13
     - 0.56 / 0.39 / 0.12
   * - placement
     - 0.36 / 0.45 / 0.10
     - 0.36 / 0.34 / 0.09
   * - select
     - 0.17 / 0.53 / 0.15
     - 0.21 / 0.45 / 0.11
   * - each lane launch
     - 0.17 / 0.37 to 0.48 / 0.05
     - 0.17 / 0.20 to 0.25 / 0.05
   * - each lane FIFO
     - 0.15 / 0.23 to 0.25 / 0.03 to 0.09
     - 0.15 / 0.21 to 0.22 / 0.05 to 0.06
   * - queues
     - 0.02 / 0.45 / 0.07
     - 0.02 / 0.14 / 0.09
   * - core registers
     - 0.20 / 0.02 / 0.00
     - 0.03 / 0.01 / 0.01
   * - logic between clocks (in the lane launch rows)
     - 1.13
     - 0.31

By clock, route-11c spends 8.66 mW of its idle power at SS on ``core_clk``,
0.44 to 0.45 mW on each lane clock, 0.31 mW in logic between clocks, 0.20 mW
on ``phy_tx_clk`` and 0.10 mW on ``fab_clk``. The per-cell listings
(``SS/idle-cells.txt`` and the others under ``build/fetx/power/final``) give
each cell's total and leakage power with its unit, kind, clock and class.

Route-11d differs from route-11c in the class of 21 cells of the ``scan_en``
tree, and its netlist has the same instances and nets. ``make idle-power`` on
it, with the activity files of route-11c's bench runs on its own layout and
parasitics, reads the same figures at every corner to the shown digits.

Route-12b is the layout of the design repairs (runs/route-12.rst), measured
by ``make idle-power`` with new bench runs on its own netlist and parasitics.
Its idle power at SS is 0.55 mW above route-11c's: the placement rises from
0.79 to 1.05 mW (0.42 / 0.55 / 0.08), where the lane start permits count the
positions written to each lane in every cycle and the frame-start wait
compares its offsets, the walk from 1.07 to 1.19 mW, and leakage from 1.97 to
2.16 mW with 2,700 more cells. The marker settings' copy and gap counter
(``u_am_gap``) take 0.08 mW.

Route-13
--------

Commit c730082 gates four groups of registers that stand still in idle: the
counters' event capture, the block and overhead flags of placement stages 2
to 4, and the held and in-use marker settings. The lane start permits'
level compares take zero inputs while no lane waits, and each
written-position count loads only in cycles that write its instance. On
route-13a (runs/route-13.rst) the gated registers took almost nothing in
idle: the counters' registers 0.05 mW at SS against 0.16 mW on route-12b,
the marker settings' copy and gap counter 0.02 mW against 0.08 mW, the gated
flags under 0.01 mW. The written-position counts got no gate from synthesis
and still took 0.05 mW.

The ratio rose all the same, because the tree builder built a larger core
tree on the new placement:

.. list-table:: Standard cells at SS, mW
   :header-rows: 1

   * - Run
     - Idle (leakage)
     - Full load
     - Ratio
     - Ungated core tree, idle
   * - route-12b
     - 11.60 (2.16)
     - 60.92
     - 19.0%
     - 2.71 (308 cells)
   * - route-13a
     - 12.74 (2.63)
     - 63.75
     - 20.0%
     - 3.57 (578 cells)

At TT route-13a reads 16.5% (12.42 of 75.12 mW) and at FF 16.6% (16.16 of
97.62 mW). Its leakage rose with the tree: the gated trees of the refill and
encoder branches, all SLVT, leaked 0.36 mW while shut, and the recovery left
13,766 SLVT cells against about 9,400 on route-12b. Route-13b, built
at a skew bound of 40 ps, had 1,804 core clock buffers, 268 of them on the
ungated branch; its idle power was not measured, since its lane window
failed and its power run was stopped to leave memory to the whole sign-off
of route-13c, which has route-13a's cells and trees.


Route-13d
---------

With the tree builder taking no skew on purpose (runs/route-13.rst), the
core tree of route-13d has 1,804 buffers against route-13a's 2,872, and the
ratio falls below the limit:

::

   PASS SS: idle/workload standard-cell power 17.8% (idle 10.36 mW, full load 58.24 mW), limit 18%
   REPORT TT: idle/workload standard-cell power 14.8% (idle 10.29 mW, full load 69.43 mW), not judged
   REPORT FF: idle/workload standard-cell power 14.8% (idle 13.32 mW, full load 89.90 mW), not judged

.. list-table:: Standard cells at SS, mW
   :header-rows: 1

   * - Run
     - Idle (leakage)
     - Full load
     - Ratio
     - Ungated core tree, idle
   * - route-12b
     - 11.60 (2.16)
     - 60.92
     - 19.0%
     - 2.71
   * - route-13a
     - 12.74 (2.63)
     - 63.75
     - 20.0%
     - 3.57
   * - route-13d
     - 10.36 (2.08)
     - 58.24
     - 17.8%
     - 2.00
   * - route-14a
     - 10.04 (2.04)
     - 57.80
     - 17.4%
     - 1.73

The shut trees of the refill and encoder branches leak 0.12 and 0.08 mW
(0.36 mW together on route-13a), and SLVT cells leak 1.59 of the 2.08 mW.
The walk (1.09 mW) and the placement (0.98 mW) are now the largest idle
consumers after the ungated tree. The same placement and routing measured
before the new lane centring, which changed about 540 cells' threshold
class, gave 17.8% as well (idle 10.34 mW, full load 58.22 mW).

Route-14a, the layout of the lane start permit of fresh lanes
(runs/route-14.rst), keeps the ratio within the limit:

::

   PASS SS: idle/workload standard-cell power 17.4% (idle 10.04 mW, full load 57.80 mW), limit 18%
   REPORT TT: idle/workload standard-cell power 14.5% (idle 9.97 mW, full load 68.98 mW), not judged
   REPORT FF: idle/workload standard-cell power 14.4% (idle 12.89 mW, full load 89.35 mW), not judged

The ungated core tree took 1.73 mW in idle against 2.00 mW on route-13d, and
the placement 0.99 mW against 0.98 mW. The fresh flags and the new compares
hold still in idle, since every lane has its permit and the
compare inputs are held at zero.
