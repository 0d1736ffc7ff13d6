Lantana-FETX clocking and constraints
=====================================

``fetx`` has three functional clock roots, four lane clocks derived from the
PHY clock, four forwarded clocks on the lane ports, and a scan clock. Each
root passes a scan mux (``fetx_clock_mux``) that selects ``scan_clk`` while
``test_mode`` is high. The constraints live in ``constraints/``, one file per
mode, with the port drivers, loads and derates shared in
``constraints/fetx_ports.sdc``. Times are in picoseconds and loads in
femtofarads.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Defined at
     - Period (ps)
     - Setup uncertainty (ps)
     - Hold uncertainty (ps)
     - Mode
   * - ``core_clk``
     - port ``core_clk``
     - 740.7
     - 22
     - 8
     - func
   * - ``phy_tx_clk``
     - port ``phy_tx_clk``
     - 1280
     - 30
     - 8
     - func
   * - ``lane0_tx`` to ``lane3_tx``
     - output of each lane clock gate, ``u_clock_reset.g_lane[n].u_lane_gate.u_cell/GCLK``,
       generated from ``phy_tx_clk``
     - 1280
     - 30
     - 8
     - func
   * - ``lane0_fwd`` to ``lane3_fwd``
     - port ``lane<n>_clk``, generated from ``lane<n>_tx`` and inverted
     - 1280
     - 5
     - 8
     - func
   * - ``fab_clk``
     - port ``fab_clk``
     - 1666.6
     - 40
     - 8
     - func
   * - ``scan_clk``
     - port ``scan_clk``
     - 10000
     - 100
     - 8
     - shift

``core_clk``, ``phy_tx_clk`` and ``fab_clk`` are asynchronous to one another.
The lane clocks are synchronous to ``phy_tx_clk`` and are timed against it
like any other clock of one family.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - File
     - Case analysis
     - Clocks
   * - func
     - ``fetx_func.sdc``
     - ``test_mode`` = 0, ``scan_en`` = 0, ``scan_clk`` = 0
     - all functional clocks
   * - shift
     - ``fetx_shift.sdc``
     - ``test_mode`` = 1, ``scan_en`` = 1, the three reset ports = 1
     - ``scan_clk`` alone, through every root mux

In shift mode the resets are held released, because a reset pulse while the
chains shift would clear them. Every clock gate is open while ``scan_en`` is
high. The branch gates get ``scan_en`` from the RTL, and the gates that
synthesis infers get it when the chains are stitched.

Shift-mode hold is repaired in a stage of its own after the clock trees are
built (``flow/scan_hold.tcl``). The stage first orders each chain along the
built trees, so that a hop lands on a clock no later than its own: the
falling-edge flops first, then the core, phy and fabric trees in turn, and in
each tree a subtree whose hops stay within 8 ps of skew walked by location,
otherwise its branches latest first. The repair then runs with the shift
constraints and 15 ps in hand,
because the functional constraints hold ``scan_en`` at 0 and no other stage
times the chains. That stage leaves ``scan_en`` free rather than holding it
at 1, because the timer passes no clock edge through a clock gate whose test
enable is held at 1.

The lane launch registers hang on short trees under the phy root mux. In
shift mode they were clocked about 80 ps ahead of the mean ``scan_clk``
arrival from which the shift-mode port budgets count, and the lane pins missed
their 0 ps hold budget by up to 22.5 ps at FF (route-9k). Four BUFx2 cells on
the phy mux's ``scan_clk`` input, inserted at placement and kept from repair,
now delay the whole phy side in shift mode. They cost nothing in func, where
``scan_clk`` is held low. In route-9l the lane pins hold by 42 ps or more in
shift mode at every corner.

Clock trees
-----------

The core root mux drives the four branch gates (encoder, writer with banks,
refill with read-ahead queues, counters) and the ungated branch of the
placement and lane FIFO write side directly, with no root buffer between them.
Each branch gate takes the place of a tree level. The ungated branch also
feeds the payload and type gates of the lane FIFOs, the region gate of the
writer, the client gate of the placement and two gates in the core registers
(see Clock gates below). Clock buffers and gates are LVT or SLVT cells. The
insertion budget at the slow corner is:

