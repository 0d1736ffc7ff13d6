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
     - marker gap counter and its copy of the marker settings, lane FIFO read
       sides, lane launch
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
again. The marker settings in use stay as they were until the next phy reset.
A core reset during the phy reset puts the reset values of the marker
settings in use, unless they are written again before the release.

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

Lane window
-----------

The PHY captures each lane on the rising edge of ``lane<n>_clk``. The data
and valid of a lane change on the falling edge of the forwarded clock, and the
block is built to hold them at least 600 ps before and after each rising edge
at both SS and FF, with the derates and uncertainty of the constraints. The
worst pins of each lane, read by ``make pin-timing`` on the final layout, are
in the table of targets of the Lantana-FETX overview (Targets and results)
and in the pin-timing record. The window moves by a few picoseconds from one
layout to the next, so the flow centres each lane after extraction by the
threshold classes of the forwarded clock's inverters and of the data
inverters, and then gives a pin below 1 ps of setup or hold margin the best
mix of classes of its own launch cells (Lantana-FETX clocking and
constraints, Launch cells). The chip's routing of each lane must keep data, valid and clock matched to within
the margin that the PHY allows beyond the 600 ps.

MAC rules
---------

The MAC sends segments on the valid/ready bus described in the specification.
The rules that matter for integration are these:

* ``mac_pause[c]`` asserted at edge *e* means no segment for client *c* at edge
  *e* + 4 or later while it stays high. A segment sent in breach of this is not
  stalled. It is discarded if it does not fit, counted in ``DROPS[c]``, and the
  frame is closed by an E block as soon as the client's region has room for
  it, without waiting for more of the client's traffic. The rest of that frame
  is discarded and counted as well, up to the client's next frame start.
* ``mac_pause[c]`` stays high for a client whose region is smaller than 112
  blocks, so such a client carries no traffic from a MAC that obeys the rule.
* ``mac_ready`` is low during the core reset, and otherwise for at most one
  cycle for each segment that yields more than eight blocks and for each close
  of a damaged frame, not always the next cycle. It never stays low for lack
  of region space.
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
   defaults. The gap counter takes the marker settings only during the phy
   reset, so they are written while ``phy_rst_n`` is held low, or
   ``phy_rst_n`` is pulsed for at least its minimum length after writing them
   with every lane disabled. When they are written during the reset,
   ``phy_rst_n`` must rise at least 22 ns after the OKAY of the last marker
   setting write. The gaps then start every ``AM_PERIOD`` lane cycles counted
   from that release, as the PHY counts them from its own reset.
3. Write ``REGION[c]`` for every client. Base and size are in units of
   16 blocks, base + size must not exceed 128, and regions must not overlap
   (the block does not check this). A client served under ``mac_pause``
   needs at least 8 units for up to 16 slots, 9 for up to 32, 10 for up to
   48 and 11 for more (sizing document, Region charge and the smallest
   region). A client with a region below 112 blocks, or with size 0,
   keeps ``mac_pause`` high.
4. Write the calendar. For the first bring-up the calendar in use (A after
   reset) can be written directly, because a write to it applies from the
   next position that reads it. Each entry is bit 6 (assigned) and bits 5:0
   (client). An entry for a client number of 8 or above acts as unassigned.
5. Write ``LANE_ENABLE`` for the lanes the PHY uses. Each enabled lane sends
   fill blocks until its FIFO holds 39 blocks. ``LANE_STATUS`` bits 3:0 show
   which lane FIFOs have not yet ended their clear handshake. A bit clears
   about 20 ns after the enable, before the lane reads its first entry, so a
   cleared bit does not mean that the lane sends client data yet. A lane
   enabled by a later write joins the running lanes without stopping them,
   also where the first lane has not yet started. It sends fill
   blocks until its FIFO has caught up with theirs, which takes up to about 30
   lane cycles outside marker gaps, because it reads nothing while they read
   two blocks a cycle. Client blocks in its slots are dropped until its FIFO
   runs and are sent from then on.
6. Start the MAC. ``mac_pause`` falls for every client whose region has room.

The 22 ns follow from the fetch that the phy side repeats during its reset.
Each synchronizer is counted at three cycles of its clock, two stages and a
sample that misses. In the worst case a fetch loads the held copy in the same
core cycle as the write, and the new settings wait for the next fetch:

.. list-table::
   :header-rows: 1

   * - Step
     - core_clk cycles
     - phy_tx_clk cycles
   * - ready rises after the load
     - 1
     -
   * - ready crosses, the old copy is taken at the next edge
     -
     - 4
   * - the request falls and crosses, ready falls
     - 4
     -
   * - ready low crosses, the request rises
     -
     - 4
   * - the request crosses, the new copy loads
     - 4
     -
   * - ready rises after the load
     - 1
     -
   * - ready crosses, the new copy is taken at the next edge
     -
     - 4
   * - the last edge that takes a copy is *e*\ 1 + 1, at least one cycle
       after the port rises
     -
     - -1
   * - total
     - 10
     - 11

