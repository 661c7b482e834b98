# CHEVIOT-TLB

CHEVIOT-TLB is the lane page coalescer and shared L1 TLB of one GPU shader core,
on the ASAP7 kit at 1.41 GHz. Each of the core's four quadrants sends passes of
8 lanes (virtual page numbers of 64 KB pages, one VMID and one tag a pass). A
coalescer partition for each quadrant sorts the pages, merges equal ones and
sends each unique page to one of four TLB banks (four ways of 128 sets, one
`fakeram7_128x64` a way). Without contention, hits return to the lanes 19 cycles
after the pass is taken. Misses go to a 32-entry pending-miss table at the top,
which asks the core's L2 TLB and fills the banks. An AXI4-Lite port holds the
VMID enables and starts invalidations. The L1 data cache's 544-bit load-return
bus crosses the block in two flop stages.

The block is hardened as four instances of one coalescer partition, the
`tlb_banks` partition and the top `cheviot_tlb`.

![Routed top level](runs/cheviot_tlb_routed.png)

**The design is not signed off.** The RTL changed after the freeze at a9effb9
by two fixes at 40b7345: an invalidation no longer marks a PMT entry whose
fill is already written, and the miss queue wakes the page that entered WAIT
first (runs/marking-and-wake-order.rst). The coalescer and the top were
synthesized and laid out again at 13b120e, in the outline of the freeze. On
this machine the coalescer gives SIGNOFF PASS at 13b120e, and `tlb_banks`,
whose sources and layout are unchanged, gives SIGNOFF PASS again at 5f61cab.
The top's whole run at 8eeaf33 on this layout, after both partitions' whole
runs, ended SIGNOFF FAIL on its record check alone (runs/top-signoff-8.rst):
the run was started without `--record`, so runs/signoff.csv lacked seven of
the top's figures and held two older ones. A run of the bench alone with
`--record` has since written the bench's figures, and the constraint audit's
four figures stay unrecorded and listed. Every other check passes (timing
in both modes at every corner, drc, lvs, IR drop, levels, goals and the
constraint audit among them) or is open only on listed rows: rtl, equiv,
parasitics and electrical on faults of the command, where own checks stand
in, and mutants, under the bar (25 of 30) because two of the drawn mutants
sit in logic that no input reaches. The open items stand in `signoff/pending`
with their figures, and the list below sums them up.

## Targets and results

Flow figures are from the layouts of commit 13b120e, built on this machine
(`tlb_banks` unchanged since 68e005c), and the sign-off figures from the
runs named in each row; run records are in
`runs/`. Setup is at SS and hold at FF, with extracted wires. The SRAM and
regfile views are typical-only, so every figure that times or powers them is
an estimate.

