Wake-order sweep of the miss queue
==================================

The sixteen trials of ``test=wake_order`` re-park a page only from even
miss-queue entries, since their pages take the lowest free entries in pairs.
Coalescer mutant 18 (``rtl/coal_miss_queue.sv:223``, ``result_kind[b] ==
PARK_WAIT`` stuck at 0 in the ``enter_wait`` condition of one entry) drops
the return to WAIT of a page parked again from entry 1 on bank 0, and it
survived every run.

The run now also sweeps each quadrant and bank (c4ecd37): with the PMT full,
a page p enters WAIT, then 18 pages of one bank each lose the PMT to a rival
page of another quadrant, park, and go back to WAIT from successive entries;
the last one takes p's entry when p's wake frees it. Every wake must serve the
pages of both quadrants in the order in which they entered WAIT.

Runs, with the testbench of c4ecd37 and the RTL of 13b120e (unchanged since):

- The simulator on the mutated coalescer netlist of the command's mutant
  build, ``test=wake_order`` alone: no mutant, 12 and 26 pass; 18 fails
  (``ERROR cycle 4192: wake sweep: quadrant 0 bank 0, pf_wake served page
  400455a8 before page 40044384, which entered WAIT first``, eight errors).
- ``signoff run signoff/coalescer.toml --only
  lock,design,bench,coverage,mutants``: every bench run passes; coverage
  98.96% of lines and 98.69% of branches (382 of 386, 151 of 153; the
  uncovered lines are the miss queue's order of two entries entering WAIT in
  one cycle, as before); mutants 28 of 30 (93.3%, was 27 of 30), mutant 18
  caught by ``test=wake_order``, survivors 12 and 26 (listed in
  ``signoff/pending``), control 20 of 20.

In that bench run the wake_order simulation took 1.9 s.
