Partition whole runs on a new machine
=====================================

The machine was replaced, so every level was rebuilt from commit fc76127 with
``make flow`` and each partition was run whole again, one after the other,
with ``--record``. The rebuilt partition layouts gave the same flow figures
as before (coalescer setup +22.7 ps, ``tlb_banks`` +5.2 ps), and the records
wrote the same figures to ``runs/signoff.csv``.

Coalescer
---------

SIGNOFF PASS in 112 minutes at six jobs: 26 checks passed; setup +22.7 ps,
hold +8.1 ps, power 10.37 mW, and every other figure as in
runs/coalescer-signoff-3.rst.

tlb_banks
---------

SIGNOFF FAIL in about 100 minutes at six jobs, on mutants alone; the other 26
checks passed (setup +5.2 ps, hold +10.7 ps, power 115.32 mW, IR drop
passed, drc passed on its sampled windows).

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 6042 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
           note: survivors were not tried for equivalence: yosys exited with -9
           note: survivor 13 (all): bit 0 of a constant inverted in 'memwr_v2', in the logic of g_bank[1].u_state.valid (Yosys's $memwr_v2, pin DATA, bit 0 of 4)

The survivors are 13, 17, 19, 20 and 23. Survivors 17, 19, 20 and 23 are
those of the passing run at 9ed394a (runs/tlb_banks-signoff.rst), which
caught 26 of 30. That run's list of mutants was not kept, so whether its
mutant 13 was this same change is not known. Its bench run with mutant 13 ran
every test to BENCH PASS, with no time-out. A later reading of the command's
mutated netlist (below, run at c3a7b96) shows that no test can catch it.

The equivalence proofs of the survivors were stopped by the kernel's
out-of-memory killer (two Yosys processes of 15.6 GB and 12.8 GB), while the
top's power, drc and layout checks ran beside this run in runs of their own.
The proofs decide only whether a survivor is equivalent, and none had been
proved in earlier runs either, so the verdict stands; but the partition's
whole run was not alone on the machine, as the flow's rule for whole runs
asks.

The bench run that CI makes (``--only lock,design,bench,coverage,mutants``)
was repeated on the same commit: it fails the same way, with the same five
survivors (25 of 30, 83.3%). The item stands in the pending list with these
figures.

tlb_banks again, at c3a7b96
---------------------------

The partition was run whole again at c3a7b96 (its sources and layout
unchanged since fc76127), alone on the machine, at six jobs and with
``--record``: SIGNOFF OPEN in 113 minutes, 26 checks passed, and mutants
open on its pending row, with the same figures as at fc76127 (setup +5.2 ps,
hold +10.7 ps, power 115.32 mW, coverage passed) and the same five
survivors.

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 6800 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
           note: survivors were not tried for equivalence: yosys had not finished after 15 minutes (patience = 3 triples every time-out)
           note: survivors were not tried for differences that no output uses: yosys exited with -9: 7. Executing OPT_EXPR pass (perform const folding).
   SIGNOFF OPEN tlb_banks (not signed off): 26 passed; open: mutants

Survivor 13 was read in the command's mutated netlist (``mutants/mutated.v``
of this run). The synthesized valid array of each bank is written bit by bit:
each write port has a constant set address, a constant data word and a mask
of one way's bit. Mutant 13 inverts data bit 0 of one of bank 1's ports, and
its inverted net (``1 ^ on[13]``) has no load in the netlist, since that
port's mask selects another bit. The mutant therefore changes nothing that
the simulator runs, and no test can catch it.

The command replaces such a mutant only when its proof shows it, and neither
of its two analyses ended: the equivalence proof stopped at its 15-minute
time-out, and the analysis of differences that no output uses was stopped
by the kernel's out-of-memory killer. At that moment three of its prover processes
held 12.3, 14.8 and 15.1 GB of the machine's 47 GB, with only this run on
the machine. The item stays in the pending list as a fault of the command on
a design of this size; the configuration's ``patience`` setting and a run at
fewer jobs are the next things to try.

tlb_banks with its own bench, at 5750dba
----------------------------------------

Survivor 23 of the runs above holds one bank's fill priority over a clear
at one set and way: in the command's mutated netlist, the fill of way 3 of
set 42 in bank 3 no longer wins over an invalidation that clears that way on
the same edge. The top-level bench reaches that meeting only in sets 15 to
23 of each bank (its same-edge trials), so no run saw it. The partition now
has a bench of its own (``tb/tlb_banks_tb.sv``), written from the interface
document's section on its ports, which meets every way of every set of the
four banks with an invalidation by page and by VMID on the edge of a fill
(4,097 meetings in the directed run, 17,315 cycles, 0.54 s). The
configuration lists it as an extra bench, so that it counts for the level's
coverage and mutants.

