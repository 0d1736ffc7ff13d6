Whole sign-off runs
===================

Run route-8l, whole sign-off
----------------------------

The layout that ``.ci/run`` built from a clean clone at commit 33c7193
(run route-8l, see the record of the sign-off runs in CI) went through one
whole ``signoff run signoff/fetx.toml`` in both modes, with every check, at
``-j 12``. It was the first whole run to finish: 72 minutes, with a peak of
23.5 GB resident. The verdict was ``SIGNOFF FAIL``: 19 checks passed, five
failed, five stayed open and five had nothing to judge. Its lines, cut to
the first item of each failing check::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed
   PASS  size         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  structure    7 of 7 items passed
   PASS  grid         7 of 7 items passed
   PASS  macros       7 of 7 items passed
   PASS  bench        18 of 18 items passed
   PASS  coverage     6 of 6 items passed
   FAIL  crossings    10 of 11 items passed
           fail unlisted/func: 1 crossings with no [[crossing]] entry: g_lane[0].u_launch.data_out[3] (phy_tx_clk) to scan_out[15] (core_clk)
   PASS  equiv        6 of 6 items passed
   OPEN  lvs          6 of 7 items passed
           fail shorts: 1 shorts: _055897_ to _094734_
   PASS  rtl          6 of 6 items passed
   OPEN  electrical   11 of 13 items passed
           fail slew/func/SS: 11 pins over; worst rebuffer13726/A 0.3214 ns (at most 0.32)
           fail slew/shift/SS: 11 pins over; worst rebuffer13726/A 0.3214 ns (at most 0.32)
   PASS  parasitics   3 of 3 items passed
   PASS  corners      11 of 11 items passed
   OPEN  slack        32 of 39 items passed
           fail output_hold/func/SS: -0.082464 ns, 532 of 575 endpoints miss
           fail output_hold/func/TT: -0.040784 ns, 517 of 575 endpoints miss
           fail output_hold/func/FF: -0.021531 ns, 181 of 575 endpoints miss
           fail hold/shift/SS: -0.085677 ns, 388 of 75723 endpoints miss
           fail hold/shift/TT: -0.084866 ns, 384 of 75723 endpoints miss
           fail hold/shift/FF: -0.087981 ns, 420 of 75723 endpoints miss
           fail output_hold/shift/FF: -0.018514 ns, 28 of 595 endpoints miss
   PASS  gatesim      24 of 24 items passed
   FAIL  drc          3 of 4 items passed
           fail pending/*: nothing fails under the pending row fetx:drc: remove the row
   FAIL  power        5 of 6 items passed
           fail pending/*: nothing fails under the pending row fetx:power: remove the row
   PASS  mutants      2 of 2 items passed
   OPEN  ir           0 of 2 items passed
           fail drop/VDD: 4.7376 % (at most 3), 33.2 mV at g_bank[4].u_bank.g_macro[0].u_sram.u_macro
           fail drop/VSS: 4.5807 % (at most 3), 32.1 mV at g_bank[2].u_bank.g_macro[1].u_sram.u_macro
   FAIL  routing      3 of 9 items passed
           fail rules/Lef58CutSpacingTable/V4: 3, at x = 94.956 um
           fail rules/Lef58CutSpacingTable/V5: 3
           fail rules/Lef58EolKeepOut/M5: 15, at x = 94.944 to 94.968 um
           fail rules/Lef58SpacingEndOfLine/M5: 1
           fail rules/Short/M6: 1, _055897_ and _094734_ at 94.988 46.224 um
           fail shorts: 1 shorts
   PASS  exceptions   3 of 3 items passed
   PASS  clocks       25 of 25 items passed
   PASS  constrained  19 of 19 items passed
   OPEN  sdc          15 of 23 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed
   N/A   faults       no [[fault]] is listed for this run
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for fetx: run once with --record, and commit it
   figures: synth_cells=1.1714e+05 die_area_um2=47548 core_area_um2=45676 cell_area_um2=25949
            wire_length_um=1.2065e+06 power_mw=236.87 period_ns=0.7407
            setup_slack_ns=0.001487 hold_slack_ns=-0.087981

The drc check ran its deck on 96 of the die's 480 windows and passed them;
the power check passed. Both failed only because signoff/pending still
held rows for them. The eight open sdc items are the ones listed in
signoff/pending, where the locked limits give no clock or port entry.

What each miss led to:

- routing and lvs: every marker sat at x = 94.956 um, the pin edge of the
  east macro column, which lay exactly on an M5 track. Each macro column is
  now placed so that its pin edge lies midway between two M5 tracks (run
  route-8m: no router markers; route-8o: the routing check passes).
- crossings: the chains end on flip-flops of any domain, so the one
  unlisted crossing into ``scan_out`` moves with each placement. One entry
  of scheme ``other`` now takes every path into ``scan_out`` (route-8o:
  12 of 12 items pass).
- slack, hold in shift mode: 328 of the 388 slow-corner misses were scan
  inputs on chain hops from a later tree to an earlier one, the rest data
  pins between the fabric and core domains that ``scan_clk`` times as one
  clock. The chains are now ordered from the latest tree to the earliest,
  and a stage after the clock tree repairs hold in shift mode (route-8o:
  1 miss at the slow corner, 134 at the fast one).
- ir: the worst drops sit at the macros, each of which draws about 8 mA
  through its M4 pins. See run route-8p below.
- electrical: the slew repair after routing keeps a margin of 5 ps.

Run route-8v, whole sign-off
----------------------------

The layout that ``.ci/run`` built from a clean clone at commit 542222f (run
route-8v, runs/signoff-ci.rst) went through one whole ``signoff run
signoff/fetx.toml --record`` in both modes at ``-j 12``: 76 minutes, with a
peak of 21.4 GB resident. A first attempt was killed by the machine's memory
limit after eight minutes, with the project's pin-timing sessions and the
idle-power simulation build running beside it; the run was started again on
its own. The verdict was ``SIGNOFF FAIL``: 25 checks passed, one failed, two
stayed open and six had nothing to judge::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed
   PASS  placement    4 of 4 items passed
   PASS  structure    7 of 7 items passed
   PASS  grid         7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  macros       7 of 7 items passed
   PASS  bench        18 of 18 items passed
   PASS  coverage     6 of 6 items passed
   PASS  equiv        6 of 6 items passed
   PASS  crossings    12 of 12 items passed
   PASS  lvs          7 of 7 items passed
   PASS  rtl          6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   FAIL  electrical   11 of 13 items passed
           fail slew/func/SS: 12 pins over; worst clockgate$_1618/SE 0.3286 ns (at most 0.32)
           fail slew/shift/SS: 12 pins over; worst clockgate$_1618/SE 0.3286 ns (at most 0.32)
   PASS  parasitics   3 of 3 items passed
   OPEN  slack        36 of 39 items passed
           fail output_hold/func/SS: -0.029933 ns, lane2_data[55]; 532 of 575 endpoints miss
           fail output_hold/func/TT: -0.014134 ns, lane2_data[55]; 532 of 575 endpoints miss
           fail output_hold/func/FF: -0.006008 ns, lane2_data[55]; 353 of 575 endpoints miss
   PASS  corners      11 of 11 items passed
   PASS  drc          3 of 3 items passed
   PASS  power        5 of 5 items passed
   PASS  mutants      2 of 2 items passed
   PASS  ir           2 of 2 items passed
   PASS  routing      5 of 5 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  clocks       25 of 25 items passed
   PASS  constrained  19 of 19 items passed
   OPEN  sdc          15 of 23 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_client_gbps=399.74 synth_cells=1.1714e+05 die_area_um2=47548
            core_area_um2=45676 cell_area_um2=26984 wire_length_um=1.2162e+06
            power_mw=238.71 period_ns=0.7407 setup_slack_ns=0.014654
            hold_slack_ns=-0.029933

Items of the checks that passed, as the report gives them: ir drop on VDD
1.7293% (12.1 mV), on VSS 0.96957% (6.79 mV), an estimate since the macro
has a typical-only model; power 238.7 mW on the workload at TT; routing 0
violations, 0 shorts and 0 of 157,789 signal nets open; lvs 0 shorts and 0
of 157,791 nets open (ASAP7 has no LVS deck: metal and vias traced to the
cells' pins, no device extracted); drc 258 rules run on 96 of the die's 480
windows. Setup slack in sign-off's view is +14.7 ps; the only slack misses
are output hold at the lane pins, against their forwarded clocks.

The electrical miss was new in this layout (route-8p had no pin over): 12
pins of one ``scan_en`` branch, the net of ``rebuffer14162`` with seven
clock gates and four queue flops, at 328.6 ps against 320 ps at SS only. The
flow's own slew report on the routed database before the ECO stage listed no
pin over the limit, so the flow's repair did not act on it; an OpenROAD
probe of the final layout reads 342 ps on the same pins. The cause is not
yet traced. The miss now stands in signoff/pending, and ``signoff run --only
electrical`` on the same layout with that row is recorded below.

With the electrical row in signoff/pending, ``signoff run --only electrical``
on the same layout (its own out folder) reported::

   OPEN  electrical   11 of 13 items passed, 923 s
           fail slew/func/SS: 12 pins over; worst clockgate$_1618/SE 0.3286 ns (at most 0.32) [open: run route-8v: ...]
           fail slew/shift/SS: 12 pins over; worst clockgate$_1618/SE 0.3286 ns (at most 0.32) [open: run route-8v: ...]

An OpenROAD probe of the route stage's layout and parasitics, with the
functional constraints, reads 342 ps on the same 12 pins, so the slew was
there before the ECO stage. The ECO stage's repair, run with ``scan_en``
held at 0 by the functional constraints, reported no slew violation; run on
the same database with ``scan_en`` freed, it found three and resized three
cells.

Run route-8w: the ECO stage with ``scan_en`` freed
-------------------------------------------------

Commit 2a33132 lifts the case analysis on ``scan_en`` for the ECO stage's
slew and capacitance repair. Run route-8w took the route-8v build and reran
the ECO, final and GDS stages with it, at four threads: three cells resized,
among them the branch's driver ``rebuffer14162`` (``INVx1`` RVT to SLVT), no
router marker, and the flow's slack as in route-8v. ``signoff run --only
electrical,slack`` on that layout, with the electrical row still in
signoff/pending::

   FAIL  electrical   13 of 14 items passed, 900 s
           fail pending/*: nothing fails under the pending row fetx:electrical: remove the row
   OPEN  slack        36 of 39 items passed, 903 s
           fail output_hold/func/SS: -0.029933 ns, lane2_data[55]; 532 of 575 endpoints miss
           fail output_hold/func/TT: -0.014134 ns, lane2_data[55]; 532 of 575 endpoints miss
           fail output_hold/func/FF: -0.006008 ns, lane2_data[55]; 353 of 575 endpoints miss

The row is removed with the change. No whole sign-off run has been made of
this layout; the whole run on record is that of route-8v.
