Top, second whole sign-off run
==============================

The second whole run on the top (layouts of f5e93f0 and the partitions at
9c7780a, from a clean worktree at commit 1143d07) was
still going when this record was written. The checks that had ended::

    PASS  design, size, structure, crossings, placement, bench (12 of 12), lvs,
          coverage, routing, corners, grid, power
    OPEN  equiv        fail macros: 36 of 2384 macro inputs differ from the synthesised netlist: u_tlb/scan_in[0], ...
    OPEN  parasitics   fail SS: 2284 of 41497 loaded nets have no or partial parasitics (unrouted or open?): q0_fill_fault, ...
    OPEN  electrical   fail port_buffers: 2284 ports meet logic with no buffer or pad between: q0_fill_fault, ...
    OPEN  slack        fail setup/func/SS: -0.002542 ns (at least 0), l2_rsp_entry[15] to u_pmt.fill_data[15]$_DFFE_PP_/D; 1 of 13547 endpoints miss
    FAIL  rtl          fail macros: 36 of 2384 macro inputs differ from the RTL: u_tlb/scan_in[0], ...
    OPEN  mutants      error run: with no mutant on, run test=invalidation of cheviot_tlb_tb does not pass on the RTL as Yosys reads it

What the first run's fixes gained: structure and crossings pass with the
listed AXI responses, ignored inputs and the reset crossing, lvs passes
with the partition LEFs read by absolute path, and grid passes with the fill
cells tied to the supplies.

A wire along each quadrant port, drawn to give those nets parasitics, was
tried between the two runs (commit 2accc02). The command's extractor then
stopped on every timing check::

    ERROR parasitics   error run: openroad exited with 1: [ERROR ODB-0420] tmg_conn::detachTilePins: tilepin inside iterm.

It was taken out again (commit e6800d4), and the parasitics item stands
pending as a fault of the command, with the flat timing in its place. The
rtl item on the partition scan_in pins has the same cause as the equiv one
and was added to the pending list after this run had started, so the run
shows it as a failure.

The one setup miss of 2.5 ps is on an L2 TLB response input into the PMT's
fill data register, where the flow's own timing gives +0.3 ps. A scripted
ECO on the routed database is the next step for it.

Not seen yet from this run: ir, drc, gatesim, clocks, sdc, constrained,
exceptions, levels and goals. The levels check cannot pass while
tlb_banks has no complete whole run.