.. list-table::
   :header-rows: 1

   * - Stage
     - Estimate (ps)
   * - port buffer
     - 20
   * - scan mux
     - 35
   * - branch gate
     - 50
   * - three tree levels
     - 150
   * - inferred clock gate
     - 50
   * - total, with wires
     - about 310

The core and lane trees must stay within 380 ps of insertion delay and
60 ps of skew at the slow corner, the root mux and gates included. Each lane
has its own tree from its lane gate, balanced over its launch registers and
its rising toggle register.

The trees are built with SLVT buffers (``BUFx4`` to ``BUFx16f``) and clock
wire values of M5, whose resistance is about a third of the default estimate.
The tree builder takes no skew on purpose and aims at 45 ps of slew at the
register pins. On route-13d the core tree had 25.1 ps of skew when built and
41.3 ps once routed and extracted. The macros' clock pins are sinks of the register tree like any
flop. ``make clock-tree`` reports the skew and insertion delay of every tree
at the slow corner from the routed layout and its extracted parasitics.

Clock gates
~~~~~~~~~~~

Besides the gates that synthesis infers from register enables, the RTL
places these gates, each a ``fetx_clock_gate``:

.. list-table::
   :header-rows: 1

   * - Gate
     - Clock in
     - Enable, ORed with the domain's reset
     - Clocks
   * - ``u_clock_reset.u_enc_gate``, ``u_wr_gate``, ``u_ref_gate``,
       ``u_cnt_gate``
     - core root
     - unit active
     - encoder, writer with banks, refill with read-ahead queues, counters
   * - ``u_clock_reset.g_lane[n].u_lane_gate``
     - PHY root
     - synchronized lane enable, held three edges after disable
     - lane ``n`` read side and launch
   * - ``g_lane[n].u_fifo.g_payload_row[r].u_payload_gate``
     - core root, ungated branch
     - a write into row ``r`` carries a payload block, or replaces a stored
       payload block with an idle or error block
     - the eight payload words of row ``r`` (blocks 8r to 8r+7) of lane FIFO
       ``n``
   * - ``g_lane[n].u_fifo.g_type_row[r].u_type_gate``
     - core root, ungated branch
     - a write into row ``r`` carries a type code unlike the one stored, or
       a clear of the FIFO ends
     - the eight type codes of row ``r`` (blocks 8r to 8r+7) of lane FIFO ``n``
   * - ``u_writer.u_region_gate``
     - core root, ungated branch
     - a word in either writer stage, ingress active, a fetch, a bounds write
       request, or a flush in either of its two cycles
     - base, size, tail, fill, free count and tail-end flag of every client,
       and the flush registers
   * - ``u_read_path.u_placement.u_client_gate``
     - core root, ungated branch
     - a clear, a flush or a read under way, or any client with a region
       fill, a distance, a decided block, a refill count, a read flag or a
       fill mask
     - the per-client state of the placement, its refill counts, read flags
       and fill masks
   * - ``u_regs.u_core_regs.u_config_gate``
     - core root, ungated branch
     - a register write is taken
     - calendars A and B, ``CAL_SELECT``, ``LANE_ENABLE``, ``OH_PERIOD``,
       ``AM_PERIOD``, ``AM_LENGTH``, ``GROUP_ID``, ``DELETE_THRESHOLD``
   * - ``u_regs.u_core_regs.u_shadow_gate``
     - core root, ungated branch
     - the writer answers a bounds write
     - the region shadow read back through ``REGION``
   * - ``u_regs.u_core_regs.u_read_gate``
     - core root, ungated branch
     - a register read is taken, or its first stage is under way
     - the two stages of the core register read pipeline
   * - ``u_regs.u_counters.u_event_gate``
     - core root, ungated branch
     - a counter event arrives, or the capture registers hold one
     - the counters' event capture registers (valid flags, client numbers,
       frame counts)
   * - ``u_read_path.u_placement.u_flag_gate``
     - core root, ungated branch
     - a block or overhead flag is set in stage 1, 2, 3 or 4 of the placement
     - the block and overhead flags of stages 2, 3 and 4
   * - ``u_am_gap.u_held_gate``
     - core root, ungated branch
     - the phy side's fetch request, synchronized
     - the held copy of ``AM_PERIOD`` and ``AM_LENGTH``
   * - ``u_am_gap.u_setting_gate``
     - PHY root
     - the phy reset alone
     - the marker settings in use on the phy side

