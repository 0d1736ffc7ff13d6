Lantana-FETX sizing
===================

The sizes in ``fetx`` follow from three rates: the slot capacity of the four
FlexE instances, the rate at which the walk places blocks, and the rate at
which the lanes take them. The figures below are derived from the
specification and checked with the reference model in ``model/fetx_model.py``.

Rates and capacity
------------------

Each lane sends two 66-bit blocks per ``phy_tx_clk`` cycle at 781.25 MHz,
which is 1,562.5 million blocks a second, or 100 Gb/s of 64-bit payload. The
alignment-marker gap takes ``AM_LENGTH`` of every ``AM_PERIOD`` lane cycles,
and overhead takes one block in 20 x ``OH_PERIOD`` + 1 of the rest.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
     - Derivation
   * - payload rate of four lanes
     - 400 Gb/s
     - 4 x 2 x 781.25 MHz x 64 bits
   * - share left by marker gaps
     - 0.999939
     - 1 - 10 / 163,840 (20 blocks in 327,680)
   * - share left by overhead
     - 0.999951
     - 20,460 / 20,461 at ``OH_PERIOD`` = 1023
   * - calendar capacity
     - 399.956 Gb/s
     - product of the three lines above
   * - one slot
     - 4.9995 Gb/s
     - capacity / 80
   * - capacity with ``OH_PERIOD`` = 0 (acts as 1)
     - 380.929 Gb/s
     - overhead share 20 / 21

A client that owns every slot can therefore never carry exactly 400 Gb/s, and
the throughput goal is 399.0 Gb/s.

The walk decides five positions per core cycle. The lanes take
4 x 2 x 781.25 / 1350 = 4.63 blocks per core cycle, so the walk is 8% faster
than the lanes and the spare is 7.4% of core cycles. The lane FIFO room check
spends this spare as holds. With every FIFO deep enough (see `Lane FIFO`_)
the timing model holds the walk in 7.41% of cycles, exactly the spare.

Client count and cell count
---------------------------

``CLIENTS`` sizes every per-client structure: the read-ahead queue of
8 x 65 flops and its share of the five-port queue read-out, the counters, and
the client contexts of the encoder, writer and placement. Flat trial synthesis
with the SS libraries gives these cell counts.

.. list-table::
   :header-rows: 1

   * - ``CLIENTS``
     - Cells
   * - 32
     - 240,947
   * - 8
     - 116,844

The 24 clients between the two runs cost 124,103 cells, or about 5,200 cells
per client, so about 75,500 cells do not scale with the client count.
``CLIENTS`` is 8, the low end of the range 8 to 40 and the value nearest the
planning estimate of about 85,000 placed instances. That estimate assumed
about 45,000 fixed cells, and the difference comes mainly from the four
64-block lane FIFOs and the encoder's rotators. The planned size is therefore
corrected to that of the trial synthesis: about 117,000 cells after synthesis
(run synth-8, runs/trial-synthesis.rst) and about 131,000 placed instances
(run route-8v), plus the 16 macros. The sign-off's ceiling of 170,000
synthesized cells is a limit of the check, not this estimate.

A synthesis that keeps the units apart gives the unit counts at 8 clients
below. They add up to 151,240 cells, more than the flat count.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
   * - ingress
     - 3,637
   * - encoder
     - 16,712
   * - buffer writer
     - 8,103
   * - SRAM banks, excluding macros
     - 8 x 1,119
   * - read path
     - 32,952
   * - registers and counters
     - 11,223
   * - lane FIFO
     - 4 x 16,796
   * - lane launch
     - 4 x 563
   * - gap counter
     - 110
   * - clock and reset
     - 94

Region charge and the smallest region
-------------------------------------

The charge of a segment is the largest block count it can yield. A full
segment with two starts and two ends is charged 9 + 4 + 2 + 1 = 16 blocks,
which is the largest charge. The largest count that such a segment actually
yields is 14, so the formula keeps two blocks of margin.

