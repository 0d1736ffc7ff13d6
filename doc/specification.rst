Lantana-FETX specification
==========================

Lantana-FETX (``fetx``) is the transmit shim of one 400G FlexE port group. It
takes client frames from the MAC egress on a 512-bit segment bus, encodes them
into IEEE 802.3 clause 82 64B/66B blocks, buffers each client in a statically
partitioned region of a banked SRAM, and maps the client streams onto the 80
calendar slots of four 100G FlexE instances. Each instance leaves on its own
source-synchronous lane of 132 data bits, a valid bit and a forwarded clock.

The block is one level, top module ``fetx``, implemented on ASAP7 at
1.35 GHz. Port timing, register layout and the behaviour seen at the ports are
in the interface description. This document gives the functions and the
internal structure that the RTL implements.

Parameters and sizes
--------------------

.. list-table::
   :header-rows: 1

   * - Name
     - Value
     - Meaning
   * - ``CLIENTS``
     - 8
     - client contexts (client numbers 0 to 7), set from trial synthesis as
       derived in the sizing document
   * - ``BANKS``
     - 8
     - SRAM banks, each two ``fakeregfile_128x64`` macros
   * - ``BUFFER_BLOCKS``
     - 2048
     - block payloads in the SRAM (8 banks of 256)
   * - ``REGION_UNIT``
     - 16 blocks
     - granularity of region base and size
   * - ``RA_DEPTH``
     - 8
     - read-ahead queue lanes per client, one per bank
   * - ``INSTANCES``
     - 4
     - FlexE instances and lanes
   * - ``SLOTS``
     - 80
     - 5G calendar slots, 20 per instance
   * - ``WALK_WIDTH``
     - 5
     - walk positions decided per core cycle
   * - ``LANE_FIFO_BLOCKS``
     - 64
     - blocks in each lane FIFO
   * - ``LANE_START_FILL``
     - 24
     - lane FIFO fill, at its level, with which every lane starts. Lanes
       that start together wait for ``LANE_START_FILL`` +
       ``LANE_JOIN_LEAD`` blocks each
   * - ``LANE_JOIN_LEAD``
     - 15 blocks
     - level below the highest running lane at which a joining lane is
       permitted to start
   * - ``WALK_PHASE_BLOCKS``
     - 5 blocks
     - blocks each lane reads while the walk passes one instance
   * - ``PAUSE_REACTION``
     - 4 core cycles
     - reaction time of the MAC to ``mac_pause``
   * - ``PAUSE_THRESHOLD``
     - 112 blocks
     - free space below which ``mac_pause`` is high

Clients are numbered by ``mac_client``. A segment for a client number of
``CLIENTS`` or above is discarded and counted in the global drop counter.

Block formats
-------------

Every block is held inside the design as 65 bits: a control flag (1 for a
control block) and a 64-bit payload. Payload byte *n* is bits
``[8n+7:8n]``, and byte 0 is sent first. For a control block byte 0 is the
block type. Seven-bit control codes, where a block type has them, are packed
from payload bit 8 upwards, code *i* in bits ``[8+7i+6:8+7i]``.

.. list-table::
   :header-rows: 1

   * - Block
     - Flag
     - Type byte
     - Rest of the payload
   * - Data (D)
     - 0
     - none
     - eight data bytes
   * - Start (S0)
     - 1
     - 0x78
     - bytes 1 to 6 are 0x55, byte 7 is 0xD5 (preamble and SFD)
   * - Terminate (T\ *k*, *k* = 0..7)
     - 1
     - 0x87, 0x99, 0xAA, 0xB4, 0xCC, 0xD2, 0xE1, 0xFF
     - bytes 1 to *k* carry the last *k* frame bytes, all other bits are 0
       (idle codes)
   * - Idle (I)
     - 1
     - 0x1E
     - all 0 (eight idle codes)
   * - Error (E)
     - 1
     - 0x1E
     - eight error codes 0x1E, so bits [63:8] are 0x3C78F1E3C78F1E
   * - Overhead, first block (O)
     - 1
     - 0x4B
     - see `Overhead`_

