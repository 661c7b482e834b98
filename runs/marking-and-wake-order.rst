PMT marking in the fill window, and the wake order of the miss queue
====================================================================

Two faults were found in the RTL after the freeze at a9effb9. Both change
laid-out levels (the top and the coalescer), so both levels were laid out
again from synthesis, and the coalescer was signed off again.

Faults and fixes
----------------

An invalidation by VMID marked every covered PMT entry that was not FREE or
RESERVED, an entry in WINDOW among them. A marked entry answers nothing from
its window, so a lookup of the page that had read the set before the fill's
write missed, matched only the marked entry and allocated a new one. Its fill
then wrote the page into a second way of the same set, beside the copy that
the first fill had written, and every hit on the page returned the OR of the
two translations until the walk reached the set. In the case that showed it
(page 0x8e0c597a of VMID 0x2a in bank 2), the L2 TLB returned ppn 0x75620a7
and then 0x5008779, and a hit returned 0x756a7ff. Invalidations by page and
all clear the first copy before a second fill can land, so only the walk
showed it.

The fix (40b7345) marks entries in REQUEST, WAIT and FILL only, and not the
entry whose fill is granted in the marking cycle. Those entries' translations
are written or being written into the set, where the invalidation's own bank
operations clear them later, and their windows keep answering lookups that
read the set before the write. The messages model marks the same entries now,
and its open-window invariant holds for every entry in WINDOW (make model:
30,280,751 states, every property holds; make model-faults: each of the five
broken variants still fails).

The miss queue wrote its age matrix only when entries were allocated, so an
entry that entered WAIT later, from READY after a PARK_NOW or from
READY_RESV after a wake that ended in PARK_WAIT, kept the age of its
allocation. ``pf_wake`` then moved a page whose entry was allocated early
ahead of pages that had entered WAIT before it. The fix (40b7345) writes the
matrix when an entry enters WAIT, and orders entries that enter in one cycle
by bank.

Layouts
-------

The coalescer and the top were synthesized and laid out again. The first
coalescer layout lost the port buffer of ``res_valid[3]`` in placement, which
the command's electrical check found (``fail port_buffers: 1 ports meet
logic with no buffer or pad between: res_valid[3]``). The coalescer now keeps
its port buffers through placement and repair, as the top does (13b120e). The
same commit makes every layout stage of a level depend on its partitions'
LEF and Liberty views, because the top's placement had not been redone when
only the coalescer's Liberty changed.

Flow figures (setup at SS, hold at FF, ps):

.. list-table::
   :header-rows: 1

   * - level
     - synthesized cells, before / after
     - setup, before / after
     - hold, after
   * - coalescer
     - 43,562 / 43,596
     - +22.7 (sign-off, fc76127) / +15.0
     - +8.8
   * - cheviot_tlb
     - 30,665 / 30,746
     - +8.3 / +10.8
     - +9.6
   * - tlb_banks (unchanged)
     - 26,119 / 26,119
     - +8.8 / +8.8
     - +8.1

Flat timing (make flat-timing, 13b120e layouts): setup +1.9 ps at SS
(``l2_req_ready`` into the PMT) and +116.0 ps at FF, hold +24.7 ps at SS and
+8.8 ps at FF, and every coalescer port positive in all four instances
(runs/flat-timing-ports.rst).

Tests
-----

Two runs were added to the top-level bench, which every level shares.
``test=fill_window`` gives each L2 request its own translation and sweeps
the response of a page's first miss, one cycle a trial, from 10 cycles
before the write of a by-VMID invalidation to 12 after, while the four
quadrants offer a pass of the page in every cycle; every returned
translation must be one that the L2 TLB gave for the page, not asked again
before the pass was taken. ``test=wake_order`` fills 31 PMT entries with
held misses, parks page x with PARK_NOW and page y with PARK_WAIT, lets x
wait again behind y, frees one entry and checks that y's L2 request comes
first. On the RTL before the fix both runs fail, and only they:

.. code-block:: text

   ERROR cycle 2878: q1 tag 3 lane 1 hit ppn 3fffff4 fault 0, expected an answer of vpn 800017af vmid 42, ...
         L2 answers: ppn 0912814 fault 0 (version 11, ...) ppn 36efff0 fault 0 (version 12, ...)
   ERROR cycle 195: wake order: pf_wake served page 4000070e, which entered WAIT after page 40000509

The bench also holds an invalidation by VMID to the interface's limit of
776 cycles from the AXI edge that takes the write to the rise of
``axi_bvalid`` (largest seen 229, in test=aclk), and checks the AXI ready
and valid outputs from the first AXI edge of an AXI reset with no grace.
Each of the two checks was seen to fail on a bad input (the limit set to
256, and the reset applied one AXI edge late).

Sign-off
--------

Each partition was run whole, one after the other, with ``--record``:

