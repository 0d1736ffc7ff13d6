Bench runs of the design repairs
================================

Six faults of the RTL of commit 4301f33 were mended: the marker-gap phase
and its crossing, the close of a frame damaged by a drop, the lane join under
long marker gaps, the frame-start wait after a recent frame end, the lane
FIFO's type codes at a core reset, and the core-in-reset flag's entry into
the AHB slave. Each has a test in the bench, written from the specification
apart from the RTL. Sign-off allows twelve bench runs and all twelve were
taken, so ``+test`` now takes a comma-separated list and each new test runs
after a related one. Each test still runs alone with ``+test=NAME``.

.. list-table::
   :header-rows: 1

   * - Test (run)
     - Fault
     - On 4301f33
   * - ``amphase`` (``idle,amphase``)
     - gap phase follows an ``AM_PERIOD`` write and a core reset
     - ``gap starts at lane cycle 1960 of the AM_PERIOD of 163840 counted
       from the phy reset release``; after a core reset, ``valid high where a
       gap of the AM_PERIOD of 620 starts``
   * - ``damaged`` (``region,damaged``)
     - damaged frame stays open until the next frame start
     - ``client 0: E block at a frame boundary``, ``UNDERRUNS[0]`` 0x181,
       ``client 1 still holds 1 frames``
   * - ``lanejoin`` (``lanes,lanejoin``)
     - a lane joining under gaps of 20 in 40 runs dry
     - ``join 0, LANE_STATUS reads 0x86 with lanes 1001 enabled``; 4 to 15
       underruns in 36 joins over seeds 1 to 10
   * - ``framewait`` (``client400,framewait``)
     - frame B starts with 15 of its blocks written
     - ``frame B started with 15 of its blocks written, 0 idle edges after
       A``, 12,873 underrun E blocks
   * - ``lanequiet`` (``resets,lanequiet,fabflag``)
     - error entries sent as data blocks after a core reset
     - ``lane 0: D(0000000000000000) sent after the core reset, where only E
       blocks were placed``, on every lane after each of 8 resets
   * - ``fabflag``, under ``make fabflag``
     - core-in-reset flag taken at different edges by the slave's registers
     - ``core-in-reset flag changed at 26.148 ns, 0.083 ns after a fab_clk
       rising edge``, ``AHB read 0x01c size 2 got OKAY, ERROR expected``,
       ``GROUP_ID`` written by an access answered with ERROR

The split that item needs cannot happen in two-state simulation, and the
sign-off bench may not reach inside the design, so ``tb/fetx_fabflag_tb.sv``
wraps the bench for the ``fabflag`` test: it checks at every ``fab_clk`` edge
that the flag as the slave reads it last changed at a ``fab_clk`` edge, and
where the flag rises between edges it makes part of the slave take it one
edge late. The port-level ``fabflag`` test in the sign-off bench passes on
4301f33 as well. ``make ci`` runs the wrapper.

The bench's ``set_am`` now follows the programming sequence of the mended
design: it disables the running lanes, writes both settings and pulses the
phy reset about 41 ns after the last OKAY. Its gap check places every gap at
*k* x ``AM_PERIOD`` + 3 lane cycles from the phy reset release instead of
learning the phase from the first gap. The ``resets`` test stages its
segment during the core reset, since the flag now asserts through the
fabric's synchronizer two ``fab_clk`` edges later than before.

On the merged tree (RTL of 52a841d) ``signoff run --only lock,design,bench``
passed with 18 of 18 bench items and 399.74 Gb/s, and ``make fabflag``
passed. The whole sign-off runs the bench with its coverage and mutants
(runs/signoff-route-12.rst).

Not covered: ``amphase`` writes no setting while the phy reset is held and
asserts no core reset during the phy reset; ``lanequiet`` keeps its resets
500 ns away from overhead blocks; ``framewait`` releases frame B by its end
only, not by the 16-block or queue rules; ``damaged`` has no close that waits
for room and no frame start accepted while a close is pending; the lane join
bound derived in the sizing document covers one lane joining lanes at one
level, and ``lanejoin`` joins lanes in turn rather than at random moments.
