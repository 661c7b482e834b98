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

**The design is not signed off.** On this machine both partitions give
SIGNOFF PASS: the coalescer at fc76127 and `tlb_banks` at 9f0437a
(runs/partition-reruns.rst), where the partition's own bench, beside the
top-level bench, brings its mutants to 26 of 30 caught (86.7%). The top's
first whole run since the power grid change (c3a7b96, runs/top-signoff-6.rst)
passes timing in both modes at every corner, IR drop with the partitions'
power (0.88% VDD, 0.95% VSS against 1.2%), drc, gatesim, bench, coverage and
mutants. It failed because the command's constraint audit of the routed top
outlasted its one-hour time-out, and was open on the `tlb_banks` run of that
time. With three hours (`patience = 3`), the four constraint checks (sdc,
clocks, constrained, exceptions) then passed every item on the same layout
in a run of their own at 29e5c41 (runs/top-constraint-audit.rst). A whole
run with `patience = 4` at 077bd16, after both partitions passed, was
stopped unfinished after three hours with bench, mutants, drc and the
audit still running; every check it ended passed or is open on a listed
item (runs/top-signoff-7.rst). The top is open on four listed faults of
the command, where own checks stand in. The open
items stand in `signoff/pending` with their figures, and the list below sums
them up.

The RTL is frozen at commit a9effb9 (the specification, Outline at RTL
freeze).

## Targets and results

Flow figures are from the layouts of commit 06f9d60 (the partitions unchanged
since 68e005c), rebuilt on this machine at c3a7b96, and the
sign-off figures from the runs named in each row; run records are in
`runs/`. Setup is at SS and hold at FF, with extracted wires. The SRAM and
regfile views are typical-only, so every figure that times or powers them is
an estimate.

