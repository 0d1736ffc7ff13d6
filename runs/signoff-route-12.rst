Whole sign-off of route-12b
===========================

Route-12b is the layout of the design repairs, built by ``make final gds
views`` at eight threads (flow of commit ab8c4ad, runs/route-12.rst), with its
views committed at 5152771. ``signoff run signoff/fetx.toml --record`` ran on
it at ``-j 12``.

A first attempt, started at commit 5152771 while a partial run of the same
layout (crossings, slack, electrical and five more checks) was still in its
slack audit and ``make idle-power`` was compiling, was killed by the kernel
for lack of memory after ten minutes, with lock to equiv passed. The partial
run and the power build were stopped, and the record was started again at
commit 89aeb4d with only the power build beside it for its first half hour.

It took 88.2 minutes, with 15.6 GB resident in its largest process, and
ended:

::

   PASS  slack        39 of 39 items passed, 1465 s
   PASS  mutants      2 of 2 items passed, 2749 s
   PASS  ir           2 of 2 items passed, 2832 s
   PASS  constrained  19 of 19 items passed, 5263 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS fetx: 29 passed; not applicable: frozen, antenna, levels, faults, record

runs/signoff.csv comes from this run. The constrained check took most of
the time, in one process that times the slow corner in func mode.

The sign-off timer's figures on route-12b:

.. list-table:: Worst slack, route-12b (ps)
   :header-rows: 1

   * - Check
     - SS
     - TT
     - FF
   * - setup, func, ``core_clk``
     - +11.9
     - +119.7
     - +175.9
   * - hold, func, internal
     - +28.3
     - +16.8
     - +9.4 (``fab_clk``)
   * - output setup at the lane pins, func
     - +0.6 (``lane2_data[70]``)
     - +14.0
     - +20.9
   * - output hold at the lane pins, func
     - +0.8 (``lane3_data[97]``)
     - +3.0
     - +4.7
   * - hold, shift
     - +24.3
     - +18.9
     - +13.3

Static IR drop: 1.82% on VDD and 0.93% on VSS (estimate, from the macros'
assumed 4 mW). The mutants check passed with six survivors: 1 (refill
``write_valid`` stuck at 1), 8 (the counters' group compare, always true with
eight clients), 18 (bit 24 of the register handshake's response held at
0), 91 (the start rule of the frame-start wait turned off), 96 (the fill
term of the writer's empty flag, implied by the free count's) and 99 (the
walk's group loaded every cycle). ``+test=framewait`` run alone in the
simulator fails on mutant 91 with 21 errors, while the chained sign-off run
``client400,framewait`` passes on it; that test is listed as a miss in the
README.