At 1.35 GHz and 781.25 MHz this is 21.5 ns. The OKAY comes after the write
has reached the register, so measuring from it adds margin. A fetch that
starts when the reset asserts, behind one left over from an earlier reset,
takes at most 9 ``core_clk`` and 8 ``phy_tx_clk`` cycles (16.9 ns), within the
minimum length of 16 ``phy_tx_clk`` cycles (20.5 ns). A pulse that asserts
after the OKAY therefore needs no further wait.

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

``make views`` writes the views of ``fetx`` from the final database to
``build/fetx/views``. The Liberty models and the abstract are generated files
and are rebuilt whenever the final layout or the constraints change. The
small views (the three models, the abstract and the three constraint files)
are also committed in ``views/`` by ``make views-commit``, and a whole
sign-off run compares them with the ones just built. GDS, netlist and SPEF
are built by make and are not committed.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Read by
     - Content
   * - GDS
     - ``fetx.gds``
     - chip assembly, KLayout
     - final layout, without the layout of ``fakeregfile_128x64``
   * - LEF
     - ``fetx.lef``
     - the chip's place and route
     - abstract of the block, see below
   * - Liberty
     - ``fetx_slow.lib``, ``fetx_typical.lib``, ``fetx_fast.lib``
     - the chip's timer (OpenSTA, OpenROAD)
     - timing model of the ports at SS (0.63 V, 100 C), TT (0.70 V, 25 C)
       and FF (0.77 V, 0 C)
   * - Verilog
     - ``fetx.v``
     - simulation, equivalence, timing of the flat block
     - routed netlist with the scan chains stitched
   * - SPEF
     - ``fetx.spef``
     - timing of the flat block
     - parasitics of the final layout, for all three corners
   * - SDC
     - ``fetx_func.sdc``, ``fetx_shift.sdc``, ``fetx_ports.sdc``
     - timing of the flat block
     - the constraints of both modes as the block was signed off

The views of ``fakeregfile_128x64`` come from the ASAP7 platform and are not
part of the hand-off.

Abstract
~~~~~~~~

The abstract has the die size of 238.302 x 199.530 um. The 1238 signal pins
are on M4 on the west and east edges (1102) and on M5 on the north and south
edges (136). ``VDD`` (USE POWER) and ``VSS`` (USE GROUND) are pins of 23
stripes each on M9. M1 to M7 are closed over the whole die. On M8 only the
stripes of the supply mesh are obstructions, so the chip can route over the
block on M8 between them and on M9 between the supply pins.

Timing models
~~~~~~~~~~~~~

Each model is written in a session that loads its own corner alone, because
with several corners loaded the fast model takes the slow corner's
clock-to-output delays. The models are written from a copy of the functional
constraints in ``views/model_constraints``, in which the clock ports have no
driving cell. With the ``BUFx4_ASAP7_75t_R`` of the signed-off constraints on
a clock port, the model counts that driver's delay (about 25 ps) into every
arc of the clock, and a top that drives the clock itself counts it twice. The
data inputs keep their driving cell, which the model does not count, because
its input checks start at the pin.

The models carry the constraints' derates (0.95 and 1.05 on cells and nets,
0.90 and 1.10 on the macros), so the top must not derate the block again.
Clock uncertainty is left to the top. The insertion delay of each clock tree
is given as its clock tree path, so the top must time the block with
propagated clocks. The functional mode alone is modelled. The model writer
drops path exceptions given with ``-to``, so the checks toward ``scan_out``
are tighter than the constraints make them.

ASAP7 has one set of extraction rules, so the one SPEF of the flow serves the
slow, typical and fast corners alike.

Constraints
~~~~~~~~~~~

The SDC files are handed over as they are. ``fetx_func.sdc`` and
``fetx_shift.sdc`` source ``fetx_ports.sdc`` from their own folder and
``/opt/signoff/sdc.tcl`` by its full path. That file provides
``at_mean_arrival``, which sets each port budget against the clock pin of the
register nearest the mean arrival of its clock in the layout
(``-reference_pin``). A tool that reads the constraints needs that file at
that path. It works in OpenROAD and OpenSTA, with one corner or several.
Without it, each ``at_mean_arrival`` must be replaced by ``-clock`` and
``-reference_pin`` with a register clock pin of that clock. The pin is chosen
from the tool's own timing of the layout, so two timers can choose different
pins.

Read-back checks
~~~~~~~~~~~~~~~~

``make views-check`` reads the views back, and ``make views-selftest`` shows
each check failing on bad inputs. To build and check the views of a copied
build whose earlier stages are absent, name its final database with
``-o``, for example ``make BUILD=DIR -o DIR/final/fetx.odb views views-check``,
because make would otherwise rebuild every stage before it.

