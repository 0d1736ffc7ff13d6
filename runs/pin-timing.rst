Lane pin timing
===============

``make pin-timing`` reads the final layout with the flow's extracted
parasitics, one session for each corner. Slack counts the constraints' output
delays of 600 ps against ``lane<n>_fwd``, the 5 ps setup and 8 ps hold
uncertainty of the forwarded clocks, and the 5% derates. The raw margins leave
out derates and uncertainty and must be at least 600 ps. The spread is the
earliest and latest data change at a lane's pins, less the forwarded clock's
rising edge at ``lane<n>_clk``.

Route-11c
---------

Route-11c is the layout of this tree (runs/route-11.rst), built by ``make
final`` at eight threads, with each lane's forwarded-clock inverters set
after extraction by the lane centring of ``make final``: LVT on every lane
of this layout (worst slack over setup and hold at both corners 1.6, 2.4,
1.4 and 1.5 ps). ``make pin-timing``:

::

   slack with the constraints' output delays, uncertainty and derates
   lane corner setup_slack worst_setup_port   hold_slack worst_hold_port    result
   0    slow          1.6 lane0_data[5]             3.8 lane0_data[100]      PASS
   1    slow          2.4 lane1_data[89]            2.6 lane1_data[103]      PASS
   2    slow          1.4 lane2_data[58]            4.3 lane2_data[33]       PASS
   3    slow          1.5 lane3_data[125]           1.8 lane3_data[97]       PASS
   0    fast         23.1 lane0_data[5]             6.1 lane0_data[100]      PASS
   1    fast         23.2 lane1_data[70]            5.8 lane1_data[104]      PASS
   2    fast         22.5 lane2_data[1]             6.9 lane2_data[33]       PASS
   3    fast         21.6 lane3_data[125]           6.8 lane3_data[97]       PASS

   raw margin at the pins against the rising edge at lane<n>_clk, without derates or uncertainty
   lane corner setup_ps worst_setup_port    hold_ps worst_hold_port      data-clock_skew     clock_latency
   0    slow      608.0 lane0_data[5]         618.1 lane0_data[100]       -21.9..32.0       395.0..419.3
   1    slow      613.0 lane1_data[67]        618.0 lane1_data[103]       -22.0..27.0       397.7..420.9
   2    slow      611.3 lane2_data[74]        619.2 lane2_data[33]        -20.8..28.7       394.8..418.4
   3    slow      613.9 lane3_data[125]       616.3 lane3_data[32]        -23.7..26.1       398.1..421.7
   0    fast      629.5 lane0_data[5]         618.2 lane0_data[100]       -21.8..10.5       247.5..263.5
   1    fast      631.9 lane1_data[67]        618.6 lane1_data[104]       -21.4..8.1        247.4..262.7
   2    fast      630.7 lane2_data[74]        619.4 lane2_data[33]        -20.6..9.3        245.5..261.1
   3    fast      631.3 lane3_data[125]       619.0 lane3_data[32]        -21.0..8.7        247.2..262.6

Route-11d, the same layout with 21 cells of the ``scan_en`` tree in their
earlier class, reads the same figures at both corners. Every lane meets the
window at both corners, the smallest margin being lane 2's setup at SS,
1.4 ps. Route-11b, before the slew bound of the tree builder
changed, read 1.1 ps (lane 3 setup at SS) after its lane 1 inverters were set
to SLVT; route-11a, without the centring, missed lane 0's setup at SS by
0.6 ps.

Route-10f
---------

Route-10f is the layout of commit fb98391, built by ``make final gds views``
at eight threads: route-10d with the scan ECO that moves chain ends off
synchronizer flops. Every
lane pin is driven by register, inverter, xor and port buffer, with the
forwarded clock's registers, xor and buffer SLVT and its inverter LVT
(runs/route-10.rst).

.. list-table:: Slack (ps)
   :header-rows: 1

   * - Lane
     - Corner
     - Worst setup
     - Pin
     - Worst hold
     - Pin
   * - 0
     - SS
     - +3.0
     - ``lane0_data[79]``
     - +2.5
     - ``lane0_data[106]``
   * - 1
     - SS
     - +0.4
     - ``lane1_data[1]``
     - +5.2
     - ``lane1_data[36]``
   * - 2
     - SS
     - +2.5
     - ``lane2_data[64]``
     - +3.6
     - ``lane2_data[34]``
   * - 3
     - SS
     - +2.6
     - ``lane3_data[131]``
     - +2.5
     - ``lane3_data[98]``
   * - 0
     - FF
     - +22.8
     - ``lane0_data[79]``
     - +6.1
     - ``lane0_data[106]``
   * - 1
     - FF
     - +19.8
     - ``lane1_data[1]``
     - +9.4
     - ``lane1_data[36]``
   * - 2
     - FF
     - +21.2
     - ``lane2_data[64]``
     - +8.3
     - ``lane2_data[34]``
   * - 3
     - FF
     - +21.5
     - ``lane3_data[131]``
     - +6.9
     - ``lane3_data[98]``

