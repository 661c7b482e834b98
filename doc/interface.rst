CHEVIOT-TLB interface
=====================

This is what the ports and registers of ``cheviot_tlb`` show. A testbench can be
written from it alone. ``LANES`` is 8. Lane i of a bus ``x`` of width w per lane
is ``x[w*i +: w]``.

Ports
-----

Clock, reset and test
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - core clock, 1.41 GHz
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asynchronous assertion
   * - ``aclk_phase``
     - in
     - 1
     - high in the ``clk`` cycle before each rising edge of the AXI clock
   * - ``axi_aresetn``
     - in
     - 1
     - AXI reset, active low, sampled on the AXI clock
   * - ``scan_en``
     - in
     - 1
     - scan shift enable; 0 in functional operation
   * - ``scan_in``
     - in
     - 40
     - scan chain inputs
   * - ``scan_out``
     - out
     - 40
     - scan chain outputs

Quadrant N (N = 0 to 3)
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``qN_req_valid``
     - in
     - 1
     - a pass is offered
   * - ``qN_req_ready``
     - out
     - 1
     - the pass is taken in a cycle where valid and ready are both high
   * - ``qN_req_lane_valid``
     - in
     - LANES
     - lanes that carry a page
   * - ``qN_req_vpn``
     - in
     - 32 x LANES
     - virtual page number of each lane
   * - ``qN_req_vmid``
     - in
     - 8
     - VMID of the pass
   * - ``qN_req_tag``
     - in
     - 6
     - tag of the pass
   * - ``qN_rsp_valid``
     - out
     - 1
     - hit response, one cycle, no ready
   * - ``qN_rsp_tag``
     - out
     - 6
     - tag of the pass
   * - ``qN_rsp_lane_mask``
     - out
     - LANES
     - lanes reported by this response
   * - ``qN_rsp_ppn``
     - out
     - 28 x LANES
     - physical page of each reported lane, 0 elsewhere
   * - ``qN_rsp_fault``
     - out
     - LANES
     - fault of each reported lane, 0 elsewhere
   * - ``qN_fill_valid``
     - out
     - 1
     - fill response, one cycle, no ready
   * - ``qN_fill_tag``
     - out
     - 6
     - tag of the pass that the lanes belong to
   * - ``qN_fill_lane_mask``
     - out
     - LANES
     - lanes reported by this response, all of one page
   * - ``qN_fill_ppn``
     - out
     - 28
     - physical page of those lanes
   * - ``qN_fill_fault``
     - out
     - 1
     - fault of those lanes

L2 TLB link
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``l2_req_valid``
     - out
     - 1
     - a translation request
   * - ``l2_req_ready``
     - in
     - 1
     - the L2 TLB takes it in a cycle where valid and ready are both high
   * - ``l2_req_id``
     - out
     - 5
     - request identifier, to be returned with the response
   * - ``l2_req_vpn``
     - out
     - 32
     - virtual page
   * - ``l2_req_vmid``
     - out
     - 8
     - VMID
   * - ``l2_rsp_valid``
     - in
     - 1
     - a response
   * - ``l2_rsp_ready``
     - out
     - 1
     - the block takes it in a cycle where valid and ready are both high
   * - ``l2_rsp_id``
     - in
     - 5
     - identifier of the request answered
   * - ``l2_rsp_entry``
     - in
     - 64
     - the translation: ppn in bits 27:0, fault in bit 28, permissions in bits 32:29, bits 63:33 ignored

At most 32 requests are outstanding, each with a different identifier. The L2
TLB may answer in any order, but exactly once for each request, and may not
answer a request before it has been taken. Valid must stay high and the payload
stable until ready, on both channels.

AXI4-Lite
~~~~~~~~~

The port follows AXI4-Lite on the AXI clock (705 MHz, the rising edges of ``clk``
that ``aclk_phase`` selects) with a 12-bit address and 32-bit data. ``axi_awprot``
and ``axi_arprot`` are not provided. Addresses are word addresses in bytes; bits
1:0 are ignored. Every response is OKAY. The block takes one write and one read
at a time.

.. list-table::
   :header-rows: 1

   * - signals
     - dir
   * - ``axi_awvalid``, ``axi_awaddr`` [11:0]
     - in
   * - ``axi_awready``
     - out
   * - ``axi_wvalid``, ``axi_wdata`` [31:0], ``axi_wstrb`` [3:0]
     - in
   * - ``axi_wready``
     - out
   * - ``axi_bvalid``, ``axi_bresp`` [1:0]
     - out
   * - ``axi_bready``
     - in
   * - ``axi_arvalid``, ``axi_araddr`` [11:0]
     - in
   * - ``axi_arready``
     - out
   * - ``axi_rvalid``, ``axi_rdata`` [31:0], ``axi_rresp`` [1:0]
     - out
   * - ``axi_rready``
     - in

