Lantana-FETX interface
======================

This is what is seen at the ports and registers of ``fetx``. Block formats,
the client stream and the walk are defined in the specification, and this
description refers to them by name.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - ``core_clk``
     - in
     - 1
     -
     - north
     - core clock, 1.35 GHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - north
     - core reset, active low
   * - ``fab_clk``
     - in
     - 1
     -
     - north
     - fabric clock, 600 MHz
   * - ``fab_rst_n``
     - in
     - 1
     - async
     - north
     - fabric reset, active low
   * - ``phy_tx_clk``
     - in
     - 1
     -
     - east
     - PHY transmit clock, 781.25 MHz
   * - ``phy_rst_n``
     - in
     - 1
     - async
     - east
     - PHY-side reset, active low
   * - ``mac_valid``, ``mac_ready``
     - in, out
     - 1, 1
     - ``core_clk``
     - west
     - segment handshake
   * - ``mac_client``
     - in
     - 6
     - ``core_clk``
     - west
     - client number
   * - ``mac_data``
     - in
     - 512
     - ``core_clk``
     - west
     - segment bytes
   * - ``mac_empty``
     - in
     - 6
     - ``core_clk``
     - west
     - unused bytes at the end
   * - ``mac_start``, ``mac_start_pos``
     - in
     - 2, 12
     - ``core_clk``
     - west
     - frame starts and their byte positions
   * - ``mac_end``, ``mac_end_pos``
     - in
     - 2, 12
     - ``core_clk``
     - west
     - frame ends and their byte positions
   * - ``mac_err``
     - in
     - 2
     - ``core_clk``
     - west
     - errored frame, per end
   * - ``mac_pause``
     - out
     - CLIENTS
     - ``core_clk``
     - west
     - client region cannot take more segments
   * - ``ahb_hsel``, ``ahb_haddr``, ``ahb_htrans``, ``ahb_hwrite``,
       ``ahb_hsize``, ``ahb_hburst``, ``ahb_hprot``, ``ahb_hwdata``,
       ``ahb_hready``
     - in
     - 1, 16, 2, 1, 3, 3, 4, 32, 1
     - ``fab_clk``
     - north
     - AHB-Lite slave inputs
   * - ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata``
     - out
     - 1, 1, 32
     - ``fab_clk``
     - north
     - AHB-Lite slave outputs
   * - ``lane<n>_data``, ``lane<n>_valid``
     - out
     - 132, 1
     - ``lane<n>_clk``
     - east
     - two 66-bit blocks a lane cycle, block 0 in bits [65:0] and sent first
   * - ``lane<n>_clk``
     - out
     - 1
     -
     - east
     - forwarded clock, ``lane<n>_tx`` inverted, held high while the lane is
       in reset
   * - ``scan_clk``, ``scan_en``, ``test_mode``
     - in
     - 1, 1, 1
     -
     - south
     - scan clock, shift enable, test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - ``scan_clk``
     - south
     - scan chains

Lane pin timing
~~~~~~~~~~~~~~~

``lane<n>_data`` and ``lane<n>_valid`` change half a lane period before each
rising edge of ``lane<n>_clk``. At both corners each pin has at least 600 ps
of setup and 600 ps of hold to the rising edge of its forwarded clock at the
pins.

MAC segment bus
---------------

A segment transfers at a rising edge of ``core_clk`` with ``mac_valid`` and
``mac_ready`` high. The bus encoding and the MAC's rules are in the
specification (MAC segment bus). A segment is discarded, and counted in
``DROPS``, when its charge exceeds the client's free space, and from then on up
to the next frame start of the client. The frame that the first discard
damages is closed by an E block once the client's region has a free block,
whether or not the MAC sends the client anything more. A segment for a client
number at or above ``CLIENTS`` (8) is discarded and counted in ``DROP_OTHER``.

