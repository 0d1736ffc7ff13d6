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

Run route-8v
------------

``.ci/run`` from a clean clone at commit 542222f exited 0 after 26.5
minutes on eight threads. It printed::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 8 s
   PASS  bench        18 of 18 items passed, 89 s
   PASS  coverage     6 of 6 items passed, 101 s
   PASS  mutants      2 of 2 items passed, 447 s
   XCHECK PASS: 3073 core, 1366 fabric and 3557 phy samples, 3521 of them with lane clocks
   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    2 of 2 items passed, 16 s
   PASS  exceptions   3 of 3 items passed, 484 s
   PASS  constrained  19 of 19 items passed, 484 s
   OPEN  sdc          15 of 23 items passed, 486 s
   PASS route check selftest: a marker and negative slack fail
   PASS route check: no router markers
   PASS route check: no negative slack
   PASS scan chains: 16 chains, 36204 scan flops
   PASS scan shift: 16 chains, 2391 shift cycles
   PASS: build/fetx/final/fetx.v is equivalent to the rtl

The flow's own view of that layout: ``core_clk`` +39.1 ps, ``fab_clk``
+249.0, ``phy_tx_clk`` +166.8 ps, lanes +142.5 ps or more, hold at the fast
corner +13.0 ps; 12,408 shift-mode hold buffers and 363 hold buffers in the
ECO stage. The run before it, at commit a09a29c (route-8q's design), failed
its early exceptions check on two exceptions from ``fab_clk`` to the
lane-side clocks that matched no path; commit c4acd77 removed them.

The project's scripts on the route-8v layout, in the clone:

.. code-block:: text

   make slvt-share     PASS slvt share: 11.20%, limit 35%
   make clock-tree     PASS: core_clk 35435 sinks, 277.1 to 312.3 ps, skew 35.2 ps;
                       lanes 5.8 to 14.8 ps skew, 249.8 to 264.8 ps
   make utilization    PASS: 62.46%, 1.194:1 (placed layout)
   make pin-timing     FAIL at both corners:
     lane corner setup_ps hold_ps  setup_slack hold_slack
     0    fast     636.3   608.3        27.4      -4.1
     1    fast     636.9   607.7        27.7      -4.7
     2    fast     638.4   606.8        28.6      -5.6
     3    fast     629.8   613.9        21.0       1.9
     0    slow     635.0   589.5        21.8     -26.5
     1    slow     636.9   586.5        24.1     -29.2
     2    slow     639.0   586.6        25.1     -30.2
     3    slow     627.1   595.9        14.9     -19.1

Run at commit 2a33132
---------------------

``.ci/run`` from a clean clone at commit 2a33132 exited 0 after 26.6
minutes on eight threads, with the same lines as route-8v (bench 18 of 18,
coverage 6 of 6, mutants 2 of 2, the early run's placement, exceptions and
constrained passing with sdc open, no router marker, no negative slack, scan
chains and shift passing, the routed netlist equivalent to the RTL). Its
final netlist is byte for byte that of run route-8w, which sign-off's
electrical check passes (runs/signoff-whole.rst).
