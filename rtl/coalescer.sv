// Lane page coalescer of one quadrant: sort, merge, bank slots and lane results.
module coalescer #(
  parameter int LANES = 8
) (
  input  logic                   clk,
  input  logic                   rst_n,          // registered core reset from the top

  // QUADRANT REQUEST
  input  logic                   req_valid,
  output logic                   req_ready,
  input  logic [LANES-1:0]       req_lane_valid,
  input  logic [32*LANES-1:0]    req_vpn,
  input  logic [7:0]             req_vmid,
  input  logic [5:0]             req_tag,

  // QUADRANT HIT RESPONSE
  output logic                   rsp_valid,
  output logic [5:0]             rsp_tag,
  output logic [LANES-1:0]       rsp_lane_mask,
  output logic [28*LANES-1:0]    rsp_ppn,
  output logic [LANES-1:0]       rsp_fault,

  // QUADRANT FILL RESPONSE
  output logic                   fill_valid,
  output logic [5:0]             fill_tag,
  output logic [LANES-1:0]       fill_lane_mask,
  output logic [27:0]            fill_ppn,
  output logic                   fill_fault,

  // BANK SLOTS, one per bank
  output logic [3:0]             lk_valid,
  output logic [3:0]             lk_retry,
  output logic [3:0]             lk_resv,        // parked page sent on a reserved PMT entry
  output logic [4*30-1:0]        lk_vpn,         // vpn[31:2]; the bank is vpn[1:0]
  output logic [4*8-1:0]         lk_vmid,
  output logic [4*LANES-1:0]     lk_mask,
  output logic [4*6-1:0]         lk_tag,
  input  logic [3:0]             lk_grant,       // for the request of the cycle before

  // LOOKUP RESULTS, one per bank
  input  logic [3:0]             res_valid,
  input  logic [4*2-1:0]         res_kind,
  input  logic [3:0]             res_fault,
  input  logic [4*28-1:0]        res_ppn,

  // FILLS FROM THE PMT
  input  logic                   pf_valid,
  input  logic [5:0]             pf_tag,
  input  logic [LANES-1:0]       pf_mask,
  input  logic [27:0]            pf_ppn,
  input  logic                   pf_fault,
  input  logic                   pf_wake,        // one PMT entry reserved for this quadrant
  output logic                   parked,         // the miss queue holds a page waiting for an entry

  // SCAN
  input  logic                   scan_en,
  input  logic [7:0]             scan_in,
  output logic [7:0]             scan_out
);

  localparam int SORT_WIDTH   = 1 << $clog2(LANES);
  localparam int INDEX_BITS   = $clog2(SORT_WIDTH);
  localparam int LAYERS       = INDEX_BITS * (INDEX_BITS + 1) / 2;
  localparam int ELEMENT_BITS = 33 + INDEX_BITS;          // {invalid, vpn[1:0], vpn[31:2], lane}
  localparam int PASS_BITS    = 14;                       // {vmid, tag}
  localparam int CONTEXTS     = 12;
  localparam int CONTEXT_BITS = 4;
  localparam int MISS_ENTRIES = 24;
  localparam int ENTRY_BITS   = $clog2(MISS_ENTRIES);
  localparam int OWNER_BITS   = ENTRY_BITS;               // pass context or miss queue entry

  // PIPELINE CONTROL
  // Every stage moves together. The stall is a flop, set from the next state of the pass stage, the slot
  // buffers and the contexts, so req_ready and the stage clock gates start at a register.
  logic       advance;
  logic       count_valid;
  logic       compact_valid;
  logic       split_busy_next;
  logic       context_free_next;
  logic       compact_valid_next;
  logic [3:0] slot_full_next;

  assign compact_valid_next = advance ? count_valid : compact_valid;

  always_ff @(posedge clk) begin
    advance <= rst_n & !split_busy_next & !(compact_valid_next & !context_free_next);
  end

  assign req_ready = advance;

  // C0 INPUT REGISTER
  logic                  input_valid;
  logic [LANES-1:0][32:0] input_lane;
  logic [PASS_BITS-1:0]  input_pass;
  logic                  input_clk;

  clock_gate u_input_gate (
    .clk         (clk),
    .enable      (advance & req_valid),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      input_valid <= 1'b0;
    else if (advance)
      input_valid <= req_valid;
  end

  always_ff @(posedge input_clk) begin
    for (int lane = 0; lane < LANES; lane++)
      input_lane[lane] <= {!req_lane_valid[lane], req_vpn[32*lane +: 2], req_vpn[32*lane+2 +: 30]};
    input_pass <= {req_vmid, req_tag};
  end

  // C1 TO C10 BITONIC SORT
  logic [LAYERS:0]                          layer_valid;
  logic [SORT_WIDTH-1:0][ELEMENT_BITS-1:0]  layer_element [LAYERS+1];
  logic [PASS_BITS-1:0]                     layer_pass [LAYERS+1];

  assign layer_valid[0] = input_valid;
  assign layer_pass[0]  = input_pass;

  // Lanes above LANES are padding that sorts after every lane.
  for (genvar position = 0; position < SORT_WIDTH; position++) begin : g_lane
    if (position < LANES) begin : g_used
      assign layer_element[0][position] = {input_lane[position], INDEX_BITS'(position)};
    end else begin : g_padding
      assign layer_element[0][position] = {{33{1'b1}}, INDEX_BITS'(position)};
    end
  end

  for (genvar merge = 1; merge <= INDEX_BITS; merge++) begin : g_merge
    for (genvar step = 0; step < merge; step++) begin : g_step
      localparam int LAYER = merge * (merge - 1) / 2 + step;

      coal_sort_layer #(
        .WIDTH        (SORT_WIDTH),
        .KEY_BITS     (33),
        .ELEMENT_BITS (ELEMENT_BITS),
        .PASS_BITS    (PASS_BITS),
        .BLOCK        (1 << merge),
        .DISTANCE     (1 << (merge - 1 - step))
      ) u_layer (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .advance     (advance),
        .in_valid    (layer_valid[LAYER]),
        .in_element  (layer_element[LAYER]),
        .in_pass     (layer_pass[LAYER]),
        .out_valid   (layer_valid[LAYER+1]),
        .out_element (layer_element[LAYER+1]),
        .out_pass    (layer_pass[LAYER+1])
      );
    end
  end

  // C11 UNIQUE PAGES
  logic                                merge_valid;
  logic [SORT_WIDTH-1:0][31:0]         merge_page;
  logic [SORT_WIDTH-1:0][LANES-1:0]    merge_mask;
  logic [SORT_WIDTH-1:0]               merge_last;
  logic [LANES-1:0]                    merge_lanes;
  logic [PASS_BITS-1:0]                merge_pass;

  coal_merge #(
    .LANES        (LANES),
    .WIDTH        (SORT_WIDTH),
    .INDEX_BITS   (INDEX_BITS),
    .ELEMENT_BITS (ELEMENT_BITS),
    .PASS_BITS    (PASS_BITS)
  ) u_merge (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .advance    (advance),
    .in_valid   (layer_valid[LAYERS]),
    .in_element (layer_element[LAYERS]),
    .in_pass    (layer_pass[LAYERS]),
    .out_valid  (merge_valid),
    .out_page   (merge_page),
    .out_mask   (merge_mask),
    .out_last   (merge_last),
    .out_lanes  (merge_lanes),
    .out_pass   (merge_pass)
  );

  // C12 COMPACTION OFFSETS
  logic [SORT_WIDTH-1:0][29:0]           count_vpn;
  logic [SORT_WIDTH-1:0][LANES-1:0]      count_mask;
  logic [SORT_WIDTH-1:0]                 count_keep;
  logic [SORT_WIDTH-1:0][INDEX_BITS-1:0] count_shift;
  logic [3:0][INDEX_BITS:0]              count_bank_pages;
  logic [LANES-1:0]                      count_lanes;
  logic [PASS_BITS-1:0]                  count_pass;

  coal_count #(
    .LANES      (LANES),
    .WIDTH      (SORT_WIDTH),
    .INDEX_BITS (INDEX_BITS),
    .PASS_BITS  (PASS_BITS)
  ) u_count (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .advance        (advance),
    .in_valid       (merge_valid),
    .in_page        (merge_page),
    .in_mask        (merge_mask),
    .in_last        (merge_last),
    .in_lanes       (merge_lanes),
    .in_pass        (merge_pass),
    .out_valid      (count_valid),
    .out_vpn        (count_vpn),
    .out_mask       (count_mask),
    .out_keep       (count_keep),
    .out_shift      (count_shift),
    .out_bank_pages (count_bank_pages),
    .out_lanes      (count_lanes),
    .out_pass       (count_pass)
  );

  // C13 COMPACTION
  logic [SORT_WIDTH-1:0][29:0]           compact_vpn;
  logic [SORT_WIDTH-1:0][LANES-1:0]      compact_mask;
  logic [3:0][INDEX_BITS-1:0]            compact_bank_first;
  logic [3:0][INDEX_BITS:0]              compact_bank_pages;
  logic [LANES-1:0]                      compact_lanes;
  logic [PASS_BITS-1:0]                  compact_pass;

  coal_compact #(
    .LANES      (LANES),
    .WIDTH      (SORT_WIDTH),
    .INDEX_BITS (INDEX_BITS),
    .PASS_BITS  (PASS_BITS)
  ) u_compact (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .advance        (advance),
    .in_valid       (count_valid),
    .in_vpn         (count_vpn),
    .in_mask        (count_mask),
    .in_keep        (count_keep),
    .in_shift       (count_shift),
    .in_bank_pages  (count_bank_pages),
    .in_lanes       (count_lanes),
    .in_pass        (count_pass),
    .out_valid      (compact_valid),
    .out_vpn        (compact_vpn),
    .out_mask       (compact_mask),
    .out_bank_first (compact_bank_first),
    .out_bank_pages (compact_bank_pages),
    .out_lanes      (compact_lanes),
    .out_pass       (compact_pass)
  );

  // C14 BANK SPLIT
  logic [CONTEXT_BITS-1:0]    context_next;
  logic [3:0]                 slot_full;
  logic [3:0]                 hand;
  logic [3:0][29:0]           hand_vpn;
  logic [3:0][LANES-1:0]      hand_mask;
  logic [7:0]                 hand_vmid;
  logic [5:0]                 hand_tag;
  logic [CONTEXT_BITS-1:0]    hand_context;

  coal_split #(
    .LANES        (LANES),
    .WIDTH        (SORT_WIDTH),
    .INDEX_BITS   (INDEX_BITS),
    .CONTEXT_BITS (CONTEXT_BITS)
  ) u_split (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .advance       (advance),
    .in_valid      (compact_valid),
    .in_vpn        (compact_vpn),
    .in_mask       (compact_mask),
    .in_bank_first (compact_bank_first),
    .in_bank_pages (compact_bank_pages),
    .in_vmid       (compact_pass[13:6]),
    .in_tag        (compact_pass[5:0]),
    .in_context    (context_next),
    .slot_full      (slot_full),
    .slot_full_next (slot_full_next),
    .busy_next      (split_busy_next),
    .hand          (hand),
    .hand_vpn      (hand_vpn),
    .hand_mask     (hand_mask),
    .hand_vmid     (hand_vmid),
    .hand_tag      (hand_tag),
    .hand_context  (hand_context)
  );

  // C15 BANK SLOTS
  logic [3:0]                 offer;
  logic [29:0]                offer_vpn;
  logic [7:0]                 offer_vmid;
  logic [LANES-1:0]           offer_mask;
  logic [5:0]                 offer_tag;
  logic [ENTRY_BITS-1:0]      offer_entry;
  logic                       offer_resv;
  logic [3:0]                 offer_taken;
  logic [3:0]                 new_permit;
  logic [3:0][2:0]            new_lookups;
  logic [3:0]                 new_fresh;
  logic [3:0]                 result_valid;
  logic [3:0][1:0]            result_kind;
  logic [3:0]                 result_fault;
  logic [3:0][27:0]           result_ppn;
  logic [3:0]                 result_parked;
  logic [3:0]                 result_resv;
  logic [3:0][OWNER_BITS-1:0] result_owner;
  logic [3:0][CONTEXT_BITS-1:0] result_context;
  logic [3:0][29:0]           result_vpn;
  logic [3:0][7:0]            result_vmid;
  logic [3:0][LANES-1:0]      result_mask;
  logic [3:0][5:0]            result_tag;

  for (genvar bank = 0; bank < 4; bank++) begin : g_slot
    coal_slot #(
      .LANES      (LANES),
      .OWNER_BITS (OWNER_BITS)
    ) u_slot (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .hand          (hand[bank]),
      .hand_vpn      (hand_vpn[bank]),
      .hand_vmid     (hand_vmid),
      .hand_mask     (hand_mask[bank]),
      .hand_tag      (hand_tag),
      .hand_context  (OWNER_BITS'(hand_context)),
      .buffer_full   (slot_full[bank]),
      .buffer_full_next (slot_full_next[bank]),
      .offer         (offer[bank]),
      .offer_vpn     (offer_vpn),
      .offer_vmid    (offer_vmid),
      .offer_mask    (offer_mask),
      .offer_tag     (offer_tag),
      .offer_entry   (offer_entry),
      .offer_resv    (offer_resv),
      .offer_taken   (offer_taken[bank]),
      .new_permit    (new_permit[bank]),
      .lk_valid      (lk_valid[bank]),
      .lk_retry      (lk_retry[bank]),
      .lk_resv       (lk_resv[bank]),
      .lk_vpn        (lk_vpn[30*bank +: 30]),
      .lk_vmid       (lk_vmid[8*bank +: 8]),
      .lk_mask       (lk_mask[LANES*bank +: LANES]),
      .lk_tag        (lk_tag[6*bank +: 6]),
      .lk_grant      (lk_grant[bank]),
      .res_valid     (res_valid[bank]),
      .res_kind      (res_kind[2*bank +: 2]),
      .res_fault     (res_fault[bank]),
      .res_ppn       (res_ppn[28*bank +: 28]),
      .new_lookups   (new_lookups[bank]),
      .new_fresh     (new_fresh[bank]),
      .result_valid  (result_valid[bank]),
      .result_kind   (result_kind[bank]),
      .result_fault  (result_fault[bank]),
      .result_ppn    (result_ppn[bank]),
      .result_parked (result_parked[bank]),
      .result_resv   (result_resv[bank]),
      .result_owner  (result_owner[bank]),
      .result_vpn    (result_vpn[bank]),
      .result_vmid   (result_vmid[bank]),
      .result_mask   (result_mask[bank]),
      .result_tag    (result_tag[bank])
    );

    assign result_context[bank] = result_owner[bank][CONTEXT_BITS-1:0];
  end

  // MISS QUEUE AND FILL PORT
  coal_miss_queue #(
    .LANES      (LANES),
    .ENTRIES    (MISS_ENTRIES),
    .ENTRY_BITS (ENTRY_BITS)
  ) u_miss_queue (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .result_valid   (result_valid),
    .result_kind    (result_kind),
    .result_fault   (result_fault),
    .result_ppn     (result_ppn),
    .result_parked  (result_parked),
    .result_resv    (result_resv),
    .result_owner   (result_owner),
    .result_vpn     (result_vpn),
    .result_vmid    (result_vmid),
    .result_mask    (result_mask),
    .result_tag     (result_tag),
    .offer          (offer),
    .offer_vpn      (offer_vpn),
    .offer_vmid     (offer_vmid),
    .offer_mask     (offer_mask),
    .offer_tag      (offer_tag),
    .offer_entry    (offer_entry),
    .offer_resv     (offer_resv),
    .offer_taken    (offer_taken),
    .new_lookups    (new_lookups),
    .new_fresh      (new_fresh),
    .new_permit     (new_permit),
    .pf_valid       (pf_valid),
    .pf_tag         (pf_tag),
    .pf_mask        (pf_mask),
    .pf_ppn         (pf_ppn),
    .pf_fault       (pf_fault),
    .pf_wake        (pf_wake),
    .parked         (parked),
    .fill_valid     (fill_valid),
    .fill_tag       (fill_tag),
    .fill_lane_mask (fill_lane_mask),
    .fill_ppn       (fill_ppn),
    .fill_fault     (fill_fault)
  );

  // PASS CONTEXTS AND HIT RESPONSE
  coal_context #(
    .LANES        (LANES),
    .CONTEXTS     (CONTEXTS),
    .CONTEXT_BITS (CONTEXT_BITS)
  ) u_context (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .allocate       (advance & compact_valid),
    .allocate_tag   (compact_pass[5:0]),
    .allocate_lanes (compact_lanes),
    .context_free_next (context_free_next),
    .context_next   (context_next),
    .result_valid   (result_valid),
    .result_kind    (result_kind),
    .result_fault   (result_fault),
    .result_ppn     (result_ppn),
    .result_parked  (result_parked),
    .result_owner   (result_context),
    .result_mask    (result_mask),
    .rsp_valid      (rsp_valid),
    .rsp_tag        (rsp_tag),
    .rsp_lane_mask  (rsp_lane_mask),
    .rsp_ppn        (rsp_ppn),
    .rsp_fault      (rsp_fault)
  );

  // SCAN
  // Chains are stitched in the layout flow.
  assign scan_out = '0;

endmodule