On a lane a block is 66 bits. Bits ``[1:0]`` are the sync header, 2'b10 for a
data block and 2'b01 for a control block (bit 0 is sent first, so the header
reads 01 and 10 in transmission order as in clause 82). Bits ``[65:2]`` carry
the payload. Blocks are not scrambled, because the PHY's PCS scrambles.

Client stream
-------------

A client's frames become one block stream. A frame is the bytes from the
destination address to the FCS, as the MAC sends them. For each frame the
encoder emits:

1. one S0 block,
2. D blocks while eight or more frame bytes remain,
3. one T\ *k* block with the last *k* = 0..7 bytes,
4. one I block (the gap block).

So every S0 block starts on a block boundary, and the gap between frames is
the characters after the terminate character in the T block plus the gap block,
9 to 16 characters. The gap block is the only deletable block. It is marked
deletable when the T block before it is T0 to T3, which leaves at least five
characters of gap if it is deleted. The gap block after the E block of an
errored frame (see `MAC segment bus`_) is never deletable.

A frame that has lost a segment (see `Ingress and region charge`_) is closed by
one E block in place of its T and I blocks, and its partial block is dropped.
The E block follows the blocks of the segments taken before the loss and is
written without waiting for a later segment of the client, so the frame is
closed even when the MAC sends the client nothing more. The E block is sent
only if the frame's S0 block was sent. A frame whose start segment was lost is
not sent at all and shows only in the client's drop counter.

Rate adaptation
~~~~~~~~~~~~~~~

Client rate and slot rate are matched in three places.

* Deletion. The buffer writer drops a deletable gap block when the client's
  region holds at least ``DELETE_THRESHOLD`` blocks (register, in blocks).
* Insertion. The placement sends an I block in a client's slot when the client
  is at a frame boundary and its next block is not available in time, or when
  the client is waiting to start a frame (below).
* Hold. Mid-frame, when a block is in the region but not yet in the read-ahead
  queue and cannot be brought in time, the placement holds the whole walk group
  for a cycle.

When the client is mid-frame and its region holds no further block, the
placement sends an E block in the slot and counts an underrun for the client.

A client at a frame boundary waits to start its next frame until one of these
holds:

* the last block written to its region ends a frame (T, I or E),
* its region fill is at least 16 blocks,
* its read-ahead queue holds eight blocks not yet decided and its region at
  least eight more,
* the frame's own end is already written and the refill of the block before
  it is still in flight (see `Placement and the walk`_).

While it waits, its slots carry I blocks and its decided pointer stays. This
keeps a shallow region from starting a frame with only a few blocks written,
which would otherwise be followed by refills of one or two blocks and by walk
holds.

MAC segment bus
---------------

The bus is a valid/ready bus on ``core_clk``. A segment transfers when
``mac_valid`` and ``mac_ready`` are both high at a rising edge.

.. list-table::
   :header-rows: 1

   * - Signal
     - Meaning
   * - ``mac_client[5:0]``
     - client number
   * - ``mac_data[511:0]``
     - segment bytes, byte *n* in bits ``[8n+7:8n]``, packed from byte 0
   * - ``mac_empty[5:0]``
     - unused bytes at the end of the segment, so 64 - ``mac_empty`` bytes are
       valid (at least one)
   * - ``mac_start[1:0]``
     - bit *i* marks start *i*
   * - ``mac_start_pos[11:0]``
     - byte position of start *i* in bits ``[6i+5:6i]``, the first byte of a
       frame
   * - ``mac_end[1:0]``
     - bit *i* marks end *i*
   * - ``mac_end_pos[11:0]``
     - byte position of end *i* in bits ``[6i+5:6i]``, the last byte of a frame
   * - ``mac_err[1:0]``
     - bit *i* marks the frame closed by end *i* as errored
   * - ``mac_pause[CLIENTS-1:0]``
     - output, one bit per client

Rules for the MAC:

* Starts and ends are used in order of their index. Start 1 is used only with
  start 0, end 1 only with end 0, and ``start_pos[0] < start_pos[1]``,
  ``end_pos[0] < end_pos[1]``.
