Whole sign-off of route-13d
===========================

Route-13d is the layout of this tree, built by ``make final gds views`` at
eight threads (flow of commit 9cb11a0, runs/route-13.rst), with its views
committed at af6f00f. ``signoff run signoff/fetx.toml --record`` ran on it
at ``-j 10``, beside ``make idle-power`` on the same layout.

Earlier runs of this round: one on route-13a was killed by the kernel for
lack of memory after its equiv check (lock to equiv passed), with ``make
idle-power`` analysing three corners and a second flow beside it. One on
route-13b was stopped after eight minutes when its lane window failed. One
on route-13c passed every check up to gatesim and had no verdict, because
the machine was restarted during its constrained check.

It ended ``SIGNOFF PASS`` in 92 minutes, the constrained check's timer
sessions taking most of it:

::

   PASS  slack        39 of 39 items passed, 1393 s
   PASS  ir           2 of 2 items passed, 2603 s
   PASS  drc          3 of 3 items passed, 3398 s
   PASS  gatesim      24 of 24 items passed, 3482 s
   PASS  mutants      2 of 2 items passed, 3556 s
   PASS  constrained  19 of 19 items passed, 5362 s
   SIGNOFF PASS fetx: 29 passed; not applicable: frozen, antenna, levels, faults, record

runs/signoff.csv holds the figures that the run wrote with ``--record``
(client throughput 399.778 Gb/s).

The sign-off timer's figures on route-13d:

.. list-table:: Worst slack, route-13d (ps)
   :header-rows: 1

   * - Check
     - SS
     - TT
     - FF
   * - setup, func, internal
     - +11.8 (``core_clk``)
     - +129.1
     - +190.0
   * - hold, func, internal
     - +28.8
     - +14.7 (``fab_clk``)
     - +9.0 (``fab_clk``)
   * - output setup at the lane pins, func
     - +0.2 (``lane3_data[97]``)
     - +15.3 (``lane1_data[68]``)
     - +22.6 (``lane2_data[0]``)
   * - output hold at the lane pins, func
     - +1.7 (``lane3_data[100]``)
     - +2.1 (``lane3_data[99]``)
     - +3.2 (``lane3_data[99]``)
   * - hold, shift
     - +28.8
     - +20.1
     - +12.9

The flow's own timer read ``lane3_data[97]`` at +0.9 ps after the trim, so
the sign-off timer reads this pin 0.7 ps lower, inside the margin that the
trim keeps where it can.

The static drop is 1.53% on VDD and 1.01% on VSS (an estimate, resting on
the SRAM macro's typical-only model). The drc check ran its deck on 96 of
the die's 480 windows. The mutants check passed with the six survivors of route-12b's run: 1
(refill ``write_valid`` stuck at 1), 8 (the counters' group compare, always
true with eight clients), 18 (bit 24 of the register handshake's response
held at 0), 91 (the start rule of the frame-start wait turned off), 96 (the
fill term of the writer's empty flag) and 99 (the walk's group loaded every
cycle). The bench check passed 18 of 18 items with ``joinchain`` in the run
``lanes,lanejoin,joinchain``.
