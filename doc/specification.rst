CHEVIOT-TLB specification
=========================

CHEVIOT-TLB translates the virtual page numbers of one GPU shader core. Each of
the core's four quadrants sends passes of ``LANES`` lanes, 8 in the built design
and at most 16. A coalescer partition for that quadrant sorts the lanes' pages,
keeps one copy of each page with the mask of lanes that asked for it, and sends
the pages to a shared four-bank L1 TLB. Hits come back to the lanes within 25
cycles. Misses go to a 32-entry pending-miss table (PMT) at the top, which asks
the core's L2 TLB, fills the banks and returns the translation to the waiting
lanes. An AXI4-Lite port at half the core clock holds the VMID enables and
starts invalidations. The L1 data cache's 544-bit load-return bus crosses the
block in two flop stages.

Pages are 64 KB. A virtual page number (vpn) has 32 bits and a physical page
number (ppn) 28 bits. The bank of a page is vpn[1:0] and its set is vpn[8:2].

What is seen at the ports and registers, and the outcome wherever requests meet
on one address or resource, is in the interface specification. This document
gives the structure that produces it.

Levels
------

The block is hardened as three designs.

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - planned cells
     - macros
   * - top
     - ``cheviot_tlb``
     - 1
     - 22,000 of its own
     - 2 x ``fakeregfile_32x46`` (PMT waiters)
   * - coalescer
     - ``coalescer``
     - ``u_coal0`` NW R0, ``u_coal1`` SW MX, ``u_coal2`` NE MY, ``u_coal3`` SE R180
     - 55,000 each
     - none
   * - TLB partition
     - ``tlb_banks``
     - ``u_tlb``
     - 30,000
     - 16 x ``fakeram7_128x64`` (4 banks x 4 ways)

``LANES`` is the sizing parameter of ``coalescer`` (default 8, accepted 8 to
16). The top uses the same value and never overrides it at an instance.

Pipeline
--------

Cycle C0 is the cycle after the pass handshake, with the pass in the input
register. T stages are in the top's band, B stages in ``tlb_banks``. The table
is for 16 lanes, the size that the plan started from. At the design's 8 lanes
the sort has six layers (C1 to C6) and every later stage comes four cycles
earlier, so the hit response leaves 19 cycles after the handshake when no
stage stalls.

.. list-table::
   :header-rows: 1

   * - cycle
     - where
     - work
   * - C0
     - coalescer
     - input register: LANES x {valid, vpn}, VMID, tag
   * - C1 to C10
     - coalescer
     - bitonic sort of {lane invalid, vpn[1:0], vpn[31:2]} with the lane index as payload, one compare-exchange layer a cycle
   * - C11
     - coalescer
     - unique flags from neighbour compares, lane masks by a segmented OR scan
   * - C12, C13
     - coalescer
     - compaction of {vpn, lane mask} by prefix count and a log-depth network
   * - C14
     - coalescer
     - split into four bank queues, one page per bank per cycle; pass context allocated
   * - C15
     - coalescer
     - slot request register at the partition edge
   * - T16
     - top
     - bank arbiter; grant and bank operation registered
   * - B17
     - tlb_banks
     - SRAM address, enable, data at the four ways of the bank, read or written at the edge
   * - B18
     - tlb_banks
     - tag, VMID and valid compare, way select, result registered at the partition edge
   * - T19
     - top
     - VMID enable check, PMT search, result kind, result registered to every granted quadrant
   * - C20
     - coalescer
     - result written into the pass context
   * - C21
     - coalescer
     - the oldest finished context selected
   * - C22
     - coalescer
     - hit response register at the quadrant port

The hit response of a conflict-free, all-hit pass therefore leaves 23 cycles
after its handshake cycle, against the limit of 25. The plan had separate
expansion stages (C21, C22). We write each result into the lanes of its page
mask when it arrives at C20, so expansion needs no stage of its own and the
response register is at C22. One compare-exchange layer
(a 33-bit magnitude compare and a 37-bit swap) takes about 400 ps at SS in RVT,
so the sort cannot pair layers in a 709 ps cycle. The final figures of the RTL
are in the table of sizes below.

