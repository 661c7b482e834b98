// Self-checking testbench of cheviot_tlb, checked at the ports against the interface specification.
`timescale 1ns/1ps

module cheviot_tlb_tb;

  parameter int LANES = 8;
  localparam bit [LANES-1:0] ALL_LANES = '1;
  localparam int CORE_RESET_ENTRY = 4;     // clk cycles from rst_n falling until the core must look reset
  localparam int ORPHAN_COMMIT = 600;      // cycles for an unanswered invalidation to finish
  localparam int WALK_LIMIT = 776;         // clk edges from taking an invalidation by VMID to raising axi_bvalid
  localparam int HIT_LIMIT = 25;
  localparam int HIT_LATENCY = (LANES > 8) ? 23 : 19;   // the sort has 6 layers at 8 lanes, 10 above
  localparam int LOST_LIMIT = 18;
  localparam int MISS_QUEUE_HELD = 18;     // pages x that wait beside page p in the wake sweep

  // CLOCKS, RESETS AND STATIC INPUTS
  real          period_ns = 0.709;
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         aclk_phase = 1'b0;
  logic         axi_aresetn = 1'b0;
  logic         scan_en = 1'b0;
  logic [39:0]  scan_in = '0;
  wire  [39:0]  scan_out;
  logic [543:0] ldret_in = '0;
  wire  [543:0] ldret_out;

  // QUADRANT PORTS
  logic [3:0]             q_req_valid = '0;
  wire  [3:0]             q_req_ready;
  logic [LANES-1:0]       q_req_lanes [4] = '{default: '0};
  logic [32*LANES-1:0]    q_req_vpn [4] = '{default: '0};
  logic [7:0]             q_req_vmid [4] = '{default: '0};
  logic [5:0]             q_req_tag [4] = '{default: '0};
  wire  [3:0]             q_rsp_valid;
  wire  [5:0]             q_rsp_tag [4];
  wire  [LANES-1:0]       q_rsp_mask [4];
  wire  [28*LANES-1:0]    q_rsp_ppn [4];
  wire  [LANES-1:0]       q_rsp_fault [4];
  wire  [3:0]             q_fill_valid;
  wire  [5:0]             q_fill_tag [4];
  wire  [LANES-1:0]       q_fill_mask [4];
  wire  [27:0]            q_fill_ppn [4];
  wire  [3:0]             q_fill_fault;

  // L2 TLB LINK
  wire         l2_req_valid;
  logic        l2_req_ready = 1'b0;
  wire  [4:0]  l2_req_id;
  wire  [31:0] l2_req_vpn;
  wire  [7:0]  l2_req_vmid;
  logic        l2_rsp_valid = 1'b0;
  wire         l2_rsp_ready;
  logic [4:0]  l2_rsp_id = '0;
  logic [63:0] l2_rsp_entry = '0;

  // AXI4-LITE
  logic        axi_awvalid = 1'b0;
  wire         axi_awready;
  logic [11:0] axi_awaddr = '0;
  logic        axi_wvalid = 1'b0;
  wire         axi_wready;
  logic [31:0] axi_wdata = '0;
  logic [3:0]  axi_wstrb = '0;
  wire         axi_bvalid;
  logic        axi_bready = 1'b0;
  wire  [1:0]  axi_bresp;
  logic        axi_arvalid = 1'b0;
  wire         axi_arready;
  logic [11:0] axi_araddr = '0;
  wire         axi_rvalid;
  logic        axi_rready = 1'b0;
  wire  [31:0] axi_rdata;
  wire  [1:0]  axi_rresp;

  cheviot_tlb dut (
    .clk (clk), .rst_n (rst_n), .aclk_phase (aclk_phase),
    .q0_req_valid (q_req_valid[0]), .q0_req_ready (q_req_ready[0]), .q0_req_lane_valid (q_req_lanes[0]),
    .q0_req_vpn (q_req_vpn[0]), .q0_req_vmid (q_req_vmid[0]), .q0_req_tag (q_req_tag[0]),
    .q0_rsp_valid (q_rsp_valid[0]), .q0_rsp_tag (q_rsp_tag[0]), .q0_rsp_lane_mask (q_rsp_mask[0]),
    .q0_rsp_ppn (q_rsp_ppn[0]), .q0_rsp_fault (q_rsp_fault[0]),
    .q0_fill_valid (q_fill_valid[0]), .q0_fill_tag (q_fill_tag[0]), .q0_fill_lane_mask (q_fill_mask[0]),
    .q0_fill_ppn (q_fill_ppn[0]), .q0_fill_fault (q_fill_fault[0]),
    .q1_req_valid (q_req_valid[1]), .q1_req_ready (q_req_ready[1]), .q1_req_lane_valid (q_req_lanes[1]),
    .q1_req_vpn (q_req_vpn[1]), .q1_req_vmid (q_req_vmid[1]), .q1_req_tag (q_req_tag[1]),
    .q1_rsp_valid (q_rsp_valid[1]), .q1_rsp_tag (q_rsp_tag[1]), .q1_rsp_lane_mask (q_rsp_mask[1]),
    .q1_rsp_ppn (q_rsp_ppn[1]), .q1_rsp_fault (q_rsp_fault[1]),
    .q1_fill_valid (q_fill_valid[1]), .q1_fill_tag (q_fill_tag[1]), .q1_fill_lane_mask (q_fill_mask[1]),
    .q1_fill_ppn (q_fill_ppn[1]), .q1_fill_fault (q_fill_fault[1]),
    .q2_req_valid (q_req_valid[2]), .q2_req_ready (q_req_ready[2]), .q2_req_lane_valid (q_req_lanes[2]),
    .q2_req_vpn (q_req_vpn[2]), .q2_req_vmid (q_req_vmid[2]), .q2_req_tag (q_req_tag[2]),
    .q2_rsp_valid (q_rsp_valid[2]), .q2_rsp_tag (q_rsp_tag[2]), .q2_rsp_lane_mask (q_rsp_mask[2]),
    .q2_rsp_ppn (q_rsp_ppn[2]), .q2_rsp_fault (q_rsp_fault[2]),
    .q2_fill_valid (q_fill_valid[2]), .q2_fill_tag (q_fill_tag[2]), .q2_fill_lane_mask (q_fill_mask[2]),
    .q2_fill_ppn (q_fill_ppn[2]), .q2_fill_fault (q_fill_fault[2]),
    .q3_req_valid (q_req_valid[3]), .q3_req_ready (q_req_ready[3]), .q3_req_lane_valid (q_req_lanes[3]),
    .q3_req_vpn (q_req_vpn[3]), .q3_req_vmid (q_req_vmid[3]), .q3_req_tag (q_req_tag[3]),
    .q3_rsp_valid (q_rsp_valid[3]), .q3_rsp_tag (q_rsp_tag[3]), .q3_rsp_lane_mask (q_rsp_mask[3]),
    .q3_rsp_ppn (q_rsp_ppn[3]), .q3_rsp_fault (q_rsp_fault[3]),
    .q3_fill_valid (q_fill_valid[3]), .q3_fill_tag (q_fill_tag[3]), .q3_fill_lane_mask (q_fill_mask[3]),
    .q3_fill_ppn (q_fill_ppn[3]), .q3_fill_fault (q_fill_fault[3]),
    .l2_req_valid (l2_req_valid), .l2_req_ready (l2_req_ready), .l2_req_id (l2_req_id),
    .l2_req_vpn (l2_req_vpn), .l2_req_vmid (l2_req_vmid),
    .l2_rsp_valid (l2_rsp_valid), .l2_rsp_ready (l2_rsp_ready), .l2_rsp_id (l2_rsp_id),
    .l2_rsp_entry (l2_rsp_entry),
    .axi_aresetn (axi_aresetn),
    .axi_awvalid (axi_awvalid), .axi_awready (axi_awready), .axi_awaddr (axi_awaddr),
    .axi_wvalid (axi_wvalid), .axi_wready (axi_wready), .axi_wdata (axi_wdata), .axi_wstrb (axi_wstrb),
    .axi_bvalid (axi_bvalid), .axi_bready (axi_bready), .axi_bresp (axi_bresp),
    .axi_arvalid (axi_arvalid), .axi_arready (axi_arready), .axi_araddr (axi_araddr),
    .axi_rvalid (axi_rvalid), .axi_rready (axi_rready), .axi_rdata (axi_rdata), .axi_rresp (axi_rresp),
    .ldret_in (ldret_in), .ldret_out (ldret_out),
    .scan_en (scan_en), .scan_in (scan_in), .scan_out (scan_out)
  );

  // PASS AND TRANSFER RECORDS
  class Pass;
    bit [LANES-1:0] lanes;
    bit [31:0] vpn [LANES];
    bit [7:0]  vmid;
    bit [5:0]  tag;
    bit        fixed_tag;
    longint    not_before;
    longint    taken;
    longint    hit_at;
    longint    done_at;
    longint    fill_at [LANES];
    bit [27:0] ppn [LANES];
    bit [LANES-1:0] fault;
    bit [LANES-1:0] open;
    bit [LANES-1:0] must_hit;           // lanes that must come in the hit response
    bit        hit_seen;
    bit        retired;
    bit        lost;
    int        lo [LANES];          // oldest allowed page-table version per lane
    bit        en_val;
    bit        en_amb;
    int        en_cnt;
    int        group;
    function new();
      lanes = '0; vmid = '0; tag = '0; fixed_tag = 1'b0; not_before = 0;
      taken = -1; hit_at = -1; done_at = -1; fault = '0; open = '0; must_hit = '0;
      hit_seen = 1'b0; retired = 1'b0; lost = 1'b0;
      en_val = 1'b0; en_amb = 1'b0; en_cnt = 0; group = 0;
      for (int i = 0; i < LANES; i++) begin
        vpn[i] = '0; fill_at[i] = -1; ppn[i] = '0; lo[i] = 0;
      end
    endfunction
  endclass

  class AxiOp;
    bit        write;
    bit [11:0] addr;
    bit [31:0] data;
    bit [3:0]  strb;
    int        aw_lag;
    int        w_lag;
    bit        aw_done;
    bit        w_done;
    bit        done;
    bit        aborted;
    bit [31:0] rdata;
    int        inv_kind;           // 0 when the write starts no invalidation
    bit [7:0]  inv_vmid;
    bit [39:0] inv_key;
    longint    started;
    longint    accepted;
    longint    resp_seen;
    longint    response_edge;      // clk edge that raised axi_bvalid
    bit        unbounded;          // a reset or a cancelled invalidation lies in its way
    longint    finished;
    function new();
      write = 1'b0; addr = '0; data = '0; strb = 4'hf; aw_lag = 0; w_lag = 0;
      aw_done = 1'b0; w_done = 1'b0; done = 1'b0; aborted = 1'b0; rdata = '0;
      inv_kind = 0; inv_vmid = '0; inv_key = '0;
      started = -1; accepted = -1; resp_seen = -1; response_edge = -1; unbounded = 1'b0; finished = -1;
    endfunction
  endclass

  // one L2 answer of a {vpn, VMID}, in request order
  class L2Answer;
    bit [32:0] entry;
    int        ver;
    longint    asked;
    longint    answered;
    function new();
      entry = '0; ver = 0; asked = -1; answered = -1;
    endfunction
  endclass

  // BENCH STATE
  string    test_name = "workload";
  bit       trace = 1'b0;
  longint   cyc = 0;
  bit       armed = 1'b0;
  int       errors = 0;
  longint   max_cycles = 60000;
  longint   last_progress = 0;
  bit [63:0] rng_state = 64'h2545f4914f6cdd1d;

  // aclk edges as the block derives them
  bit       edge_last = 1'b0;
  bit       edge_now = 1'b0;
  int       phase_mode = 0;        // 0 alternate, 1 glitches, 2 held high
  int       phase_slip = 0;        // extra low cycles to insert (phase change)
  int       glitch_pct = 0;
  longint   axi_edges = 0;

  // quadrant drivers and scoreboard
  Pass      gen [4][$];
  Pass      offer [4];
  Pass      inflight [4][$];
  Pass      tag_pass [4][64];
  bit [63:0] tag_free [4];
  int       tag_last [4];
  int       tag_limit = 64;
  bit       tag_reuse = 1'b0;
  int       need [bit [39:0]];
  bit       core_reset_seen = 1'b0;
  int       reset_low = 0;
  int       reset_loud = 0;
  int       reset_loud_max = 0;
  int       axi_write_grace_max = 0;
  longint   reset_rise_at = -1;
  int       reset_release_max = -1;

  // page table versions: issued and committed per scope
  int       ep_all = 0, cm_all = 0;
  int       ep_vmid [256];
  int       cm_vmid [256];
  int       ep_page [bit [39:0]];
  int       cm_page [bit [39:0]];
  longint   tc_at [$];
  int       tc_kind [$];
  bit [7:0] tc_vmid [$];
  bit [39:0] tc_key [$];

  // VMID enables as seen by passes, and registers as seen by reads
  bit [31:0] en_commit [8];
  bit [31:0] en_target [8];
  bit        en_pend [8];
  bit        en_reset_pend [8];
  int        en_issue_cnt [8];
  bit [255:0] ever_enabled = '0;
  bit [31:0] reg_val [8];
  bit [31:0] inv_vpn_reg = '0;

  // L2 TLB model
  bit        sl_busy [32];
  bit [39:0] sl_key [32];
  int        sl_ver [32];
  bit        sl_racing [32];         // made while a covering invalidation was in progress
  longint    sl_due [32];
  longint    sl_req_at [32];
  bit [63:0] sl_entry [32];
  bit        l2_presenting = 1'b0;
  bit        l2_hold = 1'b0;
  int        l2_lat_min = 10, l2_lat_max = 60;
  int        l2_ready_pct = 90;
  int        l2_gap_pct = 20;
  bit        l2_stall_prev = 1'b0;
  bit [44:0] l2_req_prev = '0;
  int        l2_outstanding = 0;
  int        l2_peak = 0;
  longint    l2_requests = 0;
  int        l2_key_reqs [bit [39:0]];
  bit        l2_unique = 1'b0;           // every request gets a translation of its own
  int        l2_release = 0;             // responses let through while l2_hold is set
  L2Answer   l2_answers [bit [39:0]][$];
  L2Answer   sl_answer [32];

  // AXI master
  AxiOp      wr_q [$];
  AxiOp      rd_q [$];
  AxiOp      wr_cur = null;
  AxiOp      rd_cur = null;
  bit        axi_in_reset = 1'b0;
  bit        axi_post_reset = 1'b0;
  bit        axi_reset_taken = 1'b0;     // an AXI edge has sampled axi_aresetn low
  int        axi_reset_low = 0;
  bit        b_wait_prev = 1'b0;
  bit        r_wait_prev = 1'b0;
  bit [33:0] r_prev = '0;
  int        axi_ready_pct = 75;
  longint    axi_ops_done = 0;
  int        walk_max = 0;
  int        walk_count = 0;
  longint    cancelled_until = -1;       // an invalidation whose response an AXI reset cancelled may run until then

  // load-return history
  logic [543:0] ldret_h1 = '0, ldret_h2 = '0;
  int           ldret_age = 0;

  // measurements
  int        grp_lat_max [32];
  int        grp_lat_min [32];
  int        grp_offered [32];
  int        grp_taken [32];
  int        grp_passes [32];
  int        fill_before_hit = 0;
  int        warp_fills_reordered = 0;
  longint    fresh_count = 0;

  // replacement model, one entry per set of every bank (bank * 128 + set) and two for planning
  localparam int MODEL_SETS = 512;
  localparam int PLAN_SET = MODEL_SETS;       // an even set, and PLAN_SET + 1 an odd one
  localparam int OPEN_MISS_LIMIT = 32;     // predicted misses in flight, so that no page parks
  int        way_page [MODEL_SETS+2][4];      // page number held by each way
  bit [3:0]  way_valid [MODEL_SETS+2];
  bit [2:0]  set_tree [MODEL_SETS+2];         // {right child, left child, root}
  int        set_next_page [MODEL_SETS+2];
  int        set_evicted [MODEL_SETS+2];
  int        set_vmid2_page [MODEL_SETS+2];        // page number that carries VMID 2
  // Release offsets of the L2 response in a same-edge trial, against the INV_COMMAND write at
  // cycle 12. The fill and the clear met on one edge at offset 19 in every bank.
  localparam int EDGE_WRITE_AT = 12;
  localparam int EDGE_OFFSET_FIRST = 15;
  localparam int EDGE_OFFSET_LAST = 23;
  // Fill window against a VMID walk: the write at WINDOW_WRITE_AT after an AXI edge, and the
  // held L2 response one cycle later in each trial. The marking trails the write by a delay
  // that the interface leaves free, so the response runs from ten cycles before the write's
  // handshake to twelve after it, which takes the marking from after the window to before
  // the response.
  localparam bit [7:0] WINDOW_VMID = 8'h2a;
  localparam int WINDOW_WRITE_AT = 24;
  localparam int WINDOW_OFFSET_FIRST = -6;
  localparam int WINDOW_OFFSET_LAST = 16;
  localparam int WINDOW_LEAD = 18;         // passes start this many cycles before the release
  localparam int WINDOW_STREAM = 50;       // cycles with a pass of the page

  // next values of the driven inputs
  bit [3:0]          nx_req_valid = '0;
  bit [LANES-1:0]    nx_req_lanes [4];
  bit [32*LANES-1:0] nx_req_vpn [4];
  bit [7:0]          nx_req_vmid [4];
  bit [5:0]          nx_req_tag [4];
  bit                nx_l2_req_ready = 1'b0, nx_l2_rsp_valid = 1'b0;
  bit [4:0]          nx_l2_rsp_id = '0;
  bit [63:0]         nx_l2_rsp_entry = '0;
  bit                nx_awvalid = 1'b0, nx_wvalid = 1'b0, nx_bready = 1'b0, nx_arvalid = 1'b0, nx_rready = 1'b0;
  bit [11:0]         nx_awaddr = '0, nx_araddr = '0;
  bit [31:0]         nx_wdata = '0;
  bit [3:0]          nx_wstrb = '0;

  // RANDOM NUMBERS AND THE PAGE TABLE
  function automatic bit [31:0] rnd();
    rng_state ^= rng_state >> 12;
    rng_state ^= rng_state << 25;
    rng_state ^= rng_state >> 27;
    return 32'((rng_state * 64'h2545f4914f6cdd1d) >> 32);
  endfunction

  function automatic int urange(int low, int high);
    return low + int'(rnd() % 32'(high - low + 1));
  endfunction

  function automatic bit chance(int pct);
    return int'(rnd() % 100) < pct;
  endfunction

  function automatic bit [63:0] mix64(bit [63:0] x);
    x = x + 64'h9e3779b97f4a7c15;
    x = (x ^ (x >> 30)) * 64'hbf58476d1ce4e5b9;
    x = (x ^ (x >> 27)) * 64'h94d049bb133111eb;
    return x ^ (x >> 31);
  endfunction

  // fault in bit 28, ppn in 27:0, permissions in 32:29
  function automatic bit [32:0] page_entry(bit [31:0] vpn, bit [7:0] vmid, int ver);
    bit [63:0] h = mix64({vmid, vpn, ver[23:0]});
    bit [27:0] ppn = h[27:0];
    if (ppn == 0) ppn = 28'h1;
    return {h[39:36], h[35:32] == 4'h0, ppn};
  endfunction

  function automatic bit [39:0] key_of(bit [31:0] vpn, bit [7:0] vmid);
    return {vmid, vpn};
  endfunction

  // A request's own translation. Its ppn neither covers nor is covered bit for bit by the
  // ppn of an earlier answer of the page, so that the OR of two answers is neither of them.
  function automatic bit [32:0] unique_entry(bit [39:0] k);
    bit [63:0] h;
    bit clash;
    int salt = 0;
    do begin
      h = mix64({k, 24'(l2_requests)} + 64'(salt) * 64'h9e37_79b9_7f4a_7c15);
      clash = h[27:0] == 0;
      if (l2_answers.exists(k))
        foreach (l2_answers[k][j]) begin
          bit [27:0] both = h[27:0] | l2_answers[k][j].entry[27:0];
          if (both == h[27:0] || both == l2_answers[k][j].entry[27:0]) clash = 1'b1;
        end
      salt++;
    end while (clash);
    return {h[39:36], h[35:32] == 4'h0, h[27:0]};
  endfunction

  function automatic int ver_now(bit [31:0] vpn, bit [7:0] vmid);
    bit [39:0] k = key_of(vpn, vmid);
    return ep_all + ep_vmid[vmid] + (ep_page.exists(k) ? ep_page[k] : 0);
  endfunction

  function automatic int ver_committed(bit [31:0] vpn, bit [7:0] vmid);
    bit [39:0] k = key_of(vpn, vmid);
    return cm_all + cm_vmid[vmid] + (cm_page.exists(k) ? cm_page[k] : 0);
  endfunction

  // ERRORS
  function automatic void fail(string msg);
    errors++;
    $display("ERROR cycle %0d: %s", cyc, msg);
    if (errors >= 25) finish_run();
  endfunction

  // the verdict is the last line, and a failure also raises $error for the simulator's exit code
  function automatic void finish_run();
    if (reset_loud_max > 0) $display("FIGURE core_reset_active_cycles_max %0d", reset_loud_max);
    if (reset_release_max >= 0) $display("FIGURE core_reset_release_cycles_max %0d", reset_release_max);
    if (axi_write_grace_max > 0) $display("FIGURE axi_write_ready_in_core_reset_cycles_max %0d", axi_write_grace_max);
    if (walk_count > 0) begin
      $display("FIGURE vmid_walk_max_cycles %0d", walk_max);
      $display("FIGURE vmid_walk_count %0d", walk_count);
    end
    $display("FIGURE cycles %0d", cyc);
    $display("FIGURE l2_requests %0d", l2_requests);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $error("%0d errors", errors);
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  endfunction

  // PASS CONSTRUCTION
  function automatic bit [31:0] page(int bank, int set, int tagv);
    return {23'(tagv), 7'(set), 2'(bank)};
  endfunction

  // a page that no earlier pass of the run has used
  function automatic bit [31:0] fresh(int bank);
    fresh_count++;
    return {23'(32'h200000 + fresh_count), 7'(64 + fresh_count % 64), 2'(bank)};
  endfunction

  function automatic bit [31:0] cold(int bank);
    return {23'(32'h100000 | (rnd() & 32'h3ff)), 7'(64 + rnd() % 64), 2'(bank)};
  endfunction

  // lanes spread over the pages, every page used at least once where lanes allow
  function automatic Pass make_pass(bit [7:0] vmid, bit [31:0] pages [$], bit [LANES-1:0] lanes, int group);
    Pass p = new();
    int n = 0;
    p.vmid = vmid;
    p.lanes = lanes;
    p.group = group;
    for (int i = 0; i < LANES; i++) begin
      if (lanes[i]) begin
        p.vpn[i] = (pages.size() == 0) ? 32'h0 :
                   (n < pages.size()) ? pages[n] : pages[rnd() % pages.size()];
        n++;
      end else begin
        p.vpn[i] = rnd();
      end
    end
    // shuffle the lane order of the valid lanes
    for (int i = LANES - 1; i > 0; i--) begin
      int j = int'(rnd() % 32'(i + 1));
      if (lanes[i] && lanes[j]) begin
        bit [31:0] t = p.vpn[i];
        p.vpn[i] = p.vpn[j];
        p.vpn[j] = t;
      end
    end
    return p;
  endfunction

  function automatic bit [LANES-1:0] random_lanes();
    int r = urange(0, 99);
    if (r < 60) return ALL_LANES;
    if (r < 65) return '0;
    return LANES'(rnd()) | LANES'(1);
  endfunction

  function automatic bit [7:0] workload_vmid();
    int r = urange(0, 99);
    if (r < 70) return 8'd1;
    if (r < 88) return 8'd2;
    if (r < 95) return 8'd3;
    return 8'd200;
  endfunction

  // hot pages live in sets 0 to 31 with tags 0 and 1, so no set holds more than four of them
  function automatic Pass mixed_pass(int group, int cold_pct);
    bit [31:0] pages [$];
    int r = urange(0, 99);
    int npages = (r < 40) ? 1 : (r < 80) ? urange(2, 4) : urange(5, LANES);
    bit [7:0] vmid = workload_vmid();
    for (int i = 0; i < npages; i++) begin
      if (chance(cold_pct)) pages.push_back(cold(urange(0, 3)));
      else pages.push_back(page(urange(0, 3), urange(0, 31), urange(0, 1)));
    end
    return make_pass(vmid, pages, random_lanes(), group);
  endfunction

  // ENABLE STATE OF A PASS
  function automatic void enable_state(Pass p, output bit amb, output bit val);
    int n = p.vmid >> 5;
    amb = p.en_amb || (en_issue_cnt[n] != p.en_cnt);
    val = p.en_val;
  endfunction

  // RESULT CHECK OF ONE LANE
  // With a translation per request, a lane takes an answer that the block has received, of
  // its page table version or later. An answer whose page was asked again before the pass
  // was taken is out: the page is asked again only once its set has lost it, since the
  // fill window keeps a page from being requested twice (Specification, Fill).
  function automatic bit answer_ok(Pass p, int i, bit [27:0] ppn, bit flt);
    bit [39:0] k = key_of(p.vpn[i], p.vmid);
    if (!l2_answers.exists(k)) return 1'b0;
    foreach (l2_answers[k][j]) begin
      L2Answer a = l2_answers[k][j];
      bit asked_again = j + 1 < l2_answers[k].size() && l2_answers[k][j+1].asked < p.taken;
      if (a.answered >= 0 && a.ver >= p.lo[i] && !asked_again && a.entry[28:0] == {flt, ppn}) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic bit result_ok(Pass p, int i, bit [27:0] ppn, bit flt, bit in_hit);
    bit amb, val;
    int hi;
    enable_state(p, amb, val);
    if (ppn == 0 && flt && (amb || (in_hit && !val))) return 1'b1;
    if (!amb && !val) return 1'b0;
    if (l2_unique) return answer_ok(p, i, ppn, flt);
    hi = ver_now(p.vpn[i], p.vmid);
    for (int v = p.lo[i]; v <= hi; v++) begin
      bit [32:0] e = page_entry(p.vpn[i], p.vmid, v);
      if (e[28:0] == {flt, ppn}) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic string lane_expect(Pass p, int i);
    bit amb, val;
    bit [32:0] e;
    enable_state(p, amb, val);
    e = page_entry(p.vpn[i], p.vmid, ver_now(p.vpn[i], p.vmid));
    if (l2_unique) begin
      bit [39:0] k = key_of(p.vpn[i], p.vmid);
      string s = "";
      if (l2_answers.exists(k))
        foreach (l2_answers[k][j])
          s = {s, $sformatf(" ppn %h fault %0d (version %0d, asked %0d, answered %0d)", l2_answers[k][j].entry[27:0],
                            l2_answers[k][j].entry[28], l2_answers[k][j].ver, l2_answers[k][j].asked, l2_answers[k][j].answered)};
      return $sformatf("an answer of vpn %h vmid %0d, version %0d or later, not asked again before the pass was taken in cycle %0d; L2 answers:%s",
                       p.vpn[i], p.vmid, p.lo[i], p.taken, (s == "") ? " none" : s);
    end
    return $sformatf("vpn %h vmid %0d versions %0d..%0d (latest ppn %h fault %0d)%s",
                     p.vpn[i], p.vmid, p.lo[i], ver_now(p.vpn[i], p.vmid), e[27:0], e[28],
                     amb ? ", enable changing" : val ? "" : ", VMID disabled");
  endfunction

  // SCOREBOARD
  function automatic void need_add(Pass p, int delta);
    for (int i = 0; i < LANES; i++) begin
      if (p.open[i]) begin
        bit [39:0] k = key_of(p.vpn[i], p.vmid);
        if (need.exists(k)) need[k] += delta;
        else need[k] = delta;
        if (need[k] <= 0) need.delete(k);
      end
    end
  endfunction

  function automatic void take(int q, Pass p);
    int n = p.vmid >> 5;
    p.taken = cyc;
    p.open = p.lanes;
    for (int i = 0; i < LANES; i++) p.lo[i] = ver_committed(p.vpn[i], p.vmid);
    p.en_val = en_commit[n][p.vmid[4:0]];
    p.en_amb = en_pend[n];
    p.en_cnt = en_issue_cnt[n];
    inflight[q].push_back(p);
    tag_pass[q][p.tag] = p;
    need_add(p, 1);
    last_progress = cyc;
    if (trace) begin
      string s = "";
      for (int i = 0; i < LANES; i++) begin
        if (i > 0) s = {s, ","};
        s = {s, $sformatf("%0d", p.lanes[i] ? longint'(p.vpn[i]) : -1)};
      end
      $display("TRACE {\"t\":%0d,\"ev\":\"pass\",\"q\":%0d,\"tag\":%0d,\"vmid\":%0d,\"lanes\":[%s]}",
               cyc, q, p.tag, p.vmid, s);
    end
  endfunction

  function automatic void retire_if_done(int q, Pass p);
    if (!p.hit_seen || p.open != 0 || p.retired) return;
    p.retired = 1'b1;
    p.done_at = cyc;
    for (int i = 0; i < inflight[q].size(); i++) begin
      if (inflight[q][i] == p) begin
        inflight[q].delete(i);
        break;
      end
    end
    tag_pass[q][p.tag] = null;
    tag_free[q][p.tag] = 1'b1;
    tag_last[q] = p.tag;
  endfunction

  function automatic void check_hit(int q);
    Pass p = null;
    bit [LANES-1:0] mask = q_rsp_mask[q];
    bit amb, val;
    int lat;
    for (int i = 0; i < inflight[q].size(); i++) begin
      if (!inflight[q][i].hit_seen) begin
        p = inflight[q][i];
        break;
      end
    end
    if (p == null) begin
      fail($sformatf("q%0d hit response tag %0d with no pass waiting for one", q, q_rsp_tag[q]));
      return;
    end
    if (q_rsp_tag[q] !== p.tag)
      fail($sformatf("q%0d hit response tag %0d, expected %0d (pass taken in cycle %0d)",
                     q, q_rsp_tag[q], p.tag, p.taken));
    if ((mask & ~p.open) != 0)
      fail($sformatf("q%0d tag %0d hit response reports lanes %h not open (open %h, valid %h)",
                     q, p.tag, mask & ~p.open, p.open, p.lanes));
    enable_state(p, amb, val);
    for (int i = 0; i < LANES; i++) begin
      bit [27:0] ppn = q_rsp_ppn[q][28*i +: 28];
      bit flt = q_rsp_fault[q][i];
      if (mask[i]) begin
        for (int j = 0; j < LANES; j++)
          if (p.open[j] && !mask[j] && p.vpn[j] == p.vpn[i])
            fail($sformatf("q%0d tag %0d hit response has lane %0d but not lane %0d of the same page",
                           q, p.tag, i, j));
        if (!result_ok(p, i, ppn, flt, 1'b1))
          fail($sformatf("q%0d tag %0d lane %0d hit ppn %h fault %0d, expected %s",
                         q, p.tag, i, ppn, flt, lane_expect(p, i)));
        p.ppn[i] = ppn;
        p.fault[i] = flt;
      end else if (ppn != 0 || flt) begin
        fail($sformatf("q%0d tag %0d lane %0d not reported but carries ppn %h fault %0d",
                       q, p.tag, i, ppn, flt));
      end
    end
    if (!amb && !val && mask != p.open)
      fail($sformatf("q%0d tag %0d VMID %0d disabled but lanes %h missing from the hit response",
                     q, p.tag, p.vmid, p.open & ~mask));
    if ((p.must_hit & p.open & ~mask) != 0)
      fail($sformatf("q%0d tag %0d lanes %h of warmed pages missing from the hit response",
                     q, p.tag, p.must_hit & p.open & ~mask));
    need_add(p, -1);
    p.open &= ~mask;
    need_add(p, 1);
    p.hit_seen = 1'b1;
    p.hit_at = cyc;
    lat = int'(cyc - p.taken);
    if (p.group > 0) begin
      if (lat > grp_lat_max[p.group]) grp_lat_max[p.group] = lat;
      if (lat < grp_lat_min[p.group]) grp_lat_min[p.group] = lat;
      grp_passes[p.group]++;
    end
    if (trace) begin
      string s = "";
      for (int i = 0; i < LANES; i++) begin
        if (i > 0) s = {s, ","};
        s = {s, $sformatf("%0d", q_rsp_ppn[q][28*i +: 28])};
      end
      $display("TRACE {\"t\":%0d,\"ev\":\"hit\",\"q\":%0d,\"tag\":%0d,\"mask\":%0d,\"fault\":%0d,\"ppn\":[%s]}",
               cyc, q, q_rsp_tag[q], mask, q_rsp_fault[q], s);
    end
    last_progress = cyc;
    retire_if_done(q, p);
  endfunction

  function automatic void check_fill(int q);
    Pass p = tag_pass[q][q_fill_tag[q]];
    bit [LANES-1:0] mask = q_fill_mask[q];
    bit amb, val;
    int first = -1;
    if (trace)
      $display("TRACE {\"t\":%0d,\"ev\":\"fill\",\"q\":%0d,\"tag\":%0d,\"mask\":%0d,\"ppn\":%0d,\"fault\":%0d}",
               cyc, q, q_fill_tag[q], mask, q_fill_ppn[q], q_fill_fault[q]);
    last_progress = cyc;
    if (p == null) begin
      fail($sformatf("q%0d fill response for tag %0d, which has no pass in flight", q, q_fill_tag[q]));
      return;
    end
    if (mask == 0) begin
      fail($sformatf("q%0d tag %0d fill response with an empty lane mask", q, p.tag));
      return;
    end
    if ((mask & ~p.open) != 0)
      fail($sformatf("q%0d tag %0d fill response reports lanes %h not open (open %h, valid %h)",
                     q, p.tag, mask & ~p.open, p.open, p.lanes));
    for (int i = 0; i < LANES; i++) if (mask[i] && first < 0) first = i;
    for (int i = 0; i < LANES; i++) begin
      if (mask[i] && p.vpn[i] != p.vpn[first])
        fail($sformatf("q%0d tag %0d fill response joins lanes %0d and %0d of different pages",
                       q, p.tag, first, i));
      if (!mask[i] && p.open[i] && p.vpn[i] == p.vpn[first])
        fail($sformatf("q%0d tag %0d fill response misses lane %0d of its page", q, p.tag, i));
    end
    enable_state(p, amb, val);
    if (!amb && !val)
      fail($sformatf("q%0d tag %0d fill response for VMID %0d, which is disabled", q, p.tag, p.vmid));
    else if (!result_ok(p, first, q_fill_ppn[q], q_fill_fault[q], 1'b0))
      fail($sformatf("q%0d tag %0d fill lanes %h ppn %h fault %0d, expected %s",
                     q, p.tag, mask, q_fill_ppn[q], q_fill_fault[q], lane_expect(p, first)));
    if ((p.must_hit & mask) != 0)
      fail($sformatf("q%0d tag %0d lanes %h of warmed pages came by fill", q, p.tag, p.must_hit & mask));
    if (!p.hit_seen) fill_before_hit++;
    for (int i = 0; i < LANES; i++) begin
      if (mask[i]) begin
        p.ppn[i] = q_fill_ppn[q];
        p.fault[i] = q_fill_fault[q];
        p.fill_at[i] = cyc;
      end
    end
    need_add(p, -1);
    p.open &= ~mask;
    need_add(p, 1);
    retire_if_done(q, p);
  endfunction

  // everything in flight is dropped by a core reset
  function automatic void drop_core_state();
    for (int q = 0; q < 4; q++) begin
      for (int i = 0; i < inflight[q].size(); i++) begin
        inflight[q][i].lost = 1'b1;
        inflight[q][i].retired = 1'b1;
        tag_pass[q][inflight[q][i].tag] = null;
        tag_free[q][inflight[q][i].tag] = 1'b1;
      end
      inflight[q].delete();
    end
    need.delete();
    for (int i = 0; i < 32; i++) sl_busy[i] = 1'b0;
    l2_outstanding = 0;
    l2_presenting = 1'b0;
    l2_stall_prev = 1'b0;
    // the TLB and the PMT are empty, so nothing older than now can come back
    cm_all = ep_all;
    cm_vmid = ep_vmid;
    cm_page = ep_page;
    if (trace) $display("TRACE {\"t\":%0d,\"ev\":\"core_reset\"}", cyc);
  endfunction

  // QUADRANT DRIVER
  function automatic int pick_tag(int q);
    bit [63:0] usable = tag_free[q] & ((tag_limit >= 64) ? 64'hffff_ffff_ffff_ffff : ((64'd1 << tag_limit) - 1));
    int start;
    if (usable == 0) return -1;
    if (tag_reuse && usable[tag_last[q]]) return tag_last[q];
    start = int'(rnd() % 64);
    for (int k = 0; k < 64; k++) if (usable[(start + k) % 64]) return (start + k) % 64;
    return -1;
  endfunction

  function automatic void quadrant_step(int q);
    if (rst_n === 1'b1 && armed) begin
      if ($isunknown(q_req_ready[q]) || $isunknown(q_rsp_valid[q]) || $isunknown(q_fill_valid[q]))
        fail($sformatf("q%0d handshake outputs unknown", q));
      if (offer[q] != null) begin
        if (offer[q].group > 0) begin
          grp_offered[offer[q].group]++;
          if (q_req_ready[q] === 1'b1) grp_taken[offer[q].group]++;
        end
      end
      if (q_req_valid[q] && q_req_ready[q] === 1'b1) begin
        if (offer[q] == null) fail($sformatf("q%0d taken without a pass", q));
        else take(q, offer[q]);
        offer[q] = null;
      end
      if (q_rsp_valid[q] === 1'b1) check_hit(q);
      if (q_fill_valid[q] === 1'b1) check_fill(q);
    end

    // next offer
    if (offer[q] == null && gen[q].size() > 0 && gen[q][0].not_before <= cyc + 1) begin
      Pass p = gen[q][0];
      int t = p.fixed_tag ? (tag_free[q][p.tag] ? int'(p.tag) : -1) : pick_tag(q);
      if (t >= 0) begin
        void'(gen[q].pop_front());
        p.tag = 6'(t);
        tag_free[q][t] = 1'b0;
        offer[q] = p;
      end
    end
    if (offer[q] != null) begin
      nx_req_valid[q] = 1'b1;
      nx_req_lanes[q] = offer[q].lanes;
      for (int i = 0; i < LANES; i++) nx_req_vpn[q][32*i +: 32] = offer[q].vpn[i];
      nx_req_vmid[q] = offer[q].vmid;
      nx_req_tag[q] = offer[q].tag;
    end else begin
      bit [31:0] junk = rnd();
      nx_req_valid[q] = 1'b0;
      nx_req_lanes[q] = junk[LANES-1:0];
      nx_req_vpn[q] = {LANES{junk}};
      nx_req_vmid[q] = junk[23:16];
      nx_req_tag[q] = junk[29:24];
    end
  endfunction

  // L2 TLB MODEL
  function automatic void l2_step();
    if (rst_n !== 1'b1) begin
      nx_l2_rsp_valid = 1'b0;
      nx_l2_req_ready = chance(50);
      return;
    end
    if (armed) begin
      if ($isunknown(l2_req_valid) || $isunknown(l2_rsp_ready)) fail("L2 handshake outputs unknown");
      if (l2_stall_prev && (l2_req_valid !== 1'b1 || {l2_req_id, l2_req_vpn, l2_req_vmid} !== l2_req_prev))
        fail($sformatf("L2 request dropped or changed before ready (was id %0d vpn %h vmid %0d)",
                       l2_req_prev[44:40], l2_req_prev[39:8], l2_req_prev[7:0]));
      l2_stall_prev = (l2_req_valid === 1'b1) && !l2_req_ready;
      l2_req_prev = {l2_req_id, l2_req_vpn, l2_req_vmid};
    end

    if (armed && l2_req_valid === 1'b1 && l2_req_ready) begin
      bit [39:0] k = key_of(l2_req_vpn, l2_req_vmid);
      int id = l2_req_id;
      bit [32:0] e;
      l2_requests++;
      last_progress = cyc;
      if (trace)
        $display("TRACE {\"t\":%0d,\"ev\":\"l2req\",\"id\":%0d,\"vpn\":%0d,\"vmid\":%0d}",
                 cyc, id, l2_req_vpn, l2_req_vmid);
      if (sl_busy[id]) fail($sformatf("L2 request id %0d reused while outstanding", id));
      if (!ever_enabled[l2_req_vmid])
        fail($sformatf("L2 request for vpn %h of VMID %0d, which was never enabled", l2_req_vpn, l2_req_vmid));
      if (!need.exists(k))
        fail($sformatf("L2 request for vpn %h vmid %0d, which no open lane waits for", l2_req_vpn, l2_req_vmid));
      for (int i = 0; i < 32; i++)
        if (sl_busy[i] && sl_key[i] == k && sl_ver[i] == ver_now(l2_req_vpn, l2_req_vmid) && !sl_racing[i])
          fail($sformatf("second L2 request for vpn %h vmid %0d while id %0d is outstanding",
                         l2_req_vpn, l2_req_vmid, i));
      if (l2_key_reqs.exists(k)) l2_key_reqs[k]++;
      else l2_key_reqs[k] = 1;
      sl_busy[id] = 1'b1;
      sl_key[id] = k;
      sl_ver[id] = ver_now(l2_req_vpn, l2_req_vmid);
      sl_racing[id] = ver_committed(l2_req_vpn, l2_req_vmid) != sl_ver[id];
      sl_req_at[id] = cyc;
      sl_due[id] = cyc + urange(l2_lat_min, l2_lat_max);
      e = l2_unique ? unique_entry(k) : page_entry(l2_req_vpn, l2_req_vmid, sl_ver[id]);
      sl_entry[id] = {31'(rnd()), e};
      sl_answer[id] = new();
      sl_answer[id].entry = e;
      sl_answer[id].ver = sl_ver[id];
      sl_answer[id].asked = cyc;
      l2_answers[k].push_back(sl_answer[id]);
      l2_outstanding++;
      if (l2_outstanding > l2_peak) l2_peak = l2_outstanding;
    end

    if (l2_presenting && l2_rsp_ready === 1'b1) begin
      if (trace)
        $display("TRACE {\"t\":%0d,\"ev\":\"l2rsp\",\"id\":%0d,\"ppn\":%0d,\"fault\":%0d}",
                 cyc, l2_rsp_id, l2_rsp_entry[27:0], l2_rsp_entry[28]);
      sl_busy[l2_rsp_id] = 1'b0;
      sl_answer[l2_rsp_id].answered = cyc;
      l2_outstanding--;
      l2_presenting = 1'b0;
      last_progress = cyc;
    end
    if (!l2_presenting && (!l2_hold || l2_release > 0) && !chance(l2_gap_pct)) begin
      int due [$];
      for (int i = 0; i < 32; i++) if (sl_busy[i] && sl_due[i] <= cyc) due.push_back(i);
      if (due.size() > 0) begin
        int id = due[rnd() % due.size()];
        if (l2_hold) l2_release--;
        l2_presenting = 1'b1;
        nx_l2_rsp_id = 5'(id);
        nx_l2_rsp_entry = sl_entry[id];
      end
    end
    nx_l2_rsp_valid = l2_presenting;
    if (!l2_presenting) begin
      nx_l2_rsp_id = 5'(rnd());
      nx_l2_rsp_entry = {rnd(), rnd()};
    end
    nx_l2_req_ready = chance(l2_ready_pct);
  endfunction

  // REGISTER MODEL
  function automatic bit [31:0] merge(bit [31:0] old, bit [31:0] data, bit [3:0] strb);
    for (int b = 0; b < 4; b++) if (strb[b]) old[8*b +: 8] = data[8*b +: 8];
    return old;
  endfunction

  function automatic bit [31:0] reg_read(bit [11:0] addr);
    int w = addr[11:2];
    if (w < 8) return reg_val[w];
    if (w == 8) return inv_vpn_reg;
    return 32'h0;
  endfunction

  // side effects when a write is first presented: page table and enable changes
  function automatic void write_started(AxiOp op);
    int w = op.addr[11:2];
    op.started = cyc;
    if (w < 8) begin
      en_target[w] = merge(en_target[w], op.data, op.strb);
      en_pend[w] = 1'b1;
      en_issue_cnt[w]++;
      for (int b = 0; b < 32; b++) if (en_target[w][b]) ever_enabled[32*w + b] = 1'b1;
      if (trace)
        $display("TRACE {\"t\":%0d,\"ev\":\"en\",\"reg\":%0d,\"value\":%0d}", cyc, w, en_target[w]);
    end else if (w == 9 && op.strb == 4'hf && op.data[1:0] != 0) begin
      op.inv_kind = op.data[1:0];
      op.inv_vmid = op.data[15:8];
      op.inv_key = key_of(inv_vpn_reg, op.data[15:8]);
      case (op.inv_kind)
        1: ep_all++;
        2: ep_vmid[op.inv_vmid]++;
        default: ep_page[op.inv_key] = (ep_page.exists(op.inv_key) ? ep_page[op.inv_key] : 0) + 1;
      endcase
      if (trace)
        $display("TRACE {\"t\":%0d,\"ev\":\"inv\",\"kind\":%0d,\"vmid\":%0d,\"vpn\":%0d}",
                 cyc, op.inv_kind, op.inv_vmid, op.inv_key[31:0]);
    end
  endfunction

  function automatic void commit_inv(int kind, bit [7:0] vmid, bit [39:0] k);
    if (trace)
      $display("TRACE {\"t\":%0d,\"ev\":\"inv_done\",\"kind\":%0d,\"vmid\":%0d,\"vpn\":%0d}",
               cyc, kind, vmid, k[31:0]);
    case (kind)
      1: cm_all = ep_all;
      2: cm_vmid[vmid] = ep_vmid[vmid];
      3: cm_page[k] = ep_page.exists(k) ? ep_page[k] : 0;
      default: ;
    endcase
  endfunction

  function automatic void write_done(AxiOp op);
    int w = op.addr[11:2];
    op.done = 1'b1;
    op.finished = cyc;
    axi_ops_done++;
    if (w < 8) begin
      reg_val[w] = merge(reg_val[w], op.data, op.strb);
      en_commit[w] = en_target[w];
      en_pend[w] = 1'b0;
      en_reset_pend[w] = 1'b0;
      if (trace) $display("TRACE {\"t\":%0d,\"ev\":\"en_done\",\"reg\":%0d}", cyc, w);
    end else if (w == 8) begin
      inv_vpn_reg = merge(inv_vpn_reg, op.data, op.strb);
    end
    if (op.inv_kind != 0) commit_inv(op.inv_kind, op.inv_vmid, op.inv_key);
  endfunction

  function automatic void axi_abort();
    if (wr_cur != null) begin
      if (wr_cur.inv_kind != 0 && wr_cur.aw_done && wr_cur.w_done) begin
        // the write was taken, so the invalidation finishes in the core
        longint taken = (wr_cur.accepted >= 0) ? wr_cur.accepted : cyc;
        if (taken + WALK_LIMIT > cancelled_until) cancelled_until = taken + WALK_LIMIT;
        tc_at.push_back(cyc + ORPHAN_COMMIT);
        tc_kind.push_back(wr_cur.inv_kind);
        tc_vmid.push_back(wr_cur.inv_vmid);
        tc_key.push_back(wr_cur.inv_key);
      end
      wr_cur.aborted = 1'b1;
      wr_cur.done = 1'b1;
      wr_cur = null;
    end
    if (rd_cur != null) begin
      rd_cur.aborted = 1'b1;
      rd_cur.done = 1'b1;
      rd_cur = null;
    end
    for (int n = 0; n < 8; n++) begin
      reg_val[n] = '0;
      en_target[n] = '0;
      en_pend[n] = 1'b1;
      en_reset_pend[n] = 1'b1;
      en_issue_cnt[n]++;
    end
    inv_vpn_reg = '0;
    b_wait_prev = 1'b0;
    r_wait_prev = 1'b0;
    if (trace) $display("TRACE {\"t\":%0d,\"ev\":\"axi_reset\"}", cyc);
  endfunction

  // the registers are clear once the port answers again after a reset
  function automatic void commit_reset_clear();
    int busy = -1;
    if (!axi_post_reset) return;
    axi_post_reset = 1'b0;
    if (wr_cur != null) busy = wr_cur.addr[11:2];
    for (int n = 0; n < 8; n++) begin
      if (en_reset_pend[n] && busy != n) begin
        en_commit[n] = en_target[n];
        en_pend[n] = 1'b0;
        en_reset_pend[n] = 1'b0;
        if (trace) $display("TRACE {\"t\":%0d,\"ev\":\"en_done\",\"reg\":%0d}", cyc, n);
      end
    end
  endfunction

  // AXI MASTER, on the edges of the AXI clock
  function automatic void axi_step();
    if (axi_aresetn !== 1'b1) begin
      if (!axi_in_reset) begin
        if (wr_cur != null) begin
          if (axi_awvalid && axi_awready === 1'b1) wr_cur.aw_done = 1'b1;
          if (axi_wvalid && axi_wready === 1'b1) wr_cur.w_done = 1'b1;
        end
        axi_in_reset = 1'b1;
        axi_abort();
      end
      nx_awvalid = 1'b0;
      nx_wvalid = 1'b0;
      nx_arvalid = 1'b0;
      nx_bready = chance(50);
      nx_rready = chance(50);
      return;
    end
    if (axi_in_reset) begin
      axi_in_reset = 1'b0;
      axi_post_reset = 1'b1;
    end
    if (!armed) return;
    axi_edges++;
    if ($isunknown({axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid}))
      fail("AXI handshake outputs unknown");
    if (rst_n !== 1'b1 && (axi_awready === 1'b1 || axi_wready === 1'b1)) begin
      if (reset_low > axi_write_grace_max) axi_write_grace_max = reset_low;
      if (reset_low > CORE_RESET_ENTRY)
        fail($sformatf("AXI write channel ready %0d cycles into a core reset", reset_low));
    end

    // read channel
    if (r_wait_prev && (axi_rvalid !== 1'b1 || {axi_rdata, axi_rresp} !== r_prev))
      fail("AXI read response dropped or changed before rready");
    if (rd_cur != null) begin
      bit ar_before = rd_cur.aw_done;
      if (axi_arvalid && axi_arready === 1'b1) begin
        rd_cur.aw_done = 1'b1;
        rd_cur.accepted = cyc;
      end
      if (axi_rvalid === 1'b1) begin
        if (!ar_before) fail("AXI read response before its address was taken");
        else if (axi_rready) begin
          // a write to the same register in flight may or may not be seen
          bit [31:0] expect_data = reg_read(rd_cur.addr);
          bit alt = 1'b0;
          bit [31:0] alt_data = expect_data;
          if (wr_cur != null) begin
            alt = wr_cur.addr[11:2] == rd_cur.addr[11:2] && rd_cur.addr[11:2] < 9;
            if (alt) alt_data = merge(expect_data, wr_cur.data, wr_cur.strb);
          end
          if (axi_rresp !== 2'b00) fail($sformatf("AXI read of %h answered %0d, not OKAY", rd_cur.addr, axi_rresp));
          if (axi_rdata !== expect_data && !(alt && axi_rdata === alt_data))
            fail($sformatf("AXI read of %h gave %h, expected %h", rd_cur.addr, axi_rdata, expect_data));
          if (trace)
            $display("TRACE {\"t\":%0d,\"ev\":\"read\",\"addr\":%0d,\"data\":%0d}", cyc, rd_cur.addr, axi_rdata);
          rd_cur.rdata = axi_rdata;
          rd_cur.done = 1'b1;
          rd_cur.finished = cyc;
          axi_ops_done++;
          rd_cur = null;
          last_progress = cyc;
          commit_reset_clear();
        end
      end
    end else if (axi_rvalid === 1'b1) begin
      fail("AXI read response with no read outstanding");
    end
    r_wait_prev = axi_rvalid === 1'b1 && !axi_rready;
    r_prev = {axi_rdata, axi_rresp};

    // write channels
    if (b_wait_prev && axi_bvalid !== 1'b1) fail("AXI write response dropped before bready");
    if (wr_cur != null) begin
      bit both_before = wr_cur.aw_done && wr_cur.w_done;
      if (axi_awvalid && axi_awready === 1'b1) wr_cur.aw_done = 1'b1;
      if (axi_wvalid && axi_wready === 1'b1) wr_cur.w_done = 1'b1;
      if (wr_cur.accepted < 0 && wr_cur.aw_done && wr_cur.w_done) wr_cur.accepted = cyc;
      if (axi_bvalid === 1'b1) begin
        if (!both_before) fail($sformatf("AXI write response to %h before address and data were taken", wr_cur.addr));
        else begin
          if (wr_cur.resp_seen < 0) wr_cur.resp_seen = cyc;
          if (axi_bresp !== 2'b00) fail($sformatf("AXI write to %h answered %0d, not OKAY", wr_cur.addr, axi_bresp));
          if (axi_bready) begin
            write_done(wr_cur);
            wr_cur = null;
            last_progress = cyc;
            commit_reset_clear();
          end
        end
      end
    end else if (axi_bvalid === 1'b1) begin
      fail("AXI write response with no write outstanding");
    end
    b_wait_prev = axi_bvalid === 1'b1 && !axi_bready;

    // next transfers
    if (wr_cur == null && wr_q.size() > 0) begin
      wr_cur = wr_q.pop_front();
      write_started(wr_cur);
    end
    if (rd_cur == null && rd_q.size() > 0) begin
      rd_cur = rd_q.pop_front();
      rd_cur.started = cyc;
    end
    nx_awvalid = 1'b0;
    nx_wvalid = 1'b0;
    nx_awaddr = 12'(rnd());
    nx_wdata = rnd();
    nx_wstrb = 4'(rnd());
    if (wr_cur != null) begin
      if (!wr_cur.aw_done) begin
        if (wr_cur.aw_lag > 0) wr_cur.aw_lag--;
        else begin
          nx_awvalid = 1'b1;
          nx_awaddr = wr_cur.addr;
        end
      end
      if (!wr_cur.w_done) begin
        if (wr_cur.w_lag > 0) wr_cur.w_lag--;
        else begin
          nx_wvalid = 1'b1;
          nx_wdata = wr_cur.data;
          nx_wstrb = wr_cur.strb;
        end
      end
    end
    nx_arvalid = 1'b0;
    nx_araddr = 12'(rnd());
    if (rd_cur != null) begin
      if (!rd_cur.aw_done) begin
        if (rd_cur.aw_lag > 0) rd_cur.aw_lag--;
        else begin
          nx_arvalid = 1'b1;
          nx_araddr = rd_cur.addr;
        end
      end
    end
    nx_bready = chance(axi_ready_pct);
    nx_rready = chance(axi_ready_pct);
  endfunction

  // AXI PORT IN RESET
  // The bench releases axi_aresetn between edges, so the first sample that shows it high
  // still shows outputs that an AXI edge of the reset set, and is checked too.
  function automatic void axi_reset_check();
    if (axi_reset_taken && {axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid} !== 5'b0)
      fail($sformatf("awready %b, wready %b, arready %b, bvalid %b, rvalid %b after an AXI edge took axi_aresetn low",
                     axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid));
    if (axi_aresetn !== 1'b1) begin
      axi_reset_low++;
      if (edge_now) axi_reset_taken = 1'b1;
    end else begin
      // with aclk_phase pulsing, four cycles always hold an AXI edge
      if (axi_reset_low >= 4 && !axi_reset_taken)
        fail($sformatf("axi_aresetn low for %0d cycles with no AXI edge to take it", axi_reset_low));
      axi_reset_taken = 1'b0;
      axi_reset_low = 0;
    end
  endfunction

  // INVALIDATION BY VMID LIMIT
  // Sampled at each clk edge, axi_bvalid shows what the edge before set, so the edge that
  // raised it is one before the first sample that shows it high. A write with a reset before
  // its response, or taken while an invalidation that an AXI reset cancelled may still run,
  // waits for more than one walk and is not held to the limit.
  function automatic void walk_watch();
    AxiOp op = wr_cur;
    int walk;
    // a core reset starts a cancelled invalidation again
    if (rst_n !== 1'b1 && cyc <= cancelled_until) cancelled_until = cyc + CORE_RESET_ENTRY + WALK_LIMIT;
    if (op == null || op.inv_kind != 2 || op.accepted < 0 || op.response_edge >= 0) return;
    if (rst_n !== 1'b1 || axi_aresetn !== 1'b1 || op.accepted <= cancelled_until) op.unbounded = 1'b1;
    walk = int'(cyc - 1 - op.accepted);
    if (axi_bvalid === 1'b1) begin
      op.response_edge = cyc - 1;
      if (op.unbounded) return;
      walk_count++;
      if (walk > walk_max) walk_max = walk;
    end else if (!op.unbounded && walk == WALK_LIMIT) begin
      fail($sformatf("invalidation of VMID %0d: axi_bvalid still low %0d clk cycles after the AXI edge that took the write",
                     op.inv_vmid, walk));
    end
  endfunction

  // CHECKS WHILE THE CORE IS IN RESET
  // The sample taken reset_low edges after rst_n fell shows the state of the cycle before, so a
  // core that is in reset from CORE_RESET_ENTRY cycles after the fall is quiet once reset_low exceeds it.
  function automatic void core_reset_checks();
    if (!armed) return;
    if (q_req_ready !== 4'h0 || q_rsp_valid !== 4'h0 || q_fill_valid !== 4'h0 ||
        l2_req_valid !== 1'b0 || l2_rsp_ready !== 1'b0) begin
      if (reset_low > CORE_RESET_ENTRY && reset_loud <= CORE_RESET_ENTRY)
        fail($sformatf("quadrant ready %b, hit valid %b, fill valid %b, l2_req_valid %b, l2_rsp_ready %b %0d cycles after rst_n fell",
                       q_req_ready, q_rsp_valid, q_fill_valid, l2_req_valid, l2_rsp_ready, reset_low));
      reset_loud = reset_low;
      if (reset_loud > reset_loud_max) reset_loud_max = reset_loud;
    end
  endfunction

  // PER-CYCLE WORK
  function automatic void cycle_step();
    cyc++;

    // AXI edge: aclk_phase high in the ending cycle, no edge at the last clk edge
    edge_now = (aclk_phase === 1'b1) && !edge_last;
    edge_last = edge_now;
    axi_reset_check();

    // load-return bus, two stages, untouched by the resets
    if (ldret_age >= 2 && ldret_out !== ldret_h2) begin
      int bit_index = 0;
      while (bit_index < 543 && ldret_out[bit_index] === ldret_h2[bit_index]) bit_index++;
      fail($sformatf("ldret_out[%0d] is %b, ldret_in two cycles before was %b",
                     bit_index, ldret_out[bit_index], ldret_h2[bit_index]));
    end
    ldret_h2 = ldret_h1;
    ldret_h1 = ldret_in;
    if (ldret_age < 2) ldret_age++;

    // core reset
    if (rst_n !== 1'b1) begin
      reset_low++;
      core_reset_checks();
      if (!core_reset_seen) drop_core_state();
      core_reset_seen = 1'b1;
    end else begin
      if (core_reset_seen && reset_loud > 0)
        $display("NOTE core reset of %0d cycles: outputs active for its first %0d", reset_low, reset_loud);
      if (core_reset_seen) reset_rise_at = cyc;
      if (reset_rise_at >= 0 && q_req_ready !== 4'h0) begin
        if (cyc - reset_rise_at > reset_release_max) reset_release_max = int'(cyc - reset_rise_at);
        reset_rise_at = -1;
      end
      core_reset_seen = 1'b0;
      reset_low = 0;
      reset_loud = 0;
    end

    // timed commits of invalidations that lost their response
    while (tc_at.size() > 0 && tc_at[0] <= cyc) begin
      commit_inv(tc_kind[0], tc_vmid[0], tc_key[0]);
      void'(tc_at.pop_front());
      void'(tc_kind.pop_front());
      void'(tc_vmid.pop_front());
      void'(tc_key.pop_front());
    end

    for (int q = 0; q < 4; q++) quadrant_step(q);
    l2_step();

    walk_watch();

    // the AXI port only acts on its own edges
    if (axi_aresetn !== 1'b1 && !axi_in_reset && !edge_now) begin
      nx_awvalid = 1'b0;
      nx_wvalid = 1'b0;
      nx_arvalid = 1'b0;
    end
    if (edge_now) axi_step();

    // watchdogs
    if (cyc > max_cycles) begin
      fail($sformatf("watchdog: run longer than %0d cycles", max_cycles));
      finish_run();
    end
    if (armed && cyc - last_progress > 4000) begin
      fail("watchdog: no progress for 4000 cycles");
      finish_run();
    end
  endfunction

  function automatic bit next_phase();
    if (axi_aresetn !== 1'b1 && phase_slip > 0) begin
      phase_slip--;
      return 1'b0;
    end
    case (phase_mode)
      1: if (chance(glitch_pct)) return 1'b1;
      2: return 1'b1;
      default: ;
    endcase
    return !aclk_phase;
  endfunction

  always @(posedge clk) begin
    cycle_step();
    aclk_phase <= next_phase();
    ldret_in <= {ldret_in[511:0], rnd()};
    q_req_valid <= nx_req_valid;
    for (int q = 0; q < 4; q++) begin
      q_req_lanes[q] <= nx_req_lanes[q];
      q_req_vpn[q] <= nx_req_vpn[q];
      q_req_vmid[q] <= nx_req_vmid[q];
      q_req_tag[q] <= nx_req_tag[q];
    end
    l2_req_ready <= nx_l2_req_ready;
    l2_rsp_valid <= nx_l2_rsp_valid;
    l2_rsp_id <= nx_l2_rsp_id;
    l2_rsp_entry <= nx_l2_rsp_entry;
    axi_awvalid <= nx_awvalid;
    axi_awaddr <= nx_awaddr;
    axi_wvalid <= nx_wvalid;
    axi_wdata <= nx_wdata;
    axi_wstrb <= nx_wstrb;
    axi_bready <= nx_bready;
    axi_arvalid <= nx_arvalid;
    axi_araddr <= nx_araddr;
    axi_rready <= nx_rready;
  end

  // CLOCK
  real half_high, half_low;
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    half_high = $floor(period_ns * 500.0) / 1000.0;
    half_low = period_ns - half_high;
    forever begin
      #(half_low) clk = 1'b1;
      #(half_high) clk = 1'b0;
    end
  end

  // SEQUENCING HELPERS
  task automatic tick(int n = 1);
    repeat (n) @(negedge clk);
  endtask

  task automatic send(int q, Pass p);
    gen[q].push_back(p);
  endtask

  function automatic bit core_idle();
    for (int q = 0; q < 4; q++)
      if (gen[q].size() > 0 || offer[q] != null || inflight[q].size() > 0) return 1'b0;
    return l2_outstanding == 0;
  endfunction

  function automatic bit axi_idle();
    return wr_cur == null && rd_cur == null && wr_q.size() == 0 && rd_q.size() == 0;
  endfunction

  task automatic drain(string where, int limit = 3000);
    int n = 0;
    while (!(core_idle() && axi_idle()) && n < limit) begin
      tick();
      n++;
    end
    if (n >= limit) begin
      string s = "";
      for (int q = 0; q < 4; q++) begin
        s = {s, $sformatf(" q%0d: %0d queued, %0d in flight", q, gen[q].size() + (offer[q] != null), inflight[q].size())};
        for (int i = 0; i < inflight[q].size(); i++)
          if (i < 3)
            s = {s, $sformatf(" [tag %0d taken %0d hit %0d open %h]", inflight[q][i].tag,
                              inflight[q][i].taken, inflight[q][i].hit_seen, inflight[q][i].open)};
      end
      fail($sformatf("%s: not drained after %0d cycles:%s; L2 outstanding %0d, AXI busy %0d",
                     where, limit, s, l2_outstanding, !axi_idle()));
    end
  endtask

  task automatic wait_passes(Pass ps [$], string where, int limit = 3000);
    int n = 0;
    bit all;
    do begin
      all = 1'b1;
      foreach (ps[i]) if (!ps[i].retired) all = 1'b0;
      if (!all) tick();
      n++;
    end while (!all && n < limit);
    if (!all) fail($sformatf("%s: passes not complete after %0d cycles", where, limit));
  endtask

  task automatic wait_one(Pass p, string where, int limit = 3000);
    Pass ps [$];
    ps.push_back(p);
    wait_passes(ps, where, limit);
  endtask

  function automatic AxiOp axi_write(bit [11:0] addr, bit [31:0] data, bit [3:0] strb = 4'hf);
    AxiOp op = new();
    op.write = 1'b1;
    op.addr = addr;
    op.data = data;
    op.strb = strb;
    op.aw_lag = chance(30) ? urange(0, 3) : 0;
    op.w_lag = chance(30) ? urange(0, 3) : 0;
    wr_q.push_back(op);
    return op;
  endfunction

  function automatic AxiOp axi_read(bit [11:0] addr);
    AxiOp op = new();
    op.addr = addr;
    op.aw_lag = chance(30) ? urange(0, 2) : 0;
    rd_q.push_back(op);
    return op;
  endfunction

  task automatic wait_op(AxiOp op, string where, int limit = 2000);
    int n = 0;
    while (!op.done && n < limit) begin
      tick();
      n++;
    end
    if (!op.done) fail($sformatf("%s: AXI transfer to %h not answered after %0d cycles", where, op.addr, limit));
  endtask

  task automatic write_reg(bit [11:0] addr, bit [31:0] data, bit [3:0] strb = 4'hf);
    AxiOp op = axi_write(addr, data, strb);
    wait_op(op, $sformatf("write %h", addr));
  endtask

  task automatic check_reg(bit [11:0] addr);
    AxiOp op = axi_read(addr);
    wait_op(op, $sformatf("read %h", addr));
  endtask

  function automatic AxiOp set_enable(bit [7:0] vmid, bit on);
    int n = vmid >> 5;
    bit [31:0] v = en_target[n];
    v[vmid[4:0]] = on;
    return axi_write(12'(4 * n), v);
  endfunction

  task automatic enable(bit [7:0] vmid, bit on);
    AxiOp op = set_enable(vmid, on);
    wait_op(op, "enable");
  endtask

  function automatic AxiOp start_inv(int kind, bit [7:0] vmid, bit [31:0] vpn);
    if (kind == 3) void'(axi_write(12'h020, vpn));
    return axi_write(12'h024, {16'h0, vmid, 6'h0, 2'(kind)});
  endfunction

  task automatic invalidate(int kind, bit [7:0] vmid, bit [31:0] vpn);
    AxiOp op = start_inv(kind, vmid, vpn);
    wait_op(op, "invalidation");
  endtask

  task automatic core_reset(int cycles);
    rst_n = 1'b0;
    tick(cycles);
    rst_n = 1'b1;
  endtask

  task automatic axi_reset(int axi_cycles);
    int n = 0;
    axi_aresetn = 1'b0;
    while (n < axi_cycles) begin
      tick();
      if (edge_last) n++;
    end
    axi_aresetn = 1'b1;
  endtask

  task automatic both_resets(int axi_cycles);
    rst_n = 1'b0;
    axi_reset(axi_cycles);
    rst_n = 1'b1;
  endtask

  // all pages of the given banks, sets and tags, one page a lane
  task automatic warm(int q, bit [7:0] vmid, int banks, int sets, int tags, int first_set = 0);
    bit [31:0] pages [$];
    Pass ps [$];
    for (int t = 0; t < tags; t++)
      for (int s = first_set; s < first_set + sets; s++)
        for (int b = 0; b < banks; b++) begin
          pages.push_back(page(b, s, t));
          if (pages.size() == LANES) begin
            Pass p = make_pass(vmid, pages, ALL_LANES, 0);
            send(q, p);
            ps.push_back(p);
            pages.delete();
          end
        end
    if (pages.size() > 0) begin
      Pass p = make_pass(vmid, pages, ALL_LANES, 0);
      send(q, p);
      ps.push_back(p);
    end
    wait_passes(ps, "warm-up", 6000);
  endtask

  function automatic void group_reset(int g);
    grp_lat_max[g] = 0;
    grp_lat_min[g] = 1 << 30;
    grp_offered[g] = 0;
    grp_taken[g] = 0;
    grp_passes[g] = 0;
  endfunction

  // mixed traffic on every quadrant for a number of cycles
  task automatic mixed_traffic(int cycles, int cold_pct, int depth = 4, int quads = 4'hf);
    for (int n = 0; n < cycles; n++) begin
      for (int q = 0; q < 4; q++)
        if (quads[q] && gen[q].size() < depth) send(q, mixed_pass(0, cold_pct));
      tick();
    end
  endtask

  task automatic setup();
    rst_n = 1'b0;
    axi_aresetn = 1'b0;
    tick(24);
    axi_aresetn = 1'b1;
    tick(2);
    rst_n = 1'b1;
    tick(8);
    armed = 1'b1;
    last_progress = cyc;
    check_reg(12'h000);
    write_reg(12'h000, 32'h0000_001e);     // VMIDs 1 to 4
    check_reg(12'h000);
  endtask

  // REPLACEMENT MODEL
  class Lookup;
    int  index;             // bank * 128 + set
    int  number;            // page number within the set
    int  way;
    bit  hit;
    Pass pass;
  endclass

  function automatic bit [31:0] model_vpn(int index, int number);
    return page(index / 128, index % 128, 32'h300000 + number);
  endfunction

  function automatic bit [7:0] model_vmid(int index, int number);
    return (number == set_vmid2_page[index]) ? 8'd2 : 8'd1;
  endfunction

  function automatic int model_way_of(int index, int number);
    for (int w = 0; w < 4; w++) if (way_valid[index][w] && way_page[index][w] == number) return w;
    return -1;
  endfunction

  function automatic int model_victim(int index);
    for (int w = 0; w < 4; w++) if (!way_valid[index][w]) return w;
    return set_tree[index][0] ? 2 + int'(set_tree[index][2]) : int'(set_tree[index][1]);
  endfunction

  function automatic void model_touch(int index, int w);
    set_tree[index][0] = w < 2;
    if (w < 2) set_tree[index][1] = w == 0;
    else set_tree[index][2] = w == 2;
  endfunction

  // returns 1 on a hit, with the way hit or filled
  function automatic bit model_access(int index, int number, output int way);
    way = model_way_of(index, number);
    if (way >= 0) begin
      model_touch(index, way);
      return 1'b1;
    end
    way = model_victim(index);
    set_evicted[index] = way_valid[index][way] ? way_page[index][way] : -1;
    way_page[index][way] = number;
    way_valid[index][way] = 1'b1;
    model_touch(index, way);
    return 1'b0;
  endfunction

  function automatic Lookup lookup_of(int index, int number);
    Lookup op = new();
    op.index = index;
    op.number = number;
    op.hit = model_access(index, number, op.way);
    return op;
  endfunction

  // steps of the eviction sequence: a new page, the page evicted last, or the page of way 0 to 3
  localparam int STEP_NEW = -2;
  localparam int STEP_EVICTED = -1;

  // An odd set takes way w ^ 2 where an even set takes way w. Two neighbouring sets of a
  // bank then never share a tree history, so that an update written into the other set of
  // the pair changes a later victim instead of repeating what that set does anyway.
  function automatic int step_page(int index, int step);
    if (step == STEP_NEW) return set_next_page[index]++;
    if (step == STEP_EVICTED) return set_evicted[index];
    return way_page[index][(index % 2 == 1) ? step ^ 2 : step];
  endfunction

  function automatic void model_clear(int index);
    way_valid[index] = '0;
  endfunction

  // lookups of one round, at most one per set, so that their order does not matter
  task automatic run_lookups(Lookup ops [$], string label);
    Lookup sorted [$];
    Pass ps [$];
    int misses [$];
    int predicted = 0;
    int first = 0;
    longint requests_before = l2_requests;

    // passes of one VMID, two pages a bank
    foreach (ops[i]) if (model_vmid(ops[i].index, ops[i].number) == 8'd1) sorted.push_back(ops[i]);
    foreach (ops[i]) if (model_vmid(ops[i].index, ops[i].number) != 8'd1) sorted.push_back(ops[i]);
    while (first < sorted.size()) begin
      bit [7:0] vmid = model_vmid(sorted[first].index, sorted[first].number);
      bit [31:0] pages [$];
      int count = 0;
      int last = first;
      Pass p;
      while (last < sorted.size() && pages.size() < LANES && model_vmid(sorted[last].index, sorted[last].number) == vmid) begin
        pages.push_back(model_vpn(sorted[last].index, sorted[last].number));
        if (!sorted[last].hit) count++;
        last++;
      end
      p = make_pass(vmid, pages, ALL_LANES >> (LANES - pages.size()), 0);
      for (int i = first; i < last; i++) sorted[i].pass = p;
      ps.push_back(p);
      misses.push_back(count);
      predicted += count;
      first = last;
    end

    foreach (ps[i]) begin
      forever begin
        int open = 0;
        for (int j = 0; j < i; j++) if (!ps[j].retired) open += misses[j];
        if (open + misses[i] <= OPEN_MISS_LIMIT && gen[i % 4].size() < 2) break;
        tick();
      end
      send(i % 4, ps[i]);
    end
    drain(label, 6000);

    // a lane reported by a fill response missed
    foreach (sorted[i]) begin
      Lookup op = sorted[i];
      bit [31:0] vpn = model_vpn(op.index, op.number);
      int lane = -1;
      bit hit;
      for (int l = 0; l < LANES; l++) if (op.pass.lanes[l] && op.pass.vpn[l] == vpn) lane = l;
      if (lane < 0 || !op.pass.retired) continue;
      hit = op.pass.fill_at[lane] < 0;
      if (hit != op.hit)
        fail($sformatf("%s: bank %0d set %0d page %h %s, expected %s way %0d", label, op.index / 128, op.index % 128,
                       vpn, hit ? "hit" : "missed", op.hit ? "a hit in" : "a miss that fills", op.way));
    end
    if (l2_requests - requests_before != predicted)
      fail($sformatf("%s: %0d L2 requests, expected %0d", label, l2_requests - requests_before, predicted));
  endtask

  // one step of the sequence in every set of every bank
  task automatic lookup_round(int step, string label);
    Lookup ops [$];
    for (int s = 0; s < 128; s++)
      for (int b = 0; b < 4; b++)
        ops.push_back(lookup_of(b * 128 + s, step_page(b * 128 + s, step)));
    run_lookups(ops, label);
  endtask

  // the pages that the ways held before an invalidation, one way of every set a round
  task automatic lookup_held(string label);
    int held [MODEL_SETS][4];
    for (int f = 0; f < MODEL_SETS; f++)
      for (int w = 0; w < 4; w++) held[f][w] = way_page[f][w];
    for (int n = 0; n < 4; n++) begin
      Lookup ops [$];
      for (int s = 0; s < 128; s++)
        for (int b = 0; b < 4; b++) ops.push_back(lookup_of(b * 128 + s, held[b * 128 + s][(n + s + b) % 4]));
      run_lookups(ops, $sformatf("lookup %0d %s", n, label));
    end
  endtask

  // A fill into a full set replaces the page that an invalidation by page removes. The L2
  // response is released at one offset against the INV_COMMAND write, so that over the
  // offsets of a sweep the fill and the clear land on one edge, where the fill must win.
  task automatic same_edge_trial(int index, int offset);
    int victim = model_victim(index);
    int replaced = way_page[index][victim];
    int filled = set_next_page[index]++;
    int way;
    bit [31:0] pages [$];
    Pass p;
    AxiOp op = null;
    l2_hold = 1'b1;
    pages.push_back(model_vpn(index, filled));
    p = make_pass(model_vmid(index, filled), pages, LANES'(1), 0);
    send(0, p);
    while (l2_outstanding == 0) tick();
    write_reg(12'h020, model_vpn(index, replaced));
    while (!edge_last) tick();
    for (int c = 0; c <= EDGE_WRITE_AT || c <= offset; c++) begin
      if (c == EDGE_WRITE_AT) begin
        op = axi_write(12'h024, {16'h0, model_vmid(index, replaced), 6'h0, 2'd3});
        op.aw_lag = 0;
        op.w_lag = 0;
      end
      if (c == offset) l2_hold = 1'b0;
      tick();
    end
    wait_op(op, "same-edge invalidation");
    wait_one(p, "same-edge fill");
    drain("same-edge fill");
    void'(model_access(index, filled, way));
    if (p.fill_at[0] < 0) fail($sformatf("same edge: bank %0d set %0d page %h hit before its fill", index / 128, index % 128, pages[0]));
  endtask

  // TESTS
  task automatic test_workload();
    Pass ps [$];
    int per_phase [3] = '{300, 120, 120};

    l2_lat_min = 10;
    l2_lat_max = 60;
    mixed_traffic(1200, 20, 4);
    drain("mixed traffic");

    // conflict-free, all-hit phase
    warm(0, 8'd1, 4, 32, 1);
    drain("warm-up");
    group_reset(1);
    for (int sub = 0; sub < 3; sub++) begin
      longint start = cyc + 4;
      for (int k = 0; k < per_phase[sub]; k++) begin
        for (int q = 0; q < 4; q++) begin
          bit [31:0] pages [$];
          if (sub == 0) pages.push_back(page(q, urange(0, 31), 0));
          else if (sub == 1 && (q == 0 || q == 3)) begin
            pages.push_back(page(q == 0 ? 0 : 2, urange(0, 31), 0));
            pages.push_back(page(q == 0 ? 1 : 3, urange(0, 31), 0));
          end else if (sub == 2 && q == 1) begin
            for (int b = 0; b < 4; b++) pages.push_back(page(b, urange(0, 31), 0));
          end
          if (pages.size() > 0) begin
            Pass p = make_pass(8'd1, pages, chance(80) ? ALL_LANES : (LANES'(rnd()) | LANES'(1)), 1);
            p.must_hit = p.lanes;
            p.not_before = start;
            send(q, p);
          end
        end
      end
      drain("all-hit phase");
    end
    $display("FIGURE hit_latency_max_cycles %0d", grp_lat_max[1]);
    $display("FIGURE hit_latency_min_cycles %0d", grp_lat_min[1]);
    $display("FIGURE conflict_free_accept_pct %0d", grp_offered[1] ? 100 * grp_taken[1] / grp_offered[1] : 0);
    if (grp_passes[1] == 0) fail("all-hit phase measured no pass");
    if (grp_lat_max[1] > HIT_LIMIT) fail($sformatf("all-hit latency %0d cycles, limit %0d", grp_lat_max[1], HIT_LIMIT));
    if (grp_lat_min[1] != HIT_LATENCY || grp_lat_max[1] != HIT_LATENCY)
      fail($sformatf("conflict-free all-hit latency %0d to %0d cycles, expected %0d",
                     grp_lat_min[1], grp_lat_max[1], HIT_LATENCY));
    if (grp_taken[1] != grp_offered[1])
      fail($sformatf("all-hit phase: %0d of %0d offered cycles taken", grp_taken[1], grp_offered[1]));

    // mixed tail with register traffic
    void'(set_enable(8'd3, 1'b0));
    fork
      mixed_traffic(600, 20, 4);
      begin
        tick(200);
        void'(start_inv(3, 8'd1, page(1, 3, 0)));
        void'(axi_read(12'h020));
        tick(200);
        void'(set_enable(8'd3, 1'b1));
      end
    join
    drain("workload tail");
  endtask

  task automatic test_conflicts();
    int hold_sizes [6] = '{1, 2, 3, 4, 7, LANES};
    int base;
    int extra_max = 0;
    int gap_max = 0;
    warm(0, 8'd1, 4, 32, 1);
    drain("warm-up");

    // base latency without contention
    group_reset(2);
    for (int k = 0; k < 8; k++) begin
      bit [31:0] pages [$];
      Pass p;
      pages.push_back(page(k % 4, k, 0));
      p = make_pass(8'd1, pages, ALL_LANES, 2);
      p.not_before = cyc + 2 + 30 * k;
      p.must_hit = p.lanes;
      send(k % 4, p);
    end
    drain("base latency");
    base = grp_lat_min[2];
    if (grp_lat_max[2] != grp_lat_min[2])
      fail($sformatf("uncontended hit latency varies from %0d to %0d", grp_lat_min[2], grp_lat_max[2]));
    if (base != HIT_LATENCY) fail($sformatf("uncontended hit latency %0d cycles, expected %0d", base, HIT_LATENCY));
    $display("FIGURE hit_latency_base_cycles %0d", base);

    // k pages in one bank hold the quadrant for k cycles
    for (int m = 0; m < 6; m++) begin
      int k = hold_sizes[m];
      Pass ps [$];
      longint start = cyc + 3;
      for (int n = 0; n < 36; n++) begin
        bit [31:0] pages [$];
        Pass p;
        int b = (n + m) % 4;
        for (int j = 0; j < k; j++) pages.push_back(page(b, (j * 2 + n) % 32, 0));
        if (k == 3 && n % 2) pages.push_back(page((b + 1) % 4, n % 32, 0));   // a second bank does not add
        p = make_pass(8'd1, pages, ALL_LANES, 0);
        p.not_before = start;
        p.must_hit = p.lanes;
        send(1, p);
        ps.push_back(p);
      end
      wait_passes(ps, "k pages in one bank");
      // the pipeline in front of the bank queues fills first, then the hold shows at the port
      for (int n = 24; n < ps.size(); n++)
        if (ps[n].taken - ps[n-1].taken != k)
          fail($sformatf("passes with %0d pages in one bank taken %0d cycles apart", k, ps[n].taken - ps[n-1].taken));
    end

    // shared lookups: the same pages from every quadrant in the same cycles
    group_reset(3);
    begin
      longint start = cyc + 3;
      for (int n = 0; n < 40; n++) begin
        bit [31:0] pages [$];
        pages.push_back(page(n % 4, n % 32, 0));
        if (n % 3 == 0) pages.push_back(page((n + 1) % 4, (n + 5) % 32, 0));
        for (int q = 0; q < 4; q++) begin
          Pass p = make_pass(8'd1, pages, ALL_LANES, 3);
          p.not_before = start;
          p.must_hit = p.lanes;
          send(q, p);
        end
      end
      drain("shared lookups");
      if (grp_taken[3] != grp_offered[3])
        fail($sformatf("shared lookups: %0d of %0d offered cycles taken", grp_taken[3], grp_offered[3]));
      if (grp_lat_max[3] != base)
        fail($sformatf("shared lookups: latency up to %0d cycles against %0d alone", grp_lat_max[3], base));
      $display("FIGURE shared_lookup_latency_max_cycles %0d", grp_lat_max[3]);
    end

    // lost pages: two or four quadrants, two unanswered pages each, one bank
    for (int rep = 0; rep < 24; rep++) begin
      int nq = (rep % 2) ? 4 : 2;
      int b = (rep / 2) % 4;
      longint start = cyc + 3;
      Pass ps [$];
      for (int q = 0; q < nq; q++) begin
        int qq = (nq == 2) ? ((rep / 4) % 2 ? q * 2 + 1 : q * 2) : q;
        int lag = (rep >= 8) ? urange(0, 1) : 0;
        for (int n = 0; n < 2; n++) begin
          bit [31:0] pages [$];
          Pass p;
          pages.push_back(page(b, (8 * q + 2 * n + rep) % 32, 0));
          p = make_pass(8'd1, pages, ALL_LANES, 0);
          p.not_before = start + lag;
          p.must_hit = p.lanes;
          send(qq, p);
          ps.push_back(p);
        end
      end
      wait_passes(ps, "lost pages");
      foreach (ps[i]) begin
        int extra = int'(ps[i].hit_at - ps[i].taken) - base;
        if (extra > extra_max) extra_max = extra;
        if (extra > LOST_LIMIT)
          fail($sformatf("lost page served %0d cycles late with %0d quadrants on bank %0d", extra, nq, b));
      end
      tick(urange(0, 3));
    end
    $display("FIGURE lost_page_extra_max_cycles %0d", extra_max);

    // streams of different pages into one bank
    for (int nq = 2; nq <= 4; nq += 2) begin
      Pass ps [4][$];
      longint start = cyc + 3;
      for (int n = 0; n < 60; n++)
        for (int q = 0; q < nq; q++) begin
          bit [31:0] pages [$];
          Pass p;
          pages.push_back(page(2, (q * 8 + n) % 32, 0));
          p = make_pass(8'd1, pages, ALL_LANES, 0);
          p.not_before = start;
          send(q, p);
          ps[q].push_back(p);
        end
      drain("bank streams", 4000);
      for (int q = 0; q < nq; q++)
        for (int n = 1; n < ps[q].size(); n++)
          if (ps[q][n].taken - ps[q][n-1].taken > gap_max) gap_max = int'(ps[q][n].taken - ps[q][n-1].taken);
    end
    $display("FIGURE stream_take_gap_max_cycles %0d", gap_max);
    if (gap_max > 2 * LOST_LIMIT + 4) fail($sformatf("a quadrant streaming into a shared bank waited %0d cycles", gap_max));

    mixed_traffic(400, 0, 4);
    drain("conflict tail");
  endtask

  task automatic test_misses();
    l2_lat_min = 10;
    l2_lat_max = 60;
    warm(0, 8'd1, 4, 32, 1);

    // merges: the same missing page from several quadrants, together and staggered
    for (int rep = 0; rep < 12; rep++) begin
      bit [31:0] pg [$];
      longint start = cyc + 3;
      pg.push_back(fresh(rep % 4));
      for (int q = 0; q < 4; q++) begin
        Pass p = make_pass(8'd2, pg, random_lanes() | LANES'(1), 0);
        p.not_before = start + ((rep < 6) ? 0 : urange(0, 40));
        send(q, p);
      end
      drain("merges");
      if (l2_key_reqs[key_of(pg[0], 8'd2)] != 1)
        fail($sformatf("page %h missed by four quadrants gave %0d L2 requests", pg[0], l2_key_reqs[key_of(pg[0], 8'd2)]));
    end

    // a 32-lane warp split into passes of LANES on one missing page
    for (int rep = 0; rep < 6; rep++) begin
      bit [31:0] pg [$];
      Pass warp [$];
      pg.push_back(fresh(rep % 4));
      for (int first_lane = 0; first_lane < 32; first_lane += LANES) begin
        int width = (32 - first_lane < LANES) ? 32 - first_lane : LANES;
        Pass p = make_pass(8'd2, pg, ALL_LANES >> (LANES - width), 0);
        p.not_before = cyc + 3 + rep * warp.size();
        send(2, p);
        warp.push_back(p);
      end
      wait_passes(warp, "warp split");
      if (l2_key_reqs[key_of(pg[0], 8'd2)] != 1)
        fail($sformatf("split warp on page %h gave %0d L2 requests", pg[0], l2_key_reqs[key_of(pg[0], 8'd2)]));
      // Only the pass that waits for the L2 request is ordered against the others. Passes that
      // wait behind it may be filled in any order, which is counted but not failed.
      for (int n = 1; n < warp.size(); n++) begin
        if (warp[n].ppn[0] != warp[0].ppn[0] || warp[n].fault[0] != warp[0].fault[0])
          fail($sformatf("split warp: pass %0d of %0d got another translation than the first", n, warp.size()));
        if (warp[0].fill_at[0] >= 0 && warp[n].fill_at[0] >= 0 && warp[n].fill_at[0] <= warp[0].fill_at[0])
          fail($sformatf("split warp: pass %0d filled in cycle %0d, the first pass in %0d",
                         n, warp[n].fill_at[0], warp[0].fill_at[0]));
        if (n > 1 && warp[n-1].fill_at[0] >= 0 && warp[n].fill_at[0] >= 0 && warp[n].fill_at[0] < warp[n-1].fill_at[0])
          warp_fills_reordered++;
      end
    end

    $display("FIGURE split_warp_fills_reordered %0d", warp_fills_reordered);

    // a pass missing in four banks in one cycle
    group_reset(4);
    for (int rep = 0; rep < 8; rep++) begin
      bit [31:0] pg [$];
      Pass p;
      for (int b = 0; b < 4; b++) pg.push_back(fresh(b));
      if (rep % 2) pg.push_back(page(rep % 4, rep, 0));
      p = make_pass(8'd1, pg, ALL_LANES, 4);
      if (rep % 2)
        for (int i = 0; i < LANES; i++) if (p.vpn[i] == pg[4]) p.must_hit[i] = 1'b1;
      p.not_before = cyc + 3;
      send(3, p);
      wait_one(p, "four-bank miss");
    end
    $display("FIGURE four_bank_miss_hit_latency_max_cycles %0d", grp_lat_max[4]);
    if (grp_lat_max[4] > HIT_LIMIT)
      fail($sformatf("pass missing in four banks: hit response after %0d cycles", grp_lat_max[4]));

    // the pending-miss table full, hit responses still flowing
    begin
      Pass ps [$];
      l2_hold = 1'b1;
      for (int n = 0; n < 12; n++) begin
        bit [31:0] pg [$];
        Pass p;
        for (int b = 0; b < 4; b++) pg.push_back(fresh(b));
        if (n % 3 == 0) pg.push_back(page(n % 4, n, 0));
        p = make_pass(8'd2, pg, ALL_LANES, 0);
        send(n % 2, p);
        ps.push_back(p);
      end
      for (int n = 0; n < 20; n++) begin
        bit [31:0] pg [$];
        Pass p;
        pg.push_back(page(n % 4, n, 0));
        p = make_pass(8'd1, pg, ALL_LANES, 0);
        p.must_hit = p.lanes;
        send(2, p);
        ps.push_back(p);
      end
      tick(300);
      if (l2_peak < 32) fail($sformatf("pending-miss table never full: %0d requests outstanding at most", l2_peak));
      foreach (ps[i])
        if (ps[i].taken >= 0 && !ps[i].hit_seen && cyc - ps[i].taken > 100)
          fail($sformatf("pass taken in cycle %0d has no hit response while misses wait", ps[i].taken));
      $display("FIGURE l2_outstanding_peak %0d", l2_peak);
      l2_hold = 1'b0;
      drain("full table", 4000);
    end

    // a parked miss under a stream of new misses from another quadrant
    begin
      Pass ps [$];
      longint release_at;
      int waited;
      l2_hold = 1'b1;
      for (int n = 0; n < 10; n++) begin
        bit [31:0] pg [$];
        Pass p;
        for (int b = 0; b < 4; b++) pg.push_back(fresh(b));
        p = make_pass(8'd2, pg, ALL_LANES, 0);
        send(0, p);
        ps.push_back(p);
      end
      tick(150);
      l2_hold = 1'b0;
      release_at = cyc;
      for (int n = 0; n < 2500; n++) begin
        bit all = 1'b1;
        foreach (ps[i]) if (!ps[i].retired) all = 1'b0;
        if (all) break;
        if (gen[1].size() < 4) begin
          bit [31:0] pg [$];
          pg.push_back(fresh(n % 4));
          send(1, make_pass(8'd2, pg, ALL_LANES, 0));
        end
        tick();
      end
      waited = int'(cyc - release_at);
      $display("FIGURE parked_miss_wait_cycles %0d", waited);
      foreach (ps[i])
        if (!ps[i].retired) fail("parked misses starved by another quadrant's stream of new misses");
      drain("parked miss", 4000);
    end

    // random misses with a slow and hesitant L2 TLB
    l2_ready_pct = 60;
    l2_lat_min = 1;
    l2_lat_max = 120;
    mixed_traffic(1200, 40, 4);
    drain("random misses", 4000);
    l2_ready_pct = 90;

    test_replacement();
  endtask

  task automatic test_replacement();
    int plan [22] = '{0, STEP_NEW, 0, STEP_EVICTED, STEP_EVICTED, STEP_EVICTED, STEP_EVICTED, 2, STEP_EVICTED,
                      0, 1, 3, STEP_EVICTED, STEP_EVICTED, 3, 2, 1, STEP_EVICTED, 0, 1, 2, 3};
    int last_victim [MODEL_SETS];
    int edge_sets [$];
    Lookup ops [$];
    max_cycles = cyc + 60000;
    l2_lat_min = 1;
    l2_lat_max = 3;
    l2_ready_pct = 100;
    l2_gap_pct = 0;

    // VMID 2 marks one page of each set, held in a way other than the victim after the plan
    for (int f = PLAN_SET; f <= PLAN_SET + 1; f++) begin
      model_clear(f);
      set_next_page[f] = 0;
      for (int n = 0; n < 4; n++) void'(lookup_of(f, step_page(f, STEP_NEW)));
      foreach (plan[i]) void'(lookup_of(f, step_page(f, plan[i])));
    end
    for (int f = 0; f < MODEL_SETS; f++) begin
      int v = model_victim(PLAN_SET + f % 2);
      int k = (v + 1 + (f / 128 + f % 128) % 3) % 4;
      set_vmid2_page[f] = way_page[PLAN_SET + f % 2][k];
      set_next_page[f] = 0;
      set_evicted[f] = -1;
    end

    // empty sets fill ways 0 to 3 in order
    invalidate(1, 8'd0, 0);
    for (int f = 0; f < MODEL_SETS; f++) model_clear(f);
    for (int n = 0; n < 4; n++) lookup_round(STEP_NEW, $sformatf("fill %0d", n));

    // Evictions of every way, with hits between them. In the even sets each bit that a fill
    // or a hit of each way writes is read by a later eviction, and the last four steps look
    // up every way. The odd sets run the same steps with the two halves of the tree swapped.
    foreach (plan[i]) lookup_round(plan[i], $sformatf("eviction step %0d", i));

    // one way cleared by VMID in every set, then refilled, and the old victim still there
    for (int f = 0; f < MODEL_SETS; f++) last_victim[f] = model_victim(f);
    invalidate(2, 8'd2, 0);
    for (int f = 0; f < MODEL_SETS; f++)
      for (int w = 0; w < 4; w++)
        if (way_valid[f][w] && way_page[f][w] == set_vmid2_page[f]) way_valid[f][w] = 1'b0;
    for (int s = 0; s < 128; s++)
      for (int b = 0; b < 4; b++) ops.push_back(lookup_of(b * 128 + s, set_vmid2_page[b * 128 + s]));
    run_lookups(ops, "refill after VMID invalidation");
    ops.delete();
    for (int s = 0; s < 128; s++)
      for (int b = 0; b < 4; b++) ops.push_back(lookup_of(b * 128 + s, way_page[b * 128 + s][last_victim[b * 128 + s]]));
    run_lookups(ops, "victim kept after VMID refill");
    for (int w = 0; w < 4; w++) lookup_round(w, $sformatf("way %0d kept after VMID refill", w));

    // the same by page, in two sets of each bank
    ops.delete();
    for (int b = 0; b < 4; b++)
      for (int s = 100; s < 128; s += 20) begin
        int f = b * 128 + s;
        int k = (model_victim(f) + 1 + b) % 4;
        last_victim[f] = model_victim(f);
        invalidate(3, model_vmid(f, way_page[f][k]), model_vpn(f, way_page[f][k]));
        way_valid[f][k] = 1'b0;
        ops.push_back(lookup_of(f, way_page[f][k]));
      end
    run_lookups(ops, "refill after invalidation by page");
    ops.delete();
    for (int b = 0; b < 4; b++)
      for (int s = 100; s < 128; s += 20) ops.push_back(lookup_of(b * 128 + s, way_page[b * 128 + s][last_victim[b * 128 + s]]));
    run_lookups(ops, "victim kept after refill by page");

    // VMID 1 clears the other three ways of every set
    invalidate(2, 8'd1, 0);
    for (int f = 0; f < MODEL_SETS; f++)
      for (int w = 0; w < 4; w++)
        if (way_valid[f][w] && model_vmid(f, way_page[f][w]) == 8'd1) way_valid[f][w] = 1'b0;
    lookup_held("after VMID 1 invalidation");

    // invalidate all: every page of every set misses, and the sets fill again from way 0
    invalidate(1, 8'd0, 0);
    for (int f = 0; f < MODEL_SETS; f++) model_clear(f);
    lookup_held("after invalidate all");
    ops.delete();
    for (int s = 0; s < 128; s++)
      for (int b = 0; b < 4; b++) ops.push_back(lookup_of(b * 128 + s, way_page[b * 128 + s][(s + b) % 4]));
    run_lookups(ops, "hits after the refill");

    // fill against invalidation by page, one set and one offset a trial
    for (int b = 0; b < 4; b++)
      for (int offset = EDGE_OFFSET_FIRST; offset <= EDGE_OFFSET_LAST; offset++) begin
        same_edge_trial(b * 128 + offset, offset);
        edge_sets.push_back(b * 128 + offset);
      end
    ops.delete();
    foreach (edge_sets[i]) ops.push_back(lookup_of(edge_sets[i], set_next_page[edge_sets[i]] - 1));
    run_lookups(ops, "fills kept against invalidations");
    for (int w = 0; w < 4; w++) lookup_round(w, $sformatf("way %0d kept after the same-edge trials", w));

    // a core reset empties every set
    tick(20);
    core_reset(8);
    tick(8);
    for (int f = 0; f < MODEL_SETS; f++) begin
      model_clear(f);
      set_tree[f] = '0;
    end
    lookup_held("after a core reset");

    l2_lat_min = 10;
    l2_lat_max = 60;
    l2_ready_pct = 90;
    l2_gap_pct = 20;
  endtask

  task automatic test_invalidation();
    l2_lat_min = 10;
    l2_lat_max = 60;
    warm(0, 8'd1, 4, 32, 1);
    warm(1, 8'd2, 4, 32, 1);

    // idle walk
    begin
      AxiOp op = start_inv(2, 8'd2, 0);
      wait_op(op, "idle VMID walk");
      $display("FIGURE vmid_walk_idle_cycles %0d", op.response_edge - op.accepted);
    end

    // installed pages of every kind invalidated, then looked up again
    for (int rep = 0; rep < 6; rep++) begin
      Pass ps [$];
      bit [7:0] vmid = (rep % 2) ? 8'd1 : 8'd2;
      int set = 4 * rep;
      warm(0, vmid, 4, 2, 1, set);
      case (rep % 3)
        0: invalidate(3, vmid, page(rep % 4, set, 0));
        1: invalidate(2, vmid, 0);
        default: invalidate(1, 8'd0, 0);
      endcase
      for (int b = 0; b < 4; b++) begin
        bit [31:0] pg [$];
        Pass p;
        pg.push_back(page(b, set, 0));
        pg.push_back(page(b, set + 1, 0));
        p = make_pass(vmid, pg, ALL_LANES, 0);
        send(b, p);
        ps.push_back(p);
      end
      wait_passes(ps, "lookups after an invalidation");
    end

    // every kind under traffic
    for (int rep = 0; rep < 9; rep++) begin
      AxiOp op;
      fork
        mixed_traffic(urange(150, 300), 10, 4);
        begin
          tick(urange(20, 100));
          case (rep % 3)
            0: op = start_inv(1, 8'd0, 0);
            1: op = start_inv(2, 8'd1, 0);
            default: op = start_inv(3, workload_vmid(), page(urange(0, 3), urange(0, 31), urange(0, 1)));
          endcase
          wait_op(op, "invalidation under traffic");
        end
      join
    end
    drain("invalidations under traffic");

    // invalidations racing pending misses and fills
    for (int rep = 0; rep < 16; rep++) begin
      bit [31:0] pg [$];
      Pass first, later;
      AxiOp op;
      l2_lat_min = (rep < 8) ? 60 : 20;
      l2_lat_max = (rep < 8) ? 100 : 20;
      pg.push_back(fresh(rep % 4));
      first = make_pass(8'd2, pg, ALL_LANES, 0);
      send(rep % 4, first);
      tick((rep < 8) ? urange(0, 60) : 10 + 6 * (rep - 8));
      op = start_inv((rep % 3 == 0) ? 2 : 3, 8'd2, pg[0]);
      wait_op(op, "racing invalidation");
      later = make_pass(8'd2, pg, ALL_LANES, 0);
      send((rep + 1) % 4, later);
      wait_one(first, "racing invalidation");
      wait_one(later, "racing invalidation");
    end
    l2_lat_min = 10;
    l2_lat_max = 60;

    // VMID enables changing under traffic
    for (int rep = 0; rep < 10; rep++) begin
      fork
        mixed_traffic(120, 10, 3);
        begin
          tick(urange(0, 60));
          enable(8'd3, rep % 2);
          if (rep % 4 == 1) enable(8'd200, 1'b1);
          if (rep % 4 == 3) enable(8'd200, 1'b0);
        end
      join
    end
    drain("enables");
    enable(8'd3, 1'b1);

    // register map
    write_reg(12'h004, 32'ha5a5_5a5a, 4'b0101);
    check_reg(12'h004);
    write_reg(12'h01c, 32'hffff_ffff, 4'b1000);
    check_reg(12'h01c);
    write_reg(12'h020, 32'h1234_5678, 4'b0011);
    check_reg(12'h020);
    write_reg(12'h021, 32'hcafe_f00d, 4'b1100);
    check_reg(12'h020);
    write_reg(12'h028, 32'hffff_ffff);
    write_reg(12'h100, 32'hffff_ffff);
    write_reg(12'hffc, 32'hffff_ffff);
    check_reg(12'h028);
    check_reg(12'h100);
    check_reg(12'hffc);
    check_reg(12'h024);
    check_reg(12'h003);
    write_reg(12'h024, 32'h0000_0101, 4'b0001);       // not all strobes: does nothing
    begin
      AxiOp op = axi_write(12'h024, 32'h0000_0100);   // kind 0: answered at once
      wait_op(op, "kind 0");
      $display("FIGURE inv_none_response_cycles %0d", op.resp_seen - op.accepted);
      if (op.resp_seen - op.accepted > 8) fail($sformatf("kind 0 answered after %0d cycles", op.resp_seen - op.accepted));
    end
    for (int n = 0; n < 8; n++) check_reg(12'(4 * n));
    write_reg(12'h004, 32'h0);
    write_reg(12'h01c, 32'h0);
    if (walk_count == 0) fail("no invalidation by VMID was held to its limit");
    drain("invalidation end");
  endtask

  task automatic test_aclk();
    phase_mode = 1;
    glitch_pct = 15;
    fork
      mixed_traffic(2400, 10, 2);
      begin
        for (int rep = 0; rep < 40; rep++) begin
          case (rep % 5)
            0: write_reg(12'h020, rnd());
            1: check_reg(12'h020);
            2: begin enable(8'd3, rep % 2); check_reg(12'h000); end
            3: invalidate(urange(1, 3), workload_vmid(), page(urange(0, 3), urange(0, 31), urange(0, 1)));
            default: check_reg(12'(4 * urange(0, 9)));
          endcase
          if (rep % 8 == 7) begin
            phase_mode = 2;
            tick(urange(20, 60));
            phase_mode = 1;
          end
        end
      end
    join
    phase_mode = 0;
    drain("aclk glitches");
    enable(8'd3, 1'b1);
    $display("FIGURE axi_edges %0d", axi_edges);
  endtask

  // an AXI transfer of the given kind, with a reset asserted a number of cycles after its start
  task automatic reset_in_transfer(int kind, int offset, int which);
    AxiOp op;
    case (kind)
      0: op = start_inv(2, 8'd1, 0);
      1: op = set_enable(8'd4, offset % 2);
      default: op = axi_read(12'h000);
    endcase
    while (op.started < 0) tick();
    tick(offset);
    case (which)
      0: core_reset(8);
      1: axi_reset(8);
      default: both_resets(8);
    endcase
    if (which == 0) wait_op(op, "transfer across a core reset", 1500);
    else if (!op.done) fail("transfer not ended by the AXI reset");
    if (which != 0) begin
      check_reg(12'h000);
      write_reg(12'h000, 32'h0000_001e);
      if (kind == 0 && op.aborted) invalidate(2, 8'd1, 0);
    end
    check_reg(12'h000);
  endtask

  task automatic test_resets(int which);
    l2_lat_min = 20;
    l2_lat_max = 80;
    warm(0, 8'd1, 4, 32, 1);

    // in mid-traffic, at the minimum length
    for (int rep = 0; rep < 6; rep++) begin
      fork
        mixed_traffic(200, 30, 4);
        begin
          tick(urange(50, 150));
          case (which)
            0: core_reset(8);
            1: axi_reset(8);
            default: if (rep % 2) both_resets(8);
                     else begin rst_n = 1'b0; tick(urange(0, 3)); axi_reset(8); tick(urange(0, 5)); rst_n = 1'b1; end
          endcase
        end
      join
      drain("reset in traffic", 4000);
      if (which != 0) write_reg(12'h000, 32'h0000_001e);
    end

    // in each cycle of a transfer, the first access after the reset
    for (int kind = 0; kind < 3; kind++)
      for (int offset = 0; offset < 10; offset++) begin
        for (int q = 0; q < 4; q++) send(q, mixed_pass(0, 20));
        reset_in_transfer(kind, offset, which);
      end
    for (int offset = 40; offset < 300; offset += 130) reset_in_transfer(0, offset, which);
    drain("resets in transfers", 4000);

    // the TLB keeps its pages over an AXI reset, and VMIDs read disabled after it
    if (which == 1) begin
      Pass ps [$];
      longint requests_before;
      warm(2, 8'd1, 4, 8, 1);
      axi_reset(8);
      check_reg(12'h000);
      for (int n = 0; n < 8; n++) begin
        bit [31:0] pg [$];
        Pass p;
        pg.push_back(page(n % 4, n, 0));
        p = make_pass(8'd1, pg, ALL_LANES, 0);
        p.must_hit = p.lanes;
        send(n % 4, p);
        ps.push_back(p);
      end
      wait_passes(ps, "disabled after AXI reset");
      foreach (ps[i])
        if (ps[i].fault[0] !== 1'b1 || ps[i].ppn[0] != 0) fail("VMID still enabled after the AXI reset");
      write_reg(12'h000, 32'h0000_001e);
      requests_before = l2_requests;
      ps.delete();
      for (int n = 0; n < 8; n++) begin
        bit [31:0] pg [$];
        Pass p;
        pg.push_back(page(n % 4, n, 0));
        p = make_pass(8'd1, pg, ALL_LANES, 0);
        p.must_hit = p.lanes;
        send(n % 4, p);
        ps.push_back(p);
      end
      wait_passes(ps, "pages kept over AXI reset");
      if (l2_requests != requests_before) fail("TLB contents lost in an AXI reset");
      // a phase change of aclk_phase is allowed while axi_aresetn is low
      axi_aresetn = 1'b0;
      tick(6);
      phase_slip = 1;
      tick(12);
      axi_aresetn = 1'b1;
      write_reg(12'h000, 32'h0000_001e);
      check_reg(12'h000);
    end

    // L2 responses held across a core reset
    if (which != 1) begin
      for (int rep = 0; rep < 3; rep++) begin
        l2_hold = 1'b1;
        for (int n = 0; n < 8; n++) begin
          bit [31:0] pg [$];
          for (int b = 0; b < 4; b++) pg.push_back(fresh(b));
          send(n % 4, make_pass(8'd2, pg, ALL_LANES, 0));
        end
        tick(120);
        if (l2_outstanding == 0) fail("no L2 request outstanding before the reset");
        if (which == 0) core_reset(8);
        else both_resets(8);
        l2_hold = 1'b0;
        if (which != 0) write_reg(12'h000, 32'h0000_001e);
        mixed_traffic(300, 40, 4);
        drain("after held L2 responses", 4000);
      end
    end

    // a read is answered while the core is in reset
    begin
      AxiOp op;
      rst_n = 1'b0;
      tick(4);
      op = axi_read(12'h020);
      tick(40);
      if (!op.done) fail("AXI read not answered during a core reset");
      rst_n = 1'b1;
    end
    mixed_traffic(300, 20, 4);
    drain("reset end", 4000);
  endtask

  task automatic test_tags();
    bit [31:0] none [$];
    l2_lat_min = 10;
    l2_lat_max = 60;
    warm(0, 8'd1, 4, 32, 2);

    // empty passes mixed with others
    for (int n = 0; n < 200; n++) begin
      for (int q = 0; q < 4; q++)
        if (gen[q].size() < 3) begin
          Pass p = (n % 3 == 0) ? make_pass(8'(urange(1, 2)), none, '0, 0) : mixed_pass(0, 20);
          send(q, p);
        end
      tick();
    end
    drain("empty passes");

    // a fill that comes before the pass's hit response
    l2_lat_min = 1;
    l2_lat_max = 1;
    l2_ready_pct = 100;
    l2_gap_pct = 0;
    fill_before_hit = 0;
    for (int rep = 0; rep < 8; rep++) begin
      bit [31:0] pg [$];
      Pass p;
      int b = rep % 4;
      fresh_count++;
      pg.push_back({23'h0, 7'(64 + fresh_count % 64), 2'(b)});
      for (int s = 0; s < LANES - 1; s++) pg.push_back(page(b, s, 1));
      p = make_pass(8'd1, pg, ALL_LANES, 0);
      send(rep % 4, p);
      wait_one(p, "fill before hit");
    end
    $display("FIGURE fill_before_hit_count %0d", fill_before_hit);
    if (fill_before_hit == 0) fail("no fill response came before its pass's hit response");
    l2_ready_pct = 90;
    l2_gap_pct = 20;

    // tags reused at once, from a small pool
    tag_reuse = 1'b1;
    tag_limit = 3;
    l2_lat_min = 1;
    l2_lat_max = 40;
    mixed_traffic(800, 30, 3);
    drain("tag reuse", 4000);
    tag_limit = 1;
    mixed_traffic(200, 30, 2);
    drain("single tag", 4000);
    tag_limit = 64;
    tag_reuse = 1'b0;

    // fixed tags reused by the next pass
    for (int n = 0; n < 30; n++) begin
      Pass p = mixed_pass(0, 30);
      p.fixed_tag = 1'b1;
      p.tag = 6'(63 - n % 2);
      send(n % 4, p);
    end
    drain("fixed tags");
  endtask

  // FILL WINDOW AGAINST A VMID WALK
  // The page's first miss is held at the L2 TLB while each quadrant in turn offers a pass of
  // the page, one pass a cycle from WINDOW_LEAD cycles before the release. Their lookups reach
  // T19 from about the release on, so some read the set before the fill's write and meet the
  // window, whichever cycle the walk marks in.
  task automatic fill_window_trial(int trial, int offset, int latency, output int measured, output int asked_before);
    bit [31:0] pg [$];
    bit [39:0] k;
    Pass ps [$];
    Pass stream [$];
    Pass p;
    AxiOp op = null;
    int release_at = WINDOW_WRITE_AT + offset;
    int stream_at = release_at - WINDOW_LEAD;
    int n = 0;

    // first miss, answer held
    pg.push_back(page(trial % 4, 96 + trial % 32, 32'h400000 + trial));
    k = key_of(pg[0], WINDOW_VMID);
    l2_hold = 1'b1;
    l2_lat_min = 1;
    l2_lat_max = 1;
    p = make_pass(WINDOW_VMID, pg, ALL_LANES, 0);
    send(trial % 4, p);
    ps.push_back(p);
    while (!l2_answers.exists(k) && n < 200) begin
      tick();
      n++;
    end
    if (!l2_answers.exists(k)) begin
      fail($sformatf("fill window: no L2 request for page %h after %0d cycles", pg[0], n));
      l2_hold = 1'b0;
      return;
    end
    l2_lat_min = latency;
    l2_lat_max = latency;

    // write, release and stream
    while (!edge_last) tick();
    for (int c = 0; c <= release_at || c < stream_at + WINDOW_STREAM; c++) begin
      if (c == WINDOW_WRITE_AT) begin
        op = axi_write(12'h024, {16'h0, WINDOW_VMID, 6'h0, 2'd2});
        op.aw_lag = 0;
        op.w_lag = 0;
      end
      if (c == release_at) l2_hold = 1'b0;
      if (c >= stream_at && c < stream_at + WINDOW_STREAM && gen[c % 4].size() == 0) begin
        p = make_pass(WINDOW_VMID, pg, LANES'(1) << (c % LANES), 0);
        send(c % 4, p);
        ps.push_back(p);
        stream.push_back(p);
      end
      tick();
    end
    wait_op(op, "walk across a fill");

    // A quadrant may take passes more slowly while misses wait, but the sweep means nothing
    // without a lookup of the page in every cycle, so a late pass fails the trial.
    for (int i = 1; i < stream.size(); i++)
      if (stream[i].taken != stream[i-1].taken + 1) begin
        fail($sformatf("fill window: passes of page %h taken in cycles %0d and %0d, not one a cycle",
                       pg[0], stream[i-1].taken, stream[i].taken));
        break;
      end

    // a pass after the write response
    p = make_pass(WINDOW_VMID, pg, ALL_LANES, 0);
    send(trial % 4, p);
    ps.push_back(p);
    wait_passes(ps, "passes across a fill");
    drain("fill window trial");

    measured = int'(l2_answers[k][0].answered - op.accepted);
    asked_before = 0;
    foreach (l2_answers[k][j]) if (l2_answers[k][j].asked < op.resp_seen) asked_before++;
    if (asked_before == l2_answers[k].size())
      fail($sformatf("fill window: no new L2 request for page %h after the write response", pg[0]));
  endtask

  task automatic fill_window_sweep(int latency, int first_trial);
    int measured [$];
    int asked [$];
    for (int offset = WINDOW_OFFSET_FIRST; offset <= WINDOW_OFFSET_LAST; offset++) begin
      int m, n;
      fill_window_trial(first_trial + offset - WINDOW_OFFSET_FIRST, offset, latency, m, n);
      $display("NOTE fill window, latency %0d: L2 response %0d cycles after the INV_COMMAND write; L2 requests of the page before the write response: %0d",
               latency, m, n);
      measured.push_back(m);
      asked.push_back(n);
    end

    // reach of the sweep
    // A page asked once before the write response was installed and hit; one asked again was
    // not installed, so the walk marked it before its fill grant.
    for (int i = 1; i < measured.size(); i++)
      if (measured[i] != measured[i-1] + 1)
        fail($sformatf("fill window: response offsets %0d and %0d in successive trials", measured[i-1], measured[i]));
    if (asked[0] != 1)
      fail($sformatf("fill window: page asked %0d times in the first trial, so the marking did not follow the window", asked[0]));
    if (asked[asked.size()-1] < 2)
      fail("fill window: page asked once in the last trial, so the marking did not come before the fill");
    $display("FIGURE fill_window_offset_first %0d", measured[0]);
    $display("FIGURE fill_window_offset_last %0d", measured[measured.size()-1]);
  endtask

  // The second sweep answers late, so that a set holding the page twice would give the
  // first answer alone for a while before the second is written.
  task automatic test_fill_window();
    l2_unique = 1'b1;
    l2_ready_pct = 100;
    l2_gap_pct = 0;
    enable(WINDOW_VMID, 1'b1);
    fill_window_sweep(5, 0);
    fill_window_sweep(24, WINDOW_OFFSET_LAST - WINDOW_OFFSET_FIRST + 1);
  endtask

  // WAKE ORDER
  task automatic wait_requests(longint count, string where, int limit = 400);
    int n = 0;
    while (l2_requests < count && n < limit) begin
      tick();
      n++;
    end
    if (l2_requests < count)
      fail($sformatf("%s: %0d L2 requests after %0d cycles, expected %0d", where, l2_requests, n, count));
  endtask

  // Pages x and z of one pass miss in one cycle with one PMT entry free: one of them takes it,
  // and the other, u, gets PARK_NOW. Page y of the next pass finds the PMT full and waits, and
  // u, sent again, waits after it. The one wake that a freed entry allows is y's.
  // Each quadrant sees x in every bank over the sixteen trials, so that a page parked again
  // is aged on each bank's result of every coalescer.
  task automatic wake_trial(int trial);
    int q = trial % 4;
    int filler_q = (q + 1) % 4;
    int bank = (trial + trial / 4) % 4;
    bit [31:0] x = fresh(bank);
    bit [31:0] y = fresh((bank + 1) % 4);
    bit [31:0] z = fresh((bank + 2) % 4);
    bit [31:0] u;
    bit [31:0] pg [$];
    Pass first, second;
    longint base = l2_requests;

    // all PMT entries but one
    l2_hold = 1'b1;
    for (int n = 0; n < 31; n++) begin
      pg.delete();
      pg.push_back(fresh(n % 4));
      send(filler_q, make_pass(8'd2, pg, ALL_LANES, 0));
    end
    wait_requests(base + 31, "wake order, filling the PMT");
    tick(8);

    // x and z, then y
    pg.delete();
    pg.push_back(x);
    pg.push_back(z);
    first = make_pass(8'd2, pg, ALL_LANES, 0);
    pg.delete();
    pg.push_back(y);
    second = make_pass(8'd2, pg, ALL_LANES, 0);
    send(q, first);
    send(q, second);
    wait_requests(base + 32, "wake order, last PMT entry");
    if (l2_answers.exists(key_of(y, 8'd2)))
      fail($sformatf("wake order: page %h took the last PMT entry ahead of the earlier pass", y));
    u = l2_answers.exists(key_of(x, 8'd2)) ? z : x;
    $display("NOTE wake order: page %h took the last PMT entry, page %h was parked behind page %h",
             (u == x) ? z : x, u, y);

    // A result comes four cycles after its request (Specification, Bank queues and slots), so
    // u's second lookup trails its first by four cycles or more, and y's must come within three
    // for y to wait first.
    if (second.taken - first.taken > 3)
      fail($sformatf("wake order: pass of page %h taken %0d cycles after the pass of %h and %h",
                     y, second.taken - first.taken, x, z));
    tick(40);
    if (l2_requests != base + 32)
      fail($sformatf("wake order: %0d L2 requests with every PMT entry held", l2_requests - base));

    // one entry freed
    l2_release = 1;
    wait_requests(base + 33, "wake order, one entry freed");
    if (l2_answers.exists(key_of(u, 8'd2)))
      fail($sformatf("wake order: pf_wake served page %h, which entered WAIT after page %h", u, y));
    else if (!l2_answers.exists(key_of(y, 8'd2)))
      fail($sformatf("wake order: the freed PMT entry went to neither parked page %h nor %h", y, u));
    l2_release = 0;
    l2_hold = 1'b0;
    drain("wake order", 4000);
  endtask

  function automatic longint asked_at(bit [31:0] vpn);
    bit [39:0] k = key_of(vpn, 8'd2);
    return l2_answers.exists(k) ? l2_answers[k][0].asked : -1;
  endfunction

  // Every entry of quadrant q's miss queue takes a page of one bank that goes back to WAIT.
  // With the PMT full, page p enters WAIT, then each x meets a rival page of the filler
  // quadrant at T19. The last miss taken was of x's bank, so the round robin gives the PMT
  // to the rival, and x gets PARK_NOW and goes back to WAIT when sent again. p and
  // MISS_QUEUE_HELD pages x wait at once: the new-page credit keeps one entry for each bank and
  // one for the page in flight, so that is the most of the 24 entries that this sequence can
  // hold. A parked page takes the lowest free entry, so the pages go back to WAIT from entries
  // of both parities, and the last x takes the entry that p's wake frees. An entry whose return
  // to WAIT kept its old age would be the oldest, and its wake would come before p's or before
  // the first x's.
  task automatic wake_sweep(int q, int bank);
    int filler_q = (q + 1) % 4;
    int rival_bank = (bank + 1 + q) % 4;
    bit [31:0] p = fresh(bank);
    bit [31:0] x [$];
    bit [31:0] rival [$];
    bit [31:0] pg [$];
    longint base = l2_requests;
    bit woken = 1'b0;

    if (rival_bank == bank) rival_bank = (bank + 2) % 4;
    for (int n = 0; n <= MISS_QUEUE_HELD; n++) begin
      x.push_back(fresh(bank));
      rival.push_back(fresh(rival_bank));
    end

    // every PMT entry
    l2_hold = 1'b1;
    for (int n = 0; n < 32; n++) begin
      pg.delete();
      pg.push_back(fresh(n % 4));
      send(filler_q, make_pass(8'd2, pg, ALL_LANES, 0));
    end
    wait_requests(base + 32, "wake sweep, filling the PMT");
    tick(8);

    // p, then 23 pages x
    pg.delete();
    pg.push_back(p);
    send(q, make_pass(8'd2, pg, ALL_LANES, 0));
    tick(12);
    for (int n = 0; n < MISS_QUEUE_HELD; n++) begin
      pg.delete();
      pg.push_back(x[n]);
      send(q, make_pass(8'd2, pg, ALL_LANES, 0));
      pg.delete();
      pg.push_back(rival[n]);
      send(filler_q, make_pass(8'd2, pg, ALL_LANES, 0));
      tick(12);
    end
    tick(20);
    if (l2_requests != base + 32)
      fail($sformatf("wake sweep: %0d L2 requests with every PMT entry held", l2_requests - base));

    // first wake of quadrant q
    // Wakes go to the parked quadrants in turn, so one of the filler quadrant may come first.
    for (int n = 0; n < 4 && !woken; n++) begin
      l2_release = 1;
      wait_requests(base + 33 + n, "wake sweep, one entry freed");
      l2_release = 0;
      woken = asked_at(p) >= 0;
      foreach (x[i])
        if (asked_at(x[i]) >= 0) begin
          fail($sformatf("wake sweep: quadrant %0d bank %0d, pf_wake served page %h before page %h, which entered WAIT first",
                         q, bank, x[i], p));
          woken = 1'b1;
        end
    end
    if (!woken)
      fail($sformatf("wake sweep: quadrant %0d had no wake in four freed PMT entries", q));
    tick(20);

    // the last x in p's entry
    pg.delete();
    pg.push_back(x[MISS_QUEUE_HELD]);
    send(q, make_pass(8'd2, pg, ALL_LANES, 0));
    pg.delete();
    pg.push_back(rival[MISS_QUEUE_HELD]);
    send(filler_q, make_pass(8'd2, pg, ALL_LANES, 0));
    tick(20);

    l2_hold = 1'b0;
    drain("wake sweep", 6000);

    // wake order of both quadrants
    for (int n = 1; n <= MISS_QUEUE_HELD; n++) begin
      if (asked_at(x[n]) <= asked_at(x[n-1]))
        fail($sformatf("wake sweep: quadrant %0d bank %0d, page %h asked of the L2 in cycle %0d, not after page %h (cycle %0d), which entered WAIT first",
                       q, bank, x[n], asked_at(x[n]), x[n-1], asked_at(x[n-1])));
      if (asked_at(rival[n]) <= asked_at(rival[n-1]))
        fail($sformatf("wake sweep: quadrant %0d, page %h asked of the L2 in cycle %0d, not after page %h (cycle %0d), which entered WAIT first",
                       filler_q, rival[n], asked_at(rival[n]), rival[n-1], asked_at(rival[n-1])));
    end
  endtask

  task automatic test_wake_order();
    l2_lat_min = 4;
    l2_lat_max = 8;
    l2_ready_pct = 100;
    l2_gap_pct = 0;
    for (int trial = 0; trial < 16; trial++) wake_trial(trial);
    for (int q = 0; q < 4; q++)
      for (int bank = 0; bank < 4; bank++) wake_sweep(q, bank);
  endtask

  // MAIN
  initial begin
    automatic longint seed = 1;
    void'($value$plusargs("test=%s", test_name));
    if ($value$plusargs("seed=%d", seed)) ;
    trace = $test$plusargs("trace");
    rng_state = mix64(64'(seed) ^ 64'h5eed_0000_0000_0001);
    for (int q = 0; q < 4; q++) begin
      offer[q] = null;
      tag_free[q] = '1;
      tag_last[q] = 0;
      nx_req_lanes[q] = '0;
      nx_req_vpn[q] = '0;
      nx_req_vmid[q] = '0;
      nx_req_tag[q] = '0;
      for (int t = 0; t < 64; t++) tag_pass[q][t] = null;
    end
    for (int v = 0; v < 256; v++) begin
      ep_vmid[v] = 0;
      cm_vmid[v] = 0;
    end
    for (int n = 0; n < 8; n++) begin
      en_commit[n] = '0;
      en_target[n] = '0;
      en_pend[n] = 1'b0;
      en_reset_pend[n] = 1'b0;
      en_issue_cnt[n] = 0;
      reg_val[n] = '0;
    end
    for (int i = 0; i < 32; i++) begin
      sl_busy[i] = 1'b0;
      group_reset(i);
    end
    if (trace) $display("TRACE {\"t\":0,\"ev\":\"start\",\"test\":\"%s\"}", test_name);

    setup();
    case (test_name)
      "workload":     test_workload();
      "conflicts":    test_conflicts();
      "misses":       test_misses();
      "invalidation": test_invalidation();
      "aclk":         test_aclk();
      "reset_core":   test_resets(0);
      "reset_axi":    test_resets(1);
      "reset_both":   test_resets(2);
      "tags":         test_tags();
      "replacement":  test_replacement();
      "fill_window":  test_fill_window();
      "wake_order":   test_wake_order();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
    drain("end of run", 4000);
    if (trace) $display("TRACE {\"t\":%0d,\"ev\":\"end\"}", cyc);
    finish_run();
  end

endmodule
