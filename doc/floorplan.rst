Lantana-FETX floorplan
======================

Data flows from west to east across ``fetx``. The MAC segment bus enters on
the west edge and feeds the ingress, encoder and writer. The writer fills the
buffer macros in a field west of centre, the refill reads them into the
read-ahead queues east of the field, and the placement, lane FIFOs and lane
launch carry the blocks to the lane pins on the east edge. The registers sit
north of the macro field, under the AHB-Lite pins. The scripts in ``flow/``
build this floorplan from queries on the netlist, with the sizes and margins
of ``flow/settings.tcl``.

Outline
-------

The core is sized from the synthesized netlist after the scan flops are
swapped in, with the macros counted, so that the placed design stands at the
target utilization. Placement adds about 4% in tie cells, repair buffers and
rebuffered paths, which is allowed for. The core is 1.2 times as wide as it is
tall, and the die has a margin of 2.16 um (eight rows) around it. The figures
below are those of the synthesis with ``CLIENTS`` = 8.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - cells and macros after the scan swap
     - 27,326 um2 (macros 4,494 um2)
   * - growth in placement
     - 1.04
   * - target utilization
     - 62%
   * - core
     - 233.982 x 195.210 um (45,676 um2)
   * - die
     - 238.302 x 199.530 um (47,548 um2)

Macro field
-----------

The sixteen ``fakeregfile_128x64`` macros (8.36 x 33.6 um, signal pins on the
left edge on M4) stand in four columns of four against the south edge of the
core. The columns are paired pin edge to pin edge. The west column of each
pair is mirrored (``MY``) and the east column is not (``R0``), so both face a
routing channel between them, and the two pairs stand back to back with a
2.16 um gap. Each column half holds one bank, its macro 0 below its macro 1,
and bank *b* stands in column *b* div 2. The flag flops of each bank are
placed in the channel that its macros face.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
     - Reason
   * - channel width
     - 16.2 um
     - rows beside a macro get no well taps below 14 um, and 16.2 um leaves
       14.04 um of rows between the halos
   * - halo
     - 1.08 um (four rows)
     - keeps rows and cells off the macro edge and its pins
   * - field
     - 68.0 x 134.4 um
     - four macros and two channels wide, four macros high

The macros block M1 to M4, so the bank-to-queue crossbar crosses them on M5
to M7. Each column then moves by less than half an M5 track so that its pin
edge lies midway between two M5 tracks: with the edge on a track, the router
found no legal via onto the edge pins and left its markers along it.

Regions
-------

The field divides the rest of the core width between the west part (ingress,
encoder, writer) and the east part (refill, read-ahead queues, placement,
lane FIFOs, lane launch). The split follows the unit areas of a synthesis
that keeps the units apart (``make units``). The registers use the space north
of the field and the bank flags use the channels, so neither counts in the
split.

.. list-table::
   :header-rows: 1

   * - Part
     - Units
     - Cell area (um2)
   * - west
     - ingress 545, encoder 2,424, writer 1,068
     - 4,037
   * - east
     - read path 5,397, four lane FIFOs 9,760, four lane launches 328,
       gap counter 15
     - 15,500
   * - north of the field
     - registers
     - 1,656
   * - channels
     - eight bank flag sets
     - 1,239

The east part takes 0.80 of the width left beside the field, which is
133.2 um at this size, and the west part 33.3 um. The registers need about
3,100 um2 at the target utilization once scan is in, and the space north of
the field is 68 x 61 um.

Each lane's launch registers, inverters, XOR cells and port buffers are
fenced in a strip 5.4 um wide against the east edge, a quarter of the core
high, beside the lane's pins. Their cells are listed under Launch cells in
Lantana-FETX clocking and constraints.
The fences are exclusive, so no other cell is placed there. Clock buffers of
the lane trees join no fence and are placed beside it.

Pins
----

Pins stand on the routing tracks of their layer, spread evenly over their
stretch of edge.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Ports, in order from south or west
   * - west
     - M4
     - ``mac_data[0]`` to ``mac_data[255]``, then ``mac_valid``, ``mac_ready``,
       ``mac_client``, ``mac_empty``, ``mac_start``, ``mac_start_pos``,
       ``mac_end``, ``mac_end_pos``, ``mac_err``, ``mac_pause``, then
       ``mac_data[256]`` to ``mac_data[511]``, over the full core height
   * - north
     - M5
     - AHB-Lite inputs, ``core_clk``, ``core_rst_n``, ``fab_clk``,
       ``fab_rst_n``, AHB-Lite outputs, over 40 um at the middle of the core
   * - east
     - M4
     - lanes 0 to 3, each over a quarter of the core height as
       ``lane<n>_data[0]`` to ``[65]``, ``lane<n>_valid``, ``lane<n>_clk``,
       ``lane<n>_data[66]`` to ``[131]``, with ``phy_tx_clk`` and
       ``phy_rst_n`` in a 1 um gap between lanes 1 and 2
   * - south
     - M5
     - ``scan_in[i]`` and ``scan_out[i]`` together under the strip of chain
       *i*, and ``scan_clk``, ``scan_en``, ``test_mode`` at the middle

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
     - Width (um)
     - Pitch (um)
   * - M1, M2
     - rails along the rows
     - 0.018
     - 0.27 (row)
   * - M5
     - straps
     - 0.12
     - 5.4
   * - M5 over each macro
     - straps crossing the macro's M4 supply pins
     - 0.12
     - 2.16
   * - M6
     - straps
     - 0.288
     - 5.4
   * - M7
     - straps
     - 0.544
     - 20
   * - M7 over each macro
     - straps joining M6 to the M8 mesh
     - 0.544
     - 4.32
   * - M8, M9
     - mesh
     - 1.6
     - 10

