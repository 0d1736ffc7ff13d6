Chain ends at the stitch and the lane pin check
===============================================

Three flow changes on the netlist of route-10f, built twice by ``make final
NUM_THREADS=4`` from its synthesis. The release commit built the same way
at four threads gave a final DEF identical to that of route-10f, so every
difference below comes from the changes.

Chain ends
----------

The stitch at placement kept chains off a synchronizer's first stage only,
and chains 10 and 12 of route-10d ended on the registers that feed two lane
FIFO synchronizers. The scan ECO stage then moved other flops to those ends on
the routed layout. The stitch now keeps every chain end off both flops of
every ``fetx_sync`` and off the register that feeds its first stage, 210
flops in all. The stage stops with an error if a chain ends on one of them
after stitching or after the chains are reordered on the built trees, and
the scan ECO stage keeps only its shift-mode hold repair. Run on the placed
layout of the release, the check refuses three chains:

::

   scan: chain 10 ends on g_lane[2].u_fifo.rd_gray[0]$_DFFE_PP_, source of g_lane[2].u_fifo.u_read_sync.capture[0]$_DFF_P_;
   chain 11 ends on g_lane[3].u_fifo.u_write_sync.q[0]$_DFF_P_, second stage;
   chain 12 ends on g_lane[1].u_fifo.rd_needs$_DFF_P_, source of g_lane[1].u_fifo.u_read_sync.capture[7]$_DFF_P_

The first build showed that the chain trace used by the reordering stopped
at clock inverters (``CKINVDCx20``) and hold buffers that repair had put on
scan inputs. On its clock-tree layout the trace found 34,309 of 36,204
flops, with chains 4, 6 and 11 cut short, so the reordering worked on part
of each of those chains and took a flop in mid-chain for the chain's end.
The trace now passes those cells, and the check also fails where the last
traced flop does not reach its ``scan_out``. The second build traced all
36,204 flops at every stage.

Lane pins
---------

The placement stage now takes out an inverter pair only between a launch
XOR and its port buffer, and then stops unless every lane pin is driven by
port buffer, launch XOR and, on each XOR input that is not tied, one
inverter from a scan register. Both builds printed:

::

   place: lane inverter pairs removed 270, 536 lane pins driven by register, inverter, xor and buffer

Routing stages
--------------

The route, scan ECO and ECO stages share one procedure for fill, detailed
routing, the finishing rounds and writing the stage, with the same commands
in the same order as before. The commit with this change alone, built at
four threads on the release's synthesis, gave route, scan ECO, ECO and final
DEFs identical to those of route-10f.

Results
-------

.. list-table:: final stage report, ``make route-check`` and ``make pin-timing``
   :header-rows: 1

   * - Figure
     - route-10f
     - First build
     - Second build
   * - Change
     - none
     - stitch and lane check
     - and the full trace
   * - ``core_clk`` setup WNS (SS)
     - +37.9 ps
     - +45.3 ps
     - +33.9 ps
   * - Worst hold in the final report, FF and SS (func)
     - +10.0 ps, +29.1 ps
     - +11.4 ps, +33.5 ps
     - +11.0 ps, +27.3 ps
   * - Router markers after the ECO stage
     - 0
     - 0
     - 0
   * - Standard cells
     - 139,979
     - 142,107
     - 141,254
   * - Hold buffers in the shift-hold stage
     - 2,480
     - not kept
     - 2,184
   * - Lane pins at SS, worst setup and hold slack
     - +0.4 ps, +2.5 ps
     - -1.0 ps (``lane1_data[59]``), +1.2 ps (``lane3_data[97]``)
     - -1.1 ps (``lane1_data[59]``), +0.9 ps (``lane3_data[97]``)
   * - Lane pins at FF, worst setup and hold slack
     - +19.8 ps, +6.1 ps
     - +19.5 ps (``lane1_data[59]``), +5.4 ps (``lane3_data[97]``)
     - +19.6 ps (``lane1_data[59]``), +5.3 ps (``lane3_data[97]``)

On the second build ``make route-check`` passed with no marker and no
negative slack, ``make scan-shift`` passed (16 chains, 36,204 flops, 2,391
shift cycles), and ``signoff run --only crossings`` passed 12 of 12 items,
with no chain ending on a synchronizer flop or its source, and ``make
check-floorplan`` passed on the placed layout. ``make
scan-ends-selftest`` and ``make lane-launch-selftest`` passed, each refusing
every forced case, and each was seen to fail once with the check made to
accept everything.

``make pin-timing`` failed at SS on lane 1:

::

   lane corner setup_slack worst_setup_port   hold_slack worst_hold_port    result
   1    slow         -1.1 lane1_data[59]            6.5 lane1_data[34]       FAIL

Both builds miss it by about 1 ps. The same 270 pairs are removed and the
launch cells are those of route-10f, so the miss comes from the placement
that the new chain ends move, which the SS margin of +0.4 ps in route-10f
could not absorb. The lane window is therefore open on this branch.

Not run
-------

No layout was built at eight threads, and no whole ``signoff run`` was made
on either build. ``make clock-tree``, ``make equivalence`` and the
sign-off slack check were not run.
