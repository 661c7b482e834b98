Top power grid for the partitions' current
==========================================

The top's fifth whole run (commit b3a7055) failed its static IR drop at 25.0%
on VDD and 25.2% on VSS, against 1.2%, once each partition was counted at the
power of its own sign-off run. This record covers the grid changes of commits
e7dead9, b6c4d00, 24f037e and 06f9d60 that answer it.

How the analysis loads a partition
----------------------------------

The sign-off command's drop analysis was run on the top alone (``--only
power,ir``, with each partition's power given as the figure of its own
whole run: 115.3 mW for ``tlb_banks``, 10.4 mW for each coalescer). Its
current file shows where a partition's current enters the top's grid: at one
node in the middle of each of the partition's supply pins. For ``tlb_banks``
that is x = 130.413 um on each of its 29 VDD and 29 VSS M6 pins, so its whole
current is drawn along its vertical centre line:

.. code-block:: text

   M6,121.8880,78.1040,M6,130.4130,78.1040,1.508e-03
   M6,130.4130,78.1040,M6,132.6880,78.1040,3.183e-03

The regfiles take theirs at the middle of each of their eleven M4 pins.

Steps
-----

.. list-table::
   :header-rows: 1

   * - grid
     - worst VDD drop
     - worst VSS drop
     - where
     - source
   * - M7 straps kept out of a 72 um bus window (b3a7055)
     - 25.0%
     - 25.2%
     - ``u_tlb``
     - whole run 5
   * - M7 straps every 10.8 um over the whole die from the die origin, M8
       every 21.6 um, ldret pins between the straps
     - 3.79%
     - 3.05%
     - regfiles (VDD, 26.5 mV), ``u_tlb`` (VSS, 21.4 mV)
     - command, ``--only power,ir`` (202.3 mW in all)
   * - M7 pairs either side of the ``tlb_banks`` centre line, M8 every
       5.4 um on its pin rows, wide M5 and own M6 over the regfiles (e7dead9)
     - 2.15%
     - under 1.2% (passed)
     - VDD: the top edge row, 15.1 mV at ``clkbuf_0_clk`` (123.12, 391.23)
     - command, ``--only power,ir`` (202.4 mW in all)
   * - and the edge pins placed clear of the straps, M8 0.8 um wide and 0.5 um
       apart (b6c4d00)
     - 1.30%
     - under 1.2% (passed)
     - VDD: the row of the 544 ``ldret_out`` port buffers above ``tlb_banks``,
       9.1 mV at ``output2098`` (133.43, 164.97)
     - command, ``--only power,ir``
   * - and the port buffers over four row pairs, M8 1.6 um wide and 1.0 um
       apart (06f9d60)
     - 0.87%
     - 0.95%
     - ``u_tlb`` on both supplies (6.1 and 6.7 mV)
     - command, ``--only power,ir``

