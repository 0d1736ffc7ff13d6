Lantana-FETX design review
==========================

Each row is a case that failed in an earlier version of the design, with the
change that removed it and the run that shows it stays removed. Bench runs are
named by their test argument (``+test=<name>``), and model tests by their
function in ``tests/test_model.py``. Physical findings are checked by the flow
step named. Rows DR-1 to DR-12 come from the first review, C1 to C5 from the
second, C6 to C12 from the closing of the routed design, and C13 and C14
from the idle ratio at SS.

The result column gives the outcome of the bench runs of the release
(``CLIENTS`` = 8, seed 1, in sign-off's bench check), of the model tests and
of the flow checks on route-14a, the layout of this tree, where a row names
no other run. Every bench run and every model test passes, and so does every
flow check below.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 14 10

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - DR-1
     - Eight-lane read-ahead queues with predicted refills starve or lose
       blocks. A lane freed in cycle *t* is usable only in *t* + 3, so refills
       into free lanes give 2.67 blocks a cycle, and a walk stall lets a refill
       land on unread blocks.
     - serious
     - Decisions, stalls included, are made refill latency + 1 cycles ahead of
       the queue read and checked against lane FIFO space less the positions
       already decided. Refills target lanes whose consumption is decided.
     - ``+test=client400``, ``+test=client200``, ``test_read_path``
     - pass
   * - DR-2
     - Walk holds at frame boundaries under partial load exceed the spare.
       With 32 clients of 2 or 3 slots and 64-byte frames at 50 to 80% load,
       holds take 10 to 24% of cycles against 7.4% spare.
     - serious
     - At a frame boundary an I block is inserted instead. The walk holds
       only mid-frame, and that client gets the top refill priority. A client
       at a frame boundary starts its next frame only once the frame's end or
       16 blocks are written, and background refills serve waiting clients
       last. The frame boundary is also known for a client with decisions in
       flight, from the end flags kept in its queue once they land, and the
       writer's count of blocks written since the last frame end gives where
       a frame without a written end starts. The review's case of 32
       clients cannot be built at 8 clients; the runs use 8 clients of 10
       slots.
     - ``+test=load50``, ``+test=load80``
     - pass (``load50`` sends 18 mid-frame E blocks in 4,219 frames)
   * - DR-3
     - Region accounting ignored blocks in flight. About 72 blocks are past
       the MAC when pause rises, so 48-block regions at 40 clients overflow by
       23 blocks on a 1500-byte frame. A bounds write could also race a
       segment.
     - serious
     - Each segment is charged at ingress with its largest block count and
       corrected after the encoder. Pause is taken from free space less the
       charge. A bounds write needs nothing in flight and takes effect at the
       writer's first stage.
     - ``+test=region``, ``+test=short``
     - pass
   * - DR-4
     - Idle deletion in the refill left holes in the queue lanes.
     - minor
     - Deletion moved to the buffer writer, before blocks get addresses.
     - ``+test=client400``, ``+test=mix300``
     - pass
   * - DR-5
     - The throughput goal of 400 Gb/s cannot be reached, because overhead
       and alignment markers cap the calendar at about 399.96 Gb/s.
     - minor
     - Capacity derived in the sizing document (399.956 Gb/s). The goal is
       399.0 Gb/s.
     - ``test_capacity``, ``+test=workload``
     - pass
   * - DR-6
     - Clock gates were off during the synchronous reset, so gated flops
       missed it. A disabled lane's enable synchronizer sat behind its own
       gate and never saw the enable.
     - serious
     - The synchronized reset is ORed into every gate enable of its domain.
       Enable synchronizers run on the ungated ``phy_tx_clk``. A disabled
       lane's FIFO is held in reset and the walk drops its writes.
     - ``+test=resets``, ``+test=lanes``
     - pass
   * - DR-7
     - A reset of one side of a lane FIFO corrupted it, for example leaving
       a write pointer of 13 against a read pointer of 9.
     - serious
     - Every reset of either side runs one clear handshake led by the write
       side, which returns both pointers to zero. The lane sends fill blocks
       until its FIFO runs again. The walk restarts the multiframe only when no
       enabled lane was running.
     - ``+test=resets``, ``+test=lanes``
     - pass
   * - DR-8
     - Transfers were accepted during reset. The AHB slave hung during a core
       reset, the first write after a fabric reset was lost, and two MAC
       segments were accepted as the core reset asserted.
     - serious
     - A core-in-reset flag gives ERROR responses. The first edge that
       accepts a transfer is stated per port. ``mac_ready`` is gated by the
       synchronized core reset.
     - ``+test=resets``, ``+test=idle``
     - pass
   * - DR-9
     - The lane pin window failed with an inverter-forwarded clock: 62 ps at
       SS and 29 ps at FF against 40 ps.
     - serious
     - The forwarded clock is launched like data through matched XOR cells.
       The 40 ps window is split between leaf skew, clock-to-output mismatch,
       on-chip variation and duty-cycle distortion. The 30 ps uncertainty
       applies to ``lane*_tx``, not to the forwarded clocks.
     - ``make pin-timing`` at SS and FF, one corner a session, and
       sign-off's output setup and hold
     - pass: every lane at SS and FF, SS setup +0.9 ps and hold +1.0 ps or
       more (runs/route-13.rst); sign-off output setup +0.2 ps and hold
       +1.7 ps at SS
   * - DR-10
     - Core clock insertion delay was 472 to 496 ps with RVT cells and a
       root buffer.
     - serious
     - LVT and SLVT clock cells, and the scan mux drives the branch gates
       directly. The stage budget is about 310 ps against 380 ps.
     - ``make clock-tree`` at SS on the routed layout
     - pass: core tree 305.5 to 346.9 ps, 41.3 ps of skew; 381.9 ps with
       the tree builder's earlier slew bound (route-11b)
   * - DR-11
     - The east part could not hold its units at 62% utilization
       (7,500 to 8,100 of 9,840 um2).
     - serious
     - The macro field moves west of centre, the east part is about 90 um
       wide, and the part widths come from trial synthesis.
     - trial synthesis, ``make utilization``
     - pass: 64.56% after placement
   * - DR-12
     - The idle power ratio could not close while the 65-bit placement
       stages toggled on every position.
     - serious
     - A type code travels down the placement. The 65-bit stages load only
       for client and overhead blocks, idle and error constants are made at
       the lane side, FIFO payload is written only for payload types, and
       queue selects hold while a queue is empty.
     - ``make idle-power``, gate-level activity of ``+test=idle_standard`` and
       ``+test=workload`` on the routed netlist
     - pass at SS: 17.8% (TT and FF 14.8%); 18.5% on route-11c, 20.8% on
       route-10f, 22.5% at TT before the gates of C9 (route-9j);
       runs/idle-power.rst
   * - C1
     - A walk that interleaved instances scrambled a client spanning two
       instances.
     - serious
     - The walk follows calendar order 20 x instance + slot. The lane FIFO
       write port takes five blocks a cycle and the FIFO holds 64 blocks.
     - ``+test=client200``, ``+test=mix300``, ``test_walk_order``
     - pass
   * - C2
     - A full client stalled the MAC bus. ``mac_ready`` stayed low for good
       when a region never drained, for example after its last slot was
       removed.
     - serious
     - Obeying ``mac_pause`` is a bus rule. A segment that does not fit is
       discarded and counted, and its frame is closed by an E block. Clients
       without slots can be flushed.
     - ``+test=region``, ``+test=calswitch``
     - pass
   * - C3
     - The decision rule counted only blocks already queued or in an issued
       refill, which limits one client to 4 blocks in two cycles
       (345.6 Gb/s).
     - serious
     - A decision may reserve the next cycle's refill for one client.
     - ``+test=client400``, ``test_read_path``
     - pass
   * - C4
     - A lane enabled after the others ran with an empty FIFO and broke at
       their next marker gap.
     - serious
     - One gap counter on the ungated ``phy_tx_clk`` serves all lanes. A newly
       enabled lane reads only on a start permit and sends fill blocks until
       then: lanes that open while no lane has a permit start each on its own
       fill of 39 blocks once no open lane stands more than 15 blocks above
       them, and a lane that joins running lanes once its level is within 15
       blocks below every one of them. The walk drops its writes until its
       FIFO runs.
     - ``+test=lanes``, ``lanejoin``, ``joinchain``, ``lanestart``,
       ``lanehandover``
     - pass
   * - C5
     - The bounds-write emptiness test (head equal to tail) accepted a full
       region and ignored the read-ahead queue.
     - serious
     - A bounds write is accepted only when fill, in-flight charge, queue and
       outstanding decisions are all zero, and then resets all pointers
       together.
     - ``+test=region``
     - pass
   * - C6
     - The stock tree spread each lane's launch registers over ten to
       thirteen leaves, 19 to 27 ps apart at SS, and the forwarded rising
       edge, made from the tree's falling edge, sat 24 ps late at SS and
       16 ps at FF. Hold at the lane pins missed by up to 30.2 ps.
     - serious
     - The launch and toggle registers of a lane hang on a two-level tree
       built by script, the forwarded clock's register, XOR and buffer are
       SLVT and every other launch cell LVT, placement takes out inverter
       pairs that synthesis puts behind the XORs, and ``scan_clk`` is held
       low in func.
     - ``make pin-timing``, sign-off's slack check, runs/pin-timing.rst
     - pass: every lane at SS and FF, SS setup +0.4 ps and hold +2.5 ps or
       more (route-10f); SS setup -16.8 ps with the inverter pairs
       (route-10b)
   * - C7
     - The shift-hold stage added 12,408 hold buffers, 3.1% of the area, on
       chain hops that stitching by location had laid against the clock.
     - minor
     - Each chain is ordered along the built trees before the repair.
     - hold buffers of the shift-hold stage, ``make scan-shift``
     - pass: 2,480 buffers, scan shift passes every chain (route-10f);
       3,217 in route-9i
   * - C8
     - A lane FIFO's request into its core-side synchronizer missed shift
       hold by 31.8 ps at FF after routing, having read +9.8 ps on the
       placement estimates of the shift-hold stage.
     - serious
     - A stage after routing repairs shift-mode hold on the extracted wires.
     - sign-off's slack check in shift mode
     - pass: shift-mode hold met by 13.1 ps or more at every corner
       (route-10f); fail in route-9i (2 to 4 endpoints)
   * - C9
     - The idle clock power sat in the ungated core branch: the 320 inferred
       gates of each lane FIFO's payload and the 1,459 ungated core register
       flops, not the buffers above the branch gates (only 6, 74 fF).
     - serious
     - A payload gate in each lane FIFO and gates for the core configuration
       registers and region shadow, each with a same-cycle enable.
     - ``make idle-power`` with ``+test=idle_standard``
     - pass at TT: 17.2% (route-10f) with row gates on the lane FIFO type
       codes and gates on the writer's region state and the placement's
       client state; 22.5% (route-9j) and 36.2% (route-8w) before them; at
       SS see C13
   * - C10
     - After the FIFO payload gates, the lane launch registers were clocked
       about 80 ps ahead of the mean ``scan_clk`` arrival in shift mode, and
       the lane pins missed their 0 ps shift-mode hold budget by up to
       22.5 ps at FF.
     - serious
     - Four buffers on the phy root mux's ``scan_clk`` input delay the phy
       side in shift mode only.
     - sign-off's slack check in shift mode
     - pass: every output holds by 46.9 ps or more at every corner in
       shift mode (route-10f); fail before the delay (route-9k)
   * - C11
     - Synthesis put an inverter pair between the launch XOR and the port
       buffer of 270 of the 532 lane data pins. Those pins were 16 ps later
       than the rest, and SS setup at the lane pins missed by up to 16.8 ps.
     - serious
     - Placement takes such pairs out, so every lane pin is driven by
       register, inverter, XOR and port buffer.
     - ``make pin-timing``, runs/route-10.rst
     - pass: SS setup +0.4 ps or more (route-10f); -16.8 ps with the pairs
       (route-10b)
   * - C12
     - Two scan chains ended on the source flop of a lane FIFO
       synchronizer, which then reached ``scan_out`` besides its
       synchronizer.
     - minor
     - The stitch at placement keeps chain ends off both flops of every
       synchronizer and off the register that feeds its first stage, and
       stops with an error if a chain still ends there. The scan ECO of
       release 1.0, which mended such ends on the routed layout, is gone.
     - sign-off's crossings check, ``make scan-shift``,
       ``make scan-ends-selftest``
     - pass: scan shift through every chain; fail in route-10d
   * - C13
     - At SS, the idle ratio of release 1.0 was 20.8%. Each lane FIFO's read
       multiplexer swept stale payload words (random after power-up, old
       client blocks after traffic) every lane cycle although idle and error
       blocks are sent as constants, and 2.1 mW of leakage sat in SLVT cells.
     - serious
     - A payload word is cleared when an idle or error block replaces it,
       each row of words has its own gate, the register read pipeline has a
       gate, and a recovery stage moves logic with setup slack to a higher
       threshold on the routed layout.
     - ``make idle-power`` at SS, TT and FF, runs/route-11.rst,
       runs/idle-power.rst
     - pass: 17.8% at SS (TT and FF 14.8%), limit 18%; 18.5% on route-11c,
       and 20.0% on route-13a, whose tree builder padded the core tree
   * - C14
     - The lane window at SS moved by a few picoseconds between layouts,
       as much as its margin: lane 0 of route-11a missed setup by 0.6 ps
       with 5.9 ps of hold in hand.
     - serious
     - After extraction each lane takes the threshold classes of its
       forwarded-clock inverters and its data inverters that give the largest
       worst slack over setup and hold at SS and FF, and a pin still under
       1 ps takes the best mix of classes of its own launch cells.
     - ``make pin-timing``, runs/route-11.rst, runs/route-13.rst
     - pass: SS setup +0.9 ps, hold +1.0 ps or more; lane 3 of route-13b
       missed hold by 2.8 ps with the clock inverters alone