Coalescer
---------

Sort and merge
~~~~~~~~~~~~~~

The sort key puts invalid lanes last and orders valid lanes by bank and then by
page, so the pages of one bank end up adjacent. After the sort, a position
starts a new page when it is valid and its page differs from the previous
position's. The lane mask of a page is the OR of one-hot lane bits over its run
of equal positions. Compaction moves the first position of each run to the
index given by the count of unique positions before it. Each bank's pages then
form one contiguous range of the compacted list, whose start and count are
registered with it.

Bank queues and slots
~~~~~~~~~~~~~~~~~~~~~

Stage C14 hands at most one page per bank per cycle to that bank's slot. A pass
stays in C14 until every one of its pages has been handed over, so a pass with k
pages in one bank holds the quadrant for k cycles. ``req_ready`` falls while the
pipeline cannot advance or no pass context is free. Stalls act through the clock
gates of the pipeline stages.

Each slot presents one page a cycle on ``lk_*``. ``lk_vpn`` carries vpn[31:2],
and the slot gives the bank. The grant for a request of cycle t is seen in t+1,
and a granted request's result arrives in t+4. A slot holds at most two
unanswered requests. A request that was not granted is presented again in t+2
with ``lk_retry`` set, ahead of any other page, so a lost page is always re-sent
on the same cycle parity. Pages of the miss queue that are ready go next, and
new pages last. A page is ready two cycles after its PARK_NOW result reaches the
coalescer, and one cycle after the ``pf_wake`` that moves it. From the next
cycle on, its bank presents no new page before it, apart from lost pages sent
again. A new page is only sent while the miss queue has a free entry for every
page of the coalescer that could still come back parked. A page can park until
its result reaches the last stage of the slot's delay line, so with one page in
each bank that is 4 banks x 5 stages plus the 4 pages about to be sent, and the
queue has exactly 24 entries. The count is assembled over three cycles and
treats entries freed in the last two cycles as busy, so the quadrant may take
passes more slowly while misses wait.

Pass contexts
~~~~~~~~~~~~~

A pass context holds the tag, the valid lanes, the lanes still waiting for a
result and the per-lane ppn and fault. A HIT result writes its ppn and fault
into the lanes of the page's mask. Results of different passes can reach the
same lane in one cycle from different banks, so each lane register selects
among the four banks. Any other result removes the page's lanes
from the pass. When no lane is waiting, the context is finished, and finished
contexts leave in acceptance order through the hit response register. There are
12 contexts, more than the 9 that a conflict-free stream keeps busy.

Miss queue
~~~~~~~~~~

The miss queue holds 24 parked pages with their vpn, VMID, lane mask and tag, in
one of three states.

.. list-table::
   :header-rows: 1

   * - state
     - entered on
     - leaves on
   * - WAIT
     - a PARK_WAIT result
     - ``pf_wake``, which moves the oldest WAIT entry to READY_RESV
   * - READY
     - a PARK_NOW result of a lookup sent without a reservation
     - being sent through its bank's slot
   * - READY_RESV
     - ``pf_wake``, or a PARK_NOW result of a lookup sent with ``lk_resv``
     - being sent through its bank's slot with ``lk_resv`` set

``parked`` rises two cycles after a PARK_WAIT result reaches the coalescer and
falls in the cycle after the ``pf_wake`` that takes the last WAIT entry. The
result of a re-sent page decides what follows: HIT sends a fill response from
the coalescer and frees the entry, MISS frees it (the PMT will send the fill),
and the PARK results put it back as the table above says. Fills from the PMT
(``pf_*``) go to the fill port first. A fill of the coalescer's own waits for a
free cycle of the port.

Bank arbiter
------------

Each bank has an arbiter in the top's band. In every cycle it grants at most one
operation, in this order:

1. a fill from the PMT,
2. an invalidation step,
3. requests with ``lk_retry`` set, by a round-robin pointer kept for each cycle
   parity,
4. other requests, by a round-robin pointer of their own.

