Rebudget and the routed levels at e0f0768
=========================================

Three changes came between the first clean top route and this run:

- tlb_banks reads its fill way from the victim array by the set index
  (commit b382226). The routed partition went from -19.1 ps to +7.1 ps of
  setup at SS. The path had run from op_vpn through the set decode and an OR
  tree of 128 sets to the SRAM chip enables.
- The layout stages time scan_en for hold and buffer its port, and every
  repair keeps 10% of each slew limit in hand (commit 7025cc3), after the
  coalescer's first whole sign-off run.
- The one rebudget of the coalescer constraints (commit 6554468): req_*
  take a minimum input delay of -30 ps.

The rebudget was read from the flat timing of the layouts at 7025cc3
(runs/flat-timing-before-rebudget.rst). Every coalescer port met setup and
hold there, and the thinnest were the hold of the quadrant inputs at FF. The
top's own timing, through the partition views and against its own
registers, had them 7.3 ps short::

    u_coal2/req_vpn[45] (coalescer)       248.7  232.9  -15.8 (VIOLATED)   (first clean route)

The coalescer's registers are clocked up to 15 ps after the top's at FF
(make targets), and the top drives req_* straight from its ports, with no
cell in between that could take a hold buffer. With 30 ps in hand inside
the coalescer, the flat table after the rebudget
(runs/flat-timing-ports.rst) gives req_* at least +24.3 ps of hold.

.. list-table::
   :header-rows: 1

   * - figure
     - before the rebudget (7025cc3)
     - after (e0f0768)
   * - flat setup WNS at SS
     - +4.4 ps
     - +9.7 ps
   * - flat hold WNS at FF
     - +3.8 ps (q0_req_vpn[52])
     - +6.1 ps
   * - thinnest coalescer port
     - req_vpn hold at FF, +3.8 ps
     - rsp_fault hold at FF, +21.7 ps
   * - top, own timing, setup at SS and hold at FF
     - +14.2 ps and -7.3 ps
     - +8.6 ps and +5.8 ps
   * - coalescer, routed, setup and hold
     - +3.0 ps and +9.5 ps
     - +2.0 ps and +9.5 ps

Every level now routes with no router violation and meets setup and hold
in the flow's own reports. The whole sign-off runs follow.