The pointers and handshake flops of each lane FIFO stay on the ungated
branch. So do the threshold flags of the writer, because ``DELETE_THRESHOLD``
can change while no traffic flows, and the done and ok flags of the bounds
write, which fall in the cycle after the request. In the core registers the
request and response state stay ungated as well, since they change in cycles
without a write. In idle the payload is written only for overhead blocks and
zero only where an idle or error block replaces one, every other block
rewrites the idle code already stored, no client has a fill, no counter event
occurs, the placement flags are set only for overhead blocks, the marker
settings are not fetched and the registers are neither written nor read. These
gates therefore stay shut nearly every cycle, and their subtrees, with the
gates that synthesis infers below them, stop toggling.

The last four gates are placed in the RTL because synthesis left the same
registers ungated when they had only a register enable: the held marker
settings of route-12b, and the event and flag registers in a trial synthesis
with enables that load them only while they or their inputs are nonzero.

The enables are same-cycle enables. Each is computed in the cycle before the
edge that writes, and the gate passes that very edge, so waking costs no cycle
at any gate in the table. The gates sit close to the root and get their clock
about 200 ps ahead of the flops they feed. An enable therefore has the core
period less that 200 ps to reach its gate, and each is kept a few gates deep
from registers. The payload row enables, like the type row enables, compare
each rotated write code with the stored one. The configuration and read enables
are the request valid and write flags of the handshake (with the read's own
first-stage flag), and the shadow enable
the wait flag of the bounds write and the writer's registered done flag. The
type enable is the deepest, because it compares each rotated write code with
the stored one. The region enable takes the ingress active flag in place of
the charge, which depends on the region free count and is decided late in the
cycle. The client enable is an OR of about 250 register bits. On the routed
layout of route-9n every enable meets setup at SS with 67 ps or more, the type
enables being the tightest.

Launch cells
~~~~~~~~~~~~

Each lane pin is driven by the same four kinds of cell, for data, valid and
the forwarded clock alike: a scan flop, an inverter, the launch XOR
(``XOR2x2``) and a port buffer (``BUFx4``). The flow sets these cells when
the ports are buffered, places them in the lane's fence and keeps them from
every later repair. Left to repair, the data path was sized to x4 SLVT cells
while the clock path, which the repair treats as clock network, stayed at x1
RVT, and the two arrived 146 ps apart at the slow corner. Synthesis can also
put an inverter pair between an XOR and its port, which made half the data
pins of route-10a 16 ps late, so placement takes such pairs out. Placement
then stops with an error on any lane pin that is not driven by exactly these
four cells.

The forwarded clock's register, XOR and port buffer are SLVT, and every other
launch cell is placed as LVT, until the final stage centres the lane (below). The forwarded rising edge comes from the falling toggle,
which the tree's falling edge launches, and the falling edge reaches the
registers later than the rising one. With every launch cell SLVT that edge
lay 24 ps late against the middle of the data at SS and 16 ps at FF (run
route-9b). The slower data cells move the data by about as much at each
corner (route-9f). With the forwarded clock's inverter SLVT as well, the
window still sat a few picoseconds early at SS in every layout from route-9i
to route-9q, and the LVT inverter moves the rising edge about 2.5 ps later at
SS and 1 ps at FF (route-9r, route-10d).