Every quadrant whose request has the winner's {vpn, vmid} shares the lookup and
is granted too. A fill or invalidation step wins no lookup for anyone.

Because a lost page comes back exactly two cycles later, the retries of one
slot fall on one cycle parity. A single pointer would let a fixed rotation of
four quadrants keep one of them away for ever, so each parity has its own
retry pointer. Every pointer moves to the winner plus one. A fill or invalidation step may take a cycle of parity p, while a
retry of parity p is waiting, only if it did not take the previous cycle of
parity p. A page that loses is therefore granted on or before its eighth
re-send: at most three other quadrants are ahead of it on its parity, and at
most one fill or step comes between two of them. The bound is checked in the
pipeline model and asserted by the testbench.

PMT
---

The PMT holds 32 entries of {vpn, vmid, state, marked} in flops, searched by a
32-way compare. Each entry has one waiter per quadrant. The waiter valid bits
are 32 x 4 reset flops beside the compare array. The waiters' {lane mask, tag}
sit in two ``fakeregfile_32x46`` macros: regfile A holds quadrants 0 and 1, and
regfile B quadrants 2 and 3, 22 bits each, written through the bit mask.

.. list-table::
   :header-rows: 1

   * - state
     - meaning
   * - FREE
     - unused
   * - RESERVED
     - free, but held for a parked page of one quadrant
   * - REQUEST
     - allocated, L2 request not yet sent
   * - WAIT
     - L2 request sent
   * - FILL
     - L2 response held, waiting for the bank
   * - WINDOW
     - fill granted; answers misses from its translation until every lookup granted before the fill has passed T19

Lookup results
~~~~~~~~~~~~~~

At T19 the top decides each bank's result for all the quadrants that shared
the lookup. On ``res_kind`` the results are 0 HIT, 1 MISS, 2 PARK_WAIT
and 3 PARK_NOW.

1. A disabled VMID gives HIT with fault set and ppn 0. It never reaches the PMT.
2. A TLB hit gives HIT with the stored ppn and fault.
3. The PMT takes one miss per cycle, chosen by round robin over the banks, with
   lookups that carry a reservation first. Other misses of that cycle get
   PARK_NOW.
4. A taken miss that matches an entry in WINDOW gets HIT with the entry's
   translation.
5. A taken miss that matches an unmarked entry in REQUEST or WAIT merges: each
   sharing quadrant that does not already wait on the entry becomes a waiter
   and gets MISS; one that already waits gets PARK_WAIT. A match in FILL gets
   PARK_NOW, since the waiters are being read.
6. A taken miss that matches no unmarked entry allocates one: the quadrant's
   reserved entry if the lookup carries ``lk_resv``, else a FREE entry. All
   sharers become waiters and get MISS. With no entry to allocate, the result is
   PARK_WAIT.

A reservation is used by allocation, kept by PARK_NOW and released by any other
result.

Reservations
~~~~~~~~~~~~

A parked page must not wait for ever behind new misses. In every cycle in which
an entry is free and some quadrant has ``parked`` high and no reservation
outstanding, the entry becomes RESERVED for the next such quadrant in
round-robin order, and that quadrant's ``pf_wake`` pulses. An entry that leaves
WINDOW, or that a marked response frees, goes straight to RESERVED when a
quadrant qualifies. It is never FREE in that cycle, and a miss at T19 in that
cycle cannot allocate it. A released reservation makes its entry free in the
next cycle, and the rule then applies again.

In the RTL a quadrant that shows ``parked`` and has no reservation takes the
highest free entry in the same cycle, while T19 allocates the lowest, so when a
single entry is free the reservation keeps it.

A quadrant has at most one reservation at a time, so a wake always finds a WAIT
entry. The oldest WAIT entry is the one that entered WAIT first, counting a page
that went back to WAIT as new. Of entries that enter WAIT in one cycle, the one
of the lower bank counts as older. A lookup shared by several quadrants carries
a reservation if any sharer has one. Allocation then uses the reservation of the
lowest-numbered such quadrant and releases the others. A miss refused only
because another miss took the PMT in that cycle is looked up again at once
(PARK_NOW).

Fill
~~~~

