Coalescer signed off
====================

The whole run of the sign-off command on the coalescer, with the layouts of
commit 9c7780a (the flow scripts unchanged since), ended in
SIGNOFF PASS after 46 minutes with four jobs. It was run with --record, and
runs/signoff.csv holds its figures::

    PASS  bench        12 of 12 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        30 of 30 items passed
    PASS  mutants      3 of 3 items passed
    SIGNOFF PASS coalescer: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

The three failures of the first run (scan_en hold in shift, its port buffer
and the slew of its tree) are gone with the flow change of 7025cc3.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup and hold slack, worst mode and corner
     - +22.7 ps and +8.1 ps
   * - clock skew, latency at SS and port skew
     - 22.1 ps, 278.0 ps and 13.1 ps
   * - lines and branches covered
     - 100% and 99.3%
   * - mutants caught
     - 93.3% of all, 100% of control
   * - power on the workload, static IR drop
     - 10.4 mW, 0.37% (limit 0.8%)
   * - cell area, core area, die area
     - 8,418, 13,404 and 13,688 um2
   * - synthesized cells
     - 43,562