.. list-table:: Raw margins and spread (ps)
   :header-rows: 1

   * - Lane
     - Corner
     - Setup margin
     - Hold margin
     - Data less clock
     - Clock latency at the pin
   * - 0
     - SS
     - 610.5
     - 617.7
     - -22.3 to 29.5
     - 382.3 to 405.3
   * - 1
     - SS
     - 612.1
     - 619.8
     - -20.2 to 27.9
     - 384.4 to 407.8
   * - 2
     - SS
     - 611.7
     - 618.0
     - -22.0 to 28.3
     - 383.0 to 406.7
   * - 3
     - SS
     - 612.4
     - 617.4
     - -22.6 to 27.6
     - 385.6 to 409.1
   * - 0
     - FF
     - 630.1
     - 618.8
     - -21.2 to 9.9
     - 237.9 to 253.3
   * - 1
     - FF
     - 629.1
     - 621.8
     - -18.2 to 10.9
     - 237.4 to 253.0
   * - 2
     - FF
     - 629.1
     - 620.6
     - -19.4 to 10.9
     - 235.8 to 251.4
   * - 3
     - FF
     - 630.2
     - 619.5
     - -20.5 to 9.8
     - 238.2 to 253.8

Every lane meets the 600 ps window at both corners. The smallest margin is
lane 1's setup at SS, 0.4 ps, which is less than the windows have moved from
one layout to the next (up to 6 ps). Route-10d, the same layout before the
scan ECO, read the same figures within 0.1 ps.

Route-9i
--------

``make pin-timing`` on the routed layout of run route-9i, built by
``make final gds`` from a clean clone of commit 6ccd3aa.

.. list-table:: Slack (ps)
   :header-rows: 1

   * - Lane
     - Corner
     - Worst setup
     - Pin
     - Worst hold
     - Pin
   * - 0
     - SS
     - -0.8
     - ``lane0_data[18]``
     - +6.2
     - ``lane0_data[34]``
   * - 1
     - SS
     - -2.5
     - ``lane1_data[55]``
     - +8.7
     - ``lane1_data[36]``
   * - 2
     - SS
     - -0.2
     - ``lane2_data[62]``
     - +6.7
     - ``lane2_data[30]``
   * - 3
     - SS
     - +3.2
     - ``lane3_data[71]``
     - +2.2
     - ``lane3_data[98]``
   * - 0
     - FF
     - +21.5
     - ``lane0_data[18]``
     - +7.6
     - ``lane0_data[34]``
   * - 1
     - FF
     - +20.3
     - ``lane1_data[3]``
     - +8.6
     - ``lane1_data[36]``
   * - 2
     - FF
     - +21.1
     - ``lane2_data[62]``
     - +8.2
     - ``lane2_data[30]``
   * - 3
     - FF
     - +23.3
     - ``lane3_data[71]``
     - +4.9
     - ``lane3_data[98]``

.. list-table:: Raw margins and spread (ps)
   :header-rows: 1

   * - Lane
     - Corner
     - Setup margin
     - Hold margin
     - Data less clock
     - Clock latency at the pin
   * - 0
     - SS
     - 611.1
     - 621.0
     - -19.0 to 28.9
     - 395.7 to 418.1
   * - 1
     - SS
     - 608.6
     - 622.6
     - -17.4 to 31.4
     - 393.2 to 416.3
   * - 2
     - SS
     - 611.0
     - 621.8
     - -18.2 to 29.0
     - 390.6 to 412.5
   * - 3
     - SS
     - 613.8
     - 616.7
     - -23.3 to 26.2
     - 402.9 to 426.5
   * - 0
     - FF
     - 630.2
     - 619.8
     - -20.2 to 9.8
     - 246.4 to 262.1
   * - 1
     - FF
     - 629.1
     - 620.5
     - -19.5 to 10.9
     - 244.1 to 260.1
   * - 2
     - FF
     - 630.0
     - 620.7
     - -19.3 to 10.0
     - 240.5 to 255.8
   * - 3
     - FF
     - 631.2
     - 616.5
     - -23.5 to 8.8
     - 249.0 to 266.2