Every AXI response is OKAY, so ``axi_bresp`` and ``axi_rresp`` are always 0.
Registers are 32-bit words, and address bits 1:0 are ignored.

Load-return bus
~~~~~~~~~~~~~~~

``ldret_out`` equals ``ldret_in`` of exactly two ``clk`` cycles before. Neither
reset affects it.

Registers
---------

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000 to 0x01C
     - ``VMID_ENABLE0`` to ``VMID_ENABLE7``
     - read, write
     - 0
     - bit i of register n enables VMID 32n + i
   * - 0x020
     - ``INV_VPN``
     - read, write
     - 0
     - page of an invalidation by page
   * - 0x024
     - ``INV_COMMAND``
     - write
     - reads 0
     - bits 1:0 kind (0 none, 1 all, 2 by VMID, 3 by page), bits 15:8 VMID; by page removes {``INV_VPN``, VMID}

Byte strobes apply to every writable register. Other addresses read 0 and
ignore writes. A write to ``INV_COMMAND`` starts the invalidation, and its write
response is sent when the invalidation has taken effect. Kind 0 is answered at
once. ``INV_COMMAND`` is only written with all four strobes; other writes to it
do nothing.

Passes and responses
--------------------

A quadrant sends a pass of up to LANES lanes with one VMID and one tag. Every
valid lane of a pass is reported exactly once, either in the pass's single hit
response or in one fill response for its page.

- The hit response comes for every pass, in the order the passes were taken,
  even with an empty lane mask. It reports the lanes whose page hit in the L1
  TLB and the lanes of a disabled VMID.
- The lanes of a page that missed are reported by one fill response for that
  page, with the pass's tag, later or earlier than the hit response.
- Lanes of one pass with the same page are reported together, in one response.
- A quadrant must not reuse a tag until it has received the pass's hit response
  and every valid lane of the pass has been reported.
- Invalid lanes are never reported.

The result of a lane is the translation of its {vpn, VMID} that the L2 TLB
returned for a request made while the lane's pass was in the block or before.
If the VMID is disabled, the lane is reported with fault 1 and ppn 0, and no L2
request is made. This is in the hit response, except for a page that had already
missed and waits inside the block when the VMID is disabled, whose lanes get it
in their fill response.

Throughput and latency
~~~~~~~~~~~~~~~~~~~~~~

A quadrant takes one pass per cycle while the unique pages of its passes fall in
different banks (bank = vpn[1:0]) that no other quadrant needs in those cycles,
and all pages hit. A pass with k pages in one bank holds the quadrant for k
cycles. Every stage before the bank queues stalls in each cycle in which
``qN_req_ready`` is low. A pass reaches the bank queues once ``qN_req_ready``
has been high in ten cycles after it was taken, and each cycle with
``qN_req_ready`` low before that delays its response by one cycle.

The hit response of a pass whose pages all hit, without contention, leaves 19
cycles after the cycle in which the pass was taken, and never more than 25.
Without contention means that no other page, of the same pass or of another
quadrant, needs the bank in the cycle in which a page of the pass needs it,
that no miss of the quadrant waits for an entry of the pending-miss table
(PMT), and that ``qN_req_ready`` stays high until the pass reaches the bank
queues. A pass with k pages in one bank, and no other contention, is answered
k - 1 cycles later. A pass with no valid lane is answered 12 cycles after it is
taken, plus one cycle for each cycle with ``qN_req_ready`` low before it
reaches the bank queues, or in the cycle after the hit response of the
quadrant's previous pass if that is later.

Two quadrants with the same {vpn, VMID} in one bank in one cycle share the
lookup, and both are served without delay. Two quadrants with different pages in
one bank in one cycle are served one after the other. A page that loses is
served within its eighth retry, which is within 18 cycles of its first try.
Which quadrant is served first is free.

Misses
~~~~~~

A miss sends one L2 request for its {vpn, VMID}. Misses of any quadrants on one
{vpn, VMID} while its request is outstanding share that request, so one page is
requested once. After the fill, the translation is in the L1 TLB and later
passes hit. With 32 requests outstanding, every PMT entry is in use, and further
misses wait inside the block and are served in turn as entries free. Misses that
hold a PMT entry do not delay the quadrant's later hit responses.

While misses of a quadrant wait for a PMT entry, the quadrant may take passes
at a lower rate, and its later passes, all-hit ones included, may be answered
later than 25 cycles. With its miss queue full (24 waiting pages) they are
answered only as PMT entries free.

