Whole sign-off of route-9p and route-9r
=======================================

Both layouts were built by ``make final gds views`` at eight threads in clean
clones, and ``signoff run signoff/fetx.toml --record`` ran on each at
``-j 10`` or ``-j 12`` with no other large job beside it.

Route-9p
--------

Route-9p is the layout of commit 5e20ec1 (the ``scan_clk`` delay and the input
buffers at their pins, before the idle gates), checked at commit a8b0d7a,
which only adds the committed views. The run took 73 minutes with 20.8 GB
resident at its peak.

::

   OPEN  slack        38 of 39 items passed, 1272 s
           fail output_setup/func/SS: -0.003246 ns (at least 0), g_lane[2].u_launch.data_out[67]$_DFF_P_/QN to lane2_data[67]; 130 of 575 endpoints miss
   FAIL  constrained  19 of 20 items passed, 4335 s
           fail pending/*: nothing fails under the pending row fetx:constrained: remove the row
   SIGNOFF FAIL fetx (not signed off): 27 passed; failed: constrained; open: slack

Every other check passed, the committed views among them (rebuilt, 7 of 7).
The bound of ``scan_in`` in func is confirmed, and its pending row went.

Route-9r
--------

Route-9r is the layout of commit 234296f: the idle gates of commit 89a9dd5
and, in the final stage, the forwarded clocks' inverters set to LVT. A first
run on it, at commit a414715, was stopped after its slack check, which failed
only on the stale pending row (39 of 40 items). An earlier run on the layout
of route-9q was ended by the kernel's out-of-memory killer after seven
minutes, when four timing sessions of about 4 GB each ran beside it. The
pending list was then emptied (commit 2c809b3) and the whole run repeated: 72
minutes.

::

   ERROR rtl          0 of 1 items passed, 396 s
           error run: read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2; read_verilog: yosys exited with 1: rtl/fetx.sv:2: ERROR: syntax error, unexpected TOK_IMPORT
   PASS  slack        39 of 39 items passed, 1111 s
   PASS  constrained  19 of 19 items passed, 4081 s
   SIGNOFF FAIL fetx (not signed off): 28 passed; failed: rtl

The other 28 checks passed: lock, rebuilt, placement, size, design, grid,
structure, bench, macros, coverage, equiv, crossings, mutants, lvs,
electrical, parasitics, slack, corners, gatesim, drc, power, ir, routing,
exceptions, clocks, constrained, sdc and goals. Frozen, antenna, levels,
faults and record had nothing to judge.

The rtl check reads the RTL and maps it to cells before comparing it with
the routed netlist. Since commit 89a9dd5 each lane FIFO's type codes are an
unpacked array written row by row, each row on its own gated clock, and the
reader keeps such an array as a memory, which it cannot map. The mutants
check notes the same cell. Synthesis and the equivalence proofs read the
same RTL without trouble. Declaring the array packed removes the memory, but
synthesis then gives 120,049 cells against 118,696, so the mend needs a new
layout and a new whole run; it is listed in signoff/pending. With the packed
declaration, a layout built at four threads passed ``signoff run --only rtl``
(7 of 7 items); nothing else was run on it.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-9i
     - route-9p
     - route-9r
   * - setup slack, func SS
     - -2.8 ps (lane pins)
     - -3.2 ps (lane pins)
     - +0.6 ps (``lane0_data[72]``); ``core_clk`` +39.7 ps
   * - hold slack, all modes and corners
     - -33.2 ps (shift, FF)
     - +4.6 ps
     - +2.2 ps (``lane2_data[35]``, SS)
   * - shift-mode output hold
     - met
     - met
     - +50.4 ps at FF
   * - static drop, VDD and VSS
     - 1.83%
     - not read
     - 2.28% and 1.02% (estimates)
   * - synthesized cells
     - 117,157
     - 118,852
     - 118,696

runs/signoff.csv holds the figures of route-9r. The CI run of commit
2c809b3 from a clean clone, with an empty ``HOME``, passed in 20.4 minutes
and built a final DEF identical to that of route-9r. ``make scan-shift`` and
``make equivalence`` also pass on route-9r itself.
