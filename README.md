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

![Placed top level](runs/cheviot_tlb_placed.png)

**The design is not signed off.** The partitions route, the top stops at global
route, and no whole run of the sign-off command has been made yet. Every open
item stands in `signoff/pending` with its figure.

## Targets and results

Figures are from the CI run of commit 32a8ffd (22:50, 7.5 minutes) on this machine (bench, flow
and floorplan check), unless the row says otherwise. Setup is at SS, hold at FF,
with extracted wires after routing and estimated wires before it. No figure
here comes from the sign-off command's timing check yet.

| target | limit | coalescer | tlb_banks | top (cheviot_tlb) |
|---|---|---|---|---|
| core clock 1.41 GHz (setup WNS) | >= 0 ps | +9.7 ps routed | -19.1 ps routed | -72.1 ps after clock tree, not routed |
| hold WNS | >= 0 ps | +8.8 ps routed | +11.6 ps routed | -2.1 ps after clock tree |
| router DRC violations | 0 | 0 | 0 | not routed (global route stops, GRT-0116) |
| cells, synthesized | estimate 55,000 / 30,000 / 22,000; ceiling twice that | 43,562 (x4) | 26,049 (16 SRAMs) | 30,826 (2 regfiles) |
| utilization at placement | 60% / 62% | 64% | 64% | |
| SLVT share, synthesized | <= 32% | 6.6% | 3.6% | 10.3% |
| outline height:width | 3:2 | | | 382.9 x 255.3 um (1.50) |
| channels between partitions | <= 12 um | | | 8.2 to 8.7 um |
| hit latency, conflict-free all hit | <= 25 cycles | | | 19 (bench, test=workload) |
| conflict-free acceptance | 100% | | | 100% (bench, test=workload) |
| testbench runs | all pass | 9 of 9 | 9 of 9 | 9 of 9 |
| scan chains | 8 / 4 / 4, about 2,000 flops or fewer | 8 | 4 | 4 |
| static IR drop | 0.8% / 0.8% / 1.2% | not run | not run | not run |
| sign-off (`signoff run`, whole) | SIGNOFF PASS | not run | not run | not run |

`LANES` is 8, the value in 8 to 16 that brings the total nearest 270,000 cells
(231,123 synthesized). The specification's sizes table gives the sweep.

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
layout flow at full size (partitions through routing, the top through its clock
tree until it first routes), the flow check (`scripts/check_flow.py`),
`signoff run --early` on each level's placed DEF, and the floorplan check.
`make model` runs the protocol models (outside CI, with the Debian package
rumur). `make signoff` builds every level and runs the whole sign-off.

The sign-off tool is the machine's `signoff` command (version 1.6d). Only its
SIGNOFF PASS signs a level off. The project's own checks cover what it does not
measure: the floorplan check (`scripts/check_floorplan.py`), the flow check,
and, still to be written, flat timing across the levels, the scan shift simulation and the
four-state reset simulation.

The synthesis, layout, simulation and equivalence tools, their versions and
which step each runs are in `tools/README.rst`. Everything that names them is in
`tools/`. Builds go to `build/`, which a clean checkout does not have.