The L2 request of each entry is sent in allocation order, with the entry index
as ``l2_req_id``. The allocation is queued one cycle after T19, and the entry
turns to WAIT when its request enters the port register. The PMT takes an L2
response when its fill unit is idle and registers it first, because of the
390 ps input budget. One cycle later the entry moves to FILL and its key is
read, and in the cycle after that it asks the arbiter of bank vpn[1:0] for a
fill operation, so the fill unit takes at most one response in three cycles.
At the grant (cycle g) the entry enters WINDOW, the bank writes the way that its
replacement state picks at the end of g+1, and the waiters are read. One fill
response is sent to each waiting quadrant through ``pf_*`` in g+2, and the
coalescer registers it on its fill port in g+3. Lookups granted in g-1 or
earlier read the set before the write, and reach T19 by g+2. The entry answers
their misses from its translation during g+1 to g+3 and is free from g+4. This
keeps one page from being requested twice and a set from holding a page twice.

A marked entry's response is delivered to its waiters but not written to the
bank. It takes no bank cycle and frees the entry at once. A marked entry already
in FILL withdraws its bank request in the same way.

Invalidation
~~~~~~~~~~~~

An invalidation marks the PMT entries that it covers in REQUEST, WAIT and FILL,
in the cycle that its first bank operation is granted. A marked entry takes no
new waiters and is not installed. A miss that matches only a marked entry
allocates a new one.

An entry in WINDOW, and the entry whose fill is granted in the marking cycle,
stay unmarked. Their translation is written, or being written, into the set,
where the invalidation's own bank operations clear it later. Their window keeps
answering the lookups that read the set before the write, so no second entry
for the page is allocated and filled beside the copy in the set. A pass in the
block during the invalidation may get that translation.

.. list-table::
   :header-rows: 1

   * - kind
     - bank operations
   * - all
     - one ``inv_all`` operation granted on all four banks in one cycle; every valid bit clears at the end of its B17
   * - by page
     - one invalidate-page operation on bank vpn[1:0]
   * - by VMID
     - 128 invalidate-VMID steps on each bank, set 0 to 127, in cycles that the bank has free and forced once the bank has given the walk no step for three cycles

The write response follows three cycles after the last operation's B18, so a
lookup granted after the response never returns the invalidated translation.
Unforced walk steps use only cycles with no lookup and no fill, and a forced step
ranks with the invalidation steps. Every fill and step counts toward the parity
limit. ``inv_all`` needs all four banks to allow a step in one cycle. An entry
allocated in the marking cycle is not marked, since its L2 request is made after
the invalidation started. The waiters' regfile write lands one cycle after T19,
with a bypass for a read of the same entry on that edge, and window translations
are held in a three-stage pipeline rather than in the entries.

The interface's limit on the write response of an invalidation by VMID follows
from the walk. With no reset in between, and counting ``clk`` edges from the AXI
clock edge that takes the write (edge 0):

- The AXI registers pass the command to the engine at the next AXI clock edge
  (edge 2), and the engine starts the walk at edge 3.
- A bank's walk asks for a forced step in the fourth cycle after its last step,
  and the start counts as a step in the cycle before edge 3. A forced step loses
  a cycle only to a fill request of its bank, or to the parity limit while a
  retry waits and a fill was granted two cycles before. The fill unit takes one
  L2 response in three cycles at most, so a bank has no fill request in the two
  cycles after a fill grant. The worst case is a fill two cycles before the
  forced request and the next fill three cycles after that one. The step then
  loses its first cycle to the parity limit and its second to the fill, and is
  granted in the sixth cycle after the last step, because nothing was granted
  two cycles before. Successive steps of one bank are therefore at most six
  cycles apart.
- The last of the 128 steps of each bank is granted by edge 3 + 128 x 6 = 771.
  The engine reports the end three cycles after that step's B18, at edge 775,
  and the AXI registers raise ``axi_bvalid`` at the next AXI clock edge,
  edge 776, which is 388 AXI clock cycles after edge 0.

