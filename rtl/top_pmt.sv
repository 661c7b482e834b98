// Pending-miss table with the T19 result stage, reservations, L2 link and fill unit.
module top_pmt #(
  parameter int LANES = 8
) (
  input  logic                   clk,
  input  logic                   reset_n,

  // LOOKUPS AT B17, searched a cycle ahead of T19
  input  logic [4*30-1:0]        search_vpn,
  input  logic [4*8-1:0]         search_vmid,

  // LOOKUPS AT T19, bank b and quadrant q at [4*b+q]
  input  logic [15:0]            look_sharers,
  input  logic [4*30-1:0]        look_vpn,
  input  logic [4*8-1:0]         look_vmid,
  input  logic [3:0]             look_enabled,
  input  logic [16*LANES-1:0]    look_mask,
  input  logic [16*6-1:0]        look_tag,
  input  logic [15:0]            look_resv,
  input  logic [3:0]             tlb_valid,
  input  logic [3:0]             tlb_hit,
  input  logic [3:0]             tlb_fault,
  input  logic [4*28-1:0]        tlb_ppn,

  // RESULTS, quadrant q and bank b at [4*q+b]
  output logic [15:0]            res_valid,
  output logic [16*2-1:0]        res_kind,
  output logic [3:0]             res_fault,
  output logic [4*28-1:0]        res_ppn,

  // PARKING AND FILL RESPONSES
  input  logic [3:0]             parked,
  output logic [3:0]             pf_wake,
  output logic [3:0]             pf_valid,
  output logic [4*6-1:0]         pf_tag,
  output logic [4*LANES-1:0]     pf_mask,
  output logic [27:0]            pf_ppn,
  output logic                   pf_fault,

  // FILL OPERATIONS
  output logic [3:0]             fill_request,
  output logic [29:0]            fill_vpn,
  output logic [7:0]             fill_vmid,
  output logic [32:0]            fill_data,
  input  logic [3:0]             fill_grant,

  // INVALIDATION
  input  logic                   mark,
  input  logic [1:0]             mark_kind,
  input  logic [31:0]            mark_vpn,
  input  logic [7:0]             mark_vmid,

  // L2 TLB LINK
  output logic                   l2_req_valid,
  input  logic                   l2_req_ready,
  output logic [4:0]             l2_req_id,
  output logic [31:0]            l2_req_vpn,
  output logic [7:0]             l2_req_vmid,
  input  logic                   l2_rsp_valid,
  output logic                   l2_rsp_ready,
  input  logic [4:0]             l2_rsp_id,
  input  logic [32:0]            l2_rsp_entry
);

  localparam logic [2:0] FREE = 3'd0;
  localparam logic [2:0] RESERVED = 3'd1;
  localparam logic [2:0] REQUEST = 3'd2;
  localparam logic [2:0] WAIT = 3'd3;
  localparam logic [2:0] FILL = 3'd4;
  localparam logic [2:0] WINDOW = 3'd5;

  localparam logic [1:0] HIT = 2'd0;
  localparam logic [1:0] MISS = 2'd1;
  localparam logic [1:0] PARK_WAIT = 2'd2;
  localparam logic [1:0] PARK_NOW = 2'd3;

  localparam logic [1:0] COMMAND_ALL = 2'd1;
  localparam logic [1:0] COMMAND_VMID = 2'd2;

  localparam int WAITER_BITS = LANES + 6;

  function automatic logic [3:0] round_robin(input logic [3:0] requests, input logic [1:0] pointer);
    logic [3:0] chosen;
    chosen = '0;
    for (int k = 3; k >= 0; k--) begin
      if (requests[2'(pointer + 2'(k))]) begin
        chosen = '0;
        chosen[2'(pointer + 2'(k))] = 1'b1;
      end
    end
    return chosen;
  endfunction

  function automatic logic [1:0] index4(input logic [3:0] one_hot);
    logic [1:0] index;
    index = '0;
    for (int k = 0; k < 4; k++) begin
      if (one_hot[k])
        index |= 2'(k);
    end
    return index;
  endfunction

  function automatic logic [4:0] index32(input logic [31:0] one_hot);
    logic [4:0] index;
    index = '0;
    for (int e = 0; e < 32; e++) begin
      if (one_hot[e])
        index |= 5'(e);
    end
    return index;
  endfunction

  function automatic logic [31:0] decode32(input logic [4:0] index);
    return 32'd1 << index;
  endfunction

  function automatic logic [31:0] lowest(input logic [31:0] bits);
    return bits & (~bits + 32'd1);
  endfunction

  // ENTRIES
  logic [2:0]  state [32];
  logic [31:0] marked;
  logic [29:0] entry_vpn [32];           // vpn[31:2]
  logic [1:0]  entry_bank [32];          // vpn[1:0]
  logic [7:0]  entry_vmid [32];
  logic [31:0] waiter [4];               // waiter valid of quadrant q, by entry

  logic [31:0] is_free;
  logic [31:0] is_reserved;
  logic [31:0] is_pending;               // REQUEST or WAIT
  logic [31:0] is_fill;
  logic [31:0] is_window;

  for (genvar e = 0; e < 32; e++) begin : g_decode
    assign is_free[e] = state[e] == FREE;
    assign is_reserved[e] = state[e] == RESERVED;
    assign is_pending[e] = state[e] == REQUEST || state[e] == WAIT;
    assign is_fill[e] = state[e] == FILL;
    assign is_window[e] = state[e] == WINDOW;
  end

  // SEARCH, A CYCLE AHEAD OF T19
  // The entry allocated at T19 in the same cycle is compared against the
  // lookup that allocates it, and replaces its own bit at T19.
  logic [31:0] match_next [4];
  logic [31:0] match_early [4];
  logic [3:0]  same_as_t19;
  logic [31:0] allocate_one_hot;
  logic [31:0] allocated_last;
  logic [3:0]  allocated_bank_last;

  for (genvar b = 0; b < 4; b++) begin : g_search
    for (genvar e = 0; e < 32; e++) begin : g_entry
      assign match_next[b][e] = entry_bank[e] == 2'(b)
                             && entry_vpn[e] == search_vpn[30*b +: 30]
                             && entry_vmid[e] == search_vmid[8*b +: 8];
    end

    always_ff @(posedge clk) begin
      match_early[b] <= match_next[b];
      same_as_t19[b] <= search_vpn[30*b +: 30] == look_vpn[30*b +: 30] && search_vmid[8*b +: 8] == look_vmid[8*b +: 8];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n)
      allocated_last <= '0;
    else
      allocated_last <= allocate_one_hot;
  end

  // MATCHES AT T19
  logic [31:0] match [4];
  logic [31:0] window_match [4];
  logic [31:0] pending_match [4];
  logic [31:0] fill_match [4];
  logic [3:0]  has_window;
  logic [3:0]  has_pending;
  logic [3:0]  has_fill;
  logic [3:0]  already [4];              // quadrant q already waits on the pending match of bank b

  for (genvar b = 0; b < 4; b++) begin : g_match
    assign match[b] = (match_early[b] & ~allocated_last)
                    | (allocated_last & {32{same_as_t19[b] & allocated_bank_last[b]}});
    assign window_match[b] = match[b] & ~marked & is_window;
    assign pending_match[b] = match[b] & ~marked & is_pending;
    assign fill_match[b] = match[b] & ~marked & is_fill;
    assign has_window[b] = |window_match[b];
    assign has_pending[b] = |pending_match[b];
    assign has_fill[b] = |fill_match[b];

    for (genvar q = 0; q < 4; q++) begin : g_already
      assign already[b][q] = |(pending_match[b] & waiter[q]);
    end
  end

  // WINDOW TRANSLATIONS
  // An entry stays in WINDOW for the three cycles after its fill grant, held
  // in the stage of its age.
  logic [2:0]  window_valid;
  logic [4:0]  window_entry [3];
  logic [28:0] window_data [3];          // {fault, ppn}
  logic [28:0] window_result [4];

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      window_result[b] = '0;
      for (int k = 0; k < 3; k++) begin
        if (window_valid[k] && |(window_match[b] & decode32(window_entry[k])))
          window_result[b] |= window_data[k];
      end
    end
  end

  // RESERVATIONS
  // A quadrant that shows parked and holds no reservation gets the highest
  // FREE entry in the same cycle. T19 allocates the lowest, so the two meet
  // only on the last FREE entry, which the reservation keeps.
  logic [3:0]  has_resv;
  logic [4:0]  resv_entry [4];
  logic [1:0]  resv_pointer;
  logic [3:0]  eligible;
  logic [3:0]  resv_pick;
  logic        reserving;
  logic [31:0] free_low;
  logic [31:0] free_high;
  logic [31:0] reverse_free;
  logic        free_for_allocation;

  always_comb begin
    for (int e = 0; e < 32; e++)
      reverse_free[e] = is_free[31 - e];
  end

  assign free_low = lowest(is_free);

  always_comb begin
    logic [31:0] reversed_high;
    reversed_high = lowest(reverse_free);
    for (int e = 0; e < 32; e++)
      free_high[e] = reversed_high[31 - e];
  end

  assign eligible = parked & ~has_resv;
  assign reserving = |eligible & |is_free;
  assign resv_pick = reserving ? round_robin(eligible, resv_pointer) : 4'b0000;
  assign free_for_allocation = |is_free & (~reserving | |(is_free & ~free_low));

  // T19 CHOICE
  // One miss a cycle reaches the PMT, lookups on a reservation first.
  logic [3:0]  resv_carry [4];           // sharers of bank b that bring their reservation
  logic [3:0]  carries_resv;
  logic [3:0]  resv_owner [4];
  logic [31:0] target [4];
  logic [3:0]  can_allocate;
  logic [3:0]  miss;
  logic [3:0]  taken;
  logic [1:0]  bank_pointer;

  for (genvar b = 0; b < 4; b++) begin : g_choice
    assign resv_carry[b] = look_sharers[4*b +: 4] & look_resv[4*b +: 4] & has_resv;
    assign carries_resv[b] = |resv_carry[b];
    assign resv_owner[b] = resv_carry[b] & (~resv_carry[b] + 4'd1);
    assign target[b] = carries_resv[b] ? decode32(resv_entry[index4(resv_owner[b])]) : free_low;
    assign can_allocate[b] = carries_resv[b] | free_for_allocation;
    assign miss[b] = tlb_valid[b] & look_enabled[b] & ~tlb_hit[b];
  end

  assign taken = |(miss & carries_resv) ? round_robin(miss & carries_resv, bank_pointer) : round_robin(miss, bank_pointer);

  always_ff @(posedge clk) begin
    if (!reset_n)
      bank_pointer <= 2'd0;
    else if (|taken)
      bank_pointer <= index4(taken) + 2'd1;
  end

  // RESULT KINDS
  logic [1:0]  kind [4][4];
  logic [3:0]  park_now;
  logic [3:0]  allocating;
  logic [3:0]  merging;

  for (genvar b = 0; b < 4; b++) begin : g_kind
    assign allocating[b] = taken[b] & ~has_window[b] & ~has_pending[b] & ~has_fill[b] & can_allocate[b];
    assign merging[b] = taken[b] & ~has_window[b] & has_pending[b];
    assign park_now[b] = miss[b] & (~taken[b] | (~has_window[b] & ~has_pending[b] & has_fill[b]));

    for (genvar q = 0; q < 4; q++) begin : g_quadrant
      always_comb begin
        if (!miss[b])
          kind[b][q] = HIT;
        else if (park_now[b])
          kind[b][q] = PARK_NOW;
        else if (has_window[b])
          kind[b][q] = HIT;
        else if (has_pending[b])
          kind[b][q] = already[b][q] ? PARK_WAIT : MISS;
        else if (can_allocate[b])
          kind[b][q] = MISS;
        else
          kind[b][q] = PARK_WAIT;
      end
    end
  end

  // RESULT REGISTERS
  always_ff @(posedge clk) begin
    for (int q = 0; q < 4; q++) begin
      for (int b = 0; b < 4; b++) begin
        if (!reset_n)
          res_valid[4*q + b] <= 1'b0;
        else
          res_valid[4*q + b] <= look_sharers[4*b + q];
        res_kind[2*(4*q + b) +: 2] <= kind[b][q];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (!look_enabled[b]) begin
        res_fault[b] <= 1'b1;
        res_ppn[28*b +: 28] <= '0;
      end else if (tlb_hit[b]) begin
        res_fault[b] <= tlb_fault[b];
        res_ppn[28*b +: 28] <= tlb_ppn[28*b +: 28];
      end else begin
        res_fault[b] <= window_result[b][28];
        res_ppn[28*b +: 28] <= window_result[b][27:0];
      end
    end
  end

  // PMT WRITE OF THE TAKEN MISS
  logic [31:0] merge_one_hot;
  logic [3:0]  taken_sharers;
  logic [3:0]  new_waiters;
  logic [29:0] taken_vpn;
  logic [7:0]  taken_vmid;
  logic [4*WAITER_BITS-1:0] taken_waiters;

  always_comb begin
    allocate_one_hot = '0;
    merge_one_hot = '0;
    taken_sharers = '0;
    new_waiters = '0;
    taken_vpn = '0;
    taken_vmid = '0;
    taken_waiters = '0;
    for (int b = 0; b < 4; b++) begin
      allocate_one_hot |= {32{allocating[b]}} & target[b];
      merge_one_hot |= {32{merging[b]}} & pending_match[b];
      taken_sharers |= {4{taken[b]}} & look_sharers[4*b +: 4];
      new_waiters |= ({4{allocating[b]}} & look_sharers[4*b +: 4]) | ({4{merging[b]}} & look_sharers[4*b +: 4] & ~already[b]);
      taken_vpn |= {30{taken[b]}} & look_vpn[30*b +: 30];
      taken_vmid |= {8{taken[b]}} & look_vmid[8*b +: 8];
      for (int q = 0; q < 4; q++)
        taken_waiters[WAITER_BITS*q +: WAITER_BITS] |= {WAITER_BITS{taken[b]}}
          & {look_tag[6*(4*b + q) +: 6], look_mask[LANES*(4*b + q) +: LANES]};
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n)
      allocated_bank_last <= '0;
    else
      allocated_bank_last <= allocating;
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 32; e++) begin
      if (allocate_one_hot[e]) begin
        entry_vpn[e] <= taken_vpn;
        entry_bank[e] <= index4(taken);
        entry_vmid[e] <= taken_vmid;
      end
    end
  end

  // WAITER REGISTER FILES
  // Regfile A holds quadrants 0 and 1 and regfile B quadrants 2 and 3, each
  // as {tag, lane mask}. The write is registered, so it lands one cycle
  // after T19.
  logic        write_enable [2];
  logic [4:0]  write_address;
  logic [45:0] write_data [2];
  logic [45:0] write_mask [2];
  // verilator lint_off UNUSEDSIGNAL
  logic [45:0] read_data [2];            // bits above the two waiters are not used
  // verilator lint_on UNUSEDSIGNAL

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_enable[0] <= 1'b0;
      write_enable[1] <= 1'b0;
    end else begin
      write_enable[0] <= |new_waiters[1:0];
      write_enable[1] <= |new_waiters[3:2];
    end
  end

  always_ff @(posedge clk) begin
    write_address <= index32(allocate_one_hot | merge_one_hot);
    for (int r = 0; r < 2; r++) begin
      write_data[r] <= 46'(taken_waiters[WAITER_BITS*(2*r) +: 2*WAITER_BITS]);
      write_mask[r] <= 46'({{WAITER_BITS{new_waiters[2*r + 1]}}, {WAITER_BITS{new_waiters[2*r]}}});
    end
  end

  // L2 REQUESTS IN ALLOCATION ORDER
  // An entry turns to WAIT in the cycle after its request enters the port
  // register, which keeps l2_req_ready away from the state flops. The L2
  // cannot answer before the handshake, so the early change is not seen.
  logic [4:0]  order [32];
  logic [5:0]  order_head;
  logic [5:0]  order_tail;
  logic        order_pop;
  logic [4:0]  order_first;

  assign order_first = order[order_head[4:0]];
  assign order_pop = order_head != order_tail && (!l2_req_valid || l2_req_ready);

  // The allocation is queued a cycle after T19, off the end of the T19 path.
  logic        sent_valid;
  logic [4:0]  sent_entry;
  logic        push_valid;
  logic [4:0]  push_entry;

  always_ff @(posedge clk) begin
    push_entry <= index32(allocate_one_hot);
    if (push_valid)
      order[order_tail[4:0]] <= push_entry;
    sent_entry <= order_first;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      push_valid <= 1'b0;
      sent_valid <= 1'b0;
    end else begin
      push_valid <= |allocate_one_hot;
      sent_valid <= order_pop;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      order_head <= '0;
      order_tail <= '0;
      l2_req_valid <= 1'b0;
      l2_req_id <= '0;
      l2_req_vpn <= '0;
      l2_req_vmid <= '0;
    end else begin
      if (push_valid)
        order_tail <= order_tail + 6'd1;
      if (order_pop) begin
        order_head <= order_head + 6'd1;
        l2_req_valid <= 1'b1;
        l2_req_id <= order_first;
        l2_req_vpn <= {entry_vpn[order_first], entry_bank[order_first]};
        l2_req_vmid <= entry_vmid[order_first];
      end else if (l2_req_ready) begin
        l2_req_valid <= 1'b0;
      end
    end
  end

  // FILL UNIT
  // One L2 response at a time. The response is registered as it comes from
  // the port, and the entry turns to FILL and reads its key in the cycle
  // after. A marked entry withdraws its bank request, is delivered to its
  // waiters and frees at once.
  logic        fill_busy;
  logic        fill_fresh;               // first cycle of a response, entry still in WAIT
  logic [4:0]  fill_entry;
  logic [1:0]  fill_bank;
  logic        fill_marked;
  logic        fill_ready;
  logic        take;
  logic        granted;
  logic        deliver;
  logic        release_entry;

  assign take = l2_rsp_valid & l2_rsp_ready;
  assign fill_marked = marked[fill_entry];
  assign fill_ready = fill_busy & ~fill_fresh;
  assign granted = |fill_grant;
  assign deliver = fill_ready & fill_marked;
  assign release_entry = granted | deliver;

  for (genvar b = 0; b < 4; b++) begin : g_fill
    assign fill_request[b] = fill_ready && !fill_marked && fill_bank == 2'(b);
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fill_busy <= 1'b0;
      fill_fresh <= 1'b0;
      l2_rsp_ready <= 1'b0;
    end else begin
      fill_busy <= take | (fill_busy & ~release_entry);
      fill_fresh <= take;
      l2_rsp_ready <= ~take & ~(fill_busy & ~release_entry);
    end
  end

  // The port is copied in every idle cycle, so that l2_rsp_valid only steers
  // the busy flag.
  always_ff @(posedge clk) begin
    if (!fill_busy) begin
      fill_entry <= l2_rsp_id;
      fill_data <= l2_rsp_entry;
    end
    if (fill_fresh) begin
      fill_vpn <= entry_vpn[fill_entry];
      fill_bank <= entry_bank[fill_entry];
      fill_vmid <= entry_vmid[fill_entry];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      window_valid <= '0;
    end else begin
      window_valid <= {window_valid[1:0], granted};
    end
  end

  always_ff @(posedge clk) begin
    window_entry[0] <= fill_entry;
    window_data[0] <= fill_data[28:0];
    for (int k = 1; k < 3; k++) begin
      window_entry[k] <= window_entry[k - 1];
      window_data[k] <= window_data[k - 1];
    end
  end

  // FILL RESPONSES
  // The waiters are read in every busy cycle and taken at the release. A
  // merge written at the same edge is not in the read word yet, so its
  // fields are passed around the regfile.
  logic        deliver_valid;
  logic [3:0]  deliver_waiters;
  logic [3:0]  bypass;
  logic [45:0] bypass_data [2];
  logic [4*WAITER_BITS-1:0] waiter_word;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      deliver_valid <= 1'b0;
    end else begin
      deliver_valid <= release_entry;
    end
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < 4; q++) begin
      deliver_waiters[q] <= waiter[q][fill_entry];
      bypass[q] <= write_enable[q / 2] && write_address == fill_entry && write_mask[q / 2][WAITER_BITS*(q % 2)];
    end
    bypass_data[0] <= write_data[0];
    bypass_data[1] <= write_data[1];
  end

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      waiter_word[WAITER_BITS*q +: WAITER_BITS] = bypass[q]
        ? bypass_data[q / 2][WAITER_BITS*(q % 2) +: WAITER_BITS]
        : read_data[q / 2][WAITER_BITS*(q % 2) +: WAITER_BITS];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pf_valid <= '0;
    end else begin
      pf_valid <= {4{deliver_valid}} & deliver_waiters;
    end
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < 4; q++) begin
      pf_mask[LANES*q +: LANES] <= waiter_word[WAITER_BITS*q +: LANES];
      pf_tag[6*q +: 6] <= waiter_word[WAITER_BITS*q + LANES +: 6];
    end
    pf_ppn <= window_data[0][27:0];
    pf_fault <= window_data[0][28];
  end

  regfile_32x46 u_waiters_a (
    .clk           (clk),
    .read_enable   (fill_busy),
    .read_address  (fill_entry),
    .read_data     (read_data[0]),
    .write_enable  (write_enable[0]),
    .write_address (write_address),
    .write_data    (write_data[0]),
    .write_mask    (write_mask[0])
  );

  regfile_32x46 u_waiters_b (
    .clk           (clk),
    .read_enable   (fill_busy),
    .read_address  (fill_entry),
    .read_data     (read_data[1]),
    .write_enable  (write_enable[1]),
    .write_address (write_address),
    .write_data    (write_data[1]),
    .write_mask    (write_mask[1])
  );

  // WAITER VALID BITS
  logic [31:0] release_one_hot;

  assign release_one_hot = release_entry ? decode32(fill_entry) : '0;

  always_ff @(posedge clk) begin
    for (int q = 0; q < 4; q++) begin
      for (int e = 0; e < 32; e++) begin
        if (!reset_n || release_one_hot[e])
          waiter[q][e] <= 1'b0;
        else if (allocate_one_hot[e])
          waiter[q][e] <= new_waiters[q];
        else if (merge_one_hot[e] && new_waiters[q])
          waiter[q][e] <= 1'b1;
      end
    end
  end

  // MARKING
  logic [31:0] covered;

  for (genvar e = 0; e < 32; e++) begin : g_cover
    assign covered[e] = mark_kind == COMMAND_ALL
                     || (entry_vmid[e] == mark_vmid
                         && (mark_kind == COMMAND_VMID || {entry_vpn[e], entry_bank[e]} == mark_vpn));
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 32; e++) begin
      if (allocate_one_hot[e])
        marked[e] <= 1'b0;
      else if (mark && covered[e] && !is_free[e] && !is_reserved[e])
        marked[e] <= 1'b1;
    end
  end

  // RESERVATION STATE
  logic [3:0]  released;
  logic [3:0]  used;

  always_comb begin
    released = '0;
    used = '0;
    for (int b = 0; b < 4; b++) begin
      released |= resv_carry[b] & ~{4{park_now[b]}};
      used |= {4{allocating[b] & carries_resv[b]}} & resv_owner[b];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      has_resv <= '0;
      resv_pointer <= 2'd0;
      pf_wake <= '0;
    end else begin
      has_resv <= (has_resv & ~released) | resv_pick;
      pf_wake <= resv_pick;
      if (reserving)
        resv_pointer <= index4(resv_pick) + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < 4; q++) begin
      if (resv_pick[q])
        resv_entry[q] <= index32(free_high);
    end
  end

  // ENTRY STATES
  logic [31:0] resv_free;
  logic [31:0] window_end;
  logic [31:0] sent_one_hot;
  logic [31:0] take_one_hot;

  always_comb begin
    resv_free = '0;
    for (int q = 0; q < 4; q++) begin
      if (released[q] && !used[q])
        resv_free |= decode32(resv_entry[q]);
    end
  end

  assign window_end = window_valid[2] ? decode32(window_entry[2]) : '0;
  assign sent_one_hot = sent_valid ? decode32(sent_entry) : '0;
  assign take_one_hot = fill_fresh ? decode32(fill_entry) : '0;

  always_ff @(posedge clk) begin
    for (int e = 0; e < 32; e++) begin
      if (!reset_n)
        state[e] <= FREE;
      else if (allocate_one_hot[e])
        state[e] <= REQUEST;
      else if (reserving && free_high[e])
        state[e] <= RESERVED;
      else if (resv_free[e] || window_end[e])
        state[e] <= FREE;
      else if (sent_one_hot[e])
        state[e] <= WAIT;
      else if (take_one_hot[e])
        state[e] <= FILL;
      else if (release_one_hot[e])
        state[e] <= granted ? WINDOW : FREE;
    end
  end

endmodule
