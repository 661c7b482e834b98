Top, first routes
=================

The first global route of the top stopped on 20 ldret_out nets::

    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
    violation type: Horizontal congestion
        srcs: net:ldret_out[4]
        comment: capacity:0 usage:1 congestion:1
        bbox = (123.1200, 0.0000) - (123.6900, 0.5700) on Layer -

Once the port buffers were restored, the placer put the ldret_out buffers
beside tlb_banks near the south edge, and their wires had to run across
tlb_banks, where only M7 is free and M7 runs north to south. The buffers are
now moved above tlb_banks over their own pins after global placement. That
left 14 nets still jogging at the south edge, because the bus takes every
other M7 track and the 0.25 adjustment left some gcell columns too few.
M7 now gets no adjustment at the top.

The tree stage also showed the rst_n bound failing by 328 ps. Its input delay
counted from the registers' mean clock arrival (about 600 ps at SS), while
set_max_delay -ignore_clock_latency left the capture side without latency.
The input delay of rst_n now counts from the clock edge at the port, with the
same 250 ps. The path then met by 187 ps.

The top tree balances against the partition views. The coalescer clock pin
is reached at 234 ps, and its view adds about 330 ps, against 561 ps at the
top's own registers.

.. list-table::
   :header-rows: 1

   * - run
     - setup WNS SS after the tree (ps)
     - hold WNS FF (ps)
     - global route
   * - first
     - -327.6 (rst_n)
     - 2.0
     - 20 edges over, GRT-0116
   * - buffers moved, rst_n fixed
     - -118.9 (PMT, scan_out)
     - 3.5
     - 14 edges over, GRT-0116