| target | limit | coalescer | tlb_banks | top (cheviot_tlb) |
|---|---|---|---|---|
| core clock 1.41 GHz (setup WNS) | >= 0 ps | +21.2 ps (sign-off, 13b120e) | +5.2 ps (sign-off, 5f61cab) | +6.4 ps (sign-off, 8eeaf33; +10.8 ps in the flow) |
| hold WNS | >= 0 ps | +8.6 ps (sign-off, 13b120e) | +10.7 ps (sign-off, 5f61cab) | +9.5 ps (sign-off, 8eeaf33) |
| flat timing across the levels | >= 0 ps | | | setup +1.9 ps SS and +116.0 ps FF, hold +24.7 ps SS and +8.8 ps FF (`make flat-timing`, 13b120e) |
| coalescer ports after the one rebudget | no negative slack | every port positive in all four instances (runs/flat-timing-ports.rst) | | |
| router DRC violations | 0 | 0 | 0 | 0 |
| cells, synthesized | estimate 55,000 / 30,000 / 22,000; ceiling twice that | 43,596 (x4) | 26,119 (16 SRAMs) | 30,746 (2 regfiles) |
| utilization at placement | 60% / 62% | 59.7% | 61.9% | |
| SLVT share, routed netlist | <= 32% | 10.4% | 17.7% | 20.4% |
| outline | 3:2, fixed at RTL freeze | 71.496 x 191.448 um | 101.466 x 154.776 um | 260.82 x 391.23 um, 102,041 um2 |
| channels between partitions | <= 12 um | | | 8.2 um |
| clock skew between levels | within 30 ps | +10.4 to +14.2 ps SS, +8.0 to +11.5 ps FF | +10.9 ps SS, -8.1 ps FF | reference |
| hit latency, conflict-free all hit | <= 25 cycles | | | 19 (bench, test=workload, 1027a39) |
| conflict-free acceptance | 100% | | | 100% (bench, test=workload, 1027a39) |
| coverage, lines and branches | >= 90% | 99.0% and 98.7% (sign-off, 13b120e; the same in the bench run at 1027a39) | 100% and 100% (sign-off, 5f61cab) | 99.6% and 99.5% (sign-off, 8eeaf33) |
| mutants caught | 85% / 70% control | 93.3% / 100% (bench run with the testbench of c4ecd37, runs/wake-sweep.rst); 90.0% / 100% in the sign-off at 13b120e | 100% / 100% (`--only`, 1027a39, four proved equivalent; 96.7% by the top-level bench alone); 86.7% / 100% in the whole run at 5f61cab | 83.3% / 90% (sign-off, 8eeaf33): under 85%, listed in `signoff/pending` |
| scan chains | 8 / 4 / 4, about 2,000 flops or fewer | 8 of 1,374 to 1,375 | 4 of 982 | 4 of 1,370, 36 through the partitions |
| static IR drop | 0.8% / 0.8% / 1.2% | 0.65% VDD, 0.58% VSS (sign-off, 13b120e) | 0.75% VDD, 0.71% VSS (sign-off, 5f61cab) | 0.88% VDD, 0.95% VSS with partition power, 202.7 mW (sign-off, 8eeaf33) |
| equivalence, routed netlist to RTL | proved | EQUIVALENT (`make equiv`, 13b120e) | EQUIVALENT | EQUIVALENT |
| sign-off (`signoff run`, whole) | SIGNOFF PASS | PASS (13b120e, runs/marking-and-wake-order.rst) | PASS (5f61cab, runs/marking-and-wake-order.rst) | FAIL (8eeaf33, runs/top-signoff-8.rst) on record alone (figures not recorded, listed); rtl, equiv, parasitics and electrical open on listed faults of the command, mutants under the bar and listed; every other check passes |

`LANES` is 8, the value in 8 to 16 that brings the total nearest 270,000 cells
(231,249 synthesized). The specification's sizes table gives the sweep.

## Open items

- Top, record: the whole run at 8eeaf33 was started without `--record`, so
  runs/signoff.csv lacks the constraint audit's four figures, which no
  recorded run has reached. The bench's figures were recorded by a run of the
  bench alone at 22184ec. The next whole run of the top, with `--record`
  (about four hours), writes the rest.
- Top, faults of the command: the 2,284 quadrant ports land on coalescer
  pins at the die edge, where no top-level buffer fits and no wire is drawn,
  so the command finds them unbuffered and without parasitics, and the 36
  partition scan_in pins fed by the top's chain-end flops fail its netlist
  comparisons. Because those pins differ, its rtl check cannot rest the one
  register whose proof it leaves undecided on random cycles. Own checks
  stand in (coalescer port buffers, flat timing, `make equiv` and the scan
  shift simulation).
- `tlb_banks` mutants at a release, where only the design's own bench (the
  top-level bench) counts: 29 of 30 (96.7%) in the bench run at 1027a39,
  whose proofs set four survivors aside as equivalent, but 25 of 30 (83.3%,
  against 85%) in the whole run at 5f61cab, where the kernel stopped those
  proofs for memory while other runs shared the machine.
- Top mutants: 25 of 30 (83.3%, against 85%) at 9099fea. Survivors 25 and
  30 change only the order that a coalescer's miss queue gives two entries
  entering WAIT in one cycle, which never happens, since the PMT takes one
  miss a cycle; coverage does not reach those lines either. The command's proof of the survivors was stopped for memory.
- Other mutant survivors are read as invisible at the ports (reset values
  rewritten before use, a memory's consistent address permutation, a swap
  of the two retry pointers, an order of fill responses that the interface
  leaves free); none of the top's and coalescer's is proved equivalent,
  since the prover runs out of time or memory.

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