``mac_pause`` must be high early enough that every segment which can still
arrive fits. After ``free`` falls below the threshold, up to seven segments
can still be charged: one in the cycle in which the pause register loads, two
in the skid buffer, and four during ``PAUSE_REACTION``. At 16 blocks each,
this gives the 112-block ``PAUSE_THRESHOLD``.

A region is useful only if ``mac_pause`` can fall while blocks are still
buffered, and the client must not drain its region while the MAC restarts.
The pause falls because a refill fetches blocks and frees their space. Counted
from the cycle *s* in which that refill is selected, with nothing of the client
in flight and a MAC that sends at the first edge after the pause falls, the
restart runs through these stages:

.. list-table::
   :header-rows: 1

   * - Stage
     - Edge or cycle
   * - fetch count reaches the writer, free space rises
     - end of *s* + 1
   * - pause register falls
     - end of *s* + 2
   * - the MAC's first segment transfers
     - end of *s* + 3
   * - skid buffer head, charge, encoder takes the segment
     - end of *s* + 4
   * - encoder word out (five stages)
     - end of *s* + 8
   * - writer first stage, then bank write
     - end of *s* + 10
   * - refill or reservation of a new block, and its decision
     - cycle *s* + 11

The decisions of cycles *s* to *s* + 10 therefore take blocks that were in the
region or its queue when the pause was still high, which is more than the
region size less 112. In 11 cycles the walk passes at most 55 positions, and a
client can own five of them in a cycle, consecutive slots included. The
largest drain is therefore the client's slot count, up to 55 blocks, for any
placement of its slots. The smallest region is the threshold plus that drain,
rounded up to a whole unit.

.. list-table::
   :header-rows: 1

   * - Client slots
     - Largest drain in 11 cycles
     - Smallest region
   * - 1 to 16
     - 16 blocks
     - 128 blocks (8 units)
   * - 17 to 32
     - 32 blocks
     - 144 blocks (9 units)
   * - 33 to 48 (200G at 40)
     - 48 blocks
     - 160 blocks (10 units)
   * - 49 to 80 (400G at 80)
     - 55 blocks
     - 176 blocks (11 units)

Slots spread over the calendar drain less than consecutive ones, so the table
holds for any placement and has margin for a spread one.

Sixteen regions of 128 blocks fill the 2048-block buffer, so at most 16
clients can run under ``mac_pause`` at the same time. Eight clients of up to
11 units take at most 88 of the 128 units, so ``CLIENTS`` = 8 fits at any
slot count.

The free space of a region below 112 blocks never reaches the threshold, so the
region keeps ``mac_pause`` high at all times and a MAC that obeys the pause
rule sends nothing to it. Forty clients in 2048 blocks get three units (48
blocks) each, so the check against 40 clients fails. This is a limit of the
design and is listed under `Open items`_.

Read-ahead queues
-----------------

A block decided in cycle *t* is read out of its queue lane in cycle *t* + 3,
and a refill selected in cycle *s* writes the lanes at the end of cycle
*s* + 2. If refills went only to lanes that are already free, a lane freed in
cycle *t* could be refilled in time for a read in cycle *t* + 3 at the
earliest. Eight lanes would then carry 8 / 3 = 2.67 blocks per cycle, well
below the 4.63 needed by a single 400G client. The read path therefore
decides three cycles ahead of the queue read and refills lanes whose
consumption is already decided. A refill fetches up to *D* + 8, and every lane
it overwrites holds a block below *D*, which is read out no later than the
cycle of the write.

Eight lanes match the eight banks, so a refill reads each bank at most once.
Eight is also more than the five blocks of a walk group. A reserved refill
then covers a whole group of one client, and up to three further blocks are
fetched ahead, so a client with one or two positions per group rarely needs
the reservation.

The tables below are the first cycles after reset, with every client block
written and the overhead due in round 0 (positions marked O). The queue
column is the queue content at the start of the cycle, and the read column
counts blocks read out of the queues in the cycle.

