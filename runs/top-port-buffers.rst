Top port buffers kept through placement
=======================================

The top's fourth whole run counted 2,286 ports that meet logic with no buffer
between, two more than the 2,284 quadrant ports that abut the coalescer pins
(a known fault of the command, listed in pending). The two were
``axi_araddr[4]`` and ``axi_araddr[5]``, which since the AXI register change
drove an inverter and an OR gate directly:

.. code-block:: text

   axi_araddr[4] net axi_araddr[4]
     _51749_ INVx1_ASAP7_75t_SL A
     _51747_ OR2x2_ASAP7_75t_SL B

Placement inserts a BUFx4 behind every port that does not abut a partition
pin. Querying the database after each step of ``flow/place.tcl`` showed that
timing-driven global placement took the two buffers out (and that of
``l2_req_ready``), and that the setup repairs of placement and of the clock
tree stage took out the buffers put back in their place.

Three ways were tried on the top, each laid out again from placement:

.. list-table::
   :header-rows: 1

   * - trial
     - unbuffered ports
     - routed setup SS (ps)
     - reason
   * - every port buffer held unchanged from placement on
     - 0
     - -25.3
     - the BUFx4 of ``l2_req_ready`` could no longer be sized or changed in
       threshold, and the path into the PMT's allocation missed by 25 ps
   * - setup repair of placement without buffer removal
     - 3
     - +8.7
     - placement and the clock tree stage's repair still took them out
   * - the router's own setting that keeps a buffer alone behind a port, set before global placement
     - 0
     - +9.7
     - kept

The third is now the flow (``keep_port_buffers`` in the top's settings). The
setting is held in the database, so the later stages keep it too. The
partitions do not set it, and their placements came out as before.

.. list-table::
   :header-rows: 1

   * - top, eco stage
     - setup SS (ps)
     - hold SS / FF (ps)
     - unbuffered ports
     - overflow
     - DRC
     - area (um2)
   * - 68e005c, before
     - +19.0
     - +19.2 / +9.2
     - 2
     - 0 edges
     - 0
     - 75,923
   * - 3e26c55, after
     - +9.7
     - +25.3 / +11.7
     - 0
     - 1 edge at capacity, none over
     - 0
     - 75,990

The setup slack of the routed database before the ECO stage was +0.8 ps, and
the ECO stage's repair brought it to +9.7 ps. Flat timing of the assembled design on this top (``make flat-timing``) gives
setup +2.0 ps and hold +23.5 ps at SS, and hold +8.5 ps at FF. The worst setup
path is now ``l2_rsp_entry[31]`` into the PMT's fill register, through the two
buffers that the kept port buffer and a repair left on its wire from the north
edge. Every coalescer port still meets setup and hold in all four instances.

The unbuffered count above is
from a query of the database, which counts each port net's loads other than
buffers and partition pins. The sign-off command's own count comes with the
top's next whole run.
