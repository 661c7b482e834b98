// Miss queue of parked pages, the new-page credit and the fill response port.
module coal_miss_queue #(
  parameter int LANES      = 16,
  parameter int ENTRIES    = 24,
  parameter int ENTRY_BITS = 5
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  // LOOKUP RESULTS
  input  logic [3:0]                   result_valid,
  input  logic [3:0][1:0]              result_kind,
  input  logic [3:0]                   result_fault,
  input  logic [3:0][27:0]             result_ppn,
  input  logic [3:0]                   result_parked,
  input  logic [3:0]                   result_resv,
  input  logic [3:0][ENTRY_BITS-1:0]   result_owner,
  input  logic [3:0][29:0]             result_vpn,
  input  logic [3:0][7:0]              result_vmid,
  input  logic [3:0][LANES-1:0]        result_mask,
  input  logic [3:0][5:0]              result_tag,

  // PARKED PAGES TO THE SLOTS
  output logic [3:0]                   offer,
  output logic [29:0]                  offer_vpn,
  output logic [7:0]                   offer_vmid,
  output logic [LANES-1:0]             offer_mask,
  output logic [5:0]                   offer_tag,
  output logic [ENTRY_BITS-1:0]        offer_entry,
  output logic                         offer_resv,
  input  logic [3:0]                   offer_taken,

  // CREDIT FOR PASS PAGES
  input  logic [3:0][2:0]              new_lookups,   // pass pages in {d1, prev, cur} of each bank
  input  logic [3:0]                   new_fresh,
  output logic [3:0]                   new_permit,

  // PMT
  input  logic                         pf_valid,
  input  logic [5:0]                   pf_tag,
  input  logic [LANES-1:0]             pf_mask,
  input  logic [27:0]                  pf_ppn,
  input  logic                         pf_fault,
  input  logic                         pf_wake,
  output logic                         parked,

  // FILL RESPONSE
  output logic                         fill_valid,
  output logic [5:0]                   fill_tag,
  output logic [LANES-1:0]             fill_lane_mask,
  output logic [27:0]                  fill_ppn,
  output logic                         fill_fault
);

  localparam logic [2:0] FREE       = 3'd0;
  localparam logic [2:0] WAIT       = 3'd1;
  localparam logic [2:0] READY      = 3'd2;
  localparam logic [2:0] READY_RESV = 3'd3;
  localparam logic [2:0] SENT       = 3'd4;
  localparam logic [2:0] FILL       = 3'd5;

  localparam logic [1:0] HIT        = 2'd0;
  localparam logic [1:0] MISS       = 2'd1;
  localparam logic [1:0] PARK_WAIT  = 2'd2;

  localparam int HELD_BITS = $clog2(ENTRIES + 17);
  localparam int NEAR_MAX  = 8;

  logic [ENTRIES-1:0][2:0]       state;
  logic [ENTRIES-1:0][2:0]       state_next;
  logic [ENTRIES-1:0][1:0]       bank;
  logic [ENTRIES-1:0][29:0]      page;          // vpn[31:2], or {0, fault, ppn} once the page hit
  logic [ENTRIES-1:0][7:0]       vmid;
  logic [ENTRIES-1:0][LANES-1:0] mask;
  logic [ENTRIES-1:0][5:0]       tag;
  logic [ENTRIES-1:0]            older [ENTRIES];   // older[i][j]: entry i entered WAIT before entry j
  logic [ENTRIES-1:0]            enter_wait;        // the entry enters WAIT in this cycle
  logic [ENTRIES-1:0][1:0]       enter_bank;        // bank of the result that puts it there

  logic [ENTRIES-1:0]            free;
  logic [ENTRIES-1:0]            waiting;
  logic [ENTRIES-1:0]            ready;
  logic [ENTRIES-1:0]            filling;
  logic [ENTRIES-1:0]            oldest_wait;
  logic [ENTRIES-1:0]            offer_select;
  logic [ENTRIES-1:0]            fill_select;
  logic [ENTRIES-1:0]            allocate;
  logic [ENTRIES-1:0][1:0]       allocate_bank;
  logic [ENTRIES-1:0]            candidate [4];     // one-hot, the k-th entry free in this cycle
  logic [ENTRIES-1:0]            candidate_next [4];
  logic [ENTRIES-1:0]            outside;
  logic [ENTRIES-1:0][HELD_BITS-1:0] outside_below;
  logic [ENTRIES-1:0]            spare [4];         // one-hot, the k-th free entry that is not a candidate
  logic [2:0]                    candidate_count;
  logic [2:0]                    park_count;
  logic [3:0]                    park;
  logic [3:0][2:0]               park_below;
  logic [3:0]                    parks_wait;
  logic                          waiting_any;
  logic                          waiting_two;
  logic [3:0]                    bank_ready;
  logic [HELD_BITS-1:0]          early_next;
  logic [HELD_BITS-1:0]          early;
  logic [NEAR_MAX:0]             room;
  logic [3:0]                    near_count;
  logic                          credit;
  logic                          fill_next;
  logic [5:0]                    fill_source_tag;
  logic [LANES-1:0]              fill_source_mask;
  logic [28:0]                   fill_source_result;
  logic                          fill_clk;

  for (genvar i = 0; i < ENTRIES; i++) begin : g_flags
    assign free[i]    = state[i] == FREE;
    assign waiting[i] = state[i] == WAIT;
    assign ready[i]   = (state[i] == READY) | (state[i] == READY_RESV);
    assign filling[i] = state[i] == FILL;
  end

  // ALLOCATION
  // Pass pages parked in one cycle take the candidate entries in bank order.
  for (genvar b = 0; b < 4; b++) begin : g_park
    assign park[b] = result_valid[b] & !result_parked[b] & result_kind[b][1];
  end

  coal_prefix_count #(
    .WIDTH      (4),
    .COUNT_BITS (3)
  ) u_park_rank (
    .bits  (park),
    .below (park_below)
  );

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      allocate[i]      = 1'b0;
      allocate_bank[i] = 2'd0;
      for (int b = 0; b < 4; b++) begin
        if (park[b] && candidate[park_below[b][1:0]][i]) begin
          allocate[i]      = 1'b1;
          allocate_bank[i] = 2'(b);
        end
      end
    end
  end

  // The candidates of the next cycle are the ones this cycle leaves unused, followed by the first free
  // entries that are not candidates now. Only the park count is then on the path from the lookup results.
  // Entries freed in this cycle join a cycle later, which the credit below allows for.
  assign outside = free & ~(candidate[0] | candidate[1] | candidate[2] | candidate[3]);

  coal_prefix_count #(
    .WIDTH      (ENTRIES),
    .COUNT_BITS (HELD_BITS)
  ) u_free_rank (
    .bits  (outside),
    .below (outside_below)
  );

  for (genvar rank = 0; rank < 4; rank++) begin : g_spare
    for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
      assign spare[rank][i] = outside[i] & (outside_below[i] == HELD_BITS'(rank));
    end
  end

  coal_bit_count #(
    .WIDTH      (4),
    .COUNT_BITS (3)
  ) u_candidate_count (
    .bits  ({|candidate[3], |candidate[2], |candidate[1], |candidate[0]}),
    .count (candidate_count)
  );

  coal_bit_count #(
    .WIDTH      (4),
    .COUNT_BITS (3)
  ) u_park_count (
    .bits  (park),
    .count (park_count)
  );

  // Candidates fill ranks from 0, and the credit never lets more pages park than there are candidates.
  always_comb begin
    for (int rank = 0; rank < 4; rank++) begin
      candidate_next[rank] = '0;
      for (int used = 0; used <= 4; used++) begin
        for (int held = 0; held <= 4; held++) begin
          if (park_count == 3'(used) && candidate_count == 3'(held)) begin
            if (rank + used < held)
              candidate_next[rank] = candidate[(rank + used) % 4];
            else if (rank + used - held < 4)
              candidate_next[rank] = spare[(rank + used - held) % 4];
          end
        end
      end
    end
  end

  for (genvar rank = 0; rank < 4; rank++) begin : g_candidate
    always_ff @(posedge clk) begin
      if (!rst_n)
        candidate[rank] <= ENTRIES'(1) << rank;
      else
        candidate[rank] <= candidate_next[rank];
    end
  end

  // Every pass page that parks finds its candidate.
  for (genvar b = 0; b < 4; b++) begin : g_park_check
    assert property (@(posedge clk) disable iff (!rst_n) park[b] |-> |candidate[park_below[b][1:0]]);
  end

  // AGE ORDER
  // The order in which entries entered WAIT: by a PARK_WAIT result of a pass
  // page that takes a new entry, or of a parked page sent again. Entries that
  // enter in one cycle are ordered by bank.
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      enter_wait[i] = allocate[i] && result_kind[allocate_bank[i]] == PARK_WAIT;
      enter_bank[i] = allocate[i] ? allocate_bank[i] : bank[i];
      for (int b = 0; b < 4; b++) begin
        if (result_valid[b] && result_parked[b] && result_owner[b] == ENTRY_BITS'(i) && result_kind[b] == PARK_WAIT)
          enter_wait[i] = 1'b1;
      end
    end
  end

  for (genvar i = 0; i < ENTRIES; i++) begin : g_age_row
    for (genvar j = 0; j < ENTRIES; j++) begin : g_age_column
      if (i == j) begin : g_self
        assign older[i][j] = 1'b0;
      end else begin : g_pair
        logic older_q;

        always_ff @(posedge clk) begin
          if (enter_wait[i] && enter_wait[j])
            older_q <= enter_bank[i] < enter_bank[j];
          else if (enter_wait[i])
            older_q <= 1'b0;
          else if (enter_wait[j])
            older_q <= 1'b1;
        end

        assign older[i][j] = older_q;
      end
    end
  end

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      oldest_wait[i] = waiting[i];
      for (int j = 0; j < ENTRIES; j++) begin
        if (waiting[j] && older[j][i])
          oldest_wait[i] = 1'b0;
      end
    end
  end

  // OFFER TO THE SLOTS
  // One parked page is offered a cycle, to its own bank, and a bank sends no new page while it has one ready.
  always_comb begin
    offer_select = '0;
    fill_select  = '0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (ready[i])
        offer_select = ENTRIES'(1) << i;
      if (filling[i])
        fill_select = ENTRIES'(1) << i;
    end
  end

  always_comb begin
    offer_vpn   = '0;
    offer_vmid  = '0;
    offer_mask  = '0;
    offer_tag   = '0;
    offer_entry = '0;
    offer_resv  = 1'b0;
    offer       = '0;
    bank_ready  = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (offer_select[i]) begin
        offer_vpn      = offer_vpn | page[i];
        offer_vmid     = offer_vmid | vmid[i];
        offer_mask     = offer_mask | mask[i];
        offer_tag      = offer_tag | tag[i];
        offer_entry    = offer_entry | ENTRY_BITS'(i);
        offer_resv     = offer_resv | (state[i] == READY_RESV);
        offer[bank[i]] = 1'b1;
      end
      if (ready[i])
        bank_ready[bank[i]] = 1'b1;
    end
  end

  // ENTRY STATE
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      state_next[i] = state[i];
      if (allocate[i])
        state_next[i] = result_kind[allocate_bank[i]] == PARK_WAIT ? WAIT : READY;
      if (pf_wake && oldest_wait[i])
        state_next[i] = READY_RESV;
      if (offer_select[i] && |offer_taken)
        state_next[i] = SENT;
      if (fill_select[i] && !pf_valid)
        state_next[i] = FREE;
      for (int b = 0; b < 4; b++) begin
        if (result_valid[b] && result_parked[b] && result_owner[b] == ENTRY_BITS'(i)) begin
          case (result_kind[b])
            HIT:       state_next[i] = FILL;
            MISS:      state_next[i] = FREE;
            PARK_WAIT: state_next[i] = WAIT;
            default:   state_next[i] = result_resv[b] ? READY_RESV : READY;
          endcase
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      state <= '0;
    else
      state <= state_next;
  end

  // ENTRY CONTENTS
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic [3:0]       hit_here;
    logic             write;
    logic             write_clk;
    logic [1:0]       stored_bank;
    logic [29:0]      stored_page;
    logic [7:0]       stored_vmid;
    logic [LANES-1:0] stored_mask;
    logic [5:0]       stored_tag;

    for (genvar b = 0; b < 4; b++) begin : g_bank
      assign hit_here[b] = result_valid[b] & result_parked[b] & (result_owner[b] == ENTRY_BITS'(i)) & (result_kind[b] == HIT);
    end

    assign write = allocate[i] | (|hit_here);

    clock_gate u_gate (
      .clk         (clk),
      .enable      (write),
      .test_enable (scan_en),
      .gated_clk   (write_clk)
    );

    // A page that hit keeps its fill result in the page field until the fill port is free.
    always_ff @(posedge write_clk) begin
      if (allocate[i]) begin
        stored_bank <= allocate_bank[i];
        stored_page <= result_vpn[allocate_bank[i]];
        stored_vmid <= result_vmid[allocate_bank[i]];
        stored_mask <= result_mask[allocate_bank[i]];
        stored_tag  <= result_tag[allocate_bank[i]];
      end else begin
        stored_page <= {1'b0, result_fault[stored_bank], result_ppn[stored_bank]};
      end
    end

    assign bank[i] = stored_bank;
    assign page[i] = stored_page;
    assign vmid[i] = stored_vmid;
    assign mask[i] = stored_mask;
    assign tag[i]  = stored_tag;
  end

  // PARKED FLAG
  // A wake takes exactly one waiting entry, so the flag stays up while two wait or a page parks anew.
  always_comb begin
    waiting_any = 1'b0;
    waiting_two = 1'b0;
    for (int i = 0; i < ENTRIES; i++) begin
      waiting_two = waiting_two | (waiting_any & waiting[i]);
      waiting_any = waiting_any | waiting[i];
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_new_wait
    assign parks_wait[b] = result_valid[b] & (result_kind[b] == PARK_WAIT);
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      parked <= 1'b0;
    else
      parked <= (|parks_wait) | waiting_two | (waiting_any & !pf_wake);
  end

  // PASS PAGE CREDIT
  // A new page is sent only while the entries that stay free after this cycle cover every pass page that can
  // still park: those in cur to d3, those parking now in d4, and one held back for each bank, which may send.
  // The count is built over three cycles so that only the pages sent or parked in this cycle are added late.
  // Pages in cur, prev and d1 two cycles back are now in cur to d3, except those sent fresh since. Entries
  // freed in the last two cycles are still counted as busy, which errs on the safe side.
  coal_bit_count #(
    .WIDTH      (ENTRIES + 16),
    .COUNT_BITS (HELD_BITS)
  ) u_early (
    .bits  ({~free, park, new_lookups[3], new_lookups[2], new_lookups[1], new_lookups[0]}),
    .count (early_next)
  );

  coal_bit_count #(
    .WIDTH      (8),
    .COUNT_BITS (4)
  ) u_near (
    .bits  ({park, new_fresh}),
    .count (near_count)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      early <= '0;
    else
      early <= early_next;
  end

  // room[k]: k more pages may be sent or parked in this cycle
  for (genvar near = 0; near <= NEAR_MAX; near++) begin : g_room
    always_ff @(posedge clk) begin
      if (!rst_n)
        room[near] <= 1'b1;
      else
        room[near] <= early + HELD_BITS'(near_count) <= HELD_BITS'(ENTRIES - 4 - near);
    end
  end

  assign credit     = room[near_count];
  assign new_permit = {4{credit}} & ~bank_ready;

  // FILL RESPONSE
  // Fills from the PMT pass straight through, and a parked page that hit waits in its entry for a free cycle.
  assign fill_next = pf_valid | (|filling);

  always_comb begin
    fill_source_tag    = '0;
    fill_source_mask   = '0;
    fill_source_result = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (fill_select[i]) begin
        fill_source_tag    = fill_source_tag | tag[i];
        fill_source_mask   = fill_source_mask | mask[i];
        fill_source_result = fill_source_result | page[i][28:0];
      end
    end
  end

  clock_gate u_fill_gate (
    .clk         (clk),
    .enable      (fill_next | fill_valid | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (fill_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      fill_valid <= 1'b0;
    else
      fill_valid <= fill_next;
  end

  always_ff @(posedge fill_clk) begin
    if (!rst_n) begin
      fill_tag       <= '0;
      fill_lane_mask <= '0;
      fill_ppn       <= '0;
      fill_fault     <= 1'b0;
    end else if (pf_valid) begin
      fill_tag       <= pf_tag;
      fill_lane_mask <= pf_mask;
      fill_ppn       <= pf_ppn;
      fill_fault     <= pf_fault;
    end else begin
      fill_tag       <= fill_source_tag;
      fill_lane_mask <= fill_source_mask;
      fill_ppn       <= fill_source_result[27:0];
      fill_fault     <= fill_source_result[28];
    end
  end

endmodule