* Within a segment a client's frame marks alternate as the client's frame state
  requires: an end only inside a frame, a start only outside one, and an end
  and the next start never on the same byte.
* All marked positions are valid bytes. Bytes outside a frame (before a start
  or after an end) are ignored.
* A frame may be of any length from one byte.
* ``mac_pause[c]`` asserted at edge *e* means the MAC sends no segment for
  client *c* at edge *e* + ``PAUSE_REACTION`` or later while it stays high.

A frame marked errored by ``mac_err`` is sent with its T block replaced by an E
block (and its gap block kept), so the receiver sees an errored frame.

Ingress and region charge
~~~~~~~~~~~~~~~~~~~~~~~~~

Ingress registers the bus at the west edge. A two-entry skid buffer lets
``mac_ready`` come from a register. ``mac_ready`` is also forced low while the
core reset is active.

Each segment is charged against its client's region as it leaves the skid
buffer, with the largest block count it can yield::

   charge = ceil((valid_bytes + 7) / 8) + 2 * ends + starts + 1

The charge is held in the client's in-flight count until the buffer writer
writes the segment's blocks, when the charge is released and the blocks
written are added to the region fill. The free space of a client is::

   free = region_size - fill - in_flight

A segment whose charge exceeds its client's free space is discarded and counted
in the client's drop counter, and the client's frame is marked damaged. Later
segments of that client are discarded up to its next frame start, which is
accepted if it fits. Segments are never stalled for lack of region space, so
one full client cannot stop the others.

The E block that closes a damaged frame reaches the encoder as a close entry of
its own, which carries no bytes and is charged as one block. The first discard
of a damaged frame leaves a close pending for the client. A pending close is
picked in a cycle in which the client's free space is at least one block, with
the lowest client number first, and it takes the encoder input in the next
cycle. No segment leaves the skid buffer in that cycle. With free space at
hand the close enters the encoder two cycles after the discard, and one cycle
later when the encoder replays a segment at that time. A close whose client
has lost its free space by then (after a bounds write) leaves its cycle unused
and waits again. For a client that is not inside a frame the close yields no
block, and its charge is released when it reaches the writer. A frame start
that is accepted while the client's close is still pending carries the close
itself, and its word begins with the E block ahead of the S0 block.

``mac_pause[c]`` is a register, high when ``free`` is below
``PAUSE_THRESHOLD`` = (``PAUSE_REACTION`` + 3) x 16 = 112 blocks, the charge of
every segment that can still arrive after the pause is seen. It is also high
for a client with no region (size 0) and during the core reset.

A region below 112 blocks never has that much free space, so it keeps
``mac_pause`` high at all times and a MAC that obeys the pause rule sends
nothing to it. The smallest region for such a MAC grows with the client's
slot count, from 128 blocks (8 units) at up to 16 slots to 176 blocks
(11 units) above 48 slots, and at most 16 regions of 128 blocks fit in the
buffer. The table and its derivation are in the sizing document.

Encoder
-------

The encoder takes one segment a cycle and emits words of up to eight blocks of
one client, each with a deletable flag. It keeps for each client the partial
block (up to seven bytes and their count) and the in-frame flag. Blocks of one
client leave in stream order, and words of different clients may interleave.

The encoder has five register stages. A segment accepted at edge *e* gives its
word after edge *e* + 4. A segment that yields more than eight blocks is
replayed for one cycle to give its second word, and the encoder's ready is low
for that cycle while the ingress holds the next segment. A client's context is
forwarded from the later stages to a following segment of the same client, so
back-to-back segments of one client run at full rate.

Buffer writer and banks
-----------------------

Block address *a* (0 to 2047) lives in bank *a* mod 8, row *a* div 8, macro
(*row* mod 2) of the bank, at macro address *row* div 2. A region has a base
and a size, both multiples of 16 blocks, so a wrap keeps bank and macro order.

The writer has two stages. The first drops deletable gap blocks when the
region fill is at or above ``DELETE_THRESHOLD``, packs the rest and rotates
them onto the banks from the client's tail. The second writes them, one per
bank, and the region fill rises at that bank-write edge. The threshold is
compared with the fill of the cycle before, to keep the compare out of the
packing path. A written block is readable by the refill from the next cycle.