One client in all 80 slots:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Decision
     - Reservation
     - Refill (blocks)
     - Queue
     - Read
   * - 0
     - O 0 0 0 0
     - 0
     - 0 to 7
     - 0
     - 0
   * - 1
     - 0 0 0 0 0
     - 0
     - 8 to 11
     - 0
     - 0
   * - 2
     - 0 0 0 0 0
     - 0
     - 12 to 16
     - 0
     - 0
   * - 3
     - 0 0 0 0 0
     - 0
     - 17 to 21
     - 8
     - 4
   * - 4
     - 0 O 0 0 0
     - 0
     - 22 to 26
     - 8
     - 5
   * - 5
     - 0 0 0 0 0
     - 0
     - 27 to 30
     - 8
     - 5
   * - 6
     - 0 0 0 0 0
     - 0
     - 31 to 35
     - 8
     - 5
   * - 7
     - 0 0 0 0 0
     - 0
     - 36 to 40
     - 8
     - 4

The client takes the reservation in every cycle, and the queue stays full.
Outside overhead positions it reads five blocks a cycle.

Two clients of 40 slots, alternating slots (the harder arrangement, because
every group holds both clients):

.. list-table::
   :header-rows: 1

   * - Cycle
     - Decision
     - Reservation
     - Refill (blocks)
     - Queue (0, 1)
     - Read
   * - 0
     - O 0 I 0 I
     - 0
     - client 0, 0 to 7
     - 0, 0
     - 0
   * - 1
     - 0 1 0 1 0
     - 1
     - client 1, 0 to 7
     - 0, 0
     - 0
   * - 2
     - 1 0 1 0 1
     - none
     - client 0, 8 to 12
     - 0, 0
     - 0
   * - 3
     - 0 1 0 1 0
     - none
     - client 1, 8 to 12
     - 8, 0
     - 2
   * - 4
     - 1 O 0 1 0
     - none
     - client 0, 13 to 17
     - 6, 8
     - 5
   * - 5
     - 1 0 1 0 1
     - none
     - client 1, 13 to 16
     - 8, 6
     - 5
   * - 6
     - 0 1 0 1 0
     - none
     - client 0, 18 to 21
     - 6, 8
     - 5
   * - 7
     - 1 0 1 0 1
     - none
     - client 1, 17 to 21
     - 8, 6
     - 4

In cycle 0 client 1 is at a frame boundary and the reservation is taken, so
its slots carry I blocks. From cycle 2 on both clients stay covered by
round-robin refills without a reservation.

The same model run over 4000 cycles gives the sustained walk rate for a range
of calendars, in positions per cycle (at least 4.63 is needed). The second
column uses plain round robin among the clients with blocks to fetch. The
third puts the client with the fewest covered blocks (*F* - *D*) first. The
model is not limited to ``CLIENTS``, so some calendars have more clients than
the block supports.

.. list-table::
   :header-rows: 1

   * - Calendar
     - Round robin
     - Fewest covered first
   * - one client of 80 slots
     - 5.00
     - 5.00
   * - two clients of 40 slots, alternating or in halves
     - 5.00
     - 5.00
   * - 60 and 20 slots, interleaved or in blocks
     - 5.00
     - 5.00
   * - 16 clients of 5 slots, 40 clients of 2 slots
     - 5.00
     - 5.00
   * - worst of 200 random calendars
     - 4.71
     - 5.00
   * - six clients of 10 slots and 20 clients of 1 slot
     - 4.00
     - 5.00

The last calendar puts a single-slot client in every fourth slot (slot *s*
with *s* mod 4 = 3 goes to client 10 + *s* div 4, the others to client
*s* mod 8). Every single-slot client has one block to fetch after each read,
so round robin spends most refills on one-block fetches, and the six large
clients, which need ten blocks a round each, fall behind. Round robin sustains
every calendar with equal shares but not every mix of large and single-slot
clients. Ordering by the fewest covered blocks sustained all calendars tried,
including a search for the worst one.