The window still moves by a few picoseconds from one layout to the next,
which is as much as the margin, so ``make final`` centres each lane once the
layout is extracted. It times every lane pin against its forwarded clock at
SS and at FF, one corner and one class of the forwarded clock's two
inverters (one behind each toggle register) a session, as LVT, SLVT and RVT.
Within each session the inverters of the lane's data and valid pins are timed
as LVT, RVT and SLVT in turn. Each lane takes the pair of classes with the
largest worst slack over setup and hold at both corners. At SS an SLVT clock
inverter moves the forwarded edge about 2 ps earlier and an RVT one about
4 ps later, and RVT data inverters move the data about 3 ps later and SLVT
ones about 1.5 ps earlier (route-13d).

A pin that still has less than 1 ps of setup or hold at SS is then timed
with each of the 27 mixes of classes of its own inverter, XOR and port
buffer, at both corners, and keeps the mix with the largest worst slack. At
SS an RVT XOR or port buffer moves the data about 8 ps later and an SLVT one
about 4 ps earlier. Every swap keeps the cell's footprint, so no wire moves.

The 132 data registers, the valid register and both toggle registers of a
lane hang on a tree of their own, built by ``flow/clock_lanes.tcl`` after the
tree builder: a centre buffer on the lane gate's output drives one
``BUFx16f`` in the middle of each half of the launch column, and each of
those drives the registers of its half. The stock tree had spread them over
ten to thirteen leaf buffers, 19 to 27 ps apart at SS. On the script's tree
the data registers of a lane lie within 2.1 ps of each other at SS.

Lane pins
---------

Data and valid leave each lane half a lane period before the rising edge of
the forwarded clock, so at 1280 ps each side of the pin window has 640 ps.
The interface promises 600 ps of setup and of hold, which leaves 40 ps on
each side. It was planned as follows.

.. list-table::
   :header-rows: 1

   * - Share
     - Budget (ps)
   * - leaf skew within a lane
     - 10
   * - clock-to-output mismatch between data and forwarded clock, each corner
     - 10
   * - on-chip variation
     - 15
   * - duty-cycle distortion
     - 5

Every ``lane<n>_data`` and ``lane<n>_valid`` pin has an output delay of
600 ps (max) and -600 ps (min) against ``lane<n>_fwd``. The forwarded clock
carries no setup uncertainty of its own in this check, because the jitter of
``lane<n>_tx`` reaches data and forwarded clock alike. Its 5 ps of setup
uncertainty is the duty-cycle distortion, and the 8 ps of hold uncertainty
covers it too.

The 80 ps of the two sides together were spent as below on lane 0 of the
routed layout of run route-9f, measured with ``make pin-timing`` and the
timer's path reports. The early and late arrival of a clock differ even
without derates, because the timer carries the slower and the faster arc and
slew of each cell. The XOR of the forwarded clock makes its rising edge once
from its A input rising with B low and once from A falling with B high, the
two alternating, and the timer takes the slower for hold and the faster for
setup.

.. list-table::
   :header-rows: 1

   * - Share (ps)
     - SS
     - FF
   * - window, 1280 less twice 600
     - 80.0
     - 80.0
   * - uncertainty, 5 setup and 8 hold
     - 13.0
     - 13.0
   * - derates on both paths, less the credit of the common clock path
     - 13.8
     - 8.0
   * - forwarded clock at the pin, early against late
     - 22.5
     - 15.6
   * - of which at the falling toggle's clock pin
     - 13.5
     - 8.7
   * - of which the XOR's two rising arcs and the inverter
     - 9.0
     - 6.9
   * - data at the lane's pins, early against late
     - 25.6
     - 14.2
   * - of which rising against falling pin (one register)
     - 11.9
     - not read
   * - left, setup slack plus hold slack
     - 5.2
     - 29.2

