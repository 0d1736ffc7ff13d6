Whole sign-off of route-10f
===========================

Route-10f is the layout of commit fb98391, built by ``make final gds views``
at eight threads. ``signoff run signoff/fetx.toml --record`` ran on it at
commit f4f7e30 (fb98391 with the renewed views) at ``-j 12``, alone on the
machine, with the locked limits beside the checkout. It took 98.7 minutes,
with 24.0 GB resident in its largest process, and ended in SIGNOFF PASS.

::

   PASS  crossings    12 of 12 items passed, 464 s
   PASS  rtl          6 of 6 items passed, 1376 s
   PASS  slack        39 of 39 items passed, 1670 s
   PASS  drc          3 of 3 items passed, 1864 s
   PASS  mutants      2 of 2 items passed, 2043 s
   PASS  ir           2 of 2 items passed, 2360 s
   PASS  constrained  19 of 19 items passed, 5874 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS fetx: 29 passed; not applicable: frozen, antenna, levels, faults, record

The 29 checks that passed are lock, rebuilt, size, placement, design,
structure, grid, macros, bench, coverage, equiv, crossings, lvs, rtl,
electrical, parasitics, slack, corners, gatesim, drc, mutants, power,
routing, ir, exceptions, clocks, constrained, sdc and goals. Frozen, antenna,
levels and faults had nothing to judge, and record wrote runs/signoff.csv
from this run.

.. list-table:: Worst slack by mode and corner (ps)
   :header-rows: 1

   * - Check
     - SS
     - TT
     - FF
   * - setup, func (``core_clk``)
     - +42.5
     - +152.0
     - +202.3
   * - hold, func
     - +30.3
     - +18.0
     - +10.2
   * - output setup at the lane pins, func
     - +0.05 (``lane1_data[7]``)
     - +13.1
     - +19.8
   * - output hold at the lane pins, func
     - +2.7 (``lane3_data[97]``)
     - +4.4
     - +6.0
   * - hold, shift
     - +30.3
     - +20.8
     - +13.1
   * - output hold, shift (``scan_out``)
     - +106.1
     - +69.4
     - +46.9

The lane pins' output setup at SS is met by 0.05 ps in the sign-off timer,
where ``make pin-timing`` in OpenROAD reads +0.4 ps on ``lane1_data[1]``.
Static drop is 1.68% on VDD and 0.93% on VSS (estimates, since the macros'
power is the stated 4 mW each). The drc check ran its deck on 96 of the die's
480 windows, drawn by seed; the other windows were not checked.

The mutants check passed with six survivors: the refill's queue write enable
held on (power only), the counter read-group compare held true (always true
at eight clients), bit 24 of the handshake's read data (reached only by
counters above 2^24), the writer's empty term on the fill (implied by the
free-space term), the walk's group load held on, and the placement's
client-gate enable with ``pending_count[c] != '0`` inverted. No test was
added for them.
