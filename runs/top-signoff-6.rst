Top, sixth whole run
====================

The sixth whole run of the top was made at commit c3a7b96 on the layout of
06f9d60 (the power grid change), rebuilt by ``make flow`` from that commit,
from the project's folder with ``--record`` and eight jobs, alone on the
machine. It followed the partitions' whole runs on the same GDS and RTL: the
coalescer's SIGNOFF PASS at fc76127 (sources and layout unchanged since) and
``tlb_banks``' SIGNOFF OPEN at c3a7b96 (runs/partition-reruns.rst). It took
165 minutes and ended in SIGNOFF FAIL: 20 checks passed, four constraint
checks stopped at a time-out, and five are open on listed items.

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  crossings    5 of 5 items passed
   OPEN  equiv        5 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  bench        13 of 13 items passed
   PASS  placement    4 of 4 items passed
   OPEN  parasitics   0 of 3 items passed
   OPEN  electrical   12 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  corners      11 of 11 items passed
   PASS  coverage     3 of 3 items passed
   PASS  power        3 of 3 items passed
   PASS  grid         7 of 7 items passed
   OPEN  rtl          5 of 6 items passed
   PASS  gatesim      20 of 20 items passed
   PASS  routing      5 of 5 items passed
   PASS  macros       15 of 15 items passed
   ERROR sdc          0 of 1 items passed
   ERROR exceptions   0 of 1 items passed
   ERROR clocks       0 of 1 items passed
   ERROR constrained  0 of 1 items passed
           error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out)
   PASS  ir           2 of 2 items passed
   PASS  mutants      3 of 3 items passed
   PASS  drc          3 of 3 items passed
           note: the deck ran on 216 of the die's 1080 windows; --seed draws others
           note: 221380 markers lie in 14 rules that stock blocks break too, and are not judged
   OPEN  levels       1 of 2 items passed
           fail tlb_banks: build/signoff/tlb_banks/report.json says OPEN [open: listed at the block's level]
   PASS  goals        3 of 3 items passed
   SIGNOFF FAIL cheviot_tlb (not signed off): 20 passed; failed: clocks, sdc, constrained, exceptions; open: equiv, rtl, parasitics, electrical, levels

Figures
-------

.. list-table::
   :header-rows: 1

   * - item
     - func
     - shift
   * - setup, SS
     - +4.8 ps, ``l2_rsp_valid`` to ``u_pmt.l2_rsp_ready``
     - +910.9 ps
   * - hold, SS
     - +17.5 ps, ``ldret_in[1]`` to the north ``ldret`` stage
     - +17.6 ps
   * - hold, FF
     - +5.4 ps, ``scan_in[28]`` to a PMT flop's scan input
     - +5.7 ps
   * - setup, FF
     - +125.3 ps
     - +1948.4 ps

- Static IR drop with the partitions' power (10.37 mW each coalescer and
  115.3 mW ``tlb_banks``, from their own runs): 0.875% on VDD and 0.950% on
  VSS, at most 1.2%, worst at ``u_tlb``.
- Power 201.9 mW on ``test=workload`` (func, TT).
- Coverage 100% of lines (1,019) and 99.7% of branches (376 of 377).
- Mutants 26 of 30 (86.7%, at least 85) and control 16 of 20 (80%, at
  least 70), with the survivors of the earlier runs (11, 17, 20 and 26;
  control 96, 97, 99 and 100), read in the pending list. Neither proof ended:
  the equivalence proof was killed for memory and the other analysis
  timed out.
- drc: the first run of the check to its end at the top. It passed on the
  216 windows that it drew.
- Goals: hit latency 19 cycles (at most 25), conflict-free acceptance 100%,
  die area 102,041 um2.

The checks that did not pass
----------------------------

- ``sdc``, ``clocks``, ``constrained`` and ``exceptions`` share one audit
  script of the command at each mode and corner. At func and SS, it searches
  the paths of each of the top's 3,683 ports once before the exceptions and
  once after them. The first search took about 70 minutes beside the run's
  drc at eight jobs, so the command stopped it at its 60-minute time-out. The
  configuration now sets ``patience = 3``, which gives each of the command's
  tools three times as long. These checks have no result on this layout yet;
  the early run on the placed DEF, which CI makes, passes sdc, constrained
  and exceptions.
- ``levels``: ``tlb_banks``' run is OPEN on its mutants item, a listed fault
  of the command (runs/partition-reruns.rst).
- ``equiv``, ``rtl``, ``parasitics`` and ``electrical``: the four listed
  faults of the command, tried again with version 1.6d, fail as before (the
  36 partition ``scan_in`` pins rewired by scan stitching; the 2,284 quadrant
  ports that abut coalescer pins, 2,284 of 41,294 loaded nets).
