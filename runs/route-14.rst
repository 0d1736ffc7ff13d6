Route-14: layout of the lane start permit of fresh lanes
=======================================================

The lane start permit of commit 4ebd0dc (runs/lane-start.rst) changes the
RTL of route-13d, so the block was laid out again with ``make final gds
views`` at eight threads from synthesis, with the flow of route-13d
unchanged. A first layout of the earlier form of the mend (cb79090) was
stopped at its final stage when that form was replaced, and its figures were
not used.

Route-14a
---------

The centring chose these classes, and every lane came out of it with 1 ps or
more at SS and FF, so the trim had no pin to move:

::

   lane centre: lane 0 clock inverters L, data inverters SL, worst slack 3.0 ps (setup and hold at SS and FF)
   lane centre: lane 1 clock inverters L, data inverters SL, worst slack 1.3 ps (setup and hold at SS and FF)
   lane centre: lane 2 clock inverters SL, data inverters L, worst slack 2.3 ps (setup and hold at SS and FF)
   lane centre: lane 3 clock inverters SL, data inverters R, worst slack 1.2 ps (setup and hold at SS and FF)

Global routing ended 27 tracks over its adjusted capacity on 27 gcell edges,
twice route-13d's 13. The congestion report lists 19 of them, 16 horizontal,
15 at the east edge of the macro field (x 94.6 to 103.2 um) as on route-13d,
and four elsewhere (x 30.2, 92.3 and 120.3 um). Detailed routing ended with
no marker. The permit logic adds a register and two compares a lane, so the
placement moved, and no change was made to the flow for the overflow.

.. list-table::
   :header-rows: 1

   * - Check
     - route-13d
     - route-14a
   * - cells after synthesis
     - 127,896
     - 127,636
   * - standard cells after routing
     - 152,883
     - 152,254
   * - core setup at SS, flow timer
     - +15.0 ps
     - +15.0 ps
   * - worst hold, flow timer
     - +9.2 ps at FF (``fab_clk``)
     - +10.0 ps at FF (``core_clk``, ``scan_clk``)
   * - global route overflow
     - 13 tracks on 13 edges
     - 27 tracks on 27 edges
   * - ``make pin-timing``, SS
     - setup +0.9 ps (``lane3_data[97]``), hold +1.0 ps
     - setup +1.2 ps (``lane3_data[69]``), hold +2.3 ps (``lane2_data[36]``)
   * - ``make pin-timing``, FF
     - setup +22.5 ps, hold +3.2 ps
     - setup +20.5 ps (``lane0_data[72]``), hold +6.0 ps (``lane3_data[99]``)
   * - ``make clock-tree``, core
     - 305.5 to 346.9 ps, skew 41.3 ps
     - 297.1 to 342.0 ps, skew 44.9 ps
   * - ``make clock-tree``, lanes
     - skew 15.1 to 44.3 ps, up to 257.5 ps
     - skew 22.5 to 38.8 ps, up to 264.2 ps
   * - ``make slvt-share``
     - 7.90%
     - 7.73%
   * - ``make utilization`` (placed)
     - 64.56%
     - 64.57%, aspect 1.194:1
   * - ``make route-check``
     - pass
     - pass
   * - ``make scan-shift``, ``make equivalence``, ``make views-check``
     - pass
     - pass (16 chains, 2,405 shift cycles; routed netlist equal to the RTL;
       views read back)
   * - ``make idle-power``, SS
     - 17.8%
     - 17.4%

The whole ``signoff run --record`` on route-14a ended ``SIGNOFF PASS``
(runs/signoff-route-14.rst). Its timer reads the lane pins 0.4 ps below the
flow's, +0.8 ps at SS on ``lane3_data[69]``.
