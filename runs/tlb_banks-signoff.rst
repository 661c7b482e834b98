tlb_banks, whole sign-off runs
==============================

Two whole runs were made on the routed tlb_banks at the frozen outline
(layouts of 9c7780a, the same DEF and GDS, byte for byte, in both). Neither
gives a complete verdict.

The first (37 minutes) read a working copy of the testbench
that was being changed at the time, so its bench, coverage, mutants and
gatesim figures do not stand for the committed bench. It ended::

    FAIL  clocks       10 of 11 items passed
            fail pending/*: nothing fails under the pending row tlb_banks:clocks: remove the row
    ERROR gatesim      9 of 10 items passed
            error final/build: the bench does not build: %Error-IMPURE: tb/cheviot_tlb_tb.sv:2226:27 ...
    OPEN  mutants      0 of 2 items passed
            fail all: 10 % (at least 85), 3 of 30 caught (4 others proved equivalent)
            fail control: 15 % (at least 70), 3 of 20 caught
    SIGNOFF FAIL tlb_banks (not signed off): 24 passed; failed: gatesim, clocks; open: mutants

The clocks item failed only on its stale pending row: the SRAM clock pins
now arrive within the bound, and the row is removed. Its drc, sdc,
constrained and exceptions checks passed.

The second (from a clean worktree at f5e93f0, so with the
committed testbench) was killed by the machine's out-of-memory handler after
35 minutes, while other runs shared the machine (a python3 process of 33 GB).
Before that, 22 checks had passed, among them bench (12 of 12), coverage,
equiv, rtl, crossings, lvs, grid, macros, power, parasitics, electrical,
slack (36 of 36), corners and ir. Not reached: drc, gatesim, mutants,
clocks, sdc, constrained, exceptions and record.

The third run, on a rebuilt machine from a clean worktree at 435b8dd with
--record and four jobs, is the first complete one. It took 78 minutes and
ended in SIGNOFF OPEN, with mutants the only open check::

    PASS  slack        36 of 36 items passed
    PASS  coverage     3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  gatesim      18 of 18 items passed
    PASS  drc          3 of 3 items passed
    OPEN  mutants      0 of 2 items passed
            fail all: 10 % (at least 85), 3 of 30 caught (4 others proved equivalent)
    SIGNOFF OPEN tlb_banks (not signed off): 25 passed; open: mutants; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup and hold slack, worst mode and corner
     - +5.2 ps and +10.7 ps
   * - clock skew and port skew
     - 23.0 ps and 15.1 ps
   * - power on the workload (16 SRAMs at 2.5 mW each estimated), static IR drop
     - 115.3 mW, 0.75% (limit 0.8%)
   * - synthesized cells
     - 26,103

That run used the testbench of 435b8dd. The replacement run of commit
2cf3f5d, which fills every set of every bank past its four ways, raises the
mutant figures to 20 of 30 and 16 of 20 control (the command's mutants
check alone at that testbench, on the same RTL). The all-mutants bar of 85%
is still missed, so tlb_banks is not signed off; the survivors stand in the
pending list. The run was made outside the project's own folder, where the
locked limits' reference copy is out of reach, so lock read as not
applicable; ``signoff lock`` passes in the project's folder and in CI.

The fourth run, at 9ed394a from the project's own folder with --record and
six jobs, took 93 minutes beside other work and ended in SIGNOFF PASS, the
first for ``tlb_banks``::

    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
    PASS  gatesim      20 of 20 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS tlb_banks: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

It ran on the same layout as the third run, so its layout figures are those
of the table above, and ``runs/signoff.csv`` was left as it was. The
testbench of 5132d35 adds a second VMID walk and a core reset check to the
replacement run, which raised the mutant figures:

.. list-table::
   :header-rows: 1

   * - run
     - mutants caught
     - control
     - coverage, lines and branches
   * - third, 435b8dd
     - 3 of 30 (10%)
     - not reached
     - 100% and 100%
   * - fourth, 9ed394a
     - 26 of 30 (86.7%, at least 85)
     - 20 of 20 (100%, at least 70)
     - 100% and 100%

The four survivors were read in the mutated netlist. Three (17, 19 and 20)
change the pseudo-LRU tree's core-reset clear (its condition, the constant
set address and a constant data bit), and every tree bit is written by a
fill before a set is first full, so the reset value is never seen at the
ports. Survivor 23 keeps a valid bit of bank 3 from turning on at a fill in one
branch of the update logic as synthesis splits it. By an earlier reading of
that netlist the branch is taken only when a fill and a clear of the set land
on one edge, a case that one directed trial per set and way would need about
2,000 trials to reach (not proved). The
prover did not finish on them in 15 minutes. The run was made in the
project's folder, so lock was checked this time.
