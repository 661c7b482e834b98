Top, first whole sign-off run
=============================

The first whole run of the sign-off command on the routed top (layouts of
commit 9c7780a, started 02:54 from a clean worktree at 481920c) was stopped
after 30 minutes, once its first results had called for fixes. By then five
checks had failed::

    FAIL  structure    4 of 6 items passed
            fail constant_output: 4 constant outputs not listed under [[allow]] what = "constant_output": axi_bresp[0], ...
            fail unread_input: 35 unread inputs not listed under [[allow]] what = "unread_input": axi_araddr[0], ...
    FAIL  crossings    2 of 4 items passed
            fail unlisted/func: 1 crossings with no [[crossing]] entry: rst_n (asynchronous) to u_core_reset_sync.first_stage (clk)
    FAIL  equiv        5 of 6 items passed
            fail macros: 36 of 2384 macro inputs differ from the synthesised netlist: u_tlb/scan_in[0], ...
    FAIL  lvs          1 of 3 items passed
            fail gds/cells: 6 cells differ between the GDS and the database: u_coal1 (coalescer) is not at its place in the GDS, ...
    FAIL  grid         6 of 7 items passed
            fail pins: 1137366 supply pins are on no net of their kind (global_connect ties cells that were added late): FILLER_0_1475/VDD, ...

Causes and fixes:

- structure: the AXI responses are always OKAY and address bits 1:0 and
  bits 63:33 of the L2 entry are ignored, by design. They are listed under
  [[allow]], and the interface now states the first two (commit cba30f5).
- crossings: rst_n into its synchronizer had no [[crossing]] entry; it now
  has one of the reset scheme.
- lvs: the GDS merge read the partition LEFs by a path relative to the
  working folder, which the LEF/DEF reader takes from the DEF's folder. It
  missed them, placed the blocks without their size, and put the three
  mirrored coalescers one block width off. The LEFs are now read by absolute
  path. The partition GDS files came out byte for byte the same.
- grid: the top's supply ports lie on the partitions' supply pins, so the
  placement's rule that keeps abutted port nets untouched also marked VDD
  and VSS do-not-touch, and global_connect then skipped the 568,679 fill
  cells of the route stage (ODB-0379). Supply nets are now left out of that
  rule (commit f5e93f0). The routed top then has setup +0.3 ps at SS and
  hold +9.3 ps at FF, 0 router violations.
- equiv: the 36 partition scan_in pins are fed by the top's chain-end flops
  since the scan stitching change of 5af832c, where the synthesized netlist
  has the scan_in ports. [[inserted]] takes only ports (a try with
  u_coal0/scan_in* failed: "matches no port of the final netlist"), so the
  item stands pending with the tool: prefix, and the project's own proof
  (make equiv), which cuts those pins on both sides, stands in.

Not reached before the stop: slack, clocks, electrical, power, ir, drc,
bench, mutants, coverage, gatesim, levels and goals.