Each bank keeps the control flag of each of its 256 blocks in flops beside the
macros, so a macro stores only the 64-bit payload. Each bank is behind
``fetx_sram_bank``, whose two macros are behind ``fetx_sram_wrap``.

A bounds write (``REGION``) is answered exactly one cycle after it reaches the
writer, with its done and ok flags and the clear of the client's read-path
state in the same cycle. It is refused for a client number of ``CLIENTS`` or
above, for a client that is not empty, when base + size exceeds 128 units, and
when a segment of that client is charged in the same cycle. Overlap between
regions is not checked.

A flush takes two cycles in the writer and moves the tail back by the region
fill. Words of the flushed client that reach the writer in those two cycles
are dropped with the fill.

Read path
---------

The read path turns the region contents into the blocks placed in the slots.
Cycle *t* below is a core cycle.

Per-client pointers
~~~~~~~~~~~~~~~~~~~

Each client has four block pointers, counted modulo its region size:

.. list-table::
   :header-rows: 1

   * - Pointer
     - Advanced by
     - Meaning
   * - tail *T*
     - writer
     - next address to be written
   * - fetch *F*
     - refill scheduler
     - next address to be read from the banks into the queue
   * - decided *D*
     - placement decision
     - next block to be given a slot
   * - read *R*
     - queue read
     - next block to be read out of the queue

*R* <= *D* and *R* <= *F* <= *T* always hold, counting from *R*. Region
space is released when a block is fetched, so ``fill`` is *T* - *F*.

Read-ahead queues
~~~~~~~~~~~~~~~~~

Each client has a queue of eight lanes of 65 bits. Block address *a* always
goes to lane *a* mod 8, from bank *a* mod 8, so a bank's read data is wired to
lane *b* of every client and only the write enable selects the client.

Refill scheduler
~~~~~~~~~~~~~~~~

Each cycle the scheduler selects at most one client for a refill. A refill
selected in cycle *s* presents its addresses to the macros in cycle *s* + 1,
together with the fetch count to the writer, and the data is written into the
queue lanes at the end of cycle *s* + 2. It fetches the blocks from *F* up to,
but not including, the smaller of *T* and *D* + 8, with *T*, *F* and *D* as
they stand at the start of cycle *s*. Lanes of blocks below *D* are read out
no later than cycle *s* + 2, so no unread block is overwritten.

The client is the one that the decision in cycle *s* reserved (below).
Otherwise it is a background pick, made one cycle ahead and dropped if the
client has nothing left to fetch in cycle *s*. The background pick considers
clients with blocks to fetch and fewer than eight covered blocks (*F* - *D*),
in this order:

1. clients with no covered block (*F* = *D*),
2. other clients,
3. clients waiting to start a frame with no covered block,
4. other clients waiting to start a frame.

Within each class the pick is round robin from the last client served.

Placement and the walk
~~~~~~~~~~~~~~~~~~~~~~

The walk visits positions in calendar order. One calendar round is instance 0
(its overhead position when due, then slots 0 to 19), then instances 1, 2 and
3, so a client's blocks are placed in the order of slot numbers
20 x instance + slot, the order in which a FlexE receiver rebuilds the client.
A round has 80 positions, or 84 when overhead is due.

Each cycle the decision stage takes the next five positions (a group may span
two instances) and decides each as a client block, an I block, an E block or an
overhead block, or holds the whole group. For the *j*-th position of client *c*
in the group, the block is *D* + *j*:

* a client waiting to start a frame gets an I block,
* a block at or after the first block of a frame that may not start yet
  (below) is an I block,
* otherwise the block is covered if it is below *F*, or if the client holds
  this cycle's reservation,
* a client whose first uncovered block is below *T* takes the reservation if it
  is still free in this cycle (lowest group position first),
* a covered block is decided as the client's block,
* a block at or above *T* (not written) is an I block at a frame boundary and
  an E block with an underrun mid-frame,
* an uncovered block that is written is an I block at a frame boundary and
  holds the group mid-frame.