At SS the total left is 5.2 ps, and the forwarded edge sits 4 ps after the
middle in lanes 0 to 2, so setup misses by 1.0 to 2.6 ps there while hold
keeps 7.0 ps or more. Lane 3 is within 0.4 ps of the middle. Two other
launch XORs were tried for the forwarded clock and the data: ``XNOR2xp5``,
whose two rising arcs are within 2 ps of each other in the library, left
-8 ps in total at SS (route-9e), and ``XOR2x1`` on the clock left -4 to
-1 ps (route-9g, route-9h).

Before the clock tree is built the forwarded clock is ideal and leaves out
its toggle register and XOR, while the data path counts its own register and
XOR. The pin check then reads short by that delay, 60 to 100 ps, at every
lane. It is judged with propagated clocks only, one corner at a time
(``make pin-timing``). With both corners loaded in one session the forwarded
clock's latency mixes them, so the flow leaves the lane pins out of its repair
and their cells are kept as set.

Ports
-----

Every input is driven by ``BUFx4_ASAP7_75t_R`` and every output drives 4 fF.
Input and output delays count from the mean clock arrival at the registers
(``at_mean_arrival``), which is the clock edge itself until the tree is
built.

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode
     - Clock
     - Input delay max / min (ps)
     - Output delay max / min (ps)
   * - ``mac_*``
     - func
     - ``core_clk``
     - 300 / 0
     - 330 / 0
   * - ``ahb_*``
     - func
     - ``fab_clk``
     - 830 / 0
     - 830 / 0
   * - ``lane<n>_data``, ``lane<n>_valid``
     - func
     - ``lane<n>_fwd``, at the pin
     -
     - 600 / -600
   * - ``scan_in``
     - func
     - none
     - 700 ps bound, no hold check
     -
   * - ``scan_out``
     - func
     - ``core_clk``
     -
     - 0 / 0, false path
   * - every port but the clocks and case-analysis inputs
     - shift
     - ``scan_clk``
     - 3000 / 0
     - 3000 / 0

In func mode the scan inputs reach only scan-data pins, which the held
``scan_en`` deselects. Its chains start in every domain, so it is bounded by
700 ps like the reset ports rather than cut, because a false path would leave
its hops into the lane side without a bound. The path to ``scan_out`` is
false, because the chains carry no functional data. The scan
clock is held low in func. Its level picks the timing arc of each root mux's
and-or cell, and left free it let the timer take one arc for the early and
another for the late path of the same clock. Each chain ends on a flop of whichever
domain lies at its end.

Crossings and resets
--------------------

Registers of different roots meet only through synchronizers
(``fetx_sync``) and Gray-coded pointers. Every crossing
is bounded by ``set_max_delay -ignore_clock_latency`` of 700 ps, with its hold
check removed by ``set_false_path -hold``. The bound is the core period less
40 ps, so a Gray-coded pointer settles within one cycle of the fastest clock
on either side.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Carried
   * - ``core_clk``
     - ``fab_clk``
     - register handshake acknowledge, core-in-reset flag
   * - ``fab_clk``
     - ``core_clk``
     - register handshake request
   * - ``core_clk``
     - ``phy_tx_clk``, ``lane<n>_tx``
     - lane FIFO write pointers and resets, lane enables, gap settings
   * - ``phy_tx_clk``, ``lane<n>_tx``
     - ``core_clk``
     - lane FIFO read pointers and resets, lane underrun flags
   * - ``phy_tx_clk``, ``lane<n>_tx``
     - ``fab_clk``
     - nothing in function; the scan chains' hops from lane-side registers
       to fabric ones, which carry data only while shifting

The reset ports are asynchronous. Each is bounded by 700 ps to its
synchronizer, with no hold check. The test bypass of ``fetx_reset_sync``
is merged by synthesis into other logic, so case analysis on ``test_mode``
does not cut it, and the same bound then also covers the path from the reset
port through the bypass to every register with a synchronous reset.

Derates
-------

``set_timing_derate`` applies 0.95 early and 1.05 late to cell and net delays.
The buffer macro has a typical view only, so its cells get 0.90 and 1.10.
