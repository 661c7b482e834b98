Top, first clean route
======================

The top now goes through global and detailed routing with no overflow and
no router violation (commit 5af832c). Three causes were found and fixed in
turn, each judged on a global route of the tree-stage database, which takes
about ten seconds at the top.

Bus steps in the bottom gcell row
---------------------------------

The ldret_out overflow was a horizontal step in the lowest gcell rows, on
nets whose wire reached the north edge of tlb_banks one gcell column away
from its pin's column. Over tlb_banks only M7 is free, and M7 runs north to
south, so such a net has no layer on which to step across anywhere south of
the band. The router placed the step in row 0, where every horizontal layer
has zero capacity::

    violation type: Horizontal congestion
        srcs: net:ldret_out[33]
        comment: capacity:0 usage:1 congestion:1
        bbox = (95.1900, 0.0000) - (95.7600, 0.5700) on Layer -

Reading the guides showed why nets leave their column: in the band the top's
M7 straps crossed the bus window (pairs every 10.8 um, starting at
y = 151.6 um), and the M6 straps at 151.6 and 152.0 um ran right across the
window just above tlb_banks. Nets were pushed round the strap ends there and
came down a neighbouring column. Counting M7 use per gcell column over
tlb_banks gave at most 5 of 8 or 9 tracks, so the columns themselves were
never full.

Two changes together clear it:

- tlb_banks now stands 2.16 um (eight rows) north of the south edge, so that
  a strip of top-level rows with free M2, M4 and M6 lies under it, where a
  bus wire can step onto its pin track. The band is 2.16 um shorter and
  still covers every coalescer pin window.
- The M7 straps are kept out of the bus window over the whole die height,
  not only over tlb_banks, as the floorplan keeps the middle M7 tracks for
  the bus. The top-level cells under the window take their supply from the
  M6 straps, fed by the M7 straps at both sides of the window.

.. list-table::
   :header-rows: 1

   * - global route of the tree-stage database
     - edges over capacity
     - router
   * - as before
     - 18 in row 0
     - GRT-0116
   * - window free of M7 straps only
     - 18 in rows 0 to 13
     - GRT-0116
   * - strip under tlb_banks only
     - 15, at the strap ends in the band
     - finishes
   * - both
     - 2, at the window's east edge
     - finishes

Straps at the east coalescers' edge
-----------------------------------

The first detailed route ended with 43 violations (shorts, end-of-line
keep-out, one cut spacing), all at x = 186.61 to 186.65 um, the west edge of
u_coal2 and u_coal3. The top's M6 straps ended 0.07 um from those
partitions, between and over their M6 band-side pins. The partition grid
now has a halo of 1.0 um, so the core straps stop 1 um short of every
partition. The next route ended with 0 violations.

Partition scan chains in func mode
----------------------------------

After the tree, setup at SS missed by 72 ps on scan_out and scan_in: each
partition chain ran from its north-edge port to the partition pin at the
band within one port budget. Each of the 36 partition chains now takes four
of the top's own flops, two at each end, one by the port and one by the
partition pin, so each crossing of the die is a whole cycle between two
flops. The top's own four chains hold 1,370 flops each. The worst setup
path is now inside the PMT.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - before (tree stage)
     - routed
   * - setup WNS at SS
     - -72.1 ps (scan_out)
     - +17.3 ps
   * - hold WNS at FF
     - -2.1 ps
     - -16.6 ps (TNS -6,875 ps), quadrant inputs into the coalescers
   * - router violations
     - not routed
     - 0
   * - standard-cell area
     - 71,903 um2
     - 72,153 um2

The hold miss is on the 2,284 quadrant input nets, which run from the die
edge straight onto the coalescer pins and cannot take a buffer. Their input
delay of 0 ps counts from the top's registers, while the coalescers'
registers are clocked about 15 ps later at FF (the project's clock target
check, same database). Each coalescer input then misses its hold by the
skew between the levels. It is left for the one rebudget, which takes the
flat timing at both corners into account.

Not run: the sign-off command on the routed top, flat timing, and the
scan shift and reset simulations of the routed netlist.