The writer counts for each client the blocks written since the last T, I or
E block, up to 16. The count follows the blocks kept, so a gap block that is
not deleted clears it. Whether a client is at a frame boundary is judged in
three ways:

* For a block that is not yet written, the client is at a boundary when the
  count is zero, that is when the last block written was a T, I or E block
  (the decided pointer has then reached the tail).
* While the count is between 1 and 15, the first block of the frame whose end
  is not yet written lies that many blocks below *T*. A client whose decided
  pointer stands on that block is at a boundary and waits. A group decides the
  client's blocks only up to the block before it, and the client's later
  positions in the group carry I blocks.
* Otherwise, for a written block that is not covered, the client is at a
  boundary when its last decided block is known to be a T, I or E block. That
  is known from the end flag that each queue entry keeps beside its block,
  once the entry of the last decided block has landed (its refill was
  selected three or more cycles before), or, with no block of the client
  decided and not yet read out, from the last block read out of the queue. A
  last decided block whose refill is still in flight counts as mid-frame.

A frame whose end is not yet written therefore never starts before 16 of its
blocks are written, even when the block before it is still in flight or is
decided in the same group. Counting an in-flight last block as mid-frame is
safe for a frame whose end is already written, because such a frame cannot
run dry, and a hold until the end flag lands would stall the walk more often
than the lanes allow under partial load.
Judging unwritten blocks by the read-out alone would send E blocks between
frames to any client whose slots are closer than three cycles.

An unassigned slot carries an E block and counts no underrun. A calendar entry
whose client number is ``CLIENTS`` or above is treated as unassigned.

A group is also held when a running lane's FIFO lacks room for the group's
writes to that lane, counting writes decided and not yet done. Writes to a lane
that is disabled or not yet running are dropped and its room is not checked.
Client blocks placed in that lane's slots are lost and not counted in
``BLOCKS_OUT``.

The walk waits while at least one lane is enabled and no enabled lane is
running, as after a reset. When the first enabled lane runs, the walk restarts
from instance 0 with a new overhead multiframe and the calendar named by
``CAL_SELECT``, and its first round carries block 0 of overhead frame 0. A lane that is enabled while others run joins them without
stopping the walk, so the other instances are not disturbed. With every lane
disabled the walk runs and drops every write.

A lane starts reading on its start permit, so that a lane that joins
running lanes starts at their level. The walk writes every lane at one rate,
and a lane that started lower would stay lower and run dry after long marker
gaps. For each instance the walk counts the positions that reach the lane
FIFO write stage after its restart, whether the lane takes them or not. The
level of lane *n* is its fill as the write side sees it (64 less the free
count), less that count, less *n* x ``WALK_PHASE_BLOCKS``. The count removes
the walk's phase between instances, and the last term the blocks that a lane
reads while the walk passes the instances before it, so lanes that start on
the same fill after the same writes have one level. The level changes only
with the lane's reads, so the levels of lanes that read keep their
differences, and the level of a lane not yet reading stays fixed while the
others fall.

An open lane is an enabled lane whose FIFO runs. A lane is fresh if no open
lane had its permit in the last cycle before its own FIFO ran, or if a cycle
passes in which no open lane has its permit while it waits. The permit of an
open lane is set:

* for a fresh lane, or while no open lane has its permit, once its own fill
  as the write side sees it reaches ``LANE_START_FILL`` + ``LANE_JOIN_LEAD``
  (39 blocks) and its level is at most ``LANE_JOIN_LEAD`` blocks below the
  level of every open lane,
* otherwise once its level is at most ``LANE_JOIN_LEAD`` blocks below the
  level of every open lane with a permit.

Lanes enabled together are fresh and each starts on its own fill, which puts
them at one level. A lane whose FIFO runs later has missed writes and stands
lower. If it is fresh it waits until the lanes above it have read down to
within ``LANE_JOIN_LEAD`` of it, and otherwise it joins by the second rule.
Lanes that still wait when the last lane with a permit is disabled become
fresh. The sizing document (Long marker gaps and joining lanes) derives the
start fill and the bound that follow.

