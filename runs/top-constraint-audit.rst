Top, constraint audit with patience
===================================

The sixth whole run of the top (runs/top-signoff-6.rst) left sdc, clocks,
constrained and exceptions without a result, because the command's audit of
the routed top's constraints outlasted its one-hour time-out. The
configuration now sets ``patience = 3``. We ran those four checks again at
29e5c41, on the same layout (06f9d60, rebuilt at c3a7b96), together with
the four checks that stand as faults of the command (equiv, rtl,
parasitics, electrical), with ``--only`` into a folder of its own and four
jobs. The ``tlb_banks`` whole run at 5750dba ran beside it for its last two
hours.

The audit searches every one of the 3,641 ports of each mode before and
after the exceptions, in one process per mode. It wrote its first line at
14:53 and its last about 170 minutes later. The search after the exceptions
went at 20 to 65 ports a minute, faster once the other run's placement and
proofs had ended. Each check took about 10,800 s, inside the three hours
that the patience gives.

.. code-block:: text

   OPEN  equiv        5 of 6 items passed, 124 s
   OPEN  electrical   12 of 13 items passed, 700 s
   OPEN  parasitics   0 of 3 items passed, 701 s
   OPEN  rtl          5 of 6 items passed, 3092 s
   FAIL  exceptions   3 of 4 items passed, 10795 s
           fail pending/*: nothing fails under the pending row cheviot_tlb:exceptions: remove the row
   FAIL  clocks       13 of 14 items passed, 10796 s
           fail pending/*: nothing fails under the pending row cheviot_tlb:clocks: remove the row
   FAIL  constrained  19 of 20 items passed, 10796 s
           fail pending/*: nothing fails under the pending row cheviot_tlb:constrained: remove the row
           note: timed by set_max_delay alone, with no port budget: rst_n
   FAIL  sdc          20 of 21 items passed, 10803 s
           fail pending/*: nothing fails under the pending row cheviot_tlb:sdc: remove the row
   figures: timed_endpoints=36391 exceptions=5 excepted_endpoints=4 max_delays_ns=5.709

Every item of the four constraint checks passed, and each failed only on
its own pending row, which no longer has anything under it. The rows are
removed. Some of the items:

.. code-block:: text

   pass port_skew/func/SS/clk : 0.0067957 ns (at most 0.03545), 0 of 1288 port registers over
   pass port_skew/func/SS/aclk : 0.00494 ns (at most 0.0709), 0 of 337 port registers over
   pass slew/func/TT : 30.188 ps (at most 60), 0 of 5624 pins over
   pass endpoints/func : 0 endpoints are unconstrained
   pass crossings/func : every path between clocks is timed or bounded
   pass paths : 0 of 5 exceptions match no path in any mode
   pass blanket : none

The four checks that stand as faults of the command gave the same figures
as at c3a7b96 (2,284 port nets without parasitics or port buffer, and the
36 partition scan_in pins in equiv and rtl), so their rows stay as they
are. A whole run of the top with the patience has not been made yet. It
will take about three hours for the audit alone, beside the rest of the run.