| target | limit | coalescer | tlb_banks | top (cheviot_tlb) |
|---|---|---|---|---|
| core clock 1.41 GHz (setup WNS) | >= 0 ps | +22.7 ps (sign-off, fc76127) | +5.2 ps (sign-off, fc76127) | +4.8 ps (sign-off, c3a7b96; +8.3 ps in the flow) |
| hold WNS | >= 0 ps | +8.1 ps (sign-off) | +10.7 ps (sign-off) | +5.4 ps (sign-off, c3a7b96) |
| flat timing across the levels | >= 0 ps | | | setup +13.3 ps SS, hold +8.7 ps SS and +8.5 ps FF (`make flat-timing`, 06f9d60) |
| coalescer ports after the one rebudget | no negative slack | every port positive in all four instances (runs/flat-timing-ports.rst) | | |
| router DRC violations | 0 | 0 | 0 | 0 |
| cells, synthesized | estimate 55,000 / 30,000 / 22,000; ceiling twice that | 43,562 (x4) | 26,119 (16 SRAMs) | 30,665 (2 regfiles) |
| utilization at placement | 60% / 62% | 59.9% | 61.9% | |
| SLVT share, routed netlist | <= 32% | 10.8% | 17.7% | 18.4% |
| outline | 3:2, fixed at RTL freeze | 71.496 x 191.448 um | 101.466 x 154.776 um | 260.82 x 391.23 um, 102,041 um2 |
| channels between partitions | <= 12 um | | | 8.2 um |
| clock skew between levels | within 30 ps | +6.2 to +11.1 ps SS, +10.8 to +12.6 ps FF | +9.4 ps SS, -4.5 ps FF | reference |
| hit latency, conflict-free all hit | <= 25 cycles | | | 19 (bench, test=workload) |
| conflict-free acceptance | 100% | | | 100% (bench, test=workload) |
| coverage, lines and branches | >= 90% | 100% and 99.3% (sign-off) | 100% and 100% (sign-off) | 100% and 99.7% (sign-off, c3a7b96) |
| mutants caught | 85% / 70% control | 93.3% / 100% (sign-off, fc76127) | 86.7% / 100% (sign-off, 9f0437a, with the partition's bench; 83.3% by the top-level bench alone) | 86.7% / 80% (sign-off, c3a7b96) |
| scan chains | 8 / 4 / 4, about 2,000 flops or fewer | 8 of 1,374 to 1,375 | 4 of 982 | 4 of 1,370, 36 through the partitions |
| static IR drop | 0.8% / 0.8% / 1.2% | 0.37% (sign-off) | 0.75% (sign-off) | 0.88% VDD, 0.95% VSS with partition power (sign-off, c3a7b96) |
| equivalence, routed netlist to RTL | proved | EQUIVALENT (`make equiv`) | EQUIVALENT | EQUIVALENT |
| sign-off (`signoff run`, whole) | SIGNOFF PASS | PASS (fc76127, runs/partition-reruns.rst) | PASS (9f0437a, runs/partition-reruns.rst) | FAIL (c3a7b96, runs/top-signoff-6.rst): constraint audit timed out; open on `tlb_banks` and four faults of the command; drc, timing, IR, gatesim and mutants pass. The four constraint checks pass with `patience = 3` (`--only`, 29e5c41, runs/top-constraint-audit.rst). Whole run at 077bd16 stopped unfinished (runs/top-signoff-7.rst) |

`LANES` is 8, the value in 8 to 16 that brings the total nearest 270,000 cells
(231,032 synthesized). The specification's sizes table gives the sweep.

## Open items

- `tlb_banks` mutants at a release: the command counts only the design's
  own bench there, which is the top-level bench, and that catches 25 of 30
  (83.3%, against 85%). Of the survivors, 13 is a masked write bit that
  drives nothing in the command's mutated netlist, and 17, 19 and 20 leave
  tree bits out of the core reset, which every set rewrites before it is
  first full. None is proved, since the command's two analyses did not end
  within their time-outs.
- Top: no whole run yet to its end with the longer time-out
  (`patience = 4`). The constraint audit alone took about three hours on
  the routed top, where it passed every item, and it begins about 90
  minutes into a whole run, so a whole run takes more than four and a half
  hours. The run at 077bd16 was stopped after three hours; every check that
  it ended passed or is open on a listed item.
- Top, faults of the command: the 2,284 quadrant ports land on coalescer
  pins at the die edge, where no top-level buffer fits and no wire is drawn,
  so the command finds them unbuffered and without parasitics, and the 36
  partition scan_in pins fed by the top's chain-end flops fail its netlist
  comparisons. Own checks stand in (coalescer port buffers, flat timing,
  `make equiv` and the scan shift simulation).
- Mutant survivors of the coalescer and the top pass their bars. Those left are read as
  invisible at the ports (reset values rewritten before use, a memory's
  consistent address permutation, a swap of the two retry pointers), or need
  a same-edge case that no run yet reaches; none is proved equivalent, since
  the prover runs out of time or memory.

## Documents

- `doc/specification.rst`: the design, pipeline, protocols, floorplan and budgets
- `doc/interface.rst`: ports, registers and the outcome wherever requests meet
- `doc/design_review.rst`: faults found in the plan, their fixes and covering tests
- `runs/`: the table of layout runs and a record of each run that decided something

## Building and testing

The test command, which CI runs on every landing, is

    make -j 4 ci

It runs `signoff lock`, the reference model's own test, the testbench, its
coverage and its mutants at every level by `signoff run --only
lock,design,bench,coverage,mutants`, the layout flow at full size through
routing, the ECO stage on the routed database and the GDS merge at every level,
the flow check (`scripts/check_flow.py`), `signoff run --early` on each
level's placed DEF, the floorplan check, and the project's own checks of the
routed layouts: layout targets (`make targets`), scan shift and four-state
reset simulations (`make scan-sim reset-sim`), flat timing (`make
flat-timing`) and the equivalence of each routed netlist with its RTL (`make
equiv`). Each own check also runs on a bad input and must fail there. `make
model` runs the protocol models (outside CI, with the Debian package rumur).
`make signoff` builds every level and runs the whole sign-off and the own
checks. `make bench-cases` shows the testbench failing on the hand
mutations of the TLB array (`tests/cases/bench_*.patch`). `make unit-bench`
runs the bench of the `tlb_banks` partition alone (`tb/tlb_banks_tb.sv`,
written from the interface document's section on the partition's ports),
which the sign-off command also runs for that level's coverage and mutants.
`make unit-cases` shows it failing on the same hand mutations but one, and on
a rule broken in a single set and way (`tests/cases/unit_*.patch`). The one
that it misses, a hit's tree update also written into the neighbouring set of
one bank (`bench_hit_touch_pair`), is caught by the top-level bench.

The sign-off tool is the machine's `signoff` command (version 1.6d). Only its
SIGNOFF PASS signs a level off. The project's own checks cover what it does
not measure, as listed above.

The synthesis, layout, simulation and equivalence tools, their versions and
which step each runs are in `tools/README.rst`. Everything that names them is in
`tools/`. Builds go to `build/`, which a clean checkout does not have.