Outside the core reset, ``mac_ready`` is low for at most one cycle for each
segment that yields more than eight blocks and for each close of a damaged
frame (specification, Ingress and region charge), not always the next cycle.
Two such cycles in a row keep it low for two cycles. It is never low for lack
of region space.

AHB-Lite slave
--------------

The slave decodes ``ahb_haddr[15:0]``. Only word transfers (``ahb_hsize`` = 2)
to word-aligned addresses are served. Every access to a register that is not
listed, of another size, or unaligned gets an ERROR response, as does a write
to a read-only register. An ERROR response takes two cycles as AHB-Lite
requires. For an unlisted address, another size, misalignment, a write to a
read-only register or a core register access during the core reset, the two
cycles follow the address phase with no wait state before them. A refused
``REGION`` or flush write ends with ERROR after the handshake. IDLE and BUSY transfers get a zero-wait OKAY. Each beat of a burst is
a transfer of its own. ``ahb_hprot`` and ``ahb_hburst`` are ignored.

Registers marked *fabric* answer with no wait state. Registers marked *core*
are held in the core domain and reached by a request and acknowledge
handshake, each direction through a two-stage synchronizer, while
``ahb_hreadyout`` is low. The core answers a write one core cycle after it
takes the request and a read two cycles after, because reads have two stages.
A ``REGION`` write waits one cycle for the writer, and a flush write three
cycles for the read path. An access that follows another core register access
at once also waits until the first handshake has returned to idle, which adds
one or two wait states after an OKAY and at most one after an ERROR. At the
rated clocks this gives the wait states below, counting the first cycle of an
ERROR response. Each synchronizer that resolves its input one edge late
adds at most one more.

.. list-table::
   :header-rows: 1

   * - Core register access
     - Alone
     - Right after another
   * - write, other than ``REGION`` and flush
     - 5 or 6
     - 5 to 8
   * - read
     - 6
     - 6 to 8
   * - ``REGION`` write
     - 6, or 7 when refused
     - 6 to 8, or 7 to 9 when refused
   * - flush (1 written to bit 0 of ``CLIENT_STATE[c]``)
     - 7, or 8 when refused
     - 7 to 9, or 8 to 10 when refused

``ahb_hrdata`` changes
only when a read of a fabric register is taken or a core register access ends,
and holds its value otherwise.