.. list-table::
   :header-rows: 1

   * - Check
     - Reads
     - Compares
   * - abstract
     - the abstract and the routed netlist in OpenROAD, the final DEF beside
       them
     - die size, pin names and directions of the abstract and of the
       netlist, pin shapes and layers, use and shapes of ``VDD`` and ``VSS``,
       obstructions up to M8
   * - GDS
     - the GDS in KLayout, the abstract beside it
     - one top cell ``fetx`` on the abstract's outline, a drawing in every
       cell but the macro, each pin label on its pin's layer and shape
   * - SPEF
     - the SPEF view, the routed netlist and the SPEF of the flow's final
       extraction, read as text
     - design name, units and delimiters, port names and directions,
       parasitics of every signal net, total capacitance
   * - timing, one per corner
     - the flat design from the final database with the model constraints,
       the corner's libraries and the SPEF, and the model in OpenROAD inside
       a top of its own ports
     - the figures below, model against flat design

The SPEF check counts as a signal net every net of the netlist with two
pins or more (ports included), and fails when one of them has no ``*D_NET``
or when the SPEF has a net that the netlist lacks. Nets of one pin (unused
inputs and unloaded outputs) are counted but need no parasitics. Design name
and ports are compared with the netlist, units and delimiters with the flow's
extraction. The sum of every ``*D_NET`` total must be within 0.001% of the
same sum in the flow's extraction, which allows for a SPEF rewritten with six
digits. On route-11c the check found 145,326 signal nets, all with
parasitics, and 111 nets of one pin, 22 of them with parasitics. The total
was 261.996 pF in both files.

Both sides of the timing check use the same drivers and loads, with clock
uncertainty taken out and the clocks propagated, and the model is read with
no derates of its own. The figures are taken for rising and falling data.

.. list-table::
   :header-rows: 1

   * - Figure
     - Ports
   * - latest external arrival that meets setup, earliest that meets hold
     - ``mac_*`` inputs against ``core_clk``, ``ahb_*`` inputs against
       ``fab_clk``
   * - early and late arrival at the pin
     - ``mac_ready``, ``mac_pause``, ``ahb_*`` outputs, ``lane<n>_data``,
       ``lane<n>_valid``
   * - early and late latency of the forwarded clock
     - ``lane<n>_clk`` from the falling edge of ``phy_tx_clk``
   * - earliest and latest data less forwarded clock at the pins
     - each lane

A figure passes within 2 ps. The model's tables are interpolated over slew
and load, and the top drives the model's pins through their lumped
capacitance rather than the routed net, which is why the flow keeps every
input buffer at its pin. On the final layout of route-11c the largest
difference was 1.12 ps (``ahb_*`` outputs at SS), and at the lane pins
0.62 ps. The table below is from route-8w. A model written with a driver on
the clock ports is off by about 25 ps and fails.

.. list-table::
   :header-rows: 1

   * - Corner
     - Largest difference (ps)
     - Lane 0 data less forwarded clock, flat and model (ps)
   * - SS
     - 0.98
     - -86.5 to 41.0, -87.1 to 41.4
   * - TT
     - 1.03
     - -64.8 to 31.3, -65.1 to 31.6
   * - FF
     - 1.03
     - -54.4 to 26.5, -54.8 to 27.0

Against the flow's extraction the SPEF check compares the total
capacitance alone, so a change of less than 2.5 fF in one net's total is
not found, and the resistors and capacitors inside each net
are not compared. The flat figures come
from the router's timer, which also wrote the models, so an error common to
both is not found. OpenROAD's own timing of the flat design from the DEF
places the port budgets up to about 10 ps apart from it (the reference latency
of ``mac_valid`` at SS is 300.6 ps in OpenROAD and 290.1 ps in the router).
Reset, scan and test ports, the shift mode, the minimum period and pulse width
arcs, and antenna data of the abstract are not checked.

Known limits
------------

* The block holds eight client contexts (``CLIENTS`` = 8), the smallest
  count that the requirements accept, and is sized for it. The trial
  synthesis gave about 117,000 cells (Lantana-FETX sizing), and the current
  layout's counts are in the Lantana-FETX overview (Targets and results).
* A lane can start with less than the start fill at its level in one case
  (Lantana-FETX sizing, Long marker gaps and joining lanes): the first lane
  of a start is disabled while a lane that joined it is still being filled
  and a further lane joins that one. Without marker gaps the walk writes
  about 8% more than the lanes read until they are full, so it adds the 40
  blocks of a FIFO in under 500 core cycles. Software that waits 1 us
  (1,350 core cycles) after a ``LANE_ENABLE`` write before it disables a
  lane does not meet the case.
* Timing into and out of ``fakeregfile_128x64`` rests on its typical-only
  model with a derate, so figures on those paths and the static drop are
  estimates.
* The lane window at SS is met by a few picoseconds at most on each lane
  (see Lane window), and the idle power ratio at SS lies near its 18% limit.
  Their figures for the current layout are in the table of targets of the
  Lantana-FETX overview (Targets and results), which also says whether the
  idle limit is met.