Lookups cannot delay a forced step, so the bound holds whatever the quadrants
send. With idle banks every step takes one cycle, and the response is raised at
edge 136. A core reset starts the walk again. A command taken after an AXI
reset waits until the engine has ended an invalidation that the reset left
running.

TLB array
---------

Each bank is four ways of one ``fakeram7_128x64`` each, with the set as the
address. The valid bits of all 2,048 ways and a 3-bit tree pseudo-LRU per set
are flops in ``tlb_banks``, so reset and ``inv_all`` clear the array in one
cycle.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 63:41
     - tag, vpn[31:9]
   * - 40:33
     - VMID
   * - 32:29
     - permissions
   * - 28
     - fault
   * - 27:0
     - ppn

A fill writes the lowest-numbered invalid way of the set, else the pseudo-LRU
victim, and only that way is enabled.

The tree has three bits a set. The root chooses between ways 0 and 1 (0) and
ways 2 and 3 (1), the left child between ways 0 (0) and 1 (1), and the right
child between ways 2 (0) and 3 (1). A fill or a hit of a way turns the root and
that way's child away from it. Invalidations and resets leave the tree alone
apart from the core reset, which sets every bit to 0. Each bit is written by a
fill before a set can first be full, so the reset value is never seen at the
ports. The macro has no write mask, so the whole
word is written. A fill updates the pseudo-LRU at its write. A hit updates it one
cycle after B18, which keeps the update off the SRAM read path. A fill in the
cycle after a hit to the same set therefore picks its victim without that hit.

When several updates of one way land on one edge, ``inv_all`` wins over a fill,
and a fill setting a way wins over an invalidation clearing it. B18 uses a copy
of the set's valid bits taken in B17 that also takes every change landing on
that edge, so it equals the flops and keeps a 128:1 select off the read path. The permissions are stored for
the core's later use and are not reported at the ports.

Protocol models
---------------

The retry, merge, fill, parking and invalidation rules above were checked with
two Murphi models before the RTL of the arbiters and the PMT was written.
``make model`` runs them outside CI, in about 4.5 minutes on 4 threads.

.. list-table::
   :header-rows: 1

   * - model
     - size
     - states
     - checks
   * - messages
     - 2 quadrants, 1 bank, 1 set of 2 ways, 2 pages, 2 PMT entries (and 1), 1 VMID, one invalidation, a core reset at any time
     - 30.3 million (20.1 million with one entry)
     - every lane reported once with an allowed translation, no page twice in a set, no invalidated translation installed, at most one unmarked entry per page, bounded wait of a parked page, no message that a state does not expect, no deadlock
   * - pipeline, arbiter
     - 4 quadrants on one bank, all hitting, with fills and steps in any cycle
     - 630,512
     - a lost page is granted within eight re-sends (seven were seen)
   * - pipeline, reservations
     - a full PMT of 2 entries, one quadrant parked, another missing in any cycle
     - 160
     - a free entry never stays unreserved while a quadrant shows ``parked``, and a parked page is reserved within five frees

``make model-faults`` runs five broken variants and passes only if each one
fails: one retry pointer, fills that ignore the parity limit, a reservation
taken only at the freeing edge, a reservation made a cycle late, and L2 requests
that survive a core reset.

The models found one fault in the first text of this specification. The
reservation was taken only in the cycle that an entry freed. The top sees
``parked`` two cycles after the T19 that parks a page, so an entry that freed in
between stayed FREE while the page waited for another entry, and a reservation
made a cycle late let a new miss take every freed entry. The Reservations
section now states the rule that the models check.

The models leave out the cycle timing of the fill window (only its ordering is
modelled), more than one bank and set, the choice of one miss per cycle over
banks, ``inv_all`` on four banks, the VMID walk, VMID enables, passes of more
than one page, a full miss queue and liveness. The testbench covers these.
A tag reused before the hit response is not modelled, because a pass is
identified by its context in the model. The interface forbids it.

Clocking and reset
------------------

