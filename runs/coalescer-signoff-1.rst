Coalescer, first whole sign-off run
===================================

The first whole run of the sign-off command on the routed coalescer (layout
of the flow at commit 0466ed6, run started 00:05, 50 minutes with four jobs)
ended in SIGNOFF FAIL. 24 checks passed, among them bench, coverage,
mutants, gatesim, equiv, rtl, crossings, routing, drc, lvs, grid, ir,
clocks, sdc, constrained and exceptions. Three failed::

    FAIL  electrical   10 of 13 items passed
            fail slew/func/SS: 6 pins over; worst rebuffer1431/A 0.3283 ns (at most 0.32)
            fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_en
    FAIL  slack        27 of 30 items passed
            fail hold/shift/FF: -0.026184 ns (at least 0), scan_en to g_slot[0].u_slot.res_ppn_q[25]$_DFF_P_/SE
    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for coalescer: run once with --record, and commit it

All three come from scan_en and the flow. The func constraints hold scan_en
at 0, so the flow never timed its paths to the scan enables, left the port
without a buffer (the port buffer command skips a port under case analysis)
and built its tree for slew alone. The tree's inverters (rebuffer1413 and
the 18 inverters it drives) came out 8 ps over the slew limit once the wires
were extracted, and two scan enables missed hold in the shift mode by up to
32 ps at SS.

Fixes, in the flow for every level:

- The layout stages let scan_en switch, with its setup dropped
  (flow/scan_enable.tcl after each reading of the constraints). The port
  then gets its buffer, and hold repair sees the scan-enable paths, whose
  hold check is the same as in the shift mode.
- Every repair keeps 10% of each slew limit in hand.
- The record row is written by the next whole run, with --record.

Figures of this run:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack (worst mode and corner)
     - +17.9 ps
   * - hold slack
     - -32.2 ps (shift, SS)
   * - lines and branches covered
     - 100% and 99.3%
   * - mutants caught
     - 93.3% of all, 100% of control
   * - power, workload at 0.709 ns
     - 10.0 mW
   * - static IR drop
     - 0.37% (limit 0.8%)
   * - clock skew and latency at SS
     - 25.8 ps and 255.4 ps
   * - cell area over core area
     - 8,357 over 12,557 um2

The layout changed while the run was going: the coalescer was routed again
at 00:32 (same scripts; the GDS was merged again at 00:37). The run is kept
for its findings, and the next whole run replaces it.