M6 and M8 both run horizontally, so the M7 straps join them. The vias from M6
to M7 use a cut pitch of 0.078 um and those from M8 to M9 one of 0.114 um,
because the default arrays break the cut spacing of the kit. M8 and M9 have no
resistance in the platform's layer values, so the flow gives them 8.4 and 8.9
mohm per square. M7 carries signals and M8 and M9 do not, so the mesh is the
denser. Each macro draws about 8 mA through its M4 pins, about seven times
the current of the same area of cells, so it has a grid of its own: M5 straps
2.16 um apart on its supply pins, joined to the M6 straps, and M7 straps
4.32 um apart, joined to M6 and to the M8 mesh. That grid reaches 0.54 um past
the macro, less than the rows' 1.08 um cut, so the core's M5 straps also
cover the rails just beyond the macro. With the core's sparse M7 alone, the
macro current ran along the M6 straps and the static drop reached 4.7% (run
route-8l); with the macro grid it is 1.7% on VDD and 1.0% on VSS (route-8p,
an estimate on the macro's typical model). Static drop must stay within 3%
per rail.

Taps and routing layers
-----------------------

Well taps (``TAPCELL_ASAP7_75t_R``) stand every 24 um along each row, and at
both row ends, so every cell lies well within 30 um of a tap. Signal nets
route on M2 to M7 and clock nets on M4 to M7.

Global routing keeps back a share of each layer's tracks for the detailed
router: 45% of M2, which also carries the cells' pin access, 25% of M3 to M5,
and 10% of M6 and M7. M6 is the only horizontal layer across the macro field,
and with the stock 25% it overflowed on 1,682 gcell edges over the field.

The crossbar's wires climb to M6 to cross the macros. Where they climbed just
beside a macro's pin edge they took the tracks that the macro's own pins need
for their vias, and the detailed router left its markers in a line along the
pin edge of the east column. Global routing therefore gives up 85% of M5 in a
3.24 um strip along every macro pin edge, so that the through wires climb
further into the channel. M6 keeps its tracks there, since every wire that
crosses a column on M6 has to pass its strip: holding back M6 as well put 538
tracks of overflow into the strips (route-8q). The markers themselves went
with the pin edges' move off the M5 tracks.

Fill and decap cells are placed before detailed routing, so that the router
keeps its spacing to them.

Scan
----

Every flop but the reset synchronizers is swapped for its scan twin
(``SDFH``, or ``SDFL`` for the falling-edge toggle registers) once the netlist
is read, and the chains are stitched by location after a first global
placement. The flops are sorted by x into 16 strips of equal count. Each
chain runs up the west half of its strip and down the east half, so both of
its ports sit on the south edge under the strip. Falling-edge flops lead
their chain, because a rising-edge flop ahead of one would lose a bit at each
shift. In shift mode ``scan_clk`` reaches every tree through the core,
lane-side and fabric root muxes, and the trees differ by up to 170 ps, so
the rising-edge flops of each chain follow root by root, core first, then the
lane side, then the fabric, each group snaked by location: every hop between
roots then lands on an earlier clock. The path from ``scan_clk`` to the root
muxes is kept from repair, so that no repair sets one lane's tree apart from
another's in shift mode. The scan input after each lane launch register
hangs on a buffer at that register, so every launch register drives the same
two inputs. No chain ends on either flop of a synchronizer or on the register
that feeds its first stage. Such an end lets the crossing reach ``scan_out``
too, which the crossings check fails (route-10d). The flow stops with an
error if a chain ends on one after stitching or after the chains are
reordered on the built trees. ASAP7 scan flops
give only QN, so every chain inverts. The test enables of clock gates that
synthesis inferred are tied low in the netlist, and stitching moves them to
``scan_en``. The ``scan_en`` net gets its buffer tree from the placement
repair.

Checks
------

``make check-floorplan`` reads the placed DEF and holds it to this document
and to ``flow/settings.tcl``. It fails on any of these:

* outline off 1.2:1 by more than 0.02, or utilization off the target by more
  than three points,
* a macro count other than 16, a macro not fixed or outside the core, columns
  that do not alternate ``MY`` and ``R0``, or a channel of the wrong width,
* a cell inside a macro halo, or a lane launch cell outside its fence,
* a port on the wrong edge or above the top signal layer, ``mac_data``,
  ``mac_pause`` or a lane's data out of bit order, a forwarded clock outside
  its lane's pins, or ``phy_tx_clk`` outside the gap between lanes 1 and 2,
* a chain that does not run from ``scan_in[i]`` to ``scan_out[i]``, a scan
  flop on no chain or on two, a flop without scan other than the reset
  synchronizers, a falling-edge flop behind a rising-edge one, a chain ending
  on a synchronizer, or chain lengths that differ by more than 2%.