``clk`` comes from the port. ``aclk`` is ``clk`` gated every other cycle by the
clock gate ``u_aclk_gate``. Its enable is set in a cycle where ``aclk_phase`` is
high and the enable was not set in the cycle before, so two ``aclk`` edges are
never less than two ``clk`` cycles apart. ``scan_en`` holds the gate open. The
two clocks are one tree and their transfers are timed as synchronous paths. In
the ``func`` mode ``aclk`` is a generated clock with edges 1, 2 and 5 of
``clk``.

Both resets are synchronous inside. ``rst_n`` goes through a two-flop
``sync_reset`` on ``clk`` and one distribution register into each partition.
``axi_aresetn`` goes through a two-flop ``sync_reset`` on ``aclk``. The minimum
lengths and what each reset does alone are in the interface specification.

Floorplan
---------

The outline is a rectangle with a height to width ratio of 3:2. Quadrants 0 and 1
connect on the west edge and 2 and 3 on the east, so two coalescers are
mirrored. The L2 TLB link, AXI4-Lite, the clock and the scan ports enter on the
north edge. The ``ldret`` bus enters on the north edge over the centre column and
leaves on the south edge.

First estimates take 0.17 um2 a cell in the coalescer, which is mostly scan
flops, and 0.15 um2 elsewhere.

.. list-table::
   :header-rows: 1

   * - region
     - cells
     - cell area (um2)
     - utilization
     - size (um)
   * - coalescer
     - 55,000
     - 9,350
     - 60%
     - 78 x 198
   * - ``tlb_banks``
     - 30,000 and 16 SRAMs
     - 4,500 + 5,780
     - 62%
     - 98 x 156
   * - die
     -
     -
     -
     - 270 x 405

Two coalescers and an 8 um channel stack to 404 um, which sets the die height,
and the 3:2 ratio then gives 270 um of width. The centre column is about 98 um
wide. From north to south it holds the top's north region (L2 link, AXI
registers, PMT and its regfiles, the first ``ldret`` stage), a band of about
80 um centred at mid-height (bank arbiters, result routing, fill delivery and
the second ``ldret`` stage), and ``tlb_banks`` below it, down to a strip of
top-level rows 1.08 um high along the south edge. The band covers the pin
windows of all four coalescers, so ``tlb_banks`` is at most half the die height
less 40 um tall. Channels between partitions are 8 um.

The strip under ``tlb_banks`` is there for the ``ldret_out`` wires. Over
``tlb_banks`` only M7 is free, and it runs north to south, so a wire that
arrives one gcell column away from its pin needs a horizontal layer somewhere
south of the band to step across. Without the strip the global router had none
and stopped on overflow in the bottom gcell row.

A coalescer's quadrant pins run along its outer edge in lane order on M4 and M6.
Its band-side pins (about 440) sit on its inner edge within 30 um of the corner
nearest the die centre. With the orientations above, all four instances meet the
band from the same distance with one pin placement. In ``tlb_banks`` each bank
is one column of its four ways, with the SRAM pins (west edge, M4) facing a
logic strip, and its ports are on its north edge, facing the band.

Partitions route M1 to M6 and the top up to M7. Partition grids are M1 and M2
rails with M5 and M6 straps and supply pins on M6. The top adds M7 straps and M8
straps, which are its supply pins. Static IR drop is shared as 0.8% inside a
partition and 1.2% at the top.

The top's drop is set by how the sign-off analysis loads a partition: each
partition's current enters the top's grid at the middle of each of its M6
supply pins, so ``tlb_banks`` (about 115 mW) draws its whole current along its
vertical centre line, and each regfile (about 9 mW) at the middle of its M4
pins. The top's grid is built for that:

- M7 straps, 0.544 um wide, in VSS and VDD pairs 0.288 um apart every
  10.8 um over the whole die, placed so that one pair stands either side of
  the centre line of ``tlb_banks``, 0.14 um from it. The regfiles, one halo
  either side of that line, fall under the neighbouring pairs.
- M8 straps, the top's supply pins, 1.6 um wide, in pairs 1.0 um apart
  every 5.4 um, the pitch of the ``tlb_banks`` M6 pins, each pair on either
  side of one VSS and VDD pin row, so that every pin's current meets a via
  stack within about a micron. The 1.0 um is the kit's spacing for M8 edges
  longer than 1 um (rule M8.S.8 of its deck), which the technology LEF's
  spacing table does not hold. M8 carries no signal at the top.
