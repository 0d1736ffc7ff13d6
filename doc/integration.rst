Lantana-FETX integration
========================

``fetx`` is a hard block of one level on ASAP7. It takes the frames of up to
eight clients (``CLIENTS``) from the MAC egress on its west edge, is programmed
over AHB-Lite from the north, and drives four 100G FlexE lanes to the PHY on
its east edge. Scan ports are on the south edge. The block contains 16
``fakeregfile_128x64`` macros and routes up to M7.

Clocks
------

The three functional clocks are asynchronous to each other, and the block
synchronizes every crossing itself.

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Source
     - Uncertainty, setup and hold (ps)
   * - ``core_clk``
     - 1.35 GHz
     - chip core clock, shared with the MAC egress, which drives the segment
       bus on it
     - 22 and 8
   * - ``phy_tx_clk``
     - 781.25 MHz
     - PHY transmit clock, 1/132 of the 103.125 Gb/s lane rate
     - 30 and 8
   * - ``fab_clk``
     - 600 MHz
     - fabric clock of the AHB-Lite bus
     - 40 and 8
   * - ``scan_clk``
     - 100 MHz
     - tester, used in shift mode only
     - 100 and 8

The lane clocks ``lane<n>_tx`` are gated branches of ``phy_tx_clk`` inside the
block. Each lane leaves with its forwarded clock ``lane<n>_clk``, which the PHY
uses to capture ``lane<n>_data`` and ``lane<n>_valid``. A disabled lane holds
valid low and stops its forwarded clock high.

Resets
------

Each reset port is active low and asynchronous, and is released inside the
block through a synchronizer. The clock of the domain must run while its reset
is low for at least the minimum length.

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - Minimum length
   * - ``core_rst_n``
     - ingress, encoder, buffer, read path, core registers, lane FIFO write
       sides
     - 16 ``core_clk`` cycles
   * - ``phy_rst_n``
     - marker gap counter, lane FIFO read sides, lane launch
     - 16 ``phy_tx_clk`` cycles
   * - ``fab_rst_n``
     - AHB-Lite slave
     - 8 ``fab_clk`` cycles

The resets may be released in any order, and a reset of one domain alone
leaves the others running. At power-up the simplest order is to release
``fab_rst_n`` first, so that software can poll ``STATUS`` until bit 0 (core in
reset) reads 0, and then ``core_rst_n`` and ``phy_rst_n``. The first edge at
which each port accepts a transfer after its reset is given in the interface
description. A core reset returns calendars, regions and lane enables to their
reset values, so every lane goes quiet until software programs the block
again.

In test mode the synchronizer outputs follow the reset ports directly, so
the tester controls every reset.

Port budgets
------------

The block is signed off with these external delays, measured at the ports. The
chip must meet the other side of each budget.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay (ps)
     - Output delay (ps)
   * - ``mac_*``
     - ``core_clk``
     - 0 to 300
     - 0 to 330
   * - ``ahb_*``
     - ``fab_clk``
     - 0 to 830
     - 0 to 830
   * - ``lane<n>_data``, ``lane<n>_valid``
     - ``lane<n>_clk`` at the pin
     - none
     - -600 to 600
   * - ``scan_in``, ``scan_out``
     - ``scan_clk``
     - 0 to 3000
     - 0 to 3000

Inputs are driven by a ``BUFx4_ASAP7_75t_R`` and every output drives 4 fF.
The lane pins give the PHY at least 600 ps of setup and of hold to the rising
edge of ``lane<n>_clk``. The chip routes each lane's data, valid and clock as a
matched group so that this window survives to the PHY.

MAC rules
---------

The MAC sends segments on the valid/ready bus described in the specification.
The rules that matter for integration are these:

* ``mac_pause[c]`` asserted at edge *e* means no segment for client *c* at edge
  *e* + 4 or later while it stays high. A segment sent in breach of this is not
  stalled. It is discarded if it does not fit, counted in ``DROPS[c]``, and the
  frame is closed by an E block.
* ``mac_pause[c]`` stays high for a client whose region is smaller than 112
  blocks, so such a client carries no traffic from a MAC that obeys the rule.
* ``mac_ready`` is low during the core reset and for at most one cycle after a
  segment that yields more than eight blocks. It never stays low for lack of
  region space.
* A segment for a client number at or above ``CLIENTS`` is discarded and
  counted in ``DROP_OTHER``.

Programming sequence
--------------------

After the resets, software programs the block in this order.

1. Poll ``STATUS`` until bit 0 reads 0. Accesses to core registers before that
   get ERROR.