The permit clears when the lane is disabled or its FIFO leaves the running
state. While a joining lane waits for its permit the walk writes it like the
others, its room is checked, and the blocks written are sent once it reads.

*D* of each client advances by the number of its blocks decided in the cycle,
up to five, in a one-cycle loop.

Pipeline from decision to lane FIFO
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step
   * - *t*
     - decision of group *t* (and reservation of the refill of cycle *t* + 1)
   * - *t* + 1
     - refill addresses to the macros
   * - *t* + 2
     - macro read, queue write
   * - *t* + 3
     - queue read, first select stage
   * - *t* + 4
     - second select stage, type code to payload
   * - *t* + 5
     - lane FIFO write

Six cycles from decision to lane FIFO write, within the seven allowed. A
block-type code travels with each position (client, overhead, idle, error).
The 65-bit stages load only for client and overhead blocks.

Flush
~~~~~

A flush request is answered three cycles after it reaches the read path. It is
accepted only when the client has no slot in the calendar in use and no slot
in the walk stages, and no decided block is outstanding. The queue is then
emptied, and the writer moves the tail back as described in
`Buffer writer and banks`_.

Overhead
~~~~~~~~

Each instance sends one overhead block before a calendar round every
``OH_PERIOD`` rounds (register, 1023 by default, so one block in 20,461).
Eight overhead blocks form an overhead frame, 32 frames a multiframe. Block *k*
of frame *f* of instance *i*:

