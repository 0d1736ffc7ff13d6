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
