Sign-off runs at commit 0ef07bc
===============================

``.ci/run`` was run from a clean clone with an empty ``HOME`` and
``build/`` absent. It exited 0 after 17.5 minutes on eight threads.
The sign-off lines it printed:

.. code-block:: text

   signoff run signoff/fetx.toml --only lock,design,bench,coverage,mutants
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 5 s
   PASS  bench        18 of 18 items passed, 108 s
   PASS  coverage     6 of 6 items passed, 113 s
   PASS  mutants      2 of 2 items passed, 446 s

   signoff run signoff/fetx.toml --early build/fetx/place/fetx.def
   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    2 of 2 items passed, 17 s
   PASS  exceptions   3 of 3 items passed, 503 s
   PASS  constrained  19 of 19 items passed, 503 s
   OPEN  sdc          15 of 23 items passed, 504 s

The eight open sdc items are those for which the locked limits give no clock
or port entry (the forwarded clocks, the clock, reset and test ports in
``func``, and every port but ``scan_in`` and ``scan_out`` in ``shift``); each
stands in signoff/pending. The mutant run left six survivors: the refill's
queue write enable and the lane FIFO's payload enable held on (power only),
the counter read-group compare (always true at eight clients), bit 24 of the
handshake's read data (reached only by counters above 2^24), the writer's
empty term on the fill (implied by the free-space term) and the walk's group
load held on. The floorplan check passed on the placed design, and the reset
X check printed ``XCHECK PASS``. No whole sign-off run was made: the block is
not routed.

CI through detailed routing
---------------------------

From commit da83ea6 on, ``make ci`` builds the design to the routed layout
and its GDS. ``.ci/run`` was run from a clean clone with an empty ``HOME``
at that commit (run route-8k) and exited 0 after 28.5 minutes on eight
threads. Besides the lines above (bench 18 of 18, coverage 6 of 6, mutants
2 of 2, and the early run's placement, exceptions and constrained passing
with sdc open), it printed::

   XCHECK PASS: 3073 core, 1366 fabric and 3557 phy samples, 3521 of them with lane clocks
   PASS route check selftest: a marker and negative slack fail
   OPEN route check: 24 router markers, listed in signoff/pending
   PASS route check: no negative slack
   PASS scan chains: 16 chains, 36204 scan flops
   PASS scan shift: 16 chains, 2391 shift cycles
   PASS: build/fetx/final/fetx.v is equivalent to the rtl

The lock check reads N/A in a clone, which has no lock folder beside it.
Commit 33c7193 adds the ECO stage; its run from a clean clone (route-8l) is
recorded below.

Run route-8l
------------

``.ci/run`` from a clean clone at commit 33c7193 exited 0 after 28.4
minutes, with the same lines as above except ``OPEN route check: 18 router
markers`` after the ECO stage. On its layout, ``signoff run --only
crossings,power,ir,electrical,routing`` reported::

   OPEN  crossings    11 of 12 items passed
           fail other/g_lane[*].u_launch.*: matches no crossing that an earlier entry has not taken
   OPEN  electrical   11 of 13 items passed
           fail slew/func/SS: 11 pins over; worst rebuffer13726/A 0.3214 ns (at most 0.32)

The unmatched entry (for ``scan_out``) is removed. The power, ir and routing
checks of that run had not finished when the session ended and were
stopped. The project's scripts on the same layout: ``make clock-tree``,
``make slvt-share`` and ``make utilization`` (on the placed layout) pass,
``make pin-timing`` fails at both corners, and ``make idle-power`` gives
35.2%.