The RTL uses a coarser order. Its background pick serves clients with no
covered block first and the other clients after them, each class in round
robin, and puts clients waiting to start a frame last. The table does not
cover this order.

Lane FIFO
---------

The walk visits the 20 slots of an instance in four consecutive core cycles,
so each lane FIFO receives a burst of 20 blocks (21 with overhead) at up to
five blocks a cycle, followed by 12 cycles (8.9 ns) without writes. The lane
reads 13.9 blocks in that gap.

The room check counts decided writes, which arrive five cycles after the
decision, so a burst in flight holds up to 20 blocks of room. When the last
group of a burst is decided, the FIFO therefore holds at most the depth less
those 20 blocks, and less the reads that the synchronized read pointer has not
yet shown (three core cycles, about 4 blocks). The lane must not run dry
before the first write of the burst becomes visible through the write-pointer
synchronizer, about seven core cycles later, or 8 blocks. A further group of
5 blocks and the two-block read granularity come on top. The estimate is
20 + 4 + 8 + 5 + 1 = 38 blocks.

The start fill sets the phase of each lane after a reset or an enable. The
lanes reach it in walk order, and the walk holds once a lane that has not yet
started runs out of room. The first lane must not run dry during that time.

The timing model (``lane_fifo_timing``) runs the walk, the room check, the
five-cycle write delay, both pointer synchronizers, the start fill and the
marker gap with every slot in use, over 330,000 core cycles including one
marker gap. A synchronized pointer is seen two or three cycles of the
receiving clock after it changes.

.. list-table::
   :header-rows: 1

   * - Depth
     - Synchronizer delay
     - Walk holds
     - Lane underruns (after the first 2000 cycles)
     - Lowest fill
   * - 32
     - 2 cycles
     - 7.43%
     - 48 (2)
     - 1
   * - 32
     - 3 cycles
     - 8.48%
     - 8673 (8543)
     - 1
   * - 40
     - 3 cycles
     - 7.42%
     - 29 (2)
     - 1
   * - 44
     - 3 cycles
     - 7.41%
     - 0
     - 15
   * - 48
     - 3 cycles
     - 7.41%
     - 0
     - 18

A depth of 32 blocks is too small for the room check. With the start fill of
24, the lanes start about 70 cycles apart, and the first lane runs dry before
the last one starts. In steady state the burst in flight leaves too few blocks
in the FIFO to cover the synchronizer delay, so with three-cycle synchronizers
the lanes underrun continuously and the walk loses more than its spare. From
44 blocks on, no lane underruns and the holds fall to the 7.41% spare.

These runs start each lane on its own fill of 24 blocks. The design starts
lanes together on 39 blocks each (``LANE_START_FILL`` + ``LANE_JOIN_LEAD``,
see Long marker gaps and joining lanes), which the smaller depths cannot hold
with a burst in flight. With that start the model gives the same 7.41% of
holds and no underrun, and lowest fills of 16, 20 and 32 blocks at depths of
44, 48 and 64.

The lane FIFO holds 64 blocks, the next power of two above 44, which leaves
20 blocks of margin and keeps the entry pointers plain binary-reflected Gray
counts. Block pointers are 7 bits (``LANE_FIFO_PTR_BITS``). A lane needs 24
blocks at its start (``LANE_START_FILL``).

Long marker gaps and joining lanes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