Register map
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Side
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - fabric
     - RO
     - 0x46455458
     - identifier
   * - 0x004
     - ``STATUS``
     - fabric
     - RO
     - 1
     - bit 0: core in reset
   * - 0x008
     - ``CAL_SELECT``
     - core
     - RW
     - 0
     - bit 0: calendar wanted (0 = A); bit 8 (RO): calendar in use
   * - 0x00C
     - ``LANE_ENABLE``
     - core
     - RW
     - 0
     - bits 3:0: lane enables
   * - 0x010
     - ``OH_PERIOD``
     - core
     - RW
     - 1023
     - bits 9:0: calendar rounds per overhead block, 0 acts as 1. A write
       applies from the next round: overhead is due at the first round at
       which the rounds since the last overhead block reach the new value
   * - 0x014
     - ``AM_PERIOD``
     - core
     - RW
     - 163840
     - bits 17:0: lane cycles from one gap start to the next, 0 acts as 1.
       Used from the next release of the phy reset
   * - 0x018
     - ``AM_LENGTH``
     - core
     - RW
     - 10
     - bits 7:0: lane cycles of each gap. Used from the next release of the
       phy reset
   * - 0x01C
     - ``GROUP_ID``
     - core
     - RW
     - 0
     - bits 15:0: FlexE group number in the overhead
   * - 0x020
     - ``DELETE_THRESHOLD``
     - core
     - RW
     - 1024
     - bits 11:0: region fill at or above which gap blocks are deleted
   * - 0x024
     - ``DROP_OTHER``
     - core
     - RO
     - 0
     - segments for client numbers at or above ``CLIENTS``
   * - 0x028
     - ``LANE_STATUS``
     - core
     - RO
     - 0x0F
     - bits 3:0: lane FIFO not running, set while the lane is disabled or its
       FIFO's clear handshake has not ended. It clears about 20 ns after the
       enable, before the lane reads its first entry on its start permit.
       Bits 7:4: lane underrun seen since the lane last left reset
   * - 0x100 + 4\ *s*
     - ``CAL_A[s]``, *s* = 0..79
     - core
     - RW
     - 0
     - bit 6: assigned; bits 5:0: client. Bit 7 reads 0. Slot *s* is slot
       *s* mod 20 of instance *s* div 20. A client number of ``CLIENTS`` or
       above acts as unassigned
   * - 0x300 + 4\ *s*
     - ``CAL_B[s]``
     - core
     - RW
     - 0
     - as ``CAL_A``
   * - 0x800 + 32\ *c*
     - ``REGION[c]``, *c* = 0..\ ``CLIENTS``-1
     - core
     - RW
     - 0
     - bits 6:0: base, bits 15:8: size, both in units of 16 blocks. Bit 7
       reads 0
   * - 0x804 + 32\ *c*
     - ``CLIENT_STATE[c]``
     - core
     - RW
     - 0x10000
     - read: bits 11:0 region fill, bit 16 empty, bit 17 damaged frame, set
       when a segment of the client is discarded and cleared when a frame
       start of the client is accepted.
       Write 1 to bit 0: flush. A write with bit 0 at 0 gets OKAY and has no
       effect
   * - 0x808 + 32\ *c*
     - ``BLOCKS_OUT[c]``
     - core
     - RO
     - 0
     - the client's own blocks written into lane FIFOs: S0, D, T, the E block
       in place of a T, and gap I blocks. Inserted I blocks and underrun E
       blocks are not counted
   * - 0x80C + 32\ *c*
     - ``FRAMES_IN[c]``
     - core
     - RO
     - 0
     - frame starts accepted
   * - 0x810 + 32\ *c*
     - ``DROPS[c]``
     - core
     - RO
     - 0
     - segments discarded
   * - 0x814 + 32\ *c*
     - ``UNDERRUNS[c]``
     - core
     - RO
     - 0
     - E blocks sent for this client mid-frame

Counters are 32 bits and wrap. They clear only with the core reset, and each
counter lags its events by three core cycles.

The region fill in ``CLIENT_STATE`` counts blocks written and not yet fetched
into the read-ahead queue, so it excludes up to eight blocks already in the
queue, even for a client without a slot. The client is empty (bit 16) when the
fill is 0 and the queue holds no undecided block and no decided block is
outstanding.