Every raw margin meets 600 ps. With derates and uncertainty, lanes 0 to 2
miss setup at SS by 0.2 to 2.5 ps, and FF passes on every lane. The runs
that led here are in runs/lane-window.rst.

Route-9k
--------

Route-9k is the layout that ``.ci/run`` built from a clean clone of commit
0f3cc80 (27.1 minutes, passed), with the RTL gates of commit a73dfbb, the
shift-hold repair after routing and the ``scan_in`` and ``scan_clk``
changes. ``make pin-timing`` on it:

.. list-table:: Slack (ps)
   :header-rows: 1

   * - Lane
     - SS setup / hold
     - FF setup / hold
   * - 0
     - -7.8 / +10.2
     - +18.1 / +10.0
   * - 1
     - +5.7 / -0.1
     - +22.5 / +6.3
   * - 2
     - +1.0 / +3.7
     - +21.2 / +7.3
   * - 3
     - +6.2 / -1.5
     - +23.3 / +4.8

The netlist changed with the RTL gates and every lane's window moved by up to
6 ps. Lane 0's data spread over 54.8 ps at SS, against 48.1 ps in route-9i,
and its setup misses by 7.8 ps; lanes 1 and 3 miss hold by 0.1 and 1.5 ps.
FF passes on every lane. The window left at SS, 2 to 6 ps per lane, is
smaller than the change from one layout to the next.

Route-9l
--------

Route-9l is commit f5e2ed2 with the ``scan_clk`` delay on the phy root mux,
built by ``make final gds`` at eight threads. The delay lies on a path that
func does not time, and the launch cells are as in route-9k, but placement
moved and the lane windows moved with it.

.. list-table:: Slack (ps)
   :header-rows: 1

   * - Lane
     - SS setup / hold
     - FF setup / hold
   * - 0
     - -2.6 / +9.0
     - +20.7 / +8.7
   * - 1
     - -0.7 / +7.4
     - +21.5 / +8.2
   * - 2
     - -2.3 / +8.7
     - +18.7 / +10.9
   * - 3
     - +1.8 / +4.0
     - +21.6 / +7.5

Setup and hold together leave 5.8 to 6.7 ps per lane at SS, so a forwarded
clock about 4 ps later would pass every lane here. No cell choice gives that
shift at SS without taking it from hold at FF on another layout, because the
windows of route-9i, route-9k and route-9l moved by up to 6 ps between them.

Route-9q and route-9r
---------------------

Route-9q is the layout of a clean clone of commit 89a9dd5 (the idle gates,
the ``scan_clk`` delay and the input buffers at their pins), built at eight
threads. Lanes 0 and 3 missed setup at SS by 0.4 and 0.2 ps, with hold of
4.5 ps or more on every lane. In every layout from route-9i on, except
route-9k, hold at SS exceeded setup on every lane, so the forwarded clock's
rising edge came a little early. Commit 234296f sets the inverter of each
forwarded clock to the data's LVT cell in the final stage, on the routed
layout. The cell keeps its footprint and pins, so no wire changes, and the
rest of the layout is that of route-9q. That layout is route-9r.

.. list-table:: Slack (ps), ``make pin-timing``
   :header-rows: 1

   * - Lane
     - route-9q SS setup / hold
     - route-9r SS setup / hold
     - route-9r FF setup / hold
   * - 0
     - -0.4 / +6.7
     - +1.2 / +4.1
     - +22.3 / +6.8
   * - 1
     - +2.2 / +4.5
     - +3.9 / +1.8
     - +22.4 / +7.1
   * - 2
     - +1.8 / +4.9
     - +3.5 / +2.1
     - +22.6 / +6.8
   * - 3
     - -0.2 / +5.9
     - +2.2 / +2.9
     - +21.6 / +6.9

Every lane of route-9r meets the 600 ps window at both corners, with the
constraints' derates and uncertainty. The worst pins are ``lane0_data[72]``
(SS setup), ``lane1_data[96]`` (SS hold), ``lane3_data[71]`` (FF setup) and
``lane0_data[104]`` and ``lane2_data[35]`` (FF hold). The margin left is 1.2
to 4.1 ps at SS, less than the 6 ps by which the windows have moved between
layouts, so a later layout can miss again, and the trim is then to be judged
anew.