.. code-block:: text

   coalescer at 13b120e, 82 minutes at six jobs
   PASS  electrical   13 of 13 items passed, 1622 s
   PASS  slack        30 of 30 items passed, 1624 s
   PASS  mutants      3 of 3 items passed, 4954 s
   SIGNOFF PASS coalescer: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

   tlb_banks at 5f61cab (sources and layout unchanged), 96 minutes at six jobs
   PASS  mutants      2 of 2 items passed
           pass all: 86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent)
   SIGNOFF PASS tlb_banks: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - coalescer, fc76127
     - coalescer, 13b120e
     - tlb_banks, 5f61cab
   * - setup, func SS
     - +22.7 ps
     - +21.2 ps
     - +5.2 ps
   * - hold
     - +8.1 ps
     - +8.6 ps
     - +10.7 ps
   * - IR drop VDD / VSS
     - 0.37%
     - 0.65% / 0.58%
     - 0.75% / 0.71%
   * - power (TT, test=workload)
     - 10.37 mW
     - 10.54 mW
     - 115.28 mW
   * - coverage, lines / branches
     - 100% / 99.3%
     - 99.0% / 98.7%
     - 100% / 100%
   * - mutants / control
     - 93.3% / 100%
     - 90.0% / 100%
     - 86.7% / 100%

Coverage does not reach four lines of the coalescer, all in the age matrix
around its same-cycle order, and one old branch of the candidate logic. No
run can reach the same-cycle order: the PMT takes one miss a cycle, so a
quadrant gets at most one PARK_WAIT result in a cycle, and two entries never
enter WAIT together. The coalescer's survivors are 12, 18 and
26 (signoff/pending). The tlb_banks run's proofs of its survivors were
stopped by the kernel for memory, with other runs beside it; the bench run
of the same sources (``--only lock,design,bench,coverage,mutants`` at
1027a39) proved four of them equivalent and caught the rest, 30 of 30, and
29 of 30 (96.7%) by the top-level bench alone.

The top was checked in parts on the layout of 13b120e, since a whole run
of the top, after both partitions' whole runs, does not fit beside them.
Worst slack from the command's timing reports, in ps:

.. list-table::
   :header-rows: 1

   * - corner
     - func setup
     - func hold
     - shift setup
     - shift hold
   * - SS
     - +6.4
     - +25.7
     - +893.8
     - +25.7
   * - FF
     - +121.8
     - +9.5
     - +1969.9
     - +9.5

.. code-block:: text

   --only, at 13b120e, four jobs, with the coalescer's whole run beside it
   PASS  placement    4 of 4 items passed, 277 s
   PASS  grid         7 of 7 items passed, 434 s
   OPEN  parasitics   0 of 3 items passed, 673 s
   OPEN  electrical   12 of 13 items passed, 674 s
   PASS  slack        36 of 36 items passed, 675 s
   PASS  routing      5 of 5 items passed, 1814 s
   PASS  lvs          7 of 7 items passed, 1843 s
   ERROR rtl          4 of 6 items passed, 4059 s
           error registers: 1 of 5624 registers' next states are undecided, with differences elsewhere: g_bank[3].u_arbiter.op_valid

   --only lock,design,bench,coverage,mutants, at 9099fea
   PASS  bench        15 of 15 items passed, 2842 s
   PASS  coverage     3 of 3 items passed, 2872 s
   FAIL  mutants      2 of 3 items passed, 5162 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)

   --only sdc,clocks,constrained,exceptions,rtl, at 5f61cab
   PASS  exceptions   3 of 3 items passed, 11128 s
   PASS  clocks       13 of 13 items passed, 11128 s
   PASS  constrained  19 of 19 items passed, 11129 s
   PASS  sdc          20 of 20 items passed, 11139 s
   OPEN  rtl          4 of 6 items passed, 3918 s

   --only, at d2ba106
   PASS  gatesim      24 of 24 items passed, 2926 s
   PASS  power        3 of 3 items passed, 3361 s
   PASS  ir           2 of 2 items passed, 4308 s

The rtl check left the next state of one register undecided. It rests
undecided points on random cycles only where nothing else differs, and the
36 partition ``scan_in`` pins, an open fault of the command, always differ.
``make equiv`` proves the routed top equal to its RTL with those pins cut,
so the item stands as a fault of the command in signoff/pending, and the
check is open on it in a later run (``OPEN rtl 4 of 6``). The parasitics and
electrical checks give the same 2,284 port nets as before.

The top's mutants fall under the bar. Survivors 25 and 30 are both in the
coalescer's age matrix, in the order of two entries that enter WAIT in the
same cycle, which the PMT's one miss a cycle rules out. The command's proof
of the survivors was stopped by the kernel for memory. The item stands in
signoff/pending with its figure.

The IR drop of the top counts each partition's power from its own whole
run, so it was taken again once both had passed: 6.12 mV on VDD (0.87%)
and 6.64 mV on VSS (0.95%), at most 1.2%, for 203 mW in all. The first part
run, made while the coalescer's whole run was still going, counted no
partition power (0.75% VDD for the top's own 45 mW), and its figure is not
the top's.

The top's drc, levels and goals checks were started at d2ba106 after both
partitions had passed, but had not ended when the work landed, so they have
no result on this layout.
