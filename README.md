# CHEVIOT-TLB

CHEVIOT-TLB is the lane page coalescer and shared L1 TLB of one GPU shader core,
on the ASAP7 kit at 1.41 GHz. Each of the core's four quadrants sends passes of
8 lanes (virtual page numbers of 64 KB pages, one VMID and one tag a pass). A
coalescer partition for each quadrant sorts the pages, merges equal ones and
sends each unique page to one of four TLB banks (four ways of 128 sets, one
`fakeram7_128x64` a way). Hits return to the lanes 19 cycles after the pass is
taken. Misses go to a 32-entry pending-miss table at the top, which asks the
core's L2 TLB and fills the banks. An AXI4-Lite port holds the VMID enables and
starts invalidations. The L1 data cache's 544-bit load-return bus crosses the
block in two flop stages.

The block is hardened as four instances of one coalescer partition, the
`tlb_banks` partition and the top `cheviot_tlb`.

![Routed top level](runs/cheviot_tlb_routed.png)

**The design is not signed off.** The coalescer partition gives SIGNOFF PASS.
`tlb_banks` and the top do not yet: their open items stand in
`signoff/pending` with their figures, and the list below sums them up.

## Targets and results

Flow figures are from the layouts of commit 9c7780a (the frozen outline),
built on this machine, and the sign-off figures from the whole runs named in
each row; run records are in `runs/`. Setup is at SS and hold at FF, with
extracted wires.

| target | limit | coalescer | tlb_banks | top (cheviot_tlb) |
|---|---|---|---|---|
| core clock 1.41 GHz (setup WNS) | >= 0 ps | +22.7 ps (sign-off, 9c7780a) | +8.8 ps (flow); slack check passes (sign-off, f5e93f0) | +0.3 ps (flow); -2.5 ps (sign-off slack check, f5e93f0) |
| hold WNS | >= 0 ps | +8.1 ps (sign-off) | +8.1 ps (flow) | +9.3 ps (flow) |
| flat timing across the levels | >= 0 ps | | | setup +14.5 ps SS, hold +8.5 ps FF (`make flat-timing`) |
| coalescer ports after the one rebudget | no negative slack | worst +21.7 ps (rsp_fault hold, FF), all four instances | | |
| router DRC violations | 0 | 0 | 0 | 0 |
| cells, synthesized | estimate 55,000 / 30,000 / 22,000; ceiling twice that | 43,562 (x4) | 26,119 (16 SRAMs) | 30,826 (2 regfiles) |
| utilization at placement | 60% / 62% | 59.9% | 61.9% | |
| SLVT share, routed netlist | <= 32% | 10.8% | 17.7% | 16.9% |
| outline | 3:2, fixed at RTL freeze | 71.496 x 191.448 um | 101.466 x 154.776 um | 260.82 x 391.23 um, 102,041 um2 |
| channels between partitions | <= 12 um | | | 8.2 um |
| clock skew between levels | within 30 ps | +0.5 to +2.6 ps SS, +7.0 to +8.7 ps FF | +6.3 ps SS, -6.0 ps FF | reference |
| hit latency, conflict-free all hit | <= 25 cycles | | | 19 (bench, test=workload) |
| conflict-free acceptance | 100% | | | 100% (bench, test=workload) |
| coverage, lines and branches | >= 90% | 100% and 99.3% (sign-off) | passes (sign-off) | |
| mutants caught | 85% / 70% control | 93.3% / 100% (sign-off) | 10% / 15% (open) | error (open) |
| scan chains | 8 / 4 / 4, about 2,000 flops or fewer | 8 of 1,374 to 1,375 | 4 of 982 | 4 of 1,370, 36 through the partitions |
| static IR drop | 0.8% / 0.8% / 1.2% | 0.37% (sign-off) | | |
| equivalence, routed netlist to RTL | proved | EQUIVALENT (`make equiv`) | EQUIVALENT | EQUIVALENT |
| sign-off (`signoff run`, whole) | SIGNOFF PASS | PASS (runs/coalescer-signoff-2.rst) | not complete (runs/tlb_banks-signoff.rst) | not signed off: slack, rtl, mutants and the tool: items open (runs/top-signoff-2.rst) |

`LANES` is 8, the value in 8 to 16 that brings the total nearest 270,000 cells
(231,193 synthesized). The specification's sizes table gives the sweep.

## Open items

- `tlb_banks`: the testbench catches too few mutants of the bank state
  (victim choice, pseudo-LRU, per-bank valid clears).
- Top: one setup path misses by 2.5 ps at SS in the sign-off timing; the
  mutants check stops because one testbench run fails on the RTL as Yosys
  reads it; the 2,284 quadrant ports land on coalescer pins at the die edge,
  where no top-level buffer fits and no wire is drawn, so the command finds
  them unbuffered and without parasitics (listed as faults of the command);
  the partition scan_in pins fed by the top's chain-end flops fail its
  register comparison for the same kind of reason; the top's IR analysis
  with partition power is not yet seen in a run.
- `tlb_banks` has no complete whole run with the committed testbench.
- Testbench survivors of the coalescer mutants (12 and 28).

## Documents

- `doc/specification.rst`: the design, pipeline, protocols, floorplan and budgets
- `doc/interface.rst`: ports, registers and the outcome wherever requests meet
- `doc/design_review.rst`: faults found in the plan, their fixes and covering tests
- `runs/`: the table of layout runs and a record of each run that decided something

## Building and testing

The test command, which CI runs on every landing, is

    make -j 4 ci

It runs `signoff lock`, the reference model's own test, the testbench and its
mutants at every level by `signoff run --only lock,design,bench,mutants`, the
layout flow at full size through routing and the GDS merge at every level,
the flow check (`scripts/check_flow.py`), `signoff run --early` on each
level's placed DEF, the floorplan check, and the project's own checks of the
routed layouts: layout targets (`make targets`), scan shift and four-state
reset simulations (`make scan-sim reset-sim`), flat timing (`make
flat-timing`) and the equivalence of each routed netlist with its RTL (`make
equiv`). Each own check also runs on a bad input and must fail there. `make
model` runs the protocol models (outside CI, with the Debian package rumur).
`make signoff` builds every level and runs the whole sign-off and the own
checks.

The sign-off tool is the machine's `signoff` command (version 1.6d). Only its
SIGNOFF PASS signs a level off. The project's own checks cover what it does
not measure, as listed above.

The synthesis, layout, simulation and equivalence tools, their versions and
which step each runs are in `tools/README.rst`. Everything that names them is in
`tools/`. Builds go to `build/`, which a clean checkout does not have.
