Coalescer signed off again on a rebuilt machine
===============================================

Every level was rebuilt from a clean checkout on a new machine (``make ci``
from an empty build folder), and the coalescer layout came out the same as
before: the flow's routed figures (+9.8 ps setup at SS, +8.5 ps hold at FF)
and every sign-off figure equal those of the second run. The ECO stage, new
at commit 3440d93, left the routed coalescer as it was.

The whole run at commit 68e005c, with --record and four jobs, ended in
SIGNOFF PASS after 91 minutes, about twice the earlier time, because the
testbench mutant runs of the other levels shared the machine::

    PASS  bench        12 of 12 items passed, 3441 s
    PASS  slack        30 of 30 items passed, 3718 s
    PASS  coverage     3 of 3 items passed, 4688 s
    PASS  mutants      3 of 3 items passed, 5480 s
    SIGNOFF PASS coalescer: 25 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults, record

The run was made from a separate checkout outside the project's own folder,
where the locked limits' reference copy is out of reach, so ``lock`` read
as not applicable there. ``signoff lock`` passes in the project's folder and
in CI.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup and hold slack, worst mode and corner
     - +22.7 ps and +8.1 ps
   * - lines and branches covered
     - 100% and 99.3%
   * - mutants caught
     - 93.3% of all, 100% of control (survivors 12 and 28, as before)
   * - power on the workload, static IR drop
     - 10.4 mW, 0.37% (limit 0.8%)
   * - synthesized cells
     - 43,562