- Over each regfile, M5 straps 0.312 um wide every 1.08 um and M6 straps
  every 1.536 um, joined to the M7 pair above.

The sign-off command's drop analysis gave 25% with the M7 straps kept out of
a bus window, as an earlier floorplan did, and 3.8% with M7 straps every
10.8 um and M8 every 21.6 um from the die origin (runs: Top power grid for
the partitions' current).

The ``ldret`` bus runs from the north edge to the south edge on the M7 tracks
between those straps, within the middle 90 um of the centre column, on every
other track of those that keep 0.12 um from a strap. The other north ports
keep to the middle 92 um of the north edge, on the M5 tracks clear of the M5
straps. The power grid stage clears the places of all these edge pins while
it builds the grid and places them once the straps stand, since straps kept
clear of pins on every other track end short of the edge and leave the edge
row's rail without a via. The ``ldret_out`` port buffers stand just north of
``tlb_banks`` above their pins, spread bit by bit over four row pairs, since
in one row they made that row's rails the worst spot of the drop. The top's
core straps stop 1 um short of every
partition, so that its wires can reach the partition pins at the partition
edge.

Outline at RTL freeze
~~~~~~~~~~~~~~~~~~~~~

The RTL is frozen at commit a9effb9, whose change (constant part-selects in
the AXI registers) the top's mutants check called for. With the testbench of
commit 2cf3f5d, coverage over all runs is 100% of lines at every level, and
100% of branches in ``tlb_banks``, 99.7% at the top and 99.3% in the
coalescer (the sign-off command's coverage check at each level).
A later RTL change needs a reason from a report, a review or a failing test,
and the commit that makes it names that reason.

Up to the freeze each partition's core followed its synthesized area at the
target utilization, and placement repair, port buffers and taps then brought
both partitions to 64% at placement. At the freeze the outline is sized from
the placed cell area of the layouts at commit 62fce18 instead, so that each
partition sits at its target once placed.

.. list-table::
   :header-rows: 1

   * - region
     - placed area (um2)
     - target
     - core (um2)
     - die (um)
   * - coalescer
     - 8,031
     - 60%
     - 13,385
     - 71.496 x 191.448
   * - ``tlb_banks``
     - 9,556 (3,778 of cells, 5,778 of SRAMs)
     - 62%
     - 15,413
     - 101.466 x 154.776
   * - die
     -
     -
     -
     - 260.82 x 391.23

The coalescer's width w solves h = 1.5 w + k with h w equal to its core, so
that two coalescers and the channel are as tall as the die and two
coalescers, two channels and ``tlb_banks`` as wide, at 3:2. Here k is 84.5 um
(the core margins, one and a half channels, three quarters of the
``tlb_banks`` width, less half the 192 nm track step). That gives a core of
70.4 x 190.2 um. Rows of 0.27 um, 0.54 um margins and a height of 24 nm over
a multiple of 192 nm, which keeps the M4 and M6 pins on the top's tracks in
every orientation, round it to the die above. ``tlb_banks`` keeps the
100.4 um core width of its SRAM columns and logic strips, so its core of
15,413 um2 is 153.5 um tall.

The top's die is two coalescer dies and an 8 um channel tall, rounded up to
whole rows (391.23 um), and 1.5 times narrower (260.82 um), which is more
than the 260.46 um of two coalescers, two channels and ``tlb_banks``. The
channels come out at 8.2 um. The die area is 102,041 um2, a goal of the top's
sign-off from the freeze on. ``tlb_banks`` and the strip under it reach
155.86 um, 0.26 um above half the die height less 40 um, so the band is
79.7 um tall.

Partition budgets
-----------------

Every partition port has a flop directly behind it on the partition side, except
the request-to-arbiter and grant-to-slot paths of the grant loop and the
operation inputs of ``tlb_banks``, which go straight to SRAM pins. The initial
budgets below are delays outside the partition, counted from the mean clock
arrival at the registers.

.. list-table::
   :header-rows: 1

   * - partition
     - ports
     - input (ps)
     - output (ps)
   * - coalescer
     - ``req_*`` in, ``rsp_*`` and ``fill_*`` out
     - 280
     - 310
   * - coalescer
     - ``lk_*`` and ``parked`` out
     -
     - 500
   * - coalescer
     - ``lk_grant``, ``res_*``, ``pf_*`` in
     - 200
     -
   * - ``tlb_banks``
     - ``op_*``, ``inv_all`` in
     - 200
     -
   * - ``tlb_banks``
     - ``res_*`` out
     -
     - 450
   * - both
     - ``rst_n`` in
     - 200
     -

The quadrant-side figures are the top's budgets plus about 30 ps of wire from the
die edge. On the band side the top's arbiter gets most of the request cycle. In
the ``shift`` mode every port has 2.0 ns. The set is rebudgeted once, from flat
timing of the assembled design with extracted parasitics at SS and FF, and then
frozen.

The one rebudget came from the flat timing of the layouts at commit 7025cc3.
Every coalescer port met setup and hold in all four instances, and the
thinnest were the hold of the quadrant inputs at FF, 3.8 to 8.6 ps. The top
drives those pins straight from its ports, and its port budgets count from
the top's own registers, while the coalescer's registers are clocked up to
15 ps later at FF. Timed by the partition views against the top's registers,
as the top's sign-off does, they missed hold by 7.3 ps. The ``req_*`` inputs
therefore take a minimum delay of -30 ps, the skew allowed between the levels,
so that the coalescer meets their hold with that much in hand. Every other
budget stays as above. The tables before and after are kept with the run
records.

Test
----

Every functional flop is a scan flop, stitched by location into 8 chains in each
coalescer, 4 in ``tlb_banks`` and 4 in the top's own logic, 40 in all, each of
about 2,000 flops or fewer. Chain i of the top runs from ``scan_in[i]`` to
``scan_out[i]``: chains 0 to 31 pass through the coalescers (8 each, in instance
order), 32 to 35 through ``tlb_banks`` and 36 to 39 through the top's own logic.
Each of chains 0 to 35 also takes four of the top's flops, two at each end:
one next to its north-edge port and one next to the partition pin. Each
crossing of the die is then a whole cycle from flop to flop, also in ``func``
mode, where the scan paths are timed like any other. No chain ends on a
synchronizer's first stage. Every clock gate takes
``scan_en`` as its test enable. Transition test is launch-off-capture.

Sizes
-----

The first synthesis of every level at ``LANES`` = 16 gave 78,823 cells in each
coalescer, 26,049 in ``tlb_banks`` (16 of them SRAMs) and 31,565 of the top's own
(with two regfiles), 372,906 in all. The coalescer is larger than planned,
mostly because each pass context keeps a 29-bit result per lane with a four-way
bank select, and the top because of the four 32-way PMT searches. We synthesized
the coalescer at other sizes with the same script and settings.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - coalescer cells
     - flip-flops
     - hit latency (cycles)
     - total cells
   * - 16
     - 78,823
     - 21,021
     - 23
     - 372,906
   * - 14
     - 74,675
     - 19,903
     - 23
     - 356,314
   * - 12
     - 71,081
     - 18,785
     - 23
     - 341,938
   * - 10
     - 66,641
     - 17,667
     - 23
     - 324,178
   * - 9
     - 65,180
     - 17,108
     - 23
     - 318,334
   * - 8
     - 43,562
     - 10,997
     - 19
     - 231,862

Below 16 lanes the bitonic network still sorts 16 positions, so the sizes from 9
to 15 differ little. ``LANES`` = 8 brings the total nearest 270,000 (38,000 under,
against 48,000 over at 9), so it is the value of the design. A 32-lane warp then
takes four passes a quadrant, and the sort has six layers, so the hit response of
a pass without contention leaves 19 cycles after its handshake. Every level stays
well under the 110,000 cells that the sign-off machine can take in one level.
The counts are by ``make synth`` of the commit that set the value (figures in
the README).
