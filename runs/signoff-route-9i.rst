Whole sign-off of route-9i
==========================

Route-9i is the layout built by ``make final gds`` at ten threads from a
clean clone of commit 6ccd3aa, in 5 minutes 15 seconds. ``signoff run
signoff/fetx.toml --record`` ran on it alone at ``-j 12``: 76 minutes, with
20.8 GB resident at its peak. runs/signoff.csv holds its figures.

::

   FAIL  electrical   12 of 13 items passed, 1446 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_clk
   OPEN  slack        35 of 39 items passed, 1456 s
           fail output_setup/func/SS: -0.00276 ns (at least 0), g_lane[1].u_launch.data_out[55]$_DFF_P_/QN to lane1_data[55]; 94 of 575 endpoints miss
           fail hold/shift/SS: -0.013067 ns (at least 0), g_lane[0].u_fifo.rd_needs$_DFF_P_/QN to g_lane[0].u_fifo.u_read_sync.capture[7]$_DFF_P_/D; 2 of 75723 endpoints miss
           fail hold/shift/TT: -0.023178 ns, same path; 2 of 75723 endpoints miss
           fail hold/shift/FF: -0.033157 ns, same path; 4 of 75723 endpoints miss
   FAIL  constrained  18 of 19 items passed, 4525 s
           fail crossings/func: core_clk to lane0_tx: no bound on the paths to g_lane[0].u_launch.fall_toggle$_DFF_N_/SI
   PASS  sdc          23 of 23 items passed, 4526 s
   SIGNOFF FAIL fetx (not signed off): 25 passed; failed: electrical, constrained; open: slack

Passed: lock, size, placement, structure, design, grid, bench, macros,
coverage, equiv, crossings, lvs, rtl, parasitics, corners, gatesim, power,
drc, mutants, routing, ir, exceptions, clocks, sdc and goals. The sdc check
passes every item with the limits copied again; it had failed eight items
before.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-8v
     - route-9i
   * - setup slack, func SS
     - +14.7 ps
     - -2.8 ps (lane pins)
   * - worst lane output hold, SS
     - -29.9 ps
     - met
   * - hold slack, func FF
     - met
     - +5.0 ps
   * - placed cells
     - 131,130
     - 138,576 (3,217 shift-hold buffers, 12,408 before)
   * - utilization
     - 62.5% placed
     - 66.2%
   * - IR drop (estimate)
     - 1.73%
     - 1.83%
   * - power, TT (estimate, macros at 4 mW)
     - 238.7 mW
     - 235.6 mW

Causes and what followed:

* Lane pins: the window's remaining 2.8 ps at SS, see runs/lane-window.rst.
  Still open.
* Shift-mode hold into lane 0's read-pointer synchronizer: the shift-hold
  stage judged it on placement estimates (+9.8 ps) and it reads -31.8 ps at
  FF once routed. Commit 202addb adds a stage after routing that repairs
  shift-mode hold on the extracted wires; in route-9j it added 70 buffers
  and the path reads +28.5 ps at FF in OpenROAD. Not yet confirmed by
  sign-off.
* ``scan_clk`` port buffer: holding ``scan_clk`` low in func (commit 0b649c8)
  made port buffering pass over it. Commit 0f3cc80 frees it for the buffer.
  Not yet confirmed by sign-off.
* Crossing into lane 0's falling toggle: that chain starts at ``scan_in``,
  and the false path from ``scan_in`` added with the copied limits removed
  the bound of its hop into the lane side. Commit 5e82c6b bounds ``scan_in``
  by 700 ps with no hold check instead. Not yet confirmed by sign-off.
* Global routing of route-9i ends 15 tracks over its adjusted capacity on
  15 gcell edges, each one track over and all with free tracks, astride the
  east macro column's edges; detailed routing ends with no marker. Route-9j
  let M6 keep every track over the macros: the overflow rose to 1,104 tracks
  on 630 edges along every column's edges, and the setting was not kept.

Route-9k: electrical and slack after the changes
------------------------------------------------

``signoff run --only electrical,slack`` (12 minutes at ``-j 6``) on route-9k,
the CI layout of commit 0f3cc80, which carries the three changes above and
the RTL gates of commit a73dfbb:

::

   PASS  electrical   13 of 13 items passed, 723 s
   OPEN  slack        34 of 39 items passed, 726 s
           fail output_setup/func/SS: -0.0071 ns, g_lane[0].u_launch.data_out[42]$_DFF_P_/QN to lane0_data[42]; 72 of 575 endpoints miss
           fail output_hold/func/SS: -0.000976 ns, g_lane[3].u_launch.data_out[95]$_DFF_P_/QN to lane3_data[95]; 25 of 575 endpoints miss
           fail output_hold/shift/SS: -0.014534 ns, g_lane[2].u_launch.rise_toggle$_DFF_P_/QN to lane2_clk; 137 of 595 endpoints miss
           fail output_hold/shift/TT: -0.01489 ns, g_lane[0].u_launch.rise_toggle$_DFF_P_/QN to lane0_clk; 444 of 595 endpoints miss
           fail output_hold/shift/FF: -0.022483 ns, g_lane[0].u_launch.data_out[103]$_DFF_P_/QN to lane0_data[103]; 536 of 595 endpoints miss

The ``scan_clk`` port buffer is in place and electrical passes. The shift
hold path into the synchronizer no longer misses. The lane pins' functional
window is as in runs/pin-timing.rst (route-9k).

The shift-mode output hold at the lane pins is new. The lane ports' budget in
shift counts from the mean arrival of ``scan_clk`` at the registers, and the
payload gates of the lane FIFOs put a gate level above about 16,600 payload
flops, so the mean moved later: at FF the reference register is a payload flop
clocked at 247 ps, while the lane launch registers are clocked at 166 ps and
their data reaches the pin at 233 ps. The launch cells are kept from repair,
so no stage pads them. Not yet mended.
