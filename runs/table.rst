Runs
====

Setup figures are at SS and hold is the worse of SS and FF, in ps, from the
flow's own reports (estimated wires up to the tree, extracted after routing).
Overflow gives the gcell edges over the adjusted capacity, and whether the
global router stopped on real overflow. Area is the standard-cell area from
the stage's report.

.. list-table::
   :header-rows: 1

   * - record
     - level
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area (um2)
     - commit
   * - partition-clock-tree
     - coalescer (LANES 16, RVT tree)
     - cts
     - -7.7
     - -18.0
     - 6.7
     -
     -
     -
     - uncommitted, 2026-12-22 20:55
   * - partition-clock-tree
     - tlb_banks (RVT tree)
     - cts
     - -1.9
     - -5.2
     - 10.2
     -
     -
     -
     - uncommitted, 2026-12-22 20:55
   * - partition-route
     - coalescer (LANES 16)
     - final
     - 4.5
     - 0.0
     - 6.9
     - 189 edges, none real
     - 0
     - 
     - uncommitted, 2026-12-22 21:19
   * - partition-route
     - tlb_banks (target 360 ps)
     - final
     - -23.9
     - -404.4
     - 9.9
     - 44 edges, none real
     - 0
     - 9,744
     - uncommitted, 2026-12-22 21:16
   * - top-first-route
     - cheviot_tlb (LANES 16)
     - global route, failed
     - -327.6
     - -186,948.5
     - 2.0
     - 20 edges, GRT-0116
     -
     - 115,093
     - uncommitted, 2026-12-22 21:18
   * - top-first-route
     - cheviot_tlb (LANES 16)
     - global route, failed
     - -118.9
     - -190,060.1
     - 3.5
     - 14 edges, GRT-0116
     -
     - 115,093
     - uncommitted, 2026-12-22 21:33
   * - top-quadrant-hold
     - cheviot_tlb (LANES 8)
     - global route, failed
     - -119.9
     - -64,284.0
     - 3.7
     - 9% of the die, GRT-0116
     -
     - 71,902
     - uncommitted, 2026-12-22 21:59
   * - top-quadrant-hold
     - cheviot_tlb (LANES 8)
     - global route, failed
     - -119.9
     - -64,284.0
     - 3.7
     - 15 edges, GRT-0116
     -
     - 71,902
     - uncommitted, 2026-12-22 22:06
   * - top-quadrant-hold
     - coalescer (LANES 8, target 280 ps)
     - final
     - 9.7
     - 0.0
     - 8.8
     - 42 edges, none real
     - 0
     - 8,418
     - uncommitted, 2026-12-22 22:12
   * - top-quadrant-hold
     - tlb_banks (target 280 ps)
     - final
     - -19.1
     - -156.7
     - 11.6
     - 49 edges, none real
     - 0
     - 9,727
     - uncommitted, 2026-12-22 22:11
   * - top-route-ldret
     - cheviot_tlb (LANES 8)
     - global route, failed (tree-stage database routed again)
     - -79.2
     - -31,682.0
     - -2.3
     - 19 edges, GRT-0115 with congestion allowed
     -
     - 71,903
     - uncommitted, 2026-12-22 22:40
   * - top-route
     - cheviot_tlb (LANES 8)
     - final
     - 17.3
     - 0.0
     - -16.6
     - 1 edge, none real
     - 0
     - 72,153
     - 5af832c
   * - rebudget
     - coalescer (LANES 8, rebudget)
     - final
     - 2.0
     - 0.0
     - 9.5
     - 48 edges, none real
     - 0
     - 8,541
     - e0f0768
   * - rebudget
     - tlb_banks (fill way by index)
     - final
     - 7.1
     - 0.0
     - 7.8
     - 34 edges, none real
     - 0
     - 9,806
     - e0f0768
   * - rebudget
     - cheviot_tlb (LANES 8)
     - final
     - 8.6
     - 0.0
     - 5.8
     - 1 edge, none real
     - 0
     - 72,066
     - e0f0768
   * - rebudget
     - coalescer (outline at freeze)
     - final
     - 9.8
     - 0.0
     - 8.5
     - none real
     - 0
     - 8,480
     - 9c7780a
   * - rebudget
     - tlb_banks (outline at freeze)
     - final
     - 8.8
     - 0.0
     - 8.1
     - none real
     - 0
     - 9,758
     - 9c7780a
   * - rebudget
     - cheviot_tlb (die 260.82 x 391.23)
     - final
     - 15.3
     - 0.0
     - 10.2
     - 1 edge, none real
     - 0
     - 75,960
     - 9c7780a
   * - top-signoff-1
     - cheviot_tlb (supply nets not untouched)
     - final
     - 0.3
     - 0.0
     - 9.3
     - 3 edges, none real
     - 0
     - 75,941
     - f5e93f0
   * - top-axi-registers
     - cheviot_tlb (AXI registers by constant selects)
     - eco
     - 19.0
     - 0.0
     - 9.2
     - 0 edges
     - 0
     - 75,923
     - 68e005c
   * - top-port-buffers
     - cheviot_tlb (port buffers kept)
     - eco
     - 9.7
     - 0.0
     - 11.7
     - 1 edge at capacity, none over
     - 0
     - 75,990
     - 3e26c55
   * - top-power-grid
     - cheviot_tlb (grid for the partitions' current, edge pins between straps)
     - eco
     - 8.3
     - 0.0
     - 10.3
     - 0 edges
     - 0
     - 75,939
     - 06f9d60
   * - marking-and-wake-order
     - coalescer (WAIT age order, port buffers kept)
     - eco
     - 15.0
     - 0.0
     - 8.8
     - 57 edges, none real
     - 0
     - 8,533
     - 13b120e
   * - marking-and-wake-order
     - cheviot_tlb (PMT marking)
     - eco
     - 10.8
     - 0.0
     - 9.6
     - 0 edges
     - 0
     - 75,989
     - 13b120e