During a marker gap every lane stops reading while the walk goes on. The
default gap of 10 lane cycles fills the FIFOs a little and costs no margin.
The registers allow any ``AM_LENGTH`` of up to 255 lane cycles in any
``AM_PERIOD``, and a gap long enough to fill every FIFO leaves the walk held
at the first full lane *k* in walk order, possibly at the first group of its
segment. When the gap ends, the walk must wait for lane *k* to read a whole
segment (21 blocks with overhead) before it moves on, and the lane *p* just
before *k* in walk order reads all that time and gets nothing. Its lowest
fill, as its read side sees it, follows from the time until its next write
is visible there.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - lane *k* reads 21 blocks
     - 10.5 lane cycles
   * - its reads reach the free count (synchronizer, two registers) and the
       decision
     - 5 core cycles
   * - the segments of the two instances between *k* and *p*
     - 8.4 core cycles
   * - decision to lane FIFO write
     - 5 core cycles
   * - write pointer published, synchronized and registered
     - 1 core cycle and 3 lane cycles
   * - total
     - 13.5 lane cycles and 19.4 core cycles, 24.7 lane cycles

Lane *p* reads 49 blocks in 24.7 lane cycles, so from a full FIFO of 64 it
keeps at least 15 blocks. A shorter gap does not hold the walk at a full lane,
and a shorter stretch of reads between two gaps ends the drain earlier, so a
long gap followed by at least 25 lane cycles of reads is the worst case for
every ``AM_LENGTH`` and ``AM_PERIOD``, including gaps of half the period or
more. Without long gaps the lowest fill is 64 less the 38 blocks estimated
above, 26 blocks.

These 15 blocks hold for lanes at one level. The level of a lane is its fill
less the positions written to it and less ``WALK_PHASE_BLOCKS`` = 5 blocks for
each instance before it in walk order (see the specification, Placement and
the walk). The walk passes one instance in a quarter of its round of 10 lane
cycles, in which every lane reads 5 blocks, so lanes that start on the same
fill after the same writes differ by 5 blocks for each instance between them
in fill less positions, and have one level. The levels of reading lanes keep
their differences, and the walk holds on the highest. A lane that started
reading *d* blocks below the highest therefore keeps a lowest fill of
15 - *d*. A joining lane that starts at ``LANE_START_FILL`` while the others
are full has *d* = 40 and runs dry after long gaps.

A joining lane starts on its permit instead. The permit is set in the first
core cycle in which the level of every running lane with a permit, as the
write side sees it, is at most ``LANE_JOIN_LEAD`` = 15 blocks above the
joining lane's, which the highest of them decides. That level falls by at
most one entry (2 blocks) a core cycle, so it is then 14 or 15 blocks above.
It still counts the reads of the last 5 core cycles (at most 3 entries,
6 blocks), and the running lanes read 3 more entries (6 blocks) while the
permit crosses its synchronizer and the launch starts, which adds up to
14 blocks with the margin of one lane edge in each crossing. Inside a gap both
are 0. At its first read the joining lane is therefore between 15 blocks below
the highest lane and level with it.

No join raises the highest level, and a disable only takes a lane away, so
every reading lane stays at most 15 blocks below the highest, whatever the
order and timing of joins and disables. The lowest fill of any lane after the
worst long gap is therefore at least 15 - 15 = 0 blocks, and no lane runs dry.
A smaller lead would let a lane that joins while the others read through the
whole crossing start above the highest, and joins in turn could then raise
the highest step by step. For the same reason the launch starts on the permit
alone: a joining lane whose positions of the round have not yet been written
would otherwise wait for ``LANE_START_FILL`` blocks while the others read, and
start above its level.

A joining lane also needs blocks to read at once. Lanes at one level hold the
same fill once the walk's phase between them is taken out, so a lane that
starts *d* blocks below a lane with a permit holds that lane's fill less *d*.
Lanes that open while no lane has a permit, and lanes that still wait when the
last lane with a permit is disabled, therefore start on their own fill of
``LANE_START_FILL`` + ``LANE_JOIN_LEAD`` = 39 blocks each. Lanes enabled
together reach it in walk order after the same writes, so they start at one
level, and a lane that later joins them up to 15 blocks below still holds the
start fill of 24 at its level. From then on the walk writes about 7% faster
than the lanes read, and every gap fills the FIFOs, until the highest lane is
full, as the bound above assumes. A lane of such a start that missed writes
stands lower and is permitted only once no open lane, with a permit or
without, stands more than 15 blocks above it, so it starts within the bound
with 39 blocks or more of its own.