Requests that meet
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - counter read in the cycle of an increment
     - the read returns the value before that increment, which shows in the
       next read
   * - ``REGION[c]`` write
     - accepted (OKAY) only when the client is empty: nothing charged in
       flight, region fill 0, queue empty and no decided block outstanding,
       and base + size is at most 128. It then sets tail, fetch, decided and
       read pointers to the new base together. Otherwise ERROR and no change.
       Overlap with other regions is not checked
   * - ``REGION[c]`` write racing a segment of client *c*
     - the write is decided in one core cycle against the in-flight count, so
       either the segment is charged first and the write gets ERROR, or the
       write is accepted first and the segment is charged against the new
       region
   * - flush of client *c*
     - accepted (OKAY) only when client *c* has no slot in the calendar in use
       and no decided block outstanding. It discards the region fill and the
       queue, so fetch, decided and read pointers move to the tail. Blocks of
       the client that reach the buffer during the flush are dropped with the
       fill, and blocks still in flight after it are written. Otherwise ERROR
   * - calendar write meeting a switch
     - a write to the calendar in use applies from the next position that
       reads it. Which calendar is in use at a switch depends only on the
       multiframe boundary
   * - refill and placement on one queue lane
     - never meet: a refill writes only lanes whose block is read out no later
       than the cycle of the write
   * - AHB access to a *core* register during the core reset
     - ERROR. The core-in-reset flag (``STATUS`` bit 0) is set at the latest
       at the third rising edge of ``fab_clk`` after ``core_rst_n`` falls, and
       an access whose address phase is taken while it is set gets ERROR at
       once. A handshake pending when the core reset asserts, which is one
       that the core has not yet acknowledged, ends with ERROR when the flag
       is set, and its request never reaches the core after the reset. Every
       access whose data phase has run for fewer than two ``fab_clk`` cycles
       is still pending, because the core needs longer to acknowledge. An
       access that the core acknowledged before its reset asserted ends with
       the core's response (the value read before the reset) or with ERROR,
       whichever reaches the slave first, and with ERROR when both arrive at
       one edge
   * - ``LANE_ENABLE`` change
     - an enabled lane's FIFO leaves reset and the lane sends fill blocks
       until its start permit has crossed. A lane whose FIFO starts to run
       while no lane has a permit is permitted once its FIFO holds
       ``LANE_START_FILL`` + ``LANE_JOIN_LEAD`` blocks and no running lane
       stands more than ``LANE_JOIN_LEAD`` blocks above its level. Any
       other lane joins without stopping the walk and is permitted once its
       level is at most ``LANE_JOIN_LEAD`` blocks below the level of every
       lane with a permit (see the specification, Placement and the walk),
       so it sends fill blocks for longer. Client blocks in its
       slots are dropped until its FIFO runs (``LANE_STATUS`` bit *n* clear).
       From then on they are kept and sent, in slot order, once the lane
       reads. A disabled lane holds valid low, and its forwarded clock stops
       high within 8 lane cycles
   * - ``AM_PERIOD`` or ``AM_LENGTH`` write and the phy reset
     - the gaps follow the values that both registers held 22 ns before
       ``phy_rst_n`` rose, from that release until the next phy reset. A
       write (or a core reset) less than 22 ns before the release may or may
       not apply to it. A write at any other time, with lanes enabled or not,
       applies from the next release. The integration notes (Programming
       sequence) derive the 22 ns
   * - core reset alone and the marker gaps
     - the values in use and the gap phase are kept, although both registers
       read their reset values

Resets
------

Each reset port is asynchronous. Its minimum length is in the specification.
Edge *e*\ 1 is the first rising edge of the domain's clock at which the reset
port is sampled high.

.. list-table::
   :header-rows: 1

   * - Port
     - First transfer after its reset
   * - MAC bus
     - ``mac_ready`` is low from the core reset's assertion and rises after
       *e*\ 1 + 2, so the first segment transfers at *e*\ 1 + 3
   * - AHB-Lite, fabric registers
     - the first address phase taken is at *e*\ 1 + 2 of ``fab_clk``
   * - AHB-Lite, core registers
     - ERROR until the core-in-reset flag clears, at the latest at the third
       rising edge of ``fab_clk`` after *e*\ 1 + 1 of ``core_clk``. An address
       phase taken after that edge reaches the core
   * - lanes
     - after the phy reset, each enabled lane sends fill blocks until its
       FIFO holds ``LANE_START_FILL`` + ``LANE_JOIN_LEAD`` blocks and its
       start permit has crossed.
       After the core reset every lane is disabled until ``LANE_ENABLE`` is
       written

A core reset alone stops the walk and resets the lane FIFOs. Because it also
clears ``LANE_ENABLE``, every lane goes quiet (valid low, forwarded clock
stopped high). Until then a lane sends only blocks that the walk placed, and
fill blocks. The calendars and regions are back at their reset values as
well, so software programs them again before traffic resumes. A phy reset alone resets the lane side and the FIFOs, and the walk waits until
an enabled lane runs again, then restarts the overhead multiframe. A fabric
reset alone leaves the core and lanes running.
