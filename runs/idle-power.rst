Idle power ratio
================

The requirement is an idle standard-cell power of at most 18% of full load.
``make idle-power`` measures both runs at the typical corner on the routed
netlist with its extracted parasitics and the clock trees built, with
activity from the bench in the simulator on that netlist. The macros' power
is left out of both sides.

Activity runs
-------------

.. list-table::
   :header-rows: 1

   * - Run
     - Bench test
     - Setting
   * - idle
     - ``+test=idle_standard +seed=1``
     - all four lanes up at OH_PERIOD 1023, AM_PERIOD 163840 and AM_LENGTH 10
       (the reset values), calendars A and B programmed, eight clients with
       regions of 16 blocks, no MAC traffic
   * - full load
     - ``+test=workload +seed=1``
     - 80 slots assigned to eight clients, every client offered more than
       its slot rate, same spacing

Each run is simulated twice from time zero, stopped 3,000 and 20,680 core
cycles after the lanes lock, and the window is the difference of the two
activity files: 17,680 core cycles (13.1 us). That is one overhead period
(1023 rounds of 12.8 ns), so each lane sends exactly one overhead block in
the window. The next alignment-marker gap comes about 283,000 core cycles
after the lock, so none falls in it; leaving it out overstates the lanes'
power by under 0.01%. Earlier measurements (route-8l, route-8v) used the
functional idle test, which shortens the overhead period to 1 round and the
marker spacing to 100, and a 4,000-cycle window.

Runs
----

Route-8w, before the gates: 36.2% (idle 31.21 mW, full load 86.27 mW). The
ungated core tree took 14.2 mW of the idle power. Behind it each lane FIFO
had about 320 inferred gates on its payload words, all shut in idle, and the
core registers had 1,459 flops with no gate. The buffers between the root
mux and the four branch gates were 6 (74 fF), so placing the branch gates at
the root, tried on the CTS stage of route-8w, removed only 0.7 of about
13.6 pF of always-running clock load and was not kept.

Route-9j, commit 202addb with the RTL gates of commit a73dfbb (a payload gate
in each lane FIFO, gates for the core configuration registers and the region
shadow) and a global-route setting that was not kept: 22.5%.

.. list-table:: Standard-cell power, mW, TT
   :header-rows: 1

   * - Run
     - Idle register / logic / clock
     - Idle total
     - Full load total
     - Ratio
   * - route-8w
     - 8.87 / 5.60 / 16.74
     - 31.21
     - 86.27
     - 36.2%
   * - route-9j
     - 6.54 / 5.57 / 4.47
     - 16.58
     - 73.62
     - 22.5%

The ungated core tree fell from 14.2 to 3.36 mW idle, and full load fell by
12.6 mW as well, most of it the same clock tree. Largest idle consumers of route-9j by
unit: the ungated core tree 3.36, the walk 1.28, each lane FIFO 1.20 to 1.25
(mostly the type codes written with every idle block), the placement 1.16,
the writer 0.88 (registers), the select 0.81 and each lane launch 0.69 to
0.81 mW. Reaching 18% needs about 3.3 mW less in idle. The writer's
registers and the lane FIFOs' type codes are the next candidates.

The figures rest on the typical-only SRAM model for the clock pins of the
macros and are estimates. Not measured: the ratio at SS or FF.
