Top, seventh whole run
======================

The seventh whole run of the top was started at commit 077bd16, with
``patience = 4``, eight jobs and ``--record``, alone on the machine, on the
layouts rebuilt at c3a7b96 (sources and layout unchanged since). It followed
the partitions' whole runs on the same GDS and RTL, both SIGNOFF PASS: the
coalescer at fc76127 and ``tlb_banks`` at 9f0437a (runs/partition-reruns.rst).

The run did not reach its verdict. The constraint audit began 91 minutes
into the run. After an hour it had written about half of the lines that
the audit at 29e5c41 wrote, and in the next 25 minutes only a few more, as
in the slow second part of that audit. The checks that had ended:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 4 s
   PASS  size         2 of 2 items passed, 65 s
   PASS  structure    7 of 7 items passed, 70 s
   PASS  placement    4 of 4 items passed, 1735 s
   PASS  crossings    5 of 5 items passed, 1962 s
   PASS  grid         7 of 7 items passed, 1975 s
   PASS  lvs          7 of 7 items passed, 2672 s
   OPEN  equiv        5 of 6 items passed, 3389 s
           fail macros: 36 of 2384 macro inputs differ from the synthesised netlist: u_tlb/scan_in[0], ...
   PASS  coverage     3 of 3 items passed, 5367 s
   OPEN  rtl          5 of 6 items passed, 5432 s
           fail macros: 36 of 2384 macro inputs differ from the RTL: u_tlb/scan_in[0], ...
   OPEN  parasitics   0 of 3 items passed, 5436 s
           fail SS: 2284 of 41294 loaded nets have no or partial parasitics (unrouted or open?): q0_fill_fault, ...
   OPEN  electrical   12 of 13 items passed, 5438 s
           fail port_buffers: 2284 ports meet logic with no buffer or pad between: q0_fill_fault, ...
   PASS  slack        36 of 36 items passed, 5440 s
   PASS  corners      11 of 11 items passed, 5442 s
   PASS  power        3 of 3 items passed, 5630 s
   PASS  routing      5 of 5 items passed, 6812 s
   PASS  macros       15 of 15 items passed, 7546 s
   PASS  ir           2 of 2 items passed, 7756 s
   PASS  gatesim      20 of 20 items passed, 7795 s

At 01:16, 177 minutes into the run, bench, mutants, drc and the four audit
checks were still running, and levels, goals and the record had not begun.
The run was stopped there, unfinished, to land this record.

The figures are those of the sixth run (runs/top-signoff-6.rst), to the
reports' precision, as the sources and layout are the same. Worst slack
from the command's timing reports, in ps:

.. list-table::
   :header-rows: 1

   * - corner
     - func setup
     - func hold
     - shift setup
     - shift hold
   * - SS
     - +4.8
     - +17.5
     - +911.0
     - +17.6
   * - FF
     - +125.3
     - +5.4
     - +1948.4
     - +5.7

Static IR drop with the partitions' power is 6.12 mV on VDD (0.87%) and
6.65 mV on VSS (0.95%), at most 1.2%, for 202 mW in all.

The four rows that stand as faults of the command were tried again and gave
the same figures: the 2,284 quadrant port nets that join the coalescer pins
at the die edge have no parasitics and no top-level buffer, and the 36
partition ``scan_in`` pins fed by the top's chain-end flops differ in the
equiv and rtl comparisons. Their rows stay. The audit's checks (sdc, clocks,
constrained, exceptions), levels, goals and the rest have no result from
this run. A whole run of the top with ``patience = 4`` needs more than four
and a half hours from its start, and one has not yet been made to its end.
The audit's four checks passed every item in their own run at 29e5c41
(runs/top-constraint-audit.rst).
