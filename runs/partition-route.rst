Partitions routed
=================

Both partitions routed to zero router violations on M2 to M6 within a
minute, with 0.25 of the global capacity held back on every layer. The
global router left gcell edges over the adjusted capacity with free tracks
still in them (tlb_banks 44, the coalescer about 190), and no overflow::

    [INFO GRT-9010] 46 gcell edges exceed the adjusted capacity by 46 tracks; all have free tracks.
    [INFO DRT-0199]   Number of violations = 0.

Routing lost 10 to 20 ps of setup against the tree stage, which the repair
at global route and the repair on extracted wires took back in the coalescer.
In tlb_banks the op_vpn to SRAM chip-enable paths stay 24 ps short at SS
after routing. The logic on them is 15 gates deep behind a 200 ps input
budget, which is a matter for the RTL or the partition budget rather than
the layout.

.. list-table::
   :header-rows: 1

   * - level, stage
     - setup WNS SS (ps)
     - setup TNS SS (ps)
     - hold WNS SS (ps)
     - hold WNS FF (ps)
   * - coalescer, tree
     - -4.2
     - -13.8
     - 19.3
     - 10.0
   * - coalescer, routed
     - 4.5
     - 0.0
     - 26.4
     - 6.9
   * - tlb_banks, tree
     - -42.6
     - -982.8
     - 19.2
     - 5.0
   * - tlb_banks, routed
     - -23.9
     - -404.4
     - 32.6
     - 9.9

These runs used LANES = 16 (the coalescer at about 90,000 cells). The
coalescer is being rebuilt at LANES = 8.