Invalidation
~~~~~~~~~~~~

A pass taken after the write response of an invalidation never receives a
translation that the invalidation covers from before it. For a pass in the
block during the invalidation, either the old or the new translation may be
returned. The same holds for the VMID enables: a pass taken after the write
response of a ``VMID_ENABLE`` write sees the new enables, and a pass in the
block during the write may see either.

With no reset in between, ``axi_bvalid`` of an invalidation by VMID rises at
most 776 ``clk`` cycles (388 AXI clock cycles) after the AXI clock edge that
takes the write to ``INV_COMMAND``. The specification derives this limit in its
section "Invalidation". A write taken while the core still completes an
invalidation whose write response an AXI reset cancelled first waits for that
invalidation to end.

Resets
------

Both resets are active low. Logic is reset synchronously inside.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - clears
     - keeps
   * - ``rst_n``
     - 8 ``clk`` cycles
     - every pass, lookup, pending miss and TLB entry; the ``ldret`` bus is not affected
     - the AXI registers
   * - ``axi_aresetn``
     - 8 AXI clock cycles, with ``aclk_phase`` pulsing
     - the AXI channels and every register (every VMID disabled)
     - the TLB contents, passes and misses

- ``rst_n`` reaches the logic through a synchronizer and a distribution
  register. From at most 4 ``clk`` cycles after ``rst_n`` falls until at most 4
  cycles after it rises, the core is in reset: ``qN_req_ready`` and
  ``l2_rsp_ready`` are 0, and the block sends no response and no L2 request.
  ``axi_awready`` and ``axi_wready`` are 0 while the core is in reset, so no
  write is taken. Reads continue.
- The L2 TLB link is reset with ``rst_n``. The L2 TLB must drop its outstanding
  requests and responses, because the identifiers are reused after the reset.
- A pass taken in the last cycles before ``rst_n`` reaches the logic is lost, and
  a quadrant that is reset with the core expects nothing of it.
- An invalidation whose write was taken before a core reset is done again after
  the reset, and its write response follows, unless an AXI reset has cancelled
  it.
- From the first AXI clock edge at which ``axi_aresetn`` is low until it is
  released, ``axi_awready``, ``axi_wready``, ``axi_arready``, ``axi_bvalid`` and
  ``axi_rvalid`` are 0. An invalidation in progress completes in the core. An
  invalidation whose write response an AXI reset cancelled sends none, even when
  a core reset then redoes it.
- A pass in the first cycle after either reset ends is handled normally once
  ``qN_req_ready`` is high.

Clocking
~~~~~~~~

``aclk_phase`` must be high in every other ``clk`` cycle, in the cycle before
each AXI clock edge. It may change its phase only while ``axi_aresetn`` is low.
If it is high in two adjacent cycles (a glitch, or held high), the AXI clock
still has at least two ``clk`` cycles between edges: an edge follows a cycle
with ``aclk_phase`` high only if no edge followed the cycle before. Held high,
it gives an AXI edge every other cycle.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - two quadrants, same {vpn, VMID}, same cycle
     - one lookup; both served in the same cycle
   * - two quadrants, different pages in one bank, same cycle
     - served in turn; order free; bounded as above
   * - a miss and a fill on one page
     - the miss joins the pending request, or is answered from the filled translation; never a second L2 request while the first is pending
   * - several passes of one quadrant missing on one page
     - each is reported by its own fill response, in any order, with the translation of the pending L2 request or of a later one; a later pass can be reported before an earlier one, because a parked pass may find that a newer miss has taken the entry freed for the page
   * - an invalidation and a pending miss on its page
     - the waiting lanes get the L2 translation; it is not kept past the write response; later passes request it again
   * - an invalidation and a later lookup of its page
     - after the write response, a new request is made; the old translation is never returned
   * - an AXI write during core reset
     - not taken until the core reset has ended
   * - an AXI read during core reset
     - answered normally
   * - a pass in the first cycle after ``rst_n`` ends
     - taken once ``qN_req_ready`` is high, handled normally
   * - an AXI access in the first cycle after ``axi_aresetn`` ends
     - taken once ready is high, handled normally
   * - an L2 response after a core reset for a request from before it
     - not allowed: the L2 TLB is reset with the core

Ports of the ``tlb_banks`` partition
------------------------------------

