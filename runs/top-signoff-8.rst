Top, eighth whole run
=====================

The eighth whole run of the top was started at commit 8eeaf33, with
``patience = 4`` and ten jobs, on the layouts built at 13b120e (sources and
layout unchanged since), after the partitions' whole runs on the same GDS and
RTL, both SIGNOFF PASS: the coalescer at 13b120e and ``tlb_banks`` at 5f61cab
(runs/marking-and-wake-order.rst); its levels check read both reports as
PASS. A bench run of the coalescer shared the machine from 76 to 188 minutes
into it. It is the first whole run of the top to reach its verdict since
c3a7b96, and its last check ended 14,291 s (just under four hours) after its
start.

Verdict and checks, from its log (notes left out):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 4 s
   PASS  size         2 of 2 items passed, 67 s
   PASS  structure    7 of 7 items passed, 71 s
   PASS  crossings    5 of 5 items passed, 236 s
   OPEN  equiv        5 of 6 items passed, 251 s
   PASS  placement    4 of 4 items passed, 1015 s
   PASS  grid         7 of 7 items passed, 1056 s
   PASS  lvs          7 of 7 items passed, 3178 s
   PASS  bench        15 of 15 items passed, 3533 s
   OPEN  parasitics   0 of 3 items passed, 3611 s
   OPEN  electrical   12 of 13 items passed, 3612 s
   PASS  slack        36 of 36 items passed, 3612 s
   PASS  corners      11 of 11 items passed, 3613 s
   OPEN  rtl          4 of 6 items passed, 4657 s
   PASS  macros       15 of 15 items passed, 5228 s
   PASS  power        3 of 3 items passed, 5634 s
   PASS  gatesim      24 of 24 items passed, 6142 s
   PASS  routing      5 of 5 items passed, 6182 s
   PASS  coverage     3 of 3 items passed, 6208 s
   PASS  ir           2 of 2 items passed, 7187 s
   PASS  drc          3 of 3 items passed, 10166 s
   OPEN  mutants      2 of 3 items passed, 10234 s
   PASS  exceptions   3 of 3 items passed, 14283 s
   PASS  clocks       13 of 13 items passed, 14284 s
   PASS  constrained  19 of 19 items passed, 14284 s
   PASS  sdc          20 of 20 items passed, 14291 s
   PASS  levels       2 of 2 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   FAIL  record       29 of 32 items passed, 0 s
           fail listed: 7 figures are not in runs/signoff.csv (--record writes them): bench_fill_window_offset_first, bench_fill_window_offset_last, bench_vmid_walk_count, excepted_endpoints, exceptions and 2 more
           fail bench_l2_requests: 916, recorded as 893 (within 17.9)
           fail bench_vmid_walk_max_cycles: 136, recorded as 240 (within 4.8)
   SIGNOFF FAIL cheviot_tlb (not signed off): 24 passed; failed: record; open: mutants, equiv, rtl, parasitics, electrical; not applicable: frozen, antenna, rebuilt, faults

Every check but record passes or fails only on rows of the pending list. The
record check failed because the run was started without ``--record``: the
last recorded run of the top (c3a7b96) never finished its constraint audit,
so the audit's four figures were never written, and the bench has gained runs
and changed its measure of the invalidation walk since then. The three items
were put in ``signoff/pending``. A run of the top's bench alone with
``--record`` at 22184ec (bench 15 of 15, 1,700 s) then wrote the 24 bench
figures, among them the new ones and ``bench_l2_requests`` 916 and
``bench_vmid_walk_max_cycles`` 136, so only the audit's four figures stay
unrecorded, under one row (``cheviot_tlb:record:listed``). A whole run with
``--record`` writes them, and the row is then removed.

Figures
-------

Worst slack, in ps, from the slack check:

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
   * - TT
     - +81.7
     - +16.8
     - +1590.4
     - +16.8
   * - FF
     - +121.8
     - +9.5
     - +1969.9
     - +9.5

- Clocks: skew 19.8 ps, port skew 11.4 ps, clock slew 31.1 ps, latency at SS
  424 ps.
- Static IR drop 6.13 mV on VDD (0.88%) and 6.65 mV on VSS (0.95%), at most
  1.2%, both at ``u_tlb``, for 202.7 mW with both
  partitions' power (each coalescer at 10.54 mW and ``tlb_banks`` at 115.3 mW
  from their own runs). The regfiles' power and timing views are typical only,
  so these figures are estimates.
- drc: 0 violations in the 216 windows that the deck ran on (of 1,080).
- Coverage 99.6% of lines and 99.5% of branches; mutants 25 of 30 (83.3%,
  at least 85; none proved equivalent, one set aside), control 18 of 20
  (90%; one proved equivalent, one set aside); survivors 11, 17, 25, 27, 30
  and control 97, 99, the same as in the bench run at 9099fea.
- Levels: 230,787 cells in all levels. Constraint audit: 36,391 timed
  endpoints, 5 exceptions, 4 excepted endpoints.

Rows of the command's faults, tried again
-----------------------------------------

The four rows that stand as faults of the command gave the same figures as
before: the 2,284 quadrant port nets that join the coalescer pins at the die
edge have no parasitics (2,284 of 41,713 loaded nets) and no top-level buffer,
the 36 partition ``scan_in`` pins fed by the top's chain-end flops differ in
the equiv and rtl comparisons, and the rtl proof leaves
``g_bank[3].u_arbiter.op_valid`` undecided with those differences elsewhere.
The rows stay.
