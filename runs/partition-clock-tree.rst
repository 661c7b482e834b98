Partition clock trees
=====================

The first trees used RVT buffers of 4 to 12. The coalescer came out at 451 ps
of insertion at SS, nine levels deep over 21,021 sinks, and tlb_banks at
237 ps::

    [INFO CTS-0901]  Latency 451.1 - 468.3 ps, skew 17.3 ps, largest slew at a register 38.9 ps, wire 51169 um

With LVT buffers of 4 to 16 the coalescer tree fell to 352 ps and that of
tlb_banks to 175 ps. The common insertion target is therefore set at 360 ps
at SS, the coalescer's own figure. tlb_banks reaches it with six BUFx4 at its
root (364 ps at placement, 346 ps once routed).

In tlb_banks the SRAM clock pins were first added as loads to the nearest
leaf net. That leaf then drove 66 fF and clocked its SRAM about 75 ps after
the registers (312 ps against 237 ps), so every SRAM now has a buffer of its
own beside its clock pin, fed from the parent of the nearest leaf. The SRAMs
still come about 20 to 40 ps after the registers' mean, which helps the input
paths into the SRAMs and costs the read paths.

.. list-table::
   :header-rows: 1

   * - level
     - tree
     - insertion at SS (ps)
     - setup WNS at SS after repair (ps)
   * - coalescer
     - RVT
     - 451
     - -7.7
   * - coalescer
     - LVT
     - 352
     - -1.7
   * - tlb_banks
     - RVT, SRAMs on a leaf
     - 237
     - -1.9
   * - tlb_banks
     - LVT, SRAM buffers, 6 delay buffers
     - 364
     - -42.6

The target costs tlb_banks setup. Its worst paths run from the op_vpn ports,
through about 15 gates, to the SRAM chip enables. The port budget counts from
a register clocked with the late derate and the SRAM captures with the early
one, with no common path credited, so 5% of each side of the 360 ps of
latency (about 35 ps) is lost on those paths. At 175 ps it was about 17 ps.
