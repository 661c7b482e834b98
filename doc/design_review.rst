Design review
=============

The plan was reviewed against the requirements before design work began, by
readers who had no part in it. They worked concrete cases through it and
recomputed its budgets. A second reading of the plan added cases S1 to S5. Each
row gives the failing case, its severity, the fix that the specification now
carries (or the reason for none), and the test or run that covers it.

Bench runs are named by their plusargs (``test=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Two quadrants stream different pages into bank 0. The round-robin pointer alternates, and a lost page is re-sent two cycles later, always in the cycle that the other quadrant owns, so it loses for ever.
     - high
     - Re-sent pages carry a retry bit and are granted ahead of new ones by their own pointer. The bound is stated in the specification (Bank arbiter).
     - pipeline model; ``test=conflicts`` with two and four quadrants on one bank
   * - R2
     - A pass misses on a page that an earlier pass of the same quadrant waits on. The PMT refuses it and the pass polls the bank until the L2 fill, so its hit lanes come back after the L2 latency.
     - high
     - A missed page leaves its pass at once. The hit response goes when every page has a lookup result. Refused misses wait in the coalescer's miss queue.
     - ``test=misses``: warp split in two passes on one missing page, and a pass missing in four banks
   * - R3
     - An invalidation marks a pending entry. A lookup granted after the write response merges into it and gets the stale translation at the fill.
     - high
     - A marked entry takes no waiters and answers nothing. A miss that matches only a marked entry allocates a new one.
     - message model; ``test=invalidation``
   * - R4
     - A VMID walk with priority over every request stalls all quadrants for 128 rounds. A burst of fills does the same.
     - medium
     - Walk steps use free bank cycles and one forced step after three cycles without one. Fills and steps take at most every other cycle of a parity while a retry waits.
     - pipeline model; ``test=invalidation`` measures the walk and hit latency during it
   * - R5
     - ``aclk_phase`` high for two cycles lets two AXI clock edges through 709 ps apart on paths timed at 1.418 ns. Held low, the AXI logic gets no edge.
     - medium
     - The gate opens only when ``aclk_phase`` is high and it did not open in the cycle before. Capture uses three ``clk`` pulses with ``aclk_phase`` high. ``aclk_phase`` changes phase only in AXI reset.
     - ``test=aclk``
   * - R6
     - Waiter valid bits in the regfiles are random after reset, so the first fill sends ghost fill responses.
     - medium
     - The 32 x 4 waiter valid bits are reset flops. The regfiles hold only lane masks and tags.
     - four-state reset simulation; reset runs from a random start state
   * - R7
     - Two compare-exchange layers with flop overhead take about 967 ps against 688 ps.
     - high
     - The sort runs one layer a cycle (C1 to C10 at 16 lanes, C1 to C6 at the design's 8). Hit latency is 23 of 25 cycles at 16 lanes and 19 at 8.
     - routed timing of the coalescer at SS (+9.7 ps); ``test=workload`` (19 cycles)
   * - R8
     - Coalescer flops at 0.36 um2 need about 15,500 um2 at 60%. Two stacked coalescers and a channel exceed the planned 390 um die height.
     - high
     - Coalescer area is taken at 0.17 um2 a cell, the die at about 270 x 405 um, and the outline is set at RTL freeze from synthesis.
     - sizes table of the specification; floorplan check
   * - R9
     - A coalescer's pin window faces ``tlb_banks``, where the top has only vertical M7, so most of its 450 wires climb an 8 um channel.
     - medium
     - A band of about 80 um at mid-height spans every coalescer's pin window, and ``tlb_banks`` lies below it.
     - floorplan check (band-side pins face top rows); top global-route congestion
   * - R10
     - The cell ceiling of twice the estimate lets a 165,000-cell coalescer pass, more than the sign-off machine can take in one level.
     - none taken
     - The ceiling stays. A level that synthesizes above about 100,000 cells takes a lower ``LANES`` instead.
     - sizes table of the specification
   * - S1
     - Four quadrants send different pages to one bank. With one retry pointer, the winners settle into a rotation in which one quadrant's page is always presented on the cycles that another quadrant wins. Fills allowed one cycle in two can block a lone retry the same way.
     - high
     - One retry pointer per cycle parity, and the one-in-two limit on fills and steps counted per parity. The bound is stated in re-sends and cycles.
     - pipeline model with four quadrants; ``test=conflicts``
   * - S2
     - A parked miss looks up again after an entry frees, but a new miss of another quadrant reaches the PMT first, every time. The parked page is never served. A miss refused only because of a same-cycle collision waits for an L2 round trip.
     - high
     - A freed entry is reserved for a quadrant with parked misses, in round-robin order, and the quadrant is woken. Collision refusals are looked up again at once.
     - message model; ``test=misses`` (parked miss under a stream of new misses)
   * - S3
     - An L2 response owed from before a core reset matches an identifier that a new request reuses after it, and is installed for the wrong page.
     - high
     - The L2 TLB link is reset with ``rst_n`` and drops what it owes. The interface states it.
     - message model variant without the rule fails; ``test=reset_core`` with delayed responses
   * - S4
     - The tag rule allows reuse once every lane is reported, which is at once for an empty pass, while its hit response is still to come.
     - medium
     - A tag is reused only after the pass's hit response and every lane's report.
     - ``test=tags``: empty passes, fills before the hit response
   * - S5
     - The top's IR-drop analysis has no current for the five partitions, so the top passes almost unloaded.
     - medium
     - The sign-off command adds each hardened block's power from the block's own sign-off run to the top's IR-drop analysis unless a figure is given, and the top's run needs those runs. The top's limits therefore name only the regfiles. The first whole run of the top that reached this check (commit b3a7055) counted the partitions and found a drop of 25%, because the M7 straps stayed out of the load-return bus window over ``tlb_banks`` and the regfiles. The analysis feeds each partition's current into the middle of its supply pins, so the top's grid now puts M7 pairs either side of the ``tlb_banks`` centre line and M8 supply pins on its pin rows, with a denser grid over the regfiles and the edge pins between the straps (Floorplan in the specification). The command's power and ir checks on the layout of commit 06f9d60 give 0.87% on VDD and 0.95% on VSS, within the 1.2%.
     - the command's power and ir checks (06f9d60) and its ir check in the top's whole run at c3a7b96 (0.88% VDD, 0.95% VSS)
