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
those of the passing run at 9ed394a (runs/tlb_banks-signoff.rst). Survivor 13
was caught there, with the testbench of 5132d35; this run used the testbench
of f6d2db1, whose replacement test runs its eviction plan in odd sets with
the halves of the tree swapped.
Its bench run with mutant 13 ran every test to BENCH PASS, with no time-out,
so the survivor is the testbench's, not the machine's. It writes a 1 into
one way's bit of a constant that bank 1 writes into its valid array, and it
needs a test of its own; until then the item stands in the pending list.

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
