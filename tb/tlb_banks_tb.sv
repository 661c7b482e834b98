// Self-checking testbench of tlb_banks against a model of its port rules.
`timescale 1ns/1ps

module tlb_banks_tb;

  localparam int BANKS = 4;
  localparam int SETS = 128;
  localparam int WAYS = 4;
  localparam int ERROR_LIMIT = 10;
  localparam int CYCLE_LIMIT = 60000;
  localparam int RANDOM_CYCLES = 24000;

  localparam bit [1:0] LOOKUP = 2'd0;
  localparam bit [1:0] FILL = 2'd1;
  localparam bit [1:0] INV_PAGE = 2'd2;
  localparam bit [1:0] INV_VMID = 2'd3;

  // Points from KEEP_VMID on are kept per set, at way 0.
  typedef enum int {
    FILL_FREE, FILL_VICTIM, VICTIM_MOVED, HIT, MISS_TAG, MISS_VMID, MISS_INVALID,
    CLEAR_PAGE, CLEAR_VMID, MEET_PAGE, MEET_VMID,
    KEEP_VMID, FILL_AFTER_HIT1, FILL_AFTER_HIT2, MERGE_ROOT, MERGE_CHILD, COVER_POINTS
  } cover_t;

  typedef struct {
    bit        valid;
    bit [1:0]  kind;
    int        set;
    bit [22:0] tag;
    bit [7:0]  vmid;
    bit [32:0] data;
  } op_t;

  typedef struct {
    bit        valid;
    bit        hit;
    bit        fault;
    bit [27:0] ppn;
    int        set;
    int        way;                          // -1 on a miss
    longint    cycle;                        // cycle of the lookup
  } result_t;

  typedef struct {
    int        set;
    bit [22:0] tag;
    bit [7:0]  vmid;
  } page_t;

  // PORTS
  real          period_ns = 0.709;
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [3:0]   op_valid = '0;
  logic [7:0]   op_kind = '0;
  logic [119:0] op_vpn = '0;
  logic [31:0]  op_vmid = '0;
  logic [131:0] op_data = '0;
  logic         inv_all = 1'b0;
  wire  [3:0]   res_valid;
  wire  [3:0]   res_hit;
  wire  [3:0]   res_fault;
  wire  [111:0] res_ppn;
  wire  [3:0]   scan_out;

  tlb_banks dut (
    .clk (clk), .rst_n (rst_n),
    .op_valid (op_valid), .op_kind (op_kind), .op_vpn (op_vpn), .op_vmid (op_vmid), .op_data (op_data),
    .inv_all (inv_all),
    .res_valid (res_valid), .res_hit (res_hit), .res_fault (res_fault), .res_ppn (res_ppn),
    .scan_en (1'b0), .scan_in (4'b0), .scan_out (scan_out)
  );

  // BENCH STATE
  string     test_name = "directed";
  int        seed = 1;
  bit [63:0] rng_state = '0;
  longint    cyc = 0;
  int        errors = 0;
  int        low_edges = 0;
  bit        reset_entry = 1'b0;             // the last edge was the first of a reset
  bit        rst_was_high = 1'b0;
  int        meetings = 0;

  // STAGED INPUTS
  op_t       next_op [BANKS];
  bit        next_inv_all = 1'b0;
  bit        next_rst_n = 1'b0;

  // REFERENCE MODEL
  bit        way_valid [BANKS][SETS][WAYS];
  bit [22:0] way_tag [BANKS][SETS][WAYS];
  bit [7:0]  way_vmid [BANKS][SETS][WAYS];
  bit [32:0] way_data [BANKS][SETS][WAYS];
  bit [2:0]  tree [BANKS][SETS];             // {right child, left child, root}
  bit [2:0]  tree_at_fill [BANKS][SETS];     // as the last fill left it
  op_t       inv_wait [BANKS];               // clears at the coming edge
  result_t   result_stage [BANKS];           // shown after the next edge
  result_t   result_out [BANKS];             // shown in this cycle
  bit        covered [COVER_POINTS][BANKS][SETS][WAYS];

  // DIRECTED RUN STATE
  int        fills [BANKS][SETS];
  page_t     filled [BANKS];
  page_t     evicted [BANKS];
  page_t     scan_list [BANKS][$];

  // RANDOM RUN STATE
  int        pool_set [BANKS][3];
  bit [22:0] pool_tag [BANKS][6];
  bit [7:0]  pool_vmid [BANKS][3];
  int        fill_next [BANKS];

  // RANDOM NUMBERS
  function automatic bit [63:0] mix(bit [63:0] x);
    x = (x ^ (x >> 30)) * 64'hbf58476d1ce4e5b9;
    x = (x ^ (x >> 27)) * 64'h94d049bb133111eb;
    return x ^ (x >> 31);
  endfunction

  function automatic bit [63:0] random64();
    rng_state += 64'h9e3779b97f4a7c15;
    return mix(rng_state);
  endfunction

  function automatic int below(int n);
    return int'(random64() % 64'(n));
  endfunction

  // TREE
  function automatic int victim_of(bit [2:0] bits);
    if (!bits[0]) return bits[1] ? 1 : 0;
    return bits[2] ? 3 : 2;
  endfunction

  function automatic bit [2:0] touch(bit [2:0] bits, int way);
    bits[0] = way < 2;
    if (way < 2) bits[1] = way == 0;
    else bits[2] = way == 2;
    return bits;
  endfunction

  // MODEL QUERIES
  function automatic int lowest_free(int b, int s);
    for (int w = 0; w < WAYS; w++)
      if (!way_valid[b][s][w]) return w;
    return -1;
  endfunction

  function automatic int find_page(int b, int s, bit [22:0] tag, bit [7:0] vmid);
    for (int w = 0; w < WAYS; w++)
      if (way_valid[b][s][w] && way_tag[b][s][w] == tag && way_vmid[b][s][w] == vmid) return w;
    return -1;
  endfunction

  function automatic bit holds_vmid(int b, int s, bit [7:0] vmid);
    for (int w = 0; w < WAYS; w++)
      if (way_valid[b][s][w] && way_vmid[b][s][w] == vmid) return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit clears(op_t inv, int b, int s, int w);
    return inv.valid && inv.set == s && way_valid[b][s][w] && way_vmid[b][s][w] == inv.vmid &&
           (inv.kind == INV_VMID || way_tag[b][s][w] == inv.tag);
  endfunction

  // tree of set s after the given number of edges, counting only hits already looked up
  function automatic bit [2:0] tree_ahead(int b, int s, int edges);
    bit [2:0] bits = tree[b][s];
    if (edges >= 1 && result_out[b].hit && result_out[b].set == s) bits = touch(bits, result_out[b].way);
    if (edges >= 2 && result_stage[b].hit && result_stage[b].set == s) bits = touch(bits, result_stage[b].way);
    return bits;
  endfunction

  // victim of a fill in the next cycle, -1 when a way will be free then
  function automatic int victim_ahead(int b, int s);
    for (int w = 0; w < WAYS; w++)
      if (!way_valid[b][s][w] || clears(inv_wait[b], b, s, w) || next_inv_all) return -1;
    return victim_of(tree_ahead(b, s, 1));
  endfunction

  function automatic page_t page_in(int b, int s, int w);
    return '{set: s, tag: way_tag[b][s][w], vmid: way_vmid[b][s][w]};
  endfunction

  // COVERAGE
  function automatic void mark(cover_t point, int b, int s, int w);
    covered[point][b][s][w] = 1'b1;
  endfunction

  function automatic void cover_fill(int b, op_t op, int way, bit victim, op_t inv, bit [WAYS-1:0] clear);
    bit [2:0] bits = tree[b][op.set];

    if (victim) begin
      mark(FILL_VICTIM, b, op.set, way);
      if (victim_of(tree_at_fill[b][op.set]) != way) mark(VICTIM_MOVED, b, op.set, way);
      if (inv.valid && inv.set == op.set && clear[way]) begin
        mark(inv.kind == INV_PAGE ? MEET_PAGE : MEET_VMID, b, op.set, way);
        meetings++;
      end
      if (result_stage[b].hit && result_stage[b].set == op.set &&
          victim_of(touch(bits, result_stage[b].way)) != way)
        mark(FILL_AFTER_HIT1, b, op.set, 0);
      if (result_out[b].hit && result_out[b].set == op.set &&
          victim_of(touch(bits, result_out[b].way)) != way)
        mark(FILL_AFTER_HIT2, b, op.set, 0);
    end else begin
      mark(FILL_FREE, b, op.set, way);
    end

    if (result_out[b].hit && result_out[b].set == op.set) begin
      if ((result_out[b].way < 2) != (way < 2)) mark(MERGE_ROOT, b, op.set, 0);
      else if (result_out[b].way != way) mark(MERGE_CHILD, b, op.set, 0);
    end
  endfunction

  function automatic void cover_clear(int b, op_t inv, bit [WAYS-1:0] clear, op_t op, int way);
    bit kept = 1'b0;

    if (!inv.valid) return;
    for (int w = 0; w < WAYS; w++) begin
      if (clear[w] && !(way == w && op.set == inv.set))
        mark(inv.kind == INV_PAGE ? CLEAR_PAGE : CLEAR_VMID, b, inv.set, w);
      if (!clear[w] && way_valid[b][inv.set][w]) kept = 1'b1;
    end
    if (inv.kind == INV_VMID && clear != '0 && kept) mark(KEEP_VMID, b, inv.set, 0);
  endfunction

  // MODEL STEP
  function automatic result_t look_up(int b, op_t op);
    result_t r = '{default: 0};

    if (!op.valid || op.kind != LOOKUP) return r;
    r.valid = 1'b1;
    r.set = op.set;
    r.cycle = cyc;
    r.way = find_page(b, op.set, op.tag, op.vmid);
    if (r.way >= 0) begin
      r.hit = 1'b1;
      r.fault = way_data[b][op.set][r.way][28];
      r.ppn = way_data[b][op.set][r.way][27:0];
      mark(HIT, b, op.set, r.way);
      return r;
    end
    for (int w = 0; w < WAYS; w++) begin
      bit same_tag = way_tag[b][op.set][w] == op.tag;
      bit same_vmid = way_vmid[b][op.set][w] == op.vmid;
      if (way_valid[b][op.set][w] && same_vmid && !same_tag) mark(MISS_TAG, b, op.set, w);
      if (way_valid[b][op.set][w] && same_tag && !same_vmid) mark(MISS_VMID, b, op.set, w);
      if (!way_valid[b][op.set][w] && same_tag && same_vmid) mark(MISS_INVALID, b, op.set, w);
    end
    return r;
  endfunction

  // Moves the model over the edge that ends the staged cycle.
  function automatic void model_step();
    reset_entry = !next_rst_n && rst_was_high;
    rst_was_high = next_rst_n;
    if (!next_rst_n) begin
      for (int b = 0; b < BANKS; b++) begin
        for (int s = 0; s < SETS; s++) begin
          tree[b][s] = '0;
          for (int w = 0; w < WAYS; w++) way_valid[b][s][w] = 1'b0;
        end
        inv_wait[b] = '{default: 0};
        result_stage[b] = '{default: 0};
        result_out[b] = '{default: 0};
      end
      low_edges++;
      return;
    end

    for (int b = 0; b < BANKS; b++) begin
      op_t op = next_op[b];
      op_t inv = inv_wait[b];
      bit [WAYS-1:0] clear = '0;
      int way = -1;

      // clears of the last cycle's invalidation
      for (int w = 0; w < WAYS; w++) clear[w] = clears(inv, b, inv.set, w);

      // fill way from the state at the start of the cycle
      if (op.valid && op.kind == FILL) begin
        way = lowest_free(b, op.set);
        if (way >= 0) begin
          cover_fill(b, op, way, 1'b0, inv, clear);
        end else begin
          way = victim_of(tree[b][op.set]);
          cover_fill(b, op, way, 1'b1, inv, clear);
        end
      end

      // tree, the hit first so that the fill's bits stay
      if (result_out[b].hit)
        tree[b][result_out[b].set] = touch(tree[b][result_out[b].set], result_out[b].way);
      if (way >= 0) begin
        tree[b][op.set] = touch(tree[b][op.set], way);
        tree_at_fill[b][op.set] = tree[b][op.set];
      end

      // valid bits, the fill over the clear
      cover_clear(b, inv, clear, op, way);
      for (int w = 0; w < WAYS; w++)
        if (clear[w]) way_valid[b][inv.set][w] = 1'b0;
      if (way >= 0) begin
        way_valid[b][op.set][way] = 1'b1;
        way_tag[b][op.set][way] = op.tag;
        way_vmid[b][op.set][way] = op.vmid;
        way_data[b][op.set][way] = op.data;
      end

      inv_wait[b] = '{default: 0};
      if (op.valid && op.kind[1]) inv_wait[b] = op;
    end

    if (next_inv_all)
      for (int b = 0; b < BANKS; b++)
        for (int s = 0; s < SETS; s++)
          for (int w = 0; w < WAYS; w++) way_valid[b][s][w] = 1'b0;

    for (int b = 0; b < BANKS; b++) begin
      result_out[b] = result_stage[b];
      result_stage[b] = look_up(b, next_op[b]);
    end
  endfunction

  // VERDICT
  function automatic void finish_run();
    $display("FIGURE unit_cycles %0d", cyc);
    $display("FIGURE unit_meetings %0d", meetings);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endfunction

  function automatic string way_name(result_t r);
    if (!r.valid) return "-";
    return r.way >= 0 ? $sformatf("%0d", r.way) : "miss";
  endfunction

  function automatic void check_outputs();
    for (int b = 0; b < BANKS; b++) begin
      result_t want = result_out[b];
      logic [30:0] seen = {res_valid[b], res_hit[b], res_fault[b], res_ppn[28*b +: 28]};
      logic [30:0] care = '1;

      // The outputs keep to the rules from the second edge of a reset on,
      // so after its first edge only the dropped result (valid, hit) is checked.
      if (reset_entry) care = {2'b11, 29'b0};
      if ((seen & care) !== ({want.valid, want.hit, want.fault, want.ppn} & care)) begin
        errors++;
        if (want.valid)
          $error("cycle %0d bank %0d set %0d way %s: lookup of cycle %0d wants valid 1 hit %b fault %b ppn %07h, sees valid %b hit %b fault %b ppn %07h",
                 cyc, b, want.set, way_name(want), want.cycle, want.hit, want.fault, want.ppn,
                 seen[30], seen[29], seen[28], seen[27:0]);
        else
          $error("cycle %0d bank %0d set - way -: no lookup result due, sees valid %b hit %b fault %b ppn %07h",
                 cyc, b, seen[30], seen[29], seen[28], seen[27:0]);
        if (errors >= ERROR_LIMIT) finish_run();
      end
    end
  endfunction

  // CYCLE
  // Inputs change and outputs are read on the falling edge, half a period
  // away from the edge that takes them. The runs stage a cycle's inputs and
  // wait for stepped: Verilator inlines a task at every call, and the model
  // step inlined at each of the script's calls would not compile in time.
  event stepped;

  always @(negedge clk) begin
    if (low_edges >= 2) check_outputs();

    rst_n = next_rst_n;
    inv_all = next_inv_all;
    for (int b = 0; b < BANKS; b++) begin
      automatic op_t op = next_op[b];
      automatic bit [63:0] noise = random64();

      op_valid[b] = op.valid;
      if (op.valid) begin
        op_kind[2*b +: 2] = op.kind;
        op_vpn[30*b +: 30] = {(op.kind == INV_VMID) ? noise[22:0] : op.tag, 7'(op.set)};
        op_vmid[8*b +: 8] = op.vmid;
        op_data[33*b +: 33] = (op.kind == FILL) ? op.data : noise[63:31];
      end else begin
        op_kind[2*b +: 2] = noise[1:0];
        op_vpn[30*b +: 30] = noise[31:2];
        op_vmid[8*b +: 8] = noise[39:32];
        op_data[33*b +: 33] = 33'(random64());
      end
    end

    model_step();
    cyc++;
    for (int b = 0; b < BANKS; b++) next_op[b] = '{default: 0};
    next_inv_all = 1'b0;
    -> stepped;
  end

  task automatic cycle();
    @(stepped);
  endtask

  function automatic void stage(int b, bit [1:0] kind, int s, bit [22:0] tag, bit [7:0] vmid, bit [32:0] data = '0);
    next_op[b] = '{valid: 1'b1, kind: kind, set: s, tag: tag, vmid: vmid, data: data};
  endfunction

  function automatic void stage_look(int b, page_t page);
    stage(b, LOOKUP, page.set, page.tag, page.vmid);
  endfunction

  // DIRECTED RUN
  // Bank b works on set s + 37 b of script set s, so that no bank sees
  // another bank's set index at the same time.
  function automatic int bank_set(int b, int s);
    return (s + 37 * b) % SETS;
  endfunction

  // New page for a set: a VMID of its own, or group g's VMID.
  function automatic void stage_fill(int b, int s, int group = -1);
    bit [7:0]  base = 8'(mix(64'(b * SETS + s) ^ 64'h5a5a));
    bit [7:0]  vmid = base + (group >= 0 ? 8'(128 + group) : 8'(fills[b][s]));
    bit [22:0] tag = 23'(mix({32'(b), 16'(s), 16'(fills[b][s])}));
    int        way = lowest_free(b, s);

    while (find_page(b, s, tag, vmid) >= 0) tag++;
    if (way < 0) way = victim_of(tree[b][s]);
    evicted[b] = page_in(b, s, way);
    filled[b] = '{set: s, tag: tag, vmid: vmid};
    fills[b][s]++;
    stage(b, FILL, s, tag, vmid, 33'(random64()));
  endfunction

  task automatic fill_all(int s, int group = -1);
    for (int b = 0; b < BANKS; b++) stage_fill(b, bank_set(b, s), group);
    cycle();
  endtask

  // change 1 flips a tag bit, 2 a VMID bit
  function automatic page_t changed(page_t page, int w, int change);
    if (change == 1) page.tag ^= 23'(1) << ((page.set + w) % 23);
    if (change == 2) page.vmid ^= 8'(1) << ((page.set + w) % 8);
    return page;
  endfunction

  task automatic look_all(int s, int w, int change = 0);
    for (int b = 0; b < BANKS; b++) stage_look(b, changed(page_in(b, bank_set(b, s), w), w, change));
    cycle();
  endtask

  task automatic look_evicted();
    for (int b = 0; b < BANKS; b++) stage_look(b, evicted[b]);
    cycle();
  endtask

  task automatic invalidate_all(int s, int w, bit [1:0] kind, int change = 0);
    for (int b = 0; b < BANKS; b++) begin
      page_t page = changed(page_in(b, bank_set(b, s), w), w, change);
      while (change != 0 && kind == INV_VMID && holds_vmid(b, page.set, page.vmid)) page.vmid += 8'd37;
      stage(b, kind, page.set, page.tag, page.vmid);
    end
    cycle();
  endtask

  // Two hits make way w the victim; its clear and the fill then land on one edge.
  task automatic meeting(int s, int w, bit [1:0] kind);
    look_all(s, w ^ 1);
    look_all(s, w ^ 2);
    look_all(s, w, 2);
    invalidate_all(s, w, kind);
    fill_all(s);
    look_all(s, w);
    look_evicted();
  endtask

  // A hit one or two cycles before a fill that would move the victim away
  // (its sibling), or a hit in the other half.
  task automatic fill_after_hit(int s, int gap, bit other_half);
    for (int b = 0; b < BANKS; b++) begin
      int sb = bank_set(b, s);
      int v = victim_of(tree_ahead(b, sb, gap));
      stage_look(b, page_in(b, sb, other_half ? v ^ 2 : v ^ 1));
    end
    cycle();
    if (gap == 2) look_all(s, 0, 1);
    fill_all(s);
    look_evicted();
  endtask

  task automatic directed_set(int s);
    // FILLS INTO AN EMPTY SET
    look_all(s, 0, 1);
    fill_all(s, 0);
    fill_all(s, 1);
    fill_all(s, 0);
    fill_all(s, 1);
    for (int w = WAYS - 1; w >= 0; w--) look_all(s, w);

    // MISSES
    for (int w = 0; w < WAYS; w++) begin
      look_all(s, w, 1);
      look_all(s, w, 2);
    end

    // INVALIDATE BY VMID
    invalidate_all(s, 0, INV_VMID);
    look_all(s, 0);
    look_all(s, 1);
    look_all(s, 2);
    fill_all(s, 2);
    fill_all(s, 2);
    invalidate_all(s, 3, INV_VMID, 2);
    invalidate_all(s, 1, INV_VMID);
    look_all(s, 3);
    look_all(s, 1);
    look_all(s, 2);
    fill_all(s);
    fill_all(s);

    // INVALIDATE BY PAGE
    invalidate_all(s, 2, INV_PAGE, 1);
    invalidate_all(s, 0, INV_PAGE, 2);
    invalidate_all(s, 3, INV_PAGE);
    invalidate_all(s, 1, INV_PAGE);
    look_all(s, 1);
    look_all(s, 3);
    look_all(s, 2);
    look_all(s, 0);
    fill_all(s);
    fill_all(s);
    invalidate_all(s, 0, INV_PAGE);
    invalidate_all(s, 2, INV_PAGE);
    look_all(s, 2);
    look_all(s, 0);
    fill_all(s);
    fill_all(s);

    // REPLACEMENT
    for (int w = 0; w < WAYS; w++) meeting(s, w, INV_PAGE);
    for (int w = WAYS - 1; w >= 0; w--) meeting(s, w, INV_VMID);
    fill_after_hit(s, 1, 1'b0);
    fill_after_hit(s, 2, 1'b0);
    repeat (2) begin
      fill_all(s);
      look_evicted();
    end
    fill_after_hit(s, 2, 1'b1);
    fill_all(s);
    look_evicted();
    for (int w = 0; w < WAYS; w++) look_all(s, w);
  endtask

  function automatic void list_pages();
    for (int b = 0; b < BANKS; b++) begin
      scan_list[b].delete();
      for (int s = 0; s < SETS; s++)
        for (int w = 0; w < WAYS; w++)
          if (way_valid[b][s][w]) scan_list[b].push_back(page_in(b, s, w));
    end
  endfunction

  task automatic scan_pages();
    bit busy = 1'b1;

    while (busy) begin
      busy = 1'b0;
      for (int b = 0; b < BANKS; b++)
        if (scan_list[b].size() > 0) begin
          stage_look(b, scan_list[b].pop_front());
          busy = 1'b1;
        end
      if (busy) cycle();
    end
  endtask

  // inv_all with a lookup just before it, and with a fill, a meeting and a lookup in its cycle
  task automatic directed_inv_all();
    int set [BANKS];
    int v;

    for (int b = 0; b < BANKS; b++) set[b] = bank_set(b, 5 + 4 * b);
    list_pages();

    v = victim_ahead(0, set[0]);
    if (v < 0) v = 0;
    stage(0, INV_PAGE, set[0], way_tag[0][set[0]][v], way_vmid[0][set[0]][v]);
    stage_look(1, page_in(1, set[1], 1));
    stage_look(2, page_in(2, set[2], 2));
    stage_look(3, page_in(3, set[3], 3));
    cycle();

    next_inv_all = 1'b1;
    stage_fill(0, set[0]);
    stage_fill(1, set[1]);
    stage_look(2, page_in(2, set[2], 2));
    stage_look(3, page_in(3, set[3], 0));
    cycle();

    stage_look(0, filled[0]);
    stage_fill(1, set[1]);
    stage_look(2, page_in(2, set[2], 1));
    stage_fill(3, set[3]);
    cycle();

    stage_fill(0, set[0]);
    stage_look(1, filled[1]);
    stage_fill(2, set[2]);
    stage_look(3, filled[3]);
    cycle();

    stage_look(0, filled[0]);
    stage_look(2, filled[2]);
    cycle();

    scan_pages();
  endtask

  // Reset of three cycles in traffic; the pages from before it, and the fills lost in it, must miss.
  task automatic directed_reset();
    page_t lost [BANKS][$];

    for (int s = 0; s < SETS; s++) repeat (WAYS) fill_all(s);

    for (int i = 0; i < 24; i++) begin
      if (i == 12) list_pages();
      next_rst_n = !(i >= 12 && i < 15);
      for (int b = 0; b < BANKS; b++) begin
        int s = bank_set(b, 3 + (i + b) % 3);
        case ((i + b) % 4)
          0: begin
            stage_fill(b, s);
            if (!next_rst_n) lost[b].push_back(filled[b]);
          end
          1: stage_look(b, page_in(b, s, i % WAYS));
          2: stage_look(b, page_in(b, s, (i + 1) % WAYS));
          default: stage(b, INV_PAGE, s, way_tag[b][s][i % WAYS], way_vmid[b][s][i % WAYS]);
        endcase
      end
      cycle();
    end

    for (int b = 0; b < BANKS; b++)
      foreach (lost[b][k]) scan_list[b].push_back(lost[b][k]);
    scan_pages();
  endtask

  function automatic void check_coverage();
    int holes = 0;

    for (int p = 0; p < COVER_POINTS; p++)
      for (int b = 0; b < BANKS; b++)
        for (int s = 0; s < SETS; s++)
          for (int w = 0; w < (p >= KEEP_VMID ? 1 : WAYS); w++)
            if (!covered[p][b][s][w]) begin
              cover_t point = cover_t'(p);
              holes++;
              if (holes <= ERROR_LIMIT)
                $error("directed run never reached %s at bank %0d set %0d way %0d", point.name(), b, s, w);
            end
    if (holes > 0) errors++;
  endfunction

  task automatic run_directed();
    for (int s = 0; s < SETS; s++) directed_set(s);
    directed_inv_all();
    directed_reset();
    check_coverage();
  endtask

  // RANDOM RUN
  function automatic void make_pools();
    for (int b = 0; b < BANKS; b++) begin
      bit [22:0] tag = 23'(random64());
      bit [7:0]  vmid = 8'(random64());

      for (int k = 0; k < 3; k++) pool_set[b][k] = below(SETS);
      pool_tag[b][0] = tag;
      for (int k = 1; k < 6; k++) pool_tag[b][k] = k < 4 ? tag ^ (23'(1) << below(23)) : 23'(random64());
      pool_vmid[b][0] = vmid;
      pool_vmid[b][1] = vmid ^ (8'(1) << below(8));
      pool_vmid[b][2] = 8'(random64());
      fill_next[b] = -1;
    end
  endfunction

  // Fills only a {tag, VMID} that is not valid in the set at the start of the cycle.
  function automatic bit stage_random_fill(int b, int s);
    for (int k = 0; k < 6; k++) begin
      bit [22:0] tag = pool_tag[b][below(6)];
      bit [7:0]  vmid = pool_vmid[b][below(3)];
      if (find_page(b, s, tag, vmid) < 0) begin
        stage(b, FILL, s, tag, vmid, 33'(random64()));
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic page_t random_page(int b, int s);
    page_t page;
    int    way = below(WAYS);
    int    change = below(16);

    if (below(10) < 7) return changed(page_in(b, s, way), way, change < 2 ? 1 + change : 0);
    page.set = s;
    page.tag = pool_tag[b][below(6)];
    page.vmid = pool_vmid[b][below(3)];
    return page;
  endfunction

  function automatic void random_op(int b);
    int s = below(20) == 0 ? below(SETS) : pool_set[b][below(3)];
    int pick = below(100);
    int v;
    page_t page;

    if (fill_next[b] >= 0) begin
      s = fill_next[b];
      fill_next[b] = -1;
      if (stage_random_fill(b, s)) return;
    end

    if (pick < 8) return;
    if (pick >= 50 && pick < 72 && stage_random_fill(b, s)) return;
    if (pick < 72) begin
      stage_look(b, random_page(b, s));
      return;
    end

    // the victim's page now and a fill next, so that the two meet
    v = victim_ahead(b, s);
    if (v >= 0 && below(2) == 0) begin
      page = page_in(b, s, v);
      fill_next[b] = s;
    end else begin
      page = random_page(b, s);
    end
    stage(b, pick < 88 ? INV_PAGE : INV_VMID, s, page.tag, page.vmid);
  endfunction

  task automatic run_random();
    int reset_at [2];
    int low = 0;

    make_pools();
    reset_at[0] = RANDOM_CYCLES / 3 + below(1000);
    reset_at[1] = 2 * RANDOM_CYCLES / 3 + below(1000);
    for (int i = 0; i < RANDOM_CYCLES; i++) begin
      if (i == reset_at[0] || i == reset_at[1]) low = 2 + below(3);
      next_rst_n = low == 0;
      if (low > 0) low--;
      next_inv_all = below(400) == 0;
      for (int b = 0; b < BANKS; b++) random_op(b);
      cycle();
    end
  endtask

  // CLOCK
  initial begin
    longint period_ps;

    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = longint'(period_ns * 1000.0);
    forever begin
      #(real'(period_ps - period_ps / 2) / 1000.0) clk = 1'b1;
      #(real'(period_ps / 2) / 1000.0) clk = 1'b0;
    end
  end

  // WATCHDOG
  initial begin
    automatic real limit_period = 0.709;

    void'($value$plusargs("period_ns=%f", limit_period));
    #(limit_period * CYCLE_LIMIT);
    errors++;
    $error("watchdog: the run passed %0d cycles", CYCLE_LIMIT);
    finish_run();
  end

  // MAIN
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    rng_state = mix(64'(seed) ^ 64'h7e57_0000_0000_0001);
    for (int b = 0; b < BANKS; b++) next_op[b] = '{default: 0};

    next_rst_n = 1'b0;
    repeat (4) cycle();
    next_rst_n = 1'b1;

    case (test_name)
      "directed": run_directed();
      "random":   run_random();
      default: begin
        errors++;
        $error("unknown test %s", test_name);
      end
    endcase

    repeat (3) cycle();
    finish_run();
  end

endmodule
