Whole sign-off of route-14a
===========================

Route-14a is the layout of this tree, built by ``make final gds views`` at
eight threads (flow of commit 9cb11a0 on the RTL of 4ebd0dc,
runs/route-14.rst), with its views committed at 5dee7fa. ``signoff run
signoff/fetx.toml --record`` ran on it at ``-j 10`` in the checkout at
a014767, beside ``make idle-power`` on the same layout.

A first run on the same layout, at 5dee7fa, was stopped after its design
check failed: the bench list had thirteen runs, one more than the check
allows, since ``lanestart`` and ``lanehandover`` had a run of their own.
Commit a014767 chains them after the lane join tests.

The run ended ``SIGNOFF PASS`` in 129 minutes. The gate-level runs took
most of it: the chained lane run simulates about 620,000 core cycles, and
each of its four runs on the routed netlist took about an hour.

::

   PASS  bench        18 of 18 items passed, 273 s
   PASS  slack        39 of 39 items passed, 1590 s
   PASS  ir           2 of 2 items passed, 4033 s
   PASS  drc          3 of 3 items passed, 4357 s
   PASS  mutants      2 of 2 items passed, 4578 s
   PASS  constrained  19 of 19 items passed, 6160 s
   PASS  gatesim      24 of 24 items passed, 7736 s
   SIGNOFF PASS fetx: 29 passed; not applicable: frozen, antenna, levels, faults, record

runs/signoff.csv holds the figures that the run wrote with ``--record``
(client throughput 399.95 Gb/s).

.. list-table:: Worst slack, route-14a (ps)
   :header-rows: 1

   * - Check
     - SS
     - TT
     - FF
   * - setup, func, internal
     - +11.6 (``mac_valid`` to the encoder's clock gate)
     - +129.3
     - +191.0
   * - hold, func, internal
     - +25.7
     - +17.0 (``ahb_hwrite``)
     - +10.2 (``ahb_hwrite``)
   * - output setup at the lane pins, func
     - +0.8 (``lane3_data[69]``)
     - +14.0 (``lane1_data[69]``)
     - +20.6 (``lane0_data[72]``)
   * - output hold at the lane pins, func
     - +2.4 (``lane2_data[36]``)
     - +4.9 (``lane2_data[36]``)
     - +5.8 (``lane3_data[99]``)
   * - hold, shift
     - +25.7
     - +18.2
     - +11.2

The flow's own timer read ``lane3_data[69]`` at +1.2 ps after the
centring, so the sign-off timer reads this pin 0.4 ps lower, and the lane
pins keep under a picosecond of setup at SS by its reading.

The static drop is 1.57% on VDD and 0.99% on VSS (an estimate, resting on
the SRAM macro's typical-only model). The drc check ran its deck on 96 of
the die's 480 windows. The mutants check passed at 90% (all) and 85%
(control) with the same six survivors as route-13d: 1 (refill
``write_valid`` stuck at 1), 8 (the counters' group compare), 18 (bit 24 of
the register handshake's response), 91 (the start rule of the frame-start
wait), 96 (the fill term of the writer's empty flag) and 99 (the walk's
group loaded every cycle). The bench check passed 18 of 18 items with
``lanestart`` and ``lanehandover`` in the run
``lanes,lanejoin,joinchain,lanestart,lanehandover``.

On the same layout every target script passed:

.. list-table::
   :header-rows: 1

   * - Script
     - Result on route-14a
   * - ``make pin-timing``
     - SS setup +1.2 ps or more, hold +2.3 ps or more; FF setup +20.5 ps,
       hold +6.0 ps or more
   * - ``make clock-tree``
     - core 297.1 to 342.0 ps, skew 44.9 ps; lanes skew 22.5 to 38.8 ps,
       up to 264.2 ps
   * - ``make slvt-share``
     - 7.73%
   * - ``make utilization`` (placed)
     - 64.57%, aspect 1.194:1
   * - ``make route-check``
     - no router marker, no negative slack
   * - ``make scan-shift``
     - 16 chains, 36,429 scan flops, 2,405 shift cycles
   * - ``make equivalence``
     - routed netlist equivalent to the RTL
   * - ``make idle-power``
     - 17.4% at SS (idle 10.04 of 57.80 mW), 14.5% at TT, 14.4% at FF
       (runs/idle-power.rst)
   * - ``make views-check``
     - abstract, netlist, GDS, SPEF and the three timing models pass

``make signoff`` from a clean clone, the release run, was not made for this
layout.

Later commits change only the bench's comments (8d14474) and move its lane
order shuffle into one task (7000667). The simulator gives byte-identical
output for ``lanestart`` and ``lanehandover`` at seeds 1 and 2 before and
after, and ``make bench`` (lock, design, bench, coverage and mutants) passed
at 7000667; the whole sign-off was not repeated.