This is what the ports of the ``tlb_banks`` partition show, for a testbench of
the partition alone. The top drives these ports from its band and uses them as
the pipeline table in the specification gives (B17 and B18); the array, its
word, the fill way and the tree pseudo-LRU are those of the specification's
section "TLB array". Bank b (0 to 3) owns slice b of each bus: ``op_kind[2*b
+: 2]``, ``op_vpn[30*b +: 30]``, ``op_vmid[8*b +: 8]``, ``op_data[33*b +:
33]`` and ``res_ppn[28*b +: 28]``. The banks share nothing but ``clk``,
``rst_n`` and ``inv_all``.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - core clock, 1.41 GHz
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, synchronous (registered in the top)
   * - ``op_valid``
     - in
     - 4
     - bank b takes an operation in this cycle
   * - ``op_kind``
     - in
     - 2 per bank
     - 0 lookup, 1 fill, 2 invalidate page, 3 invalidate VMID (one set)
   * - ``op_vpn``
     - in
     - 30 per bank
     - vpn[31:2]: bits 6:0 are the set (vpn[8:2]), bits 29:7 the tag (vpn[31:9]); kind 3 uses the set alone
   * - ``op_vmid``
     - in
     - 8 per bank
     - VMID of the operation
   * - ``op_data``
     - in
     - 33 per bank
     - fill word {permissions[3:0], fault, ppn[27:0]}; read only by a fill
   * - ``inv_all``
     - in
     - 1
     - clear every way of every bank
   * - ``res_valid``
     - out
     - 4
     - a lookup result of bank b, one cycle
   * - ``res_hit``
     - out
     - 4
     - that lookup hit
   * - ``res_fault``
     - out
     - 4
     - fault bit of the hitting entry
   * - ``res_ppn``
     - out
     - 28 per bank
     - ppn of the hitting entry
   * - ``scan_en``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, in, out
     - 1, 4, 4
     - scan; ``scan_en`` is 0 in functional use, and ``scan_out`` is 0 until the chains are inserted in layout

Every input is taken at the rising edge of ``clk`` that ends the cycle in which
it is presented; call that cycle t. A bank takes one operation a cycle, and
operations in successive cycles are all taken.

- Lookup (kind 0) in cycle t: in cycle t+2, ``res_valid[b]`` is 1 for one
  cycle, and ``res_hit[b]`` says whether a valid way of the set holds the
  operation's tag and VMID. On a hit, ``res_fault[b]`` and the bank's
  ``res_ppn`` give that way's fault bit and ppn. In every other case
  (``res_valid[b]`` 0, or a miss) ``res_hit[b]``, ``res_fault[b]`` and the
  bank's ``res_ppn`` are 0. A lookup in cycle t sees every fill and
  ``inv_all`` presented before t and every invalidation presented before t, on
  its set. Apart from a reset, nothing presented after t changes its result.
- Fill (kind 1) in cycle t: writes {tag, VMID, ``op_data``} into one way of the
  set and marks it valid at the end of t. The way is the lowest-numbered way
  that is invalid at the start of t, else the pseudo-LRU victim. A way that an
  invalidation presented in t-1 clears is still valid at the start of t. The
  top never fills a {tag, VMID} that is valid in the set, and a testbench
  must not either.
- Invalidate page (kind 2) in cycle t: at the end of t+1, the valid way of the
  set holding the operation's tag and VMID, if any, becomes invalid.
- Invalidate VMID (kind 3) in cycle t: at the end of t+1, every valid way of
  the set holding the operation's VMID becomes invalid, whatever its tag.
- ``inv_all`` in cycle t: every way of every bank is invalid at the end of t.
  A lookup presented in t misses, and a fill presented in t leaves its way
  invalid.
- Pseudo-LRU: a fill in cycle t updates its set's tree at the end of t. A
  lookup in cycle t that hits updates the tree at the end of t+2. A fill
  presented in t+1 or t+2 to the same set therefore picks its victim without
  that hit; where the fill in t+2 and the hit write the same tree bit, the
  fill's value stays.
- When updates of one way land on one edge: ``inv_all`` wins over a fill, and
  a fill that makes a way valid wins over an invalidation that clears it. The
  fill in cycle t and an invalidation from cycle t-1 meet on one way when the
  set is full and the victim is the way that the invalidation clears: that way
  then holds the fill's page, valid.
- ``rst_n`` low at an edge makes every way invalid, sets every tree bit to 0
  and drops any lookup result not yet given. Operations presented while
  ``rst_n`` is low are lost. From the second edge with ``rst_n`` low on, the
  outputs keep to these rules, whatever the state before. The array's words are not cleared, and are not
  seen, since a word counts only while its way is valid.
- A lookup never changes the valid bits. Invalidations and ``inv_all`` leave the
  tree alone. The permissions are stored and never reported.
