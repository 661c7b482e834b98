Top, fifth whole run
====================

The fifth whole run of the top was made at commit b3a7055, on the layout of
3e26c55 (port buffers kept), from the project's folder with --record and eight
jobs, after both partitions had given SIGNOFF PASS on the same GDS and RTL. It
is the first whole run of the top to reach the IR drop, bench, gatesim and
mutants checks since the AXI register change. After 133 minutes, with its
mutants check done, the run's own process was stopped by the machine's
memory limit (the kernel's out-of-memory killer), while a CI trial with three
mutant proofs ran beside it. It therefore printed no verdict. The checks it
had not finished (drc, clocks, sdc, constrained, exceptions, levels and goals)
were started again on the same commit in a run of their own (``--only``),
which had not ended when this record was written, so their results are not
known. Record was not run, and ``runs/signoff.csv`` holds no figures of this
run.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   OPEN  equiv        5 of 6 items passed
   PASS  crossings    5 of 5 items passed
   OPEN  parasitics   0 of 3 items passed
   OPEN  electrical   12 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  corners      11 of 11 items passed
   PASS  bench        13 of 13 items passed
   PASS  coverage     3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  routing      5 of 5 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  grid         7 of 7 items passed
   PASS  power        3 of 3 items passed
   PASS  placement    4 of 4 items passed
   OPEN  rtl          5 of 6 items passed
   PASS  macros       15 of 15 items passed
   PASS  gatesim      20 of 20 items passed
   FAIL  ir           0 of 2 items passed
   PASS  mutants      3 of 3 items passed

Timing passes in both modes and at both corners (36 of 36 slack items, 11 of
11 corners), and the testbench, gatesim, coverage and mutants checks pass on
the top. The port buffer item now counts exactly the 2,284 quadrant ports
that abut the coalescer pins, so the two AXI read address ports of the fourth
run are mended. The three items listed as faults of the command were tried
again and fail as before (equiv and rtl on the 36 partition ``scan_in`` pins,
parasitics on the 2,284 abutted port nets, port buffers on the same ports).

The mutants check caught 26 of 30 (86.7%, at least 85) and 16 of 20 control
mutants (80%, at least 70), with the same survivors as the command's bench run
at 9ed394a (11, 17, 20 and 26, and control 96, 97, 99 and 100), each read in
the pending list. That bench run gives coverage of 100% of lines and 99.7% of
branches; this run passed its coverage items but ended before it wrote its
figures.

IR drop
-------

This is the first run in which the top's IR analysis counts the partitions.
Each copy is taken at the power of its own sign-off run: 115.3 mW for
``u_tlb`` and 10.4 mW for each coalescer, with 9.2 mW for each regfile and the
top's own cells from the top's workload. The drop is far over the top's share
of 1.2%:

.. code-block:: text

   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 25.011 % (at most 1.2), 175 mV at u_tlb (130.413, 78.104)
           fail drop/VSS: 25.242 % (at most 1.2), 177 mV at u_tlb (130.413, 77.72)

The solver's node voltages show where it comes from:

.. list-table::
   :header-rows: 1

   * - supply node
     - VDD (V)
   * - ``u_tlb``
     - 0.525
   * - ``u_pmt.u_waiters_a.u_macro``, ``u_pmt.u_waiters_b.u_macro``
     - 0.612, 0.610
   * - ``u_coal0`` to ``u_coal3``
     - 0.698 to 0.699

Every node with a large drop sits in the centre column. The power grid keeps
its M7 straps out of the middle 72 um of that column from the south edge to
the north edge, where the ``ldret`` bus takes every other M7 track. ``tlb_banks``
is 101 um wide, so only the straps in the 15 um either side of the window
reach its M6 supply pins, and the regfiles of the north region have none over
them. The coalescers lie under full M7 straps and lose under 1 mV.

The fix is in the grid and the bus together: M7 straps inside the window at a
coarse pitch, with the ``ldret`` pins and tracks spread round them, or a
narrower window with one bus wire a track. It has not been made yet, and the
item stands in the pending list with these figures.
