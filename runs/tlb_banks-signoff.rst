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

Not run yet: one complete whole run with the committed testbench. It is the
next step, once the bank state mutants are caught.
