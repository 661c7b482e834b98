Top, ldret_out at the south edge
================================

The top still stops at global route with GRT-0116 on ldret_out nets. We
looked for the cause in the tree-stage database of the LANES = 8 top
(build/cheviot_tlb/cts/cts.odb) by routing it again outside the flow, with
the flow's layers and adjustments, and reading the router's gcell grid,
guides and congestion report. The cause is not found yet, and no flow script
was changed.

What the data rules out
-----------------------

- The pins fit in the strap-free window. The window over tlb_banks runs from
  91.677 to 163.677 um. The 544 pins run from 91.728 to 163.408 um, and the
  nearest M7 straps end at 89.760 um (strap at 89.488) and start at
  164.816 um (strap at 165.088). The straps at 99.2 to 164.0 um stop at
  y = 151.6 um, north of tlb_banks.
- Every pin is on an M7 track (x = 16 + 64k nm) and is 32 x 70 nm, at the
  die edge.
- The tlb_banks LEF obstructs M1 to M6 only. Its 432 signal pins are on M5
  at its north edge.
- M7 has room over tlb_banks. Every 0.57 um gcell column there has 8 or 9
  tracks and carries 4 or 5 ldret_out wires. No vertical edge is over
  capacity, and no horizontal gcell just above tlb_banks is full (the first
  two rows are the busiest, with up to 82 % of M2 and M4 in use).

What the router does
--------------------

The overflow is always a single horizontal step in one of the lowest gcell
rows, where no horizontal layer is free::

    violation type: Horizontal congestion
        srcs: net:ldret_out[245]
        comment: capacity:0 usage:1 congestion:1
        bbox = (123.1200, 0.0000) - (123.6900, 0.5700) on Layer -

The guides show the net going down the wrong column and stepping over at the
bottom. ldret_out[14] has its driver and its pin in the same column at
93.5 um, yet the router moves it 2.3 um west above tlb_banks, runs it down
M7 at 91.2 um and brings it back on M6 in the second row. Other nets leave
their own column for a neighbour in the same way, with enough free M7 on
both sides.

We first took the cause to be drivers standing one gcell column away from
their pin (123 of the 544 nets, against 15 that overflowed). Placing every
driver in three stacked rows right above its pin brought that to 12 nets,
but the overflow stayed, now on other nets. More rerouting rounds did not
help either. The router settles at 45 edges short of tracks after 30 rounds.

.. list-table::
   :header-rows: 1

   * - global route of cts.odb
     - drivers off their pin's column
     - overflowed edges in the report
   * - as the flow runs it
     - 123
     - 19 (15 nets)
   * - drivers stacked over their pins
     - 12
     - 16 (12 nets)
   * - same, 200 rerouting rounds
     - 12
     - 19, tightest gcells 103 % full at (142.5, 3.4) um

Open points
-----------

- The cause is open. Next we would check how the router connects an M7 port
  at the die edge. The steps always sit on M6 in rows 0 to 2, as if the pin
  were reached through M6. A pin made one gcell tall, or ports moved to the
  nearest track of their driver column, would test that.
- ``make route-cheviot_tlb`` was not rerun, because no script changed. The flow
  was not run past global route, so detailed route, the router DRC count and
  timing after routing are missing. The table gives the tree-stage figures
  (setup at SS, hold at FF).
- The three routes above ran with multiple threads and named different nets
  from run to run. The overflow count varied little.