.. list-table::
   :header-rows: 1

   * - *k*
     - Flag
     - Payload bytes 0 to 7
   * - 0
     - 1
     - 0x4B; byte 1 = {5'b0, RPF = 0, OMF, C}; bytes 2 and 3 =
       ``GROUP_ID[7:0]``, ``GROUP_ID[15:8]``; byte 4 = 0x05 (O code);
       byte 5 = *i* + 1; bytes 6 and 7 = 0
   * - 1
     - 0
     - byte 0 = calendar A entry, byte 1 = calendar B entry of slot *f* of
       instance *i* (0 for *f* >= 20); bytes 2 to 7 = 0
   * - 2
     - 0
     - bytes 0 to 5 = 0; byte 6 = CRC[15:8], byte 7 = CRC[7:0]
   * - 3 to 7
     - 0
     - 0

C is the calendar in use (0 for A), OMF is bit 4 of *f*. The CRC is CRC-16 with
polynomial 0x1021, initial value 0xFFFF, no final inversion, most significant
bit first, over the 21 bytes block 0 bytes 1 to 7, block 1 bytes 0 to 7 and
block 2 bytes 0 to 5. It accumulates over blocks 0 and 1 as they were sent, so
it matches the bytes on the lane even when a calendar entry is written within
the frame.

A calendar entry is 8 bits, bit 6 = assigned and bits 5:0 = client. Bit 7 is
not stored and reads 0.

Calendar switch
~~~~~~~~~~~~~~~

``CAL_SELECT`` names the calendar wanted. The walk switches to it at the first
round of the next multiframe, and C changes in the same overhead frame.
Calendar entries may be written at any time. A write to the calendar in use
takes effect at the next position that reads it.

Lane FIFOs and lanes
--------------------

Each lane FIFO holds 64 blocks as 32 entries of two blocks, with a two-bit type
code per block (0 client or overhead payload, 1 idle, 2 error). Code 3 is sent
as an E block. The FIFO is written up to five blocks a cycle on ``core_clk``
and read one entry a lane cycle on ``lane<n>_tx``. Payload flops are written
only for payload types.

The pointers count entries and cross as Gray codes through synchronizer
wrappers. The write side publishes complete entries one per core cycle, so
the Gray code moves by at most one step between two samples of the read
clock. The free count seen by the walk lags the reads, so it errs low.

Every reset of either side (the core reset, the phy reset or the lane's
disable) runs one clear handshake led by the write side, which returns both
pointers to zero. The write side runs again only after the handshake is
complete. Type codes and payload words are left as they are until the read
side has acknowledged the clear, so until it stops reading a lane sends the
entries as they were placed. In the cycle that ends the clear every type code
is set to payload, while the read side holds its port off and has no entry to
read.

One alignment-marker gap counter on the ungated ``phy_tx_clk`` serves all
lanes. It counts lane cycles from the release of the phy reset, and the gap is
the first ``AM_LENGTH`` lane cycles of every ``AM_PERIOD`` (registers, 10 and
163,840 by default, so 20 blocks in 327,680). ``AM_PERIOD`` 0 acts as 1, and an
``AM_LENGTH`` of ``AM_PERIOD`` or more leaves valid low. During a gap every
lane holds ``lane<n>_valid`` low, reads nothing and drives data 0. The first
gap begins at the release, so a lane enabled before the release first raises
valid at *e*\ 1 + 3 + ``AM_LENGTH``, where *e*\ 1 is the first ``phy_tx_clk``
edge that samples ``phy_rst_n`` high.

The counter uses a copy of both settings held on the phy side. The copy is
taken only while the phy reset is asserted and is fixed from the release, so
the gaps start at *k* x ``AM_PERIOD`` lane cycles from the release whatever is
written later. A write applies from the next release of the phy reset, and a
core reset alone changes neither the copy nor the count.

While its reset is asserted the phy side fetches the settings over and over
through a request and ready handshake, each signal crossing through a
synchronizer. The core side loads a held copy of both registers when the
request arrives and raises ready one core cycle later. The held copy stays
unchanged until the request has fallen and ready has been seen low, and for
the whole of a core reset, so the phy side never samples it while it changes.
While the phy side sees the core in reset (through a third synchronizer), it
takes the reset values, which are what the registers hold then. The copy in
use is the last one taken before the release. The integration notes
(Programming sequence) give how long before the release a write must end.

A lane that leaves reset sends fill blocks (two E blocks a cycle, valid high
outside gaps). Its start permit (see `Placement and the walk`_) reaches the
lane through a synchronizer. From the cycle after the synchronized permit is
high, the lane reads one entry each lane cycle outside gaps. A lane that then finds
its FIFO empty sends fill blocks for that cycle and sets its underrun flag
(``LANE_STATUS``). The flag clears when the lane is reset, which includes a
disable.

Each lane enable reaches the phy domain through a synchronizer. The lane's
clock gate opens with the synchronized enable, and the lane leaves reset two
gated edges later. On disable the lane enters reset at the next edge and the
gate stays open for three more edges, so the lane registers take the reset and
the forwarded clock samples valid low before it stops. A core reset clears
``LANE_ENABLE``, so every lane goes quiet until it is enabled again.

Lane launch
~~~~~~~~~~~

Each data and valid bit leaves from a register next to its pin through an
XOR cell whose other input is held low. The forwarded clock ``lane<n>_clk`` is
the XOR of a rising-edge and a falling-edge toggle register, set so that the
output is ``lane<n>_tx`` inverted. Clock and data see the same cell and the
same clock-to-output delay, and data changes half a period before each rising
edge of ``lane<n>_clk``. While the lane is in reset the forwarded clock is held
high and data and valid are 0.

Registers
---------

The AHB-Lite slave runs on ``fab_clk``. Registers on the core side are reached
through a four-phase request and acknowledge handshake, with
``ahb_hreadyout`` low meanwhile. The counters run on a gated branch of the core
clock and lag their events by three core cycles. The register map and
responses are in the interface description.

Clocks and resets
-----------------

``core_clk``, ``phy_tx_clk`` and ``fab_clk`` are asynchronous. Each root has a
scan mux behind ``fetx_clock_mux`` that selects ``scan_clk`` while
``test_mode`` is high. The core root drives four branch gates (encoder, writer
with banks, refill with read-ahead queues, counters), each behind
``fetx_clock_gate``. The writer's region state, the placement and the lane
FIFO write side stay on the ungated branch, except for registers behind gates
of their own on that branch. Each row of eight payload words of a lane FIFO is
clocked only in cycles that load one of its words, and each row of eight type
codes only in cycles that change one of its codes. A word loads a payload
block, or zero when an idle or error block replaces a payload block. The end
of every clear sets every type code to payload, so the first pass after it
clears every word. The words of idle and error
blocks are therefore zero, so the read multiplexer stays still while the lanes
send idle blocks. The writer's region state and
flush registers are clocked only in cycles with a word in the writer, ingress
activity, a fetch, a bounds write request or a flush. The per-client state of
the placement is clocked only while a region holds a fill, a client has
blocks decided, a refill counted or a read in flight, or a clear or flush is
under way. The core configuration registers (calendars, ``CAL_SELECT``,
``LANE_ENABLE``, the AM and overhead settings, ``GROUP_ID`` and
``DELETE_THRESHOLD``) are clocked only in cycles that take a register write,
the region shadow only in cycles that complete a bounds write, and the two
stages of the register read pipeline only in the two cycles of a read. The
counters take an event's client number only with the event and zero
otherwise, so their client compares stay still while the walk passes idle
slots, and their event registers are clocked only for an event and the cycle
after it. The block and overhead flags of placement stages 2 to 4 are
clocked only while one of them or of stage 1 is set, the held and in-use
marker settings only around a settings fetch, and the lane start permits
compare levels only while a lane waits for its permit. For the same reason a walk position without a payload block presents
zero to the select crossbar, and the first select of the read-ahead queues
passes an entry only for a position that loads. The enables
act in the cycle they are computed, so a gated register is written at the same
edge as it would be on the ungated branch. Each lane clock ``lane<n>_tx``
comes from its own gate on ``phy_tx_clk``. ``fetx_clock_gate`` is an ``ICGx4`` cell and
``fetx_clock_mux`` an ``AO22x2`` cell, both SLVT, because the kit has no clock
mux cell.

Each reset is released through a synchronizer behind ``fetx_reset_sync``,
whose flops clear asynchronously and stay off the scan chains. In test mode the
synchronizer output is the reset port. Every other flop has a synchronous reset
or none. Each domain's synchronized reset is ORed into every clock gate enable
of the domain.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Minimum length
   * - ``core_rst_n``
     - ingress, encoder, writer, region state, read path, placement, core
       registers (``LANE_ENABLE`` included) and counters, lane FIFO write sides
     - 16 core cycles
   * - ``phy_rst_n``
     - gap counter (and takes its copy of the marker settings), lane FIFO read
       sides, lane launch, lane enable synchronizers
     - 16 ``phy_tx_clk`` cycles
   * - ``fab_rst_n``
     - AHB-Lite slave and the fabric side of the handshake
     - 8 ``fab_clk`` cycles

A reset of one domain alone leaves the others running. The interface
description gives the first edge at which each port accepts a transfer after
each reset.

The fabric sees the core reset as the core-in-reset flag. The second stage of
the core reset synchronizer, which sets without ``core_clk``, crosses into the
fabric through a ``fetx_sync`` for both of its edges, so every ``fab_clk``
register takes the same value of the flag. While the flag is set the AHB slave
refuses accesses to core registers and aborts a pending handshake, which drops
its request. The core side of the handshake is cleared by the core reset
itself, so the reset can only lower its acknowledge, which the slave never
takes as a reply.

The minimum core reset covers that abort. The flag is set at most three
``fab_clk`` cycles after the second stage of the core reset synchronizer
rises, the request falls at the next ``fab_clk`` edge, and the core's request
synchronizer shows it three core cycles later. With 0.7 ns for each of the two
crossings (Lantana-FETX clocking and constraints, Crossings and resets) that is
10.3 ns. The core side of the handshake leaves reset no earlier than 18 core
cycles (13.3 ns) after the assertion, 16 for the reset and two for its
synchronizer, so an aborted request never reaches the core after the reset.
This holds for any ``fab_clk`` faster than 412 MHz. The second stage rises
through its asynchronous clear, an arc that timing analysis does not check,
and the 3 ns of margin also covers that delay.

Test
----

Full scan with 16 chains, stitched by location after global placement. In
shift mode every domain runs on ``scan_clk`` through the root muxes, and clock
gates pass the clock while ``scan_en`` is high. ASAP7 scan flops give only QN,
so chains invert. The first stages of the reset synchronizers stay off the
chains.