The walk cannot hold for good while such lanes wait for their fill. Once the
writes decided for a lane are done, the walk holds only while the lane has
fewer free entries than the five positions of a group, so the lane holds at
least 59 blocks. Fill and level of two lanes differ by at most one burst of 20
and 15 blocks of walk order, so the full lane stands within 15 blocks of the
highest lane unless that one holds 39 blocks or more itself, and one of them
is permitted.

One case is bounded but not covered by the start fill. If the highest lane of
a start is disabled before the walk has filled it, a lane that joined it 15
blocks below becomes the highest, with 24 blocks at its level, and a lane that
joins this one 15 blocks below starts with 9 blocks at its level.

Pipeline depths
---------------

.. list-table::
   :header-rows: 1

   * - Path
     - Cycles
   * - decision to lane FIFO write
     - 6 (*t* to *t* + 5), within the 7 allowed
   * - refill selection to queue write
     - 3 (*s* to the end of *s* + 2)
   * - decision to queue read
     - 3 (*t* to *t* + 3)
   * - pointer synchronizers of a lane FIFO
     - 2 to 3 cycles of the receiving clock
   * - encoder
     - 5 stages (segment accepted at edge *e*, word after edge *e* + 4)
   * - buffer writer
     - 2 stages (fill rises at the bank-write edge)
   * - counter event to count
     - 3
   * - flush request to answer in the read path
     - 3

Core clock insertion delay
--------------------------

The core clock reaches the flops through the port buffer, the scan mux, one
branch gate, the tree levels and the clock gates that synthesis infers. The
budget at the slow corner uses LVT and SLVT clock cells, with the scan mux
driving the branch gates directly. Stage delays include the wire of each
stage.

.. list-table::
   :header-rows: 1

   * - Stage
     - Budget (ps, SS)
   * - port buffer
     - 30
   * - scan mux (``fetx_clock_mux``, ``AO22x2`` SLVT)
     - 45
   * - branch gate (``fetx_clock_gate``, ``ICGx4`` SLVT)
     - 45
   * - tree, five levels of 32 ps
     - 160
   * - inferred clock gate
     - 30
   * - total
     - 310

The total leaves 70 ps below the 380 ps allowed. The same tree in RVT cells
with a root buffer came to 472 to 496 ps.

Lane pin window
---------------

Data and valid change half a lane period before the rising edge of the
forwarded clock, which gives 640 ps of setup and of hold at a 1280 ps period.
The pins need 600 ps each, so clock and data may move 40 ps apart.

.. list-table::
   :header-rows: 1

   * - Contribution
     - Allowance (ps)
   * - leaf skew between the launch registers of a lane
     - 10
   * - clock-to-output mismatch of data and clock paths
     - 10
   * - on-chip variation
     - 15
   * - duty-cycle distortion
     - 5
   * - total
     - 40

Data and forwarded clock leave through matched XOR cells from registers on
the lane clock, so the clock-to-output mismatch is that of two matched cells.
The final stage then sets the threshold classes of the inverters, and of a
few pins' launch cells, to centre each lane on what mismatch remains
(Lantana-FETX clocking and constraints, Launch cells). An
inverter-forwarded clock came to 62 ps at SS and 29 ps at FF, outside this
window at SS. The 30 ps setup uncertainty of the lane clocks applies to
``lane<n>_tx``, which launches data and clock alike, and is not applied a
second time to the forwarded clocks.

Open items
----------

.. list-table::
   :header-rows: 1

   * - Item
     - State
   * - regions under the pause rule
     - at most 16 regions of 128 blocks. Forty clients of 48 blocks cannot
       carry traffic from a MAC that obeys ``mac_pause``
   * - partial load with many clients
     - ``+test=load50`` and ``+test=load80`` pass with eight clients of ten
       slots. The review's case of 32 clients of two or three slots (DR-2) is
       not run, since the design has eight client contexts