2. Set ``AM_PERIOD`` and ``AM_LENGTH`` to the PHY's marker spacing if it
   differs from the default of 10 lane cycles in 163,840, and set
   ``GROUP_ID``. ``OH_PERIOD`` and ``DELETE_THRESHOLD`` usually keep their
   defaults. The marker settings must be written only while every lane is
   disabled, because they reach the lane side without a synchronizer.
3. Write ``REGION[c]`` for every client. Base and size are in units of
   16 blocks, base + size must not exceed 128, and regions must not overlap
   (the block does not check this). A client served under ``mac_pause``
   needs at least 8 units, and more at 200G and above (see the sizing
   document). A client with a region below 112 blocks, or with size 0,
   keeps ``mac_pause`` high.
4. Write the calendar. For the first bring-up the calendar in use (A after
   reset) can be written directly, because a write to it applies from the
   next position that reads it. Each entry is bit 6 (assigned) and bits 5:0
   (client). An entry for a client number of 8 or above acts as unassigned.
5. Write ``LANE_ENABLE`` for the lanes the PHY uses. Each enabled lane sends
   fill blocks until its FIFO holds 24 blocks. ``LANE_STATUS`` bits 3:0 show
   which lane FIFOs are not yet running. A lane enabled later joins the
   running lanes without disturbing them, and client blocks in its slots are
   dropped until its FIFO runs.
6. Start the MAC. ``mac_pause`` falls for every client whose region has room.

Later calendar changes go through a switch, so that the receiver sees the
change in the overhead:

1. Write the calendar not in use.
2. Write ``CAL_SELECT`` bit 0 to name it.
3. Poll ``CAL_SELECT`` until bit 8 equals bit 0. The switch happens at the next
   multiframe boundary, which is 256 overhead blocks apart. At the default
   ``OH_PERIOD`` this is up to about 3.4 ms.

To remove a client, stop the MAC for it, switch to a calendar without its
slots, and then write 1 to bit 0 of ``CLIENT_STATE[c]`` (flush). The flush is
refused while the client has a slot in the calendar in use or a decided block
outstanding. Blocks still in flight are written after a flush, so the flush is
repeated until ``CLIENT_STATE[c]`` shows the client empty (bit 16). Only then
is a new ``REGION[c]`` write accepted.

``DELETE_THRESHOLD`` is global. Gap deletion can only act before ``mac_pause``
rises if the threshold is at most the region size less 112 blocks, so with the
default of 1024 only regions above 1136 blocks adapt by deletion.

Scan
----

There are 16 scan chains, stitched by location after global placement, with
``scan_in`` and ``scan_out`` on the south edge. With ``test_mode`` high every
clock root selects ``scan_clk``, and with ``scan_en`` high every clock gate
passes the clock. ASAP7 scan flops give only QN, so each chain inverts. The
first stages of the reset synchronizers are not on the chains.

Supplies
--------

``VDD`` and ``VSS`` are pins on M9: each net has a stripe 1.6 um wide every
10 um, the two interleaved, across the full height of the core (23 stripes
each). The chip's grid lands on
them. The block's static drop from those pins, with the workload's activity
at the typical corner, was 1.7% on ``VDD`` and 1.0% on ``VSS`` in run
route-8p (an estimate: the macro has a typical-only model).

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - View
     - Content
   * - GDS
     - final layout of ``fetx``
   * - LEF
     - abstract with pins, obstructions up to M7 and the block outline
   * - Liberty
     - timing model of the block ports, one per corner (SS and FF)
   * - Verilog netlist
     - final netlist with scan chains stitched
   * - SPEF
     - extracted parasitics
   * - SDC
     - constraints per mode: functional (``constraints/fetx_func.sdc``) and
       scan shift (``constraints/fetx_shift.sdc``)

The views of ``fakeregfile_128x64`` come from the ASAP7 platform and are not
part of the hand-off.

``make views`` writes them to ``build/fetx/views``. Each Liberty model is
written in a session that loads its corner alone, because with both corners
loaded the fast model takes the slow corner's clock-to-output. ASAP7 has one
set of extraction rules, so one SPEF serves both corners. The models are
written from the functional constraints, which drive every input, the
clock ports too, with ``BUFx4_ASAP7_75t_R``, so the clock port's driver delay
is counted into every arc of the model, and a top that drives the clock
itself counts it twice. The constraints use ``at_mean_arrival``, a procedure of
the sign-off tool (``/opt/signoff/sdc.tcl``), to place port budgets at the
mean clock arrival; a tool without it needs the equivalent
``-reference_pin`` settings.