The grid was designed with the router's own drop analysis of the power grid
stage's database, with only the macros' power (the partitions' figures above
and 9.2 mW a regfile, the command's figure) and the kit's layer resistances
as the command states them in its script. On the 3.8% grid this estimate
gave 3.76% on VDD against the command's 3.79%. It is a design aid, run by
hand outside the flow and not committed; no figure of it stands as a result.

.. list-table::
   :header-rows: 1

   * - grid (estimate, macros' power only)
     - VDD
     - VSS
   * - M7 10.8 um from the die origin, M8 21.6 um
     - 3.76%
     - 3.05%
   * - M8 every 10.8 um
     - 2.63%
     - 2.17%
   * - and M7 pairs either side of the ``tlb_banks`` centre line
     - 2.27%
     - 2.06%
   * - and wide M5 and own M6 straps over the regfiles
     - 1.20%
     - 1.60%
   * - and M8 every 5.4 um, pairs around the ``tlb_banks`` pin rows
     - 0.99%
     - 1.06%
   * - and M7 pairs 0.288 um apart
     - 0.87%
     - 0.95%
   * - and M8 0.8 um wide and 0.5 um apart (breaks M8.S.8)
     - 0.78%
     - 0.92%

The top edge row
----------------

With the partitions' share mended, the worst VDD node moved to the row along
the north edge. Its rail sagged along the centre column from x = 80 to
180 um, lowest at x = 123 um, as a rail fed only at its two ends does. The
north ports stand on every other M5 track of the middle 92 um of the north
edge, so the power grid stage, keeping its M5 straps clear of those pins,
ended every M5 strap of that span 0.5 um below the edge, and the edge row's
VDD rail had no via to the grid there. The ldret pins did the same to the M7
straps at both edges. The pins of both edges are now cleared while the grid
is built and placed again after it, on the tracks clear of the straps, so
the straps reach the edge rows.

What was changed
----------------

- M7 straps, 0.544 um wide in VSS and VDD pairs 0.288 um apart, every
  10.8 um over the whole die, offset so that one pair stands 0.14 um either
  side of the ``tlb_banks`` centre line. The regfiles fall under the
  neighbouring pairs.
- M8 straps, the top's supply pins, 1.6 um wide in pairs 1.0 um apart, every
  5.4 um, offset so that each pair lies on either side of one VSS and VDD
  pin row of ``tlb_banks``. A trial at 0.8 um and 0.5 um apart (0.78% and
  0.92% in the estimate) broke the deck's M8.S.8 (1 um between M8 edges
  longer than 1 um; 128 markers in the 71 windows of an unfinished drc
  check of b6c4d00), which the LEF's spacing table does not hold.
- The 544 ``ldret_out`` port buffers go to four row pairs in turn above
  ``tlb_banks``: in one row they made that row's rails the worst spot.
- Over each regfile, M5 straps 0.312 um wide every 1.08 um and M6 straps every
  1.536 um, joined to M7.
- The ldret pins are placed by the power grid stage on every other M7 track
  of those 0.12 um clear of a strap, within the middle 90 um of the centre
  column, so that each bus wire runs straight between the straps. The other
  north ports keep their 92 um span, on the M5 tracks clear of the M5
  straps; with the span tied to the 90 um window, the L2 link paths into the
  PMT missed by 2.2 ps after the ECO.
- The partitions' grids, and so their layouts, are unchanged.

Layout, commit 06f9d60
--------------------------

.. list-table::
   :header-rows: 1

   * - stage
     - setup SS (ps)
     - hold SS / FF (ps)
     - overflow
     - DRC
     - area (um2)
   * - global route, repaired
     - -2.3
     - +29.1 / +10.3
     - 0 edges
     -
     -
   * - eco
     - +8.3
     - +21.9 / +10.3
     - 0 edges
     - 0
     - 75,939

Flat timing (``make flat-timing``): setup +13.3 ps at SS and +115.0 ps at
FF (``l2_req_ready`` into the PMT), hold +8.7 ps at SS and +8.5 ps at FF;
every coalescer port positive in all four instances (runs/flat-timing-ports.rst).
SLVT share 18.4%. The scan shift (40 chains) and four-state reset
simulations pass, the routed netlist is EQUIVALENT to the RTL, the floorplan
and flow checks pass, and ``signoff run --early`` on the placed DEF passes.
The partitions' layouts are byte for byte those of their sign-off runs on
this machine.

Sign-off checks of the layout of 06f9d60
----------------------------------------

No whole run of the top was made: the top's levels check needs both
partitions to pass on this machine, and ``tlb_banks`` fails its mutants
(runs/partition-reruns.rst). The command's checks were run on the top in
runs of their own instead, from a working copy of this commit.

Power and IR drop, with each partition's power given as the figure of its
own whole run (a scratch configuration with ``macro_mw`` for ``coalescer``,
10.4 mW, and ``tlb_banks``, 115.3 mW; the regfiles at the limits' figure):

.. code-block:: text

   PASS  power        3 of 3 items passed, 2123 s
   PASS  ir           2 of 2 items passed, 2903 s
   figures: power_mw=202.04

The analysis logs give 0.87% on VDD and 0.95% on VSS, both worst at
``u_tlb``.

The layout checks (``--only`` lock, design, size, structure, equiv,
crossings, parasitics, electrical, slack, corners, lvs, routing, grid,
placement, macros, clocks, sdc, constrained, exceptions, rtl), as far as
they had come when this record was written:

.. code-block:: text

   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  crossings    5 of 5 items passed
   OPEN  equiv        5 of 6 items passed
   PASS  placement    4 of 4 items passed
   PASS  grid         7 of 7 items passed
   OPEN  parasitics   0 of 3 items passed
   OPEN  electrical   12 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  corners      11 of 11 items passed
   PASS  routing      5 of 5 items passed
   OPEN  rtl          5 of 6 items passed
   PASS  macros       15 of 15 items passed
   PASS  lvs          7 of 7 items passed

The four open items are the listed faults of the command (the 2,284 abutted
quadrant ports and the 36 partition scan_in pins). ``signoff run --early``
on the placed DEF passed sdc. Not run on this layout: clocks, sdc,
constrained and exceptions of the layout run (not finished when this record
was written), gatesim, drc (216 windows; an earlier trial ran 71 of them in
about 40 minutes at six jobs), bench, coverage and mutants (the RTL and
testbench are those of the top's whole run at b3a7055, which passed them),
and levels.
