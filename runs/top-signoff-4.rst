Top, fourth whole run
=====================

The whole run on the top after the AXI register change (layouts of commit
68e005c, configuration of 3285335, four jobs) was started after the
partitions' runs and had reached its corners check when the session's time
ran out, after 81 minutes. It did not end, so there is no verdict. What it
printed by then::

    PASS  design       14 of 14 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    7 of 7 items passed
    PASS  crossings    5 of 5 items passed
    OPEN  equiv        5 of 6 items passed
            fail macros: 36 of 2384 macro inputs differ from the synthesised netlist: u_tlb/scan_in[0], ...
    PASS  placement    4 of 4 items passed
    PASS  lvs          7 of 7 items passed
    PASS  grid         7 of 7 items passed
    OPEN  parasitics   0 of 3 items passed
            fail SS: 2284 of 41141 loaded nets have no or partial parasitics (unrouted or open?): q0_fill_fault, ...
    OPEN  electrical   12 of 13 items passed
    FAIL  slack        36 of 37 items passed
            fail pending/*: nothing fails under the pending row cheviot_tlb:slack: remove the row
    PASS  corners      11 of 11 items passed

The setup miss of the second run (-2.5 ps, ``l2_rsp_entry[15]`` to
``u_pmt.fill_data[15]``) is gone: every setup and hold item passes in both
modes and at every corner, and the only failing item was the stale pending
row, now removed. The flow's own routed figures are +19.0 ps setup at SS and
+9.2 ps hold at FF.

The three items listed as faults of the command (``tool:``) were tried
again and fail as before: the 36 partition ``scan_in`` pins rewired by scan
stitching (equiv; the rtl check was not reached), the 2,284 quadrant port nets that join the
coalescer pins by abutment and carry no wire (parasitics), and the port
buffers that sit inside the coalescer (electrical). That item now also names two AXI read address ports, `axi_araddr[4]` and `axi_araddr[5]`, which reach logic with no buffer since the AXI register change; they are a real miss, listed in the pending file.

Not reached: bench, gatesim, coverage, mutants, rtl, power, ir, drc, clocks,
sdc, constrained, exceptions, levels, goals and record. The levels check
would stay open in any case, because ``tlb_banks`` ends in SIGNOFF OPEN on its
mutants. The next whole run of the top follows a ``tlb_banks`` run that
passes.