The same change, written into a copy of the RTL for bank 3, set 42 and way
3 alone, was run with the directed run and ended in BENCH FAIL:

.. code-block:: text

   ERROR: tb/tlb_banks_tb.sv:353: cycle 7335 bank 3 set 42 way 3: lookup of cycle 7333 wants valid 1 hit 1 fault 1 ppn 3a71ab8, sees valid 1 hit 0 fault 0 ppn 0000000
   BENCH FAIL

The whole run at 5750dba wrote its mutated netlist (``mutants/mutated.v``)
and passed every check it had reached (placement, equiv, lvs, routing,
grid, coverage, rtl, power, parasitics, electrical, slack, corners), but its
mutant runs had not started when this record was written. Its partition
bench, built by hand from the command's own build line with that mutated
netlist and run with ``+signoff_mutant=N``, gave:

.. code-block:: text

   mutant 150 (none)  directed: BENCH PASS   random: BENCH PASS
   mutant 23          directed: cycle 7335 bank 3 set 42 way 3: lookup of cycle 7333 wants ... hit 1 ..., sees ... hit 0
   mutant 13, 17, 19, 20  directed and random: BENCH PASS

So the command's draw, unchanged since the RTL is, should count 26 of 30
(86.7%) at this commit; the command's own count comes from the bench run
that CI makes.

``make unit-cases`` runs the bench on the hand mutations of the TLB array.
It fails on four of the five, and on a copy where the rule is broken in set
77, way 1 alone (``tests/cases/unit_fill_over_clear_one_way.patch``). It
passes ``bench_hit_touch_pair`` (a hit's tree update written also into the
neighbouring set of bank 1), which the top-level bench fails (``make
bench-case-bench_hit_touch_pair``, run at 5750dba).

Survivors 17, 19 and 20 leave a tree bit out of the core reset or reset it
to 1: 17 in every set of bank 0, 19 the root of set 52 in bank 3, 20 the
right child of set 88 in bank 2. Each tree bit is written by a fill before
its set is first full (a fill to way 2 or 3 writes the right child, to way 0
or 1 the left, and every fill the root), so these are equivalent by reading,
not proved. Survivor 13 is the masked write bit read above.

tlb_banks whole, at 9f0437a
---------------------------

The partition was run whole at 9f0437a (sources and layout unchanged since
fc76127), alone on the machine, at six jobs and with ``--record``. It gave
SIGNOFF PASS in 116 minutes, with 27 checks passed and seven not applicable.
The partition's bench counted for the mutants, as the emulation above
predicted.

.. code-block:: text

   PASS  bench        13 of 13 items passed, 5159 s
   PASS  coverage     3 of 3 items passed, 5383 s
   PASS  slack        36 of 36 items passed, 5503 s
   PASS  power        3 of 3 items passed, 5669 s
   PASS  drc          3 of 3 items passed, 6588 s
   PASS  mutants      2 of 2 items passed, 6923 s
           pass all: 86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent)
           pass control: 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
           note: all: 83.3% by the design's own bench alone, which is what binds at a release
   SIGNOFF PASS tlb_banks: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - c3a7b96 (OPEN)
     - 9f0437a (PASS)
   * - setup, func SS
     - +5.2 ps
     - +5.2 ps, ``op_vpn[61]`` to a way's ``ce_in``
   * - hold, func
     - +10.7 ps (FF)
     - +31.0 ps at SS, +10.7 ps at FF
   * - IR drop VDD / VSS
     - passed
     - 0.75% / 0.71% (at most 0.8%)
   * - power (TT, ``test=workload``)
     - 115.32 mW
     - 115.32 mW
   * - mutants / control
     - 83.3% / 100%
     - 86.7% / 100%

The survivors are 13, 17, 19 and 20, read above as changes that no port
can see. Neither of the command's proofs ended within its 15-minute
time-out, so none is proved. The command notes that at a release only the
design's own bench counts, which is the top-level bench here, and it
catches 25 of 30 (83.3%). A release run of this level would therefore fail
its mutants unless the survivors are proved or the top-level bench reaches
survivor 23's set and way.
