Bench under partial load
========================

The run ``+test=load`` sends 64- and 65-byte frames from paced clients at 50%
and then 80% of their slot rate. At 32 clients it failed at 11,973 ns: every
lane reported an underrun (``LANE_STATUS`` 0xF0), fill blocks landed in the
middle of the block streams and the receivers lost alignment.

A count of the walk's holds in a scratch copy of the RTL showed the cause.
Up to 14,000 core cycles the walk held for lane room about 6% of cycles and
for clients about 1%. In the next 2,000 cycles client holds rose to 8.6%,
with room holds at zero, so the lane FIFOs drained. The held groups had two
or three clients each that were mid-frame with blocks written but not in
their read-ahead queues, and only one of them can have the next cycle's
refill. Their regions held only two or three blocks each, so each refill
brought so few blocks that one refill a cycle could not keep up with the
4.63 blocks a cycle that the lanes take.

Two changes (commit fdf3fb8) reduced the holds:

* A client at a frame boundary now gets idle blocks until the last block
  written to its region ends a frame or 16 of its blocks are written, so a
  short frame is fetched in one or two refills instead of several.
* Background refills serve clients that wait to start a frame last.

.. list-table::
   :header-rows: 1

   * - Clients
     - Before
     - After
   * - 32
     - load fails at 11,973 ns
     - lanes no longer run empty; 12 errors at the end of the run, where the
       last frames of clients 2, 3 and 9 were not delivered
   * - 8
     - load fails at 11,128 ns
     - 50% phase passes; 80% phase still fails with lane underruns

The bench now runs the two phases apart (``load50`` and ``load80``).
``load80`` was then listed in signoff/pending. The 32-client end-of-run fault (last
frames held back) was not diagnosed further, because the design is built at
8 clients. The change also cost the 32-client workload about 0.8 Gb/s
(399.19 against 399.97); at 8 clients the workload gives 399.978.

One further trial kept clients that wait to start a frame from taking the
next cycle's refill reservation. It made ``load80`` fail earlier (4,874 ns
against 9,679 ns), so it was not kept: a waiting client's reservation also
fetches the start of its frame, which it needs soon after.

A third trial read, at each decision, the end flag that the read-ahead queue
keeps beside every block, for the client's last decided block once its queue
entry had landed (refills selected three or more cycles earlier). A client
whose last decided block is a T, I or E block then counts as at a frame
boundary even while that block is not yet read out, so the frame-start wait
also applies to clients with decisions in flight.

.. list-table::
   :header-rows: 1

   * - Run
     - Committed RTL
     - With the end flag
   * - ``load50``
     - passes, 41,760 mid-frame E blocks in 4,219 frames
     - passes, 18 mid-frame E blocks
   * - ``load80``
     - lanes run empty at 9,679 ns
     - no lane underrun; fails at the end: client 6 keeps 4 blocks and
       ``BLOCKS_OUT[6]`` is one short of the blocks seen
   * - ``workload``
     - passes, 399.978 Gb/s
     - 399.737 Gb/s; fails at the end: client 3 keeps one block in its queue
       (waiting, with the writer's last-block bit clear) and ``BLOCKS_OUT[3]``
       is one short

The end-of-run fault is diagnosed below.

Cause of the end-of-run fault and the fix
-----------------------------------------

A trace of client 3 at the end of the workload showed its region empty, one
block in its queue (a gap I block) and the client waiting to start a frame,
because the writer's last-block bit was clear although the last block written
was that gap block. The bit was taken from the last block surviving deletion,
and a deletable gap block counts as not surviving even when deletion is off.
With the bit taken from the last block kept, the end-flag change went in
(commit 04d6172); all twelve runs pass.

.. list-table::
   :header-rows: 1

   * - Run
     - Before
     - After
   * - ``load50``
     - pass, 41,760 mid-frame E blocks
     - pass, 18 mid-frame E blocks
   * - ``load80``
     - fail, lanes empty at 9,679 ns
     - pass, no underrun
   * - ``workload``
     - pass, 399.978 Gb/s
     - pass, 399.737 Gb/s
