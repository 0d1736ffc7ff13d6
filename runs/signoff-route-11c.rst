Whole sign-off of route-11c and route-11d
=========================================

Route-11c
---------

Route-11c is the layout of commit 20584d1, built by ``make final gds views``
at eight threads (runs/route-11.rst). ``signoff run signoff/fetx.toml
--record`` ran on it at commit 32b830f, alone on the machine, at ``-j 12``.
It took 59.6 minutes, with 15.3 GB resident in its largest process, and
ended in SIGNOFF FAIL on one check:

::

   FAIL  electrical   11 of 13 items passed, 841 s
           fail slew/func/SS: 11 pins over; worst rebuffer18992/A 0.3291 ns (at most 0.32), rebuffer6117/A 0.3291 ns (at most 0.32)
           fail slew/shift/SS: 11 pins over; worst rebuffer18992/A 0.3291 ns (at most 0.32), rebuffer6117/A 0.3291 ns (at most 0.32)
   SIGNOFF FAIL fetx (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, levels, faults, record

The eleven pins are the loads of ``rebuffer6106``, an inverter of the
``scan_en`` buffer tree that the threshold recovery had moved from SLVT to
RVT. Under the functional case analysis ``scan_en`` is constant, and the
router's timer then reads no slew on its tree (0 ps at the inverter's output,
where OpenROAD reads 334 ps), so the recovery's own slew check saw nothing.
Sign-off checks the slew on those nets in both modes. A first mend, a slew
bound 10% under the kit's limit in the recovery stage, changed two cells and
left the eleven pins over, which showed the cause. The recovery now keeps
the cells of the ``scan_en`` and ``test_mode`` trees in their class, as it
keeps the clock trees.

Every other check passed, among them slack (39 of 39), clocks, ir, drc and
mutants. The sign-off timer's figures on route-11c:

.. list-table:: Worst slack, route-11c (ps)
   :header-rows: 1

   * - Check
     - SS
     - TT
     - FF
   * - setup, func
     - +16.0
     - +135.1
     - +197.2
   * - hold, func
     - +27.1
     - +15.6
     - +8.7
   * - output setup at the lane pins, func
     - +1.08 (``lane2_data[13]``)
     - +14.7
     - +21.6
   * - output hold at the lane pins, func
     - +2.07 (``lane3_data[97]``)
     - +4.6
     - +5.8
   * - hold, shift
     - +27.1
     - +20.1
     - +12.3

Static drop was 1.77% on VDD and 1.12% on VSS (estimates, with the macros at
4 mW each).

Route-11d
---------

Route-11d is route-11c with the recovery stage of commit 831dd72, rebuilt
from the recovery stage by ``make final gds views`` at eight threads; the
views were renewed in commit af5b3c0. Its netlist differs from route-11c's in
the threshold class of 21 cells only. ``signoff run signoff/fetx.toml
--record`` ran on it at that commit, alone on the machine, at ``-j 12``, in
62.6 minutes with 17.2 GB resident in its largest process:

::

   PASS  electrical   13 of 13 items passed, 923 s
   PASS  slack        39 of 39 items passed, 934 s
   PASS  ir           2 of 2 items passed, 1716 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS fetx: 29 passed; not applicable: frozen, antenna, levels, faults, record

The worst slew at SS is now 306.8 ps (``rebuffer11368/A``, limit 320 ps).
The slack figures equal those of route-11c in the table above, and the
static drop is again 1.77% on VDD and 1.12% on VSS. runs/signoff.csv comes
from this run. The mutants check passed with survivors 1, 8, 18, 94, 96 and
109, each a stuck value that the bench, held as it stood at release 1.0,
does not observe.
