Route-10: packed type codes and the lane inverter pairs
=======================================================

Commit 382856c declares each lane FIFO's type codes as a packed array, so that
the rtl check can map them (its report on route-9r ended in an error on the
unpacked array). Synthesis then gives 120,049 cells against 118,696. Every
layout below was built by ``make final gds views`` at eight threads.
``signoff run --only lock,design,bench,coverage,mutants,rtl`` passed on the
RTL of 382856c (bench 18 of 18 at 399.74 Gb/s, rtl 7 of 7 items), and so did
``make xcheck``.

Lane window after the RTL change
--------------------------------

The first two layouts of the new netlist missed setup at SS on every lane, by
far more than the movement seen between earlier layouts.

::

   route-10a, make pin-timing, slow
   lane corner setup_slack worst_setup_port   hold_slack worst_hold_port    result
   0    slow        -10.3 lane0_data[131]          -1.7 lane0_data[106]      FAIL
   1    slow        -14.5 lane1_data[42]            3.0 lane1_data[36]       FAIL
   2    slow        -16.3 lane2_data[67]            5.4 lane2_data[102]      FAIL
   3    slow        -12.0 lane3_data[131]           1.4 lane3_data[101]      FAIL

The data spread against the forwarded clock was -25.5 to +43.4 ps at SS, where
route-9i had -23.3 to +31.4. The late path to ``lane2_data[67]`` shows the
cause: behind the launch xor stand two inverters (``INVx2`` and ``INVx2``, 16
ps) ahead of the port buffer, which the early path to ``lane2_data[102]`` does
not have.

::

   g_lane[2].u_launch.u_data_xor.g_bit[67].u_cell/Y (XOR2x2_ASAP7_75t_L)   31.7   409.1 v
   _121908_/Y (INVx2_ASAP7_75t_L)                                           9.7   418.9 ^
   _121909_/Y (INVx2_ASAP7_75t_L)                                           6.3   425.3 v
   output4678/Y (BUFx4_ASAP7_75t_L)                                        33.7   459.1 v

A walk of the driver chain of every lane pin in the routed layout found 262
pins behind register, inverter, xor and buffer, and 270 with an inverter pair
added between xor and buffer. The pairs are in the synthesized netlist
(``INVx1`` then ``INVx3`` on ``lane0_data[104]``), where synthesis sized the
outputs that its estimate of the forwarded-clock paths showed as late. The
placement stage keeps every launch cell from repair, but took the pairs into
the lane fence as part of the chain.

Fix
---

Commit db42474 takes each inverter pair out in the placement stage, right
after the port buffers go in, and reconnects the port buffer to the xor.
Every lane pin then has the same four cells behind it. The same commit moves
the choice of the forwarded clock's LVT inverter from the final stage (a cell
swap on the routed layout, introduced for route-9r) into the table that picks
every launch cell at placement, and the final-stage swap goes. Route-10c has
the pair removal with the old final-stage swap, route-10d has both changes.

.. list-table:: make pin-timing, worst slack at SS over the four lanes (ps)
   :header-rows: 1

   * - Run
     - Pairs
     - Clock inverter
     - Setup
     - Hold
     - Data spread at SS
   * - route-10a
     - 270
     - LVT in the final stage
     - -16.3
     - -1.7
     - -25.5 to +43.4
   * - route-10b
     - 270
     - LVT at placement
     - -16.8
     - -0.5
     - not kept
   * - route-10c
     - removed
     - LVT in the final stage
     - -1.8
     - +1.0
     - -22.6 to +29.7
   * - route-10d
     - removed
     - LVT at placement
     - +0.4
     - +2.5
     - -22.6 to +29.5

Route-10d passes ``make pin-timing`` at both corners (FF: setup +19.8, hold
+6.1 ps or more) and ``make clock-tree`` (``core_clk`` skew 42.1 ps,
insertion 313.2 to 355.3 ps, lanes 17.8 to 26.5 ps of skew). Its final
timing report gives ``core_clk`` +37.9 ps. Global routing ends with 18
edges one track over, in the same place as before (east macro column's pin
edge and the read crossbar east of it); detailed routing ends with no
violation.

What is not settled
-------------------

The SS setup margin of route-10d is 0.4 ps on lane 1, less than the movement
between layouts. The pairs came from synthesis' sizing of the lane outputs,
which can change with any netlist change; the placement stage now removes
them whatever their count, and prints the count.

Chain ends on synchronizers
---------------------------

A whole ``signoff run --record`` on route-10d was stopped after 10 minutes,
once its crossings check had failed:

::

   FAIL  crossings    11 of 12 items passed, 371 s
           fail synchroniser/g_lane[*].u_fifo.rd_acknowledge: g_lane[1].u_fifo.rd_needs reaches scan_out[12], which is no flip-flop, g_lane[2].u_fifo.rd_gray[0] reaches scan_out[10], which is no flip-flop

Chains 10 and 12 ended on the source flops of two lane FIFO synchronizers.
The stitch at placement keeps a chain from ending on a synchronizer's
capture flop, and moved the last other flop of each chain to its end, which
here was such a source flop. Lock, rebuilt, size, placement, design,
structure, grid, macros, bench, coverage and equiv had passed by then.

A new stitch at placement would move the whole layout, and with it the lane
window, whose SS setup margin is 0.4 ps. The scan ECO stage on the routed
layout now moves the latest flop of such a chain that is neither a
synchronizer's capture flop nor its source to the chain's end, rewires the
three scan hops, and lets its shift-hold repair and the router finish the
changed nets. The first version of that ECO (route-10e) took the input of
the scan_out buffers at an inverter that repair had shared with functional
logic, so a synchronizer's data input followed the moved flop; the crossings
check found it as two unlisted crossings:

::

   fail unlisted/func: 2 crossings with no [[crossing]] entry: g_lane[3].u_fifo.rd_running (phy_tx_clk) to g_lane[1].u_fifo.u_read_sync.capture[7] (core_clk), g_lane[3].u_fifo.u_write_sync.q[4] (phy_tx_clk) to g_lane[2].u_fifo.u_read_sync.capture[0] (core_clk)

The ECO now rewires only buffers whose input net serves the scan_out path
alone. Route-10f is route-10d with that ECO: chain 10 ends on
``g_lane[3].u_fifo.u_write_sync.q[4]`` and chain 12 on
``g_lane[3].u_fifo.rd_running``.
