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

  // Bits below each position, by a prefix tree rather than a carry chain.
  function automatic logic [31:0] below(input logic [31:0] bits);
    logic [31:0] seen;
    seen = bits << 1;
    for (int step = 1; step < 32; step *= 2)
      seen |= seen << step;
    return seen;
  endfunction

  function automatic logic [31:0] above(input logic [31:0] bits);
    logic [31:0] seen;
    seen = bits >> 1;
    for (int step = 1; step < 32; step *= 2)
      seen |= seen >> step;
    return seen;
  endfunction

  // Index of the lowest set bit, 0 for none.
  function automatic logic [4:0] lowest_index(input logic [31:0] bits);
    logic [31:0] any;
    logic [4:0]  index [32];
    any = bits;
    for (int e = 0; e < 32; e++)
      index[e] = '0;
    for (int level = 0; level < 5; level++) begin
      for (int e = 0; e < (16 >> level); e++) begin
        index[e] = any[2*e] ? index[2*e] : index[2*e + 1] | (5'(any[2*e + 1]) << level);
        any[e] = any[2*e] | any[2*e + 1];
      end
    end
    return index[0];
  endfunction

  // More than one bit set.
  function automatic logic several(input logic [31:0] bits);
    logic [31:0] any;
    logic [31:0] many;
    any = bits;
    many = '0;
    for (int level = 0; level < 5; level++) begin
      for (int e = 0; e < (16 >> level); e++) begin
        many[e] = many[2*e] | many[2*e + 1] | (any[2*e] & any[2*e + 1]);
        any[e] = any[2*e] | any[2*e + 1];
      end
    end
    return many[0];
  endfunction

  // ENTRIES
  logic [2:0]  state [32];
  logic [31:0] marked;
  logic [29:0] entry_vpn [32];           // vpn[31:2]
  logic [1:0]  entry_bank [32];          // vpn[1:0]
  logic [7:0]  entry_vmid [32];
  logic [31:0] waiter [4];               // waiter valid of quadrant q, by entry
  logic [31:0] waiter_held [4];

  logic [31:0] is_free;
  logic [31:0] is_pending;               // REQUEST or WAIT
  logic [31:0] is_fill;
  logic [31:0] is_window;

  // The two late changes of T19, an allocation and a freed reservation, are
  // kept in registers for a cycle and laid over the state flops, which take
  // them one edge later.
  logic [2:0]  state_now [32];
  logic [31:0] allocated_last;
  logic [31:0] freed_last;

  for (genvar e = 0; e < 32; e++) begin : g_decode
    assign state_now[e] = allocated_last[e] ? REQUEST : freed_last[e] ? FREE : state[e];
    assign is_free[e] = state_now[e] == FREE;
    assign is_pending[e] = state_now[e] == REQUEST || state_now[e] == WAIT;
    assign is_fill[e] = state_now[e] == FILL;
    assign is_window[e] = state_now[e] == WINDOW;
  end

  // SEARCH, A CYCLE AHEAD OF T19
  // The entry allocated at T19 in the same cycle is compared against the
  // lookup that allocates it, and replaces its own bit at T19.
  logic [31:0] match_next [4];
  logic [31:0] match_early [4];
  logic [3:0]  same_as_t19;
  logic [31:0] allocate_one_hot;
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
  // The entry allocated in the previous cycle is in REQUEST and unmarked, so
  // its bypassed bit can only count as a pending match.
  logic [31:0] window_match [4];
  logic [31:0] pending_match [4];
  logic [31:0] fill_match [4];
  logic [3:0]  has_window;
  logic [3:0]  has_pending;
  logic [3:0]  has_fill;
  logic [3:0]  already [4];              // quadrant q already waits on the pending match of bank b

  for (genvar b = 0; b < 4; b++) begin : g_match
    assign window_match[b] = match_early[b] & ~marked & is_window;
    assign pending_match[b] = (match_early[b] & ~allocated_last & ~marked & is_pending)
                            | (allocated_last & {32{same_as_t19[b] & allocated_bank_last[b]}});
    assign fill_match[b] = match_early[b] & ~marked & is_fill;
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
  logic [4:0]  free_index;               // index of free_low
  logic        free_for_allocation;

  assign free_low = is_free & ~below(is_free);
  assign free_high = is_free & ~above(is_free);
  assign free_index = lowest_index(is_free);

  assign eligible = parked & ~has_resv;
  assign reserving = |eligible & |is_free;
  assign resv_pick = reserving ? round_robin(eligible, resv_pointer) : 4'b0000;
  assign free_for_allocation = |is_free & (~reserving | several(is_free));

  // T19 CHOICE
  // Only tlb_valid and tlb_hit come late from the banks. Everything else in
  // the decision is prepared for each bank, and the miss bits pick from it.
  logic [3:0]  resv_carry [4];           // sharers of bank b that bring their reservation
  logic [3:0]  carries_resv;
  logic [3:0]  resv_owner [4];
  logic [31:0] target [4];
  logic [4:0]  target_index [4];
  logic [3:0]  can_allocate;
  logic [1:0]  rank [4];                 // place of bank b in the round robin
  logic [3:0]  ahead [4];                // banks taken before bank b when both miss
  logic [3:0]  miss;
  logic [3:0]  taken;
  logic [1:0]  bank_pointer;

  for (genvar b = 0; b < 4; b++) begin : g_choice
    assign resv_carry[b] = look_sharers[4*b +: 4] & look_resv[4*b +: 4] & has_resv;
    assign carries_resv[b] = |resv_carry[b];
    assign resv_owner[b] = resv_carry[b] & (~resv_carry[b] + 4'd1);
    assign target[b] = carries_resv[b] ? decode32(resv_entry[index4(resv_owner[b])]) : free_low;
    assign target_index[b] = carries_resv[b] ? resv_entry[index4(resv_owner[b])] : free_index;
    assign can_allocate[b] = carries_resv[b] | free_for_allocation;
    assign rank[b] = 2'(b) - bank_pointer;
    assign miss[b] = tlb_valid[b] & look_enabled[b] & ~tlb_hit[b];
  end

  for (genvar b = 0; b < 4; b++) begin : g_rank
    for (genvar c = 0; c < 4; c++) begin : g_other
      assign ahead[b][c] = (carries_resv[c] & ~carries_resv[b])
                        | (carries_resv[c] == carries_resv[b] && rank[c] < rank[b]);
    end

    assign taken[b] = miss[b] & ~|(miss & ahead[b]);
  end

  always_ff @(posedge clk) begin
    if (!reset_n)
      bank_pointer <= 2'd0;
    else if (|taken)
      bank_pointer <= index4(taken) + 2'd1;
  end

  // OUTCOME OF EACH BANK IF TAKEN
  logic [3:0]  allocate_ok;
  logic [3:0]  merge_ok;
  logic [3:0]  fill_only;                // matches an entry in FILL alone
  logic [31:0] allocate_target [4];
  logic [31:0] merge_target [4];
  logic [3:0]  bank_waiters [4];
  logic [3:0]  bank_used [4];
  logic [4:0]  bank_entry [4];           // index of allocate_target or merge_target
  logic [1:0]  kind_taken [4][4];

  for (genvar b = 0; b < 4; b++) begin : g_outcome
    assign allocate_ok[b] = ~has_window[b] & ~has_pending[b] & ~has_fill[b] & can_allocate[b];
    assign merge_ok[b] = ~has_window[b] & has_pending[b];
    assign fill_only[b] = ~has_window[b] & ~has_pending[b] & has_fill[b];
    assign allocate_target[b] = allocate_ok[b] ? target[b] : '0;
    assign merge_target[b] = merge_ok[b] ? pending_match[b] : '0;
    assign bank_waiters[b] = ({4{allocate_ok[b]}} & look_sharers[4*b +: 4])
                           | ({4{merge_ok[b]}} & look_sharers[4*b +: 4] & ~already[b]);
    assign bank_used[b] = {4{allocate_ok[b] & carries_resv[b]}} & resv_owner[b];
    assign bank_entry[b] = allocate_ok[b] ? target_index[b] : merge_ok[b] ? index32(pending_match[b]) : '0;

    for (genvar q = 0; q < 4; q++) begin : g_quadrant
      always_comb begin
        if (fill_only[b])
          kind_taken[b][q] = PARK_NOW;
        else if (has_window[b])
          kind_taken[b][q] = HIT;
        else if (has_pending[b])
          kind_taken[b][q] = already[b][q] ? PARK_WAIT : MISS;
        else if (can_allocate[b])
          kind_taken[b][q] = MISS;
        else
          kind_taken[b][q] = PARK_WAIT;
      end
    end
  end

  // RESULT KINDS
  logic [1:0]  kind [4][4];
  logic [3:0]  park_now;
  logic [3:0]  allocating;

  for (genvar b = 0; b < 4; b++) begin : g_kind
    assign allocating[b] = taken[b] & allocate_ok[b];
    assign park_now[b] = miss[b] & (~taken[b] | fill_only[b]);

    for (genvar q = 0; q < 4; q++) begin : g_quadrant
      assign kind[b][q] = !miss[b] ? HIT : !taken[b] ? PARK_NOW : kind_taken[b][q];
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
  logic [3:0]  new_waiters;
  logic [4:0]  write_entry;
  logic [4:0]  allocate_entry;
  logic        allocated;
  logic [29:0] taken_vpn;
  logic [7:0]  taken_vmid;
  logic [4*WAITER_BITS-1:0] taken_waiters;

  always_comb begin
    allocate_one_hot = '0;
    merge_one_hot = '0;
    new_waiters = '0;
    write_entry = '0;
    allocate_entry = '0;
    allocated = 1'b0;
    taken_vpn = '0;
    taken_vmid = '0;
    taken_waiters = '0;
    for (int b = 0; b < 4; b++) begin
      allocate_one_hot |= {32{taken[b]}} & allocate_target[b];
      merge_one_hot |= {32{taken[b]}} & merge_target[b];
      new_waiters |= {4{taken[b]}} & bank_waiters[b];
      write_entry |= {5{taken[b]}} & bank_entry[b];
      allocate_entry |= {5{allocating[b]}} & target_index[b];
      allocated |= allocating[b];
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
    write_address <= write_entry;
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

  assign order_pop = order_head != order_tail && (!l2_req_valid || l2_req_ready);

  // The allocation is queued a cycle after T19, off the end of the T19 path.
  logic        sent_valid;
  logic [4:0]  sent_entry;
  logic        push_valid;
  logic [4:0]  push_entry;

  always_ff @(posedge clk) begin
    push_entry <= allocate_entry;
    if (push_valid)
      order[order_tail[4:0]] <= push_entry;
    sent_entry <= order_first;
  end

  // The head of the queue is held one-hot in a register of its own, so that
  // the port register reads the entry key through a single AND-OR level. The
  // register stays equal to order[order_head] whenever the queue holds an
  // entry, and l2_req_ready only picks between the head and the one behind.
  logic [4:0]  second_slot;
  logic [4:0]  order_second;
  logic [31:0] first_one_hot;
  logic [39:0] first_key;                // {vpn, vmid} of the head entry

  assign second_slot = order_head[4:0] + 5'd1;
  assign order_second = push_valid && order_tail[4:0] == second_slot ? push_entry : order[second_slot];
  assign order_first = index32(first_one_hot);

  always_ff @(posedge clk) begin
    if (order_pop)
      first_one_hot <= decode32(order_second);
    else if (push_valid && order_tail[4:0] == order_head[4:0])
      first_one_hot <= decode32(push_entry);
  end

  always_comb begin
    first_key = '0;
    for (int e = 0; e < 32; e++)
      first_key |= {40{first_one_hot[e]}} & {entry_vpn[e], entry_bank[e], entry_vmid[e]};
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      push_valid <= 1'b0;
      sent_valid <= 1'b0;
    end else begin
      push_valid <= allocated;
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
        l2_req_vpn <= first_key[39:8];
        l2_req_vmid <= first_key[7:0];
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

  // An allocation or merge at T19 reaches waiter_held one edge late and is
  // laid over it in the cycle between. A release in the same cycle wins, as
  // it would on the bits themselves.
  logic [31:0] allocated_waiters;
  logic [31:0] merged_waiters;
  logic [3:0]  new_waiters_last;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      allocated_waiters <= '0;
      merged_waiters <= '0;
    end else begin
      allocated_waiters <= allocate_one_hot & ~release_one_hot;
      merged_waiters <= merge_one_hot & ~release_one_hot;
    end
    new_waiters_last <= new_waiters;
  end

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      for (int e = 0; e < 32; e++)
        waiter[q][e] = allocated_waiters[e] ? new_waiters_last[q] : waiter_held[q][e] | (merged_waiters[e] & new_waiters_last[q]);
    end
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < 4; q++) begin
      for (int e = 0; e < 32; e++) begin
        if (!reset_n || release_one_hot[e])
          waiter_held[q][e] <= 1'b0;
        else
          waiter_held[q][e] <= waiter[q][e];
      end
    end
  end

  // MARKING
  // Entries in REQUEST, WAIT and FILL are marked. An entry in WINDOW, or one
  // whose fill is granted in the marking cycle, has its translation written
  // or being written into the set, where the invalidation's own bank
  // operations clear it. It stays unmarked, so that its window keeps
  // answering the lookups that read the set before the write, and no second
  // entry for the page is allocated and filled beside that copy.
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
      else if (mark && covered[e] && (is_pending[e] || is_fill[e]) && !(granted && release_one_hot[e]))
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
      used |= {4{taken[b]}} & bank_used[b];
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
  logic [31:0] window_end;
  logic [31:0] sent_one_hot;
  logic [31:0] take_one_hot;
  logic [31:0] reserve_one_hot;
  logic [31:0] freeable [4];
  logic [31:0] free_one_hot;             // reservations released unused
  logic [2:0]  state_next [32];

  assign window_end = window_valid[2] ? decode32(window_entry[2]) : '0;
  assign sent_one_hot = sent_valid ? decode32(sent_entry) : '0;
  assign take_one_hot = fill_fresh ? decode32(fill_entry) : '0;
  assign reserve_one_hot = reserving ? free_high : '0;

  always_comb begin
    free_one_hot = '0;
    for (int q = 0; q < 4; q++) begin
      freeable[q] = decode32(resv_entry[q]) & ~reserve_one_hot;
      free_one_hot |= {32{released[q] & ~used[q]}} & freeable[q];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n)
      freed_last <= '0;
    else
      freed_last <= free_one_hot;
  end

  always_comb begin
    for (int e = 0; e < 32; e++) begin
      if (reserve_one_hot[e])
        state_next[e] = RESERVED;
      else if (window_end[e])
        state_next[e] = FREE;
      else if (sent_one_hot[e])
        state_next[e] = WAIT;
      else if (take_one_hot[e])
        state_next[e] = FILL;
      else if (release_one_hot[e])
        state_next[e] = granted ? WINDOW : FREE;
      else
        state_next[e] = state_now[e];
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 32; e++) begin
      if (!reset_n)
        state[e] <= FREE;
      else
        state[e] <= state_next[e];
    end
  end

endmodule
