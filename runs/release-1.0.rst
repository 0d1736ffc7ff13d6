Release 1.0
===========

Release 1.0 is commit 50570c7. It was cloned into an empty folder beside the
locked limits, with ``build/`` linked to an empty folder, and built and
judged by one command::

   make signoff SIGNOFF_ARGS=--release SIGNOFF_JOBS=12

Make rebuilt every stage at the default eight threads, from synthesis
(120,049 cells) to the final layout, its GDS and the views. The final DEF is
identical to that of route-10f, which the whole ``signoff run --record`` of
runs/signoff-route-10f.rst judged. The whole run with the release bars then
passed, and so did every target script. The command took 2 hours 15
minutes (2:14:37), with 24.5 GB resident in its largest process, on fifteen
cores, and exited 0. Beside it ran the clock-tree, SLVT, utilization and
route checks on the route-10f build during its first ten minutes (mostly
its flow stages), and ``.ci/run`` during its target scripts.

Sign-off
--------

::

   PASS  rebuilt      7 of 7 items passed, 3 s
   PASS  slack        39 of 39 items passed, 1309 s
   PASS  constrained  19 of 19 items passed, 4575 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_client_gbps=399.74 bench_cycles=46699 synth_cells=1.2003e+05 die_area_um2=47548 core_area_um2=45676 cell_area_um2=25786 wire_length_um=1.2857e+06 power_mw=224.45 period_ns=0.7407 setup_slack_ns=5.4e-05 hold_slack_ns=0.002692 timed_endpoints=1.5271e+05 exceptions=22 excepted_endpoints=1462 max_delays_ns=0.7
   SIGNOFF PASS fetx: 30 passed; not applicable: frozen, antenna, levels, faults

The 30 checks that passed are those of the route-10f run and record, which
compared the run's figures with runs/signoff.csv. The whole run took 76
minutes at 12 jobs.

Target scripts
--------------

::

   PASS pin timing fast
   PASS pin timing slow
   PASS clock tree slow func
   PASS slvt share: 11.83%, limit 35%
   PASS scan chains: 16 chains, 36204 scan flops
   PASS scan shift: 16 chains, 2391 shift cycles
   PASS route check: no router markers
   PASS route check: no negative slack
   PASS: build/fetx/final/fetx.v is equivalent to the rtl
   PASS: idle/workload standard-cell power 17.2%, limit 18%
   PASS views abstract
   PASS views gds
   PASS views timing slow
   PASS views timing typical
   PASS views timing fast
   PASS utilization

The lane and tree figures are those of runs/pin-timing.rst and the README,
and equal those of route-10f read before the release.

Continuous integration
----------------------

``.ci/run`` on a clean clone of commit 50570c7, started with an empty
``HOME`` while the release's target scripts ran, exited 0 after 28.3 minutes:
bench 18 of 18, coverage 6 of 6, mutants 2 of 2, the four-state check, the
early run (placement, constrained, exceptions, sdc), no router marker, no
negative slack, scan shift through every chain and equivalence of the
routed netlist. Its final DEF is identical to the release run's.
