// Lane page coalescer and shared L1 TLB of one shader core.
module cheviot_tlb #(
  localparam int LANES = 8       // equal to the default in coalescer
) (
  input  logic                   clk,
  input  logic                   rst_n,          // asynchronous assertion, synchronized inside
  input  logic                   aclk_phase,     // high in the clk cycle before each aclk rising edge

  // QUADRANT 0
  input  logic                   q0_req_valid,
  output logic                   q0_req_ready,
  input  logic [LANES-1:0]       q0_req_lane_valid,
  input  logic [32*LANES-1:0]    q0_req_vpn,
  input  logic [7:0]             q0_req_vmid,
  input  logic [5:0]             q0_req_tag,
  output logic                   q0_rsp_valid,
  output logic [5:0]             q0_rsp_tag,
  output logic [LANES-1:0]       q0_rsp_lane_mask,
  output logic [28*LANES-1:0]    q0_rsp_ppn,
  output logic [LANES-1:0]       q0_rsp_fault,
  output logic                   q0_fill_valid,
  output logic [5:0]             q0_fill_tag,
  output logic [LANES-1:0]       q0_fill_lane_mask,
  output logic [27:0]            q0_fill_ppn,
  output logic                   q0_fill_fault,

  // QUADRANT 1
  input  logic                   q1_req_valid,
  output logic                   q1_req_ready,
  input  logic [LANES-1:0]       q1_req_lane_valid,
  input  logic [32*LANES-1:0]    q1_req_vpn,
  input  logic [7:0]             q1_req_vmid,
  input  logic [5:0]             q1_req_tag,
  output logic                   q1_rsp_valid,
  output logic [5:0]             q1_rsp_tag,
  output logic [LANES-1:0]       q1_rsp_lane_mask,
  output logic [28*LANES-1:0]    q1_rsp_ppn,
  output logic [LANES-1:0]       q1_rsp_fault,
  output logic                   q1_fill_valid,
  output logic [5:0]             q1_fill_tag,
  output logic [LANES-1:0]       q1_fill_lane_mask,
  output logic [27:0]            q1_fill_ppn,
  output logic                   q1_fill_fault,

  // QUADRANT 2
  input  logic                   q2_req_valid,
  output logic                   q2_req_ready,
  input  logic [LANES-1:0]       q2_req_lane_valid,
  input  logic [32*LANES-1:0]    q2_req_vpn,
  input  logic [7:0]             q2_req_vmid,
  input  logic [5:0]             q2_req_tag,
  output logic                   q2_rsp_valid,
  output logic [5:0]             q2_rsp_tag,
  output logic [LANES-1:0]       q2_rsp_lane_mask,
  output logic [28*LANES-1:0]    q2_rsp_ppn,
  output logic [LANES-1:0]       q2_rsp_fault,
  output logic                   q2_fill_valid,
  output logic [5:0]             q2_fill_tag,
  output logic [LANES-1:0]       q2_fill_lane_mask,
  output logic [27:0]            q2_fill_ppn,
  output logic                   q2_fill_fault,

  // QUADRANT 3
  input  logic                   q3_req_valid,
  output logic                   q3_req_ready,
  input  logic [LANES-1:0]       q3_req_lane_valid,
  input  logic [32*LANES-1:0]    q3_req_vpn,
  input  logic [7:0]             q3_req_vmid,
  input  logic [5:0]             q3_req_tag,
  output logic                   q3_rsp_valid,
  output logic [5:0]             q3_rsp_tag,
  output logic [LANES-1:0]       q3_rsp_lane_mask,
  output logic [28*LANES-1:0]    q3_rsp_ppn,
  output logic [LANES-1:0]       q3_rsp_fault,
  output logic                   q3_fill_valid,
  output logic [5:0]             q3_fill_tag,
  output logic [LANES-1:0]       q3_fill_lane_mask,
  output logic [27:0]            q3_fill_ppn,
  output logic                   q3_fill_fault,

  // L2 TLB LINK
  output logic                   l2_req_valid,
  input  logic                   l2_req_ready,
  output logic [4:0]             l2_req_id,
  output logic [31:0]            l2_req_vpn,
  output logic [7:0]             l2_req_vmid,
  input  logic                   l2_rsp_valid,
  output logic                   l2_rsp_ready,
  input  logic [4:0]             l2_rsp_id,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [63:0]            l2_rsp_entry,   // bits 63:33 are ignored
  // verilator lint_on UNUSEDSIGNAL

  // AXI4-LITE ON ACLK
  input  logic                   axi_aresetn,
  input  logic                   axi_awvalid,
  output logic                   axi_awready,
  input  logic [11:0]            axi_awaddr,
  input  logic                   axi_wvalid,
  output logic                   axi_wready,
  input  logic [31:0]            axi_wdata,
  input  logic [3:0]             axi_wstrb,
  output logic                   axi_bvalid,
  input  logic                   axi_bready,
  output logic [1:0]             axi_bresp,
  input  logic                   axi_arvalid,
  output logic                   axi_arready,
  input  logic [11:0]            axi_araddr,
  output logic                   axi_rvalid,
  input  logic                   axi_rready,
  output logic [31:0]            axi_rdata,
  output logic [1:0]             axi_rresp,

  // LOAD-RETURN BUS
  input  logic [543:0]           ldret_in,
  output logic [543:0]           ldret_out,

  // SCAN
  input  logic                   scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [39:0]            scan_in,        // chains 36 to 39 are stitched in the layout flow
  // verilator lint_on UNUSEDSIGNAL
  output logic [39:0]            scan_out
);

  // CLOCKS
  // aclk_enable_last has no reset. It settles in the first cycle with
  // aclk_phase low, and resetting it with the core would stop aclk.
  logic                   aclk;
  logic                   aclk_enable;
  logic                   aclk_enable_last;

  assign aclk_enable = aclk_phase & ~aclk_enable_last;

  always_ff @(posedge clk) begin
    aclk_enable_last <= aclk_enable;
  end

  clock_gate u_aclk_gate (
    .clk         (clk),
    .enable      (aclk_enable),
    .test_enable (scan_en),
    .gated_clk   (aclk)
  );

  // RESETS
  logic                   core_reset_sync_n;
  logic                   axi_reset_n;
  logic [3:0]             coal_reset_n;
  logic                   tlb_reset_n;
  logic                   top_reset_n;

  sync_reset u_core_reset_sync (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .reset_out_n (core_reset_sync_n)
  );

  sync_reset u_axi_reset_sync (
    .clk         (aclk),
    .reset_in_n  (axi_aresetn),
    .reset_out_n (axi_reset_n)
  );

  always_ff @(posedge clk) begin
    coal_reset_n <= {4{core_reset_sync_n}};
    tlb_reset_n <= core_reset_sync_n;
    top_reset_n <= core_reset_sync_n;
  end

  // LOAD-RETURN BUS
  logic [543:0]           ldret_middle;

  top_ldret_stage u_ldret_north (
    .clk      (clk),
    .data_in  (ldret_in),
    .data_out (ldret_middle)
  );

  top_ldret_stage u_ldret_band (
    .clk      (clk),
    .data_in  (ldret_middle),
    .data_out (ldret_out)
  );

  // AXI REGISTERS
  logic [255:0]           vmid_enable;
  logic                   inv_request;
  logic [1:0]             inv_kind;
  logic [7:0]             inv_vmid;
  logic [31:0]            inv_vpn;
  logic                   inv_busy;
  logic                   inv_done;

  // The write channel closes on the synchronizer output, a cycle ahead of the
  // distribution register, so that no write is taken once the core is in reset.
  top_axi_regs u_axi (
    .aclk         (aclk),
    .reset_n      (axi_reset_n),
    .port_reset_n (axi_aresetn),
    .core_reset_n (core_reset_sync_n),
    .awvalid      (axi_awvalid),
    .awready      (axi_awready),
    .awaddr       (axi_awaddr),
    .wvalid       (axi_wvalid),
    .wready       (axi_wready),
    .wdata        (axi_wdata),
    .wstrb        (axi_wstrb),
    .bvalid       (axi_bvalid),
    .bready       (axi_bready),
    .arvalid      (axi_arvalid),
    .arready      (axi_arready),
    .araddr       (axi_araddr),
    .rvalid       (axi_rvalid),
    .rready       (axi_rready),
    .rdata        (axi_rdata),
    .vmid_enable  (vmid_enable),
    .inv_request  (inv_request),
    .inv_kind     (inv_kind),
    .inv_vmid     (inv_vmid),
    .inv_vpn      (inv_vpn),
    .inv_busy     (inv_busy),
    .inv_done     (inv_done)
  );

  assign axi_bresp = 2'b00;
  assign axi_rresp = 2'b00;

  // PORT CONTROLS
  // The raw rst_n reaches only its synchronizer. These outputs come from
  // registers that the distributed reset clears, so they fall within four
  // cycles of rst_n falling, as the interface allows.
  logic [3:0]             coal_req_ready;
  logic [3:0]             coal_rsp_valid;
  logic [3:0]             coal_fill_valid;
  logic                   pmt_l2_req_valid;
  logic                   pmt_l2_rsp_ready;

  assign q0_req_ready = coal_req_ready[0];
  assign q1_req_ready = coal_req_ready[1];
  assign q2_req_ready = coal_req_ready[2];
  assign q3_req_ready = coal_req_ready[3];
  assign q0_rsp_valid = coal_rsp_valid[0];
  assign q1_rsp_valid = coal_rsp_valid[1];
  assign q2_rsp_valid = coal_rsp_valid[2];
  assign q3_rsp_valid = coal_rsp_valid[3];
  assign q0_fill_valid = coal_fill_valid[0];
  assign q1_fill_valid = coal_fill_valid[1];
  assign q2_fill_valid = coal_fill_valid[2];
  assign q3_fill_valid = coal_fill_valid[3];
  assign l2_req_valid = pmt_l2_req_valid;
  assign l2_rsp_ready = pmt_l2_rsp_ready;

  // COALESCER SIGNALS, indexed by quadrant
  logic [3:0]             lk_valid [4];
  logic [3:0]             lk_retry [4];
  logic [3:0]             lk_resv [4];
  logic [4*30-1:0]        lk_vpn [4];
  logic [4*8-1:0]         lk_vmid [4];
  logic [4*LANES-1:0]     lk_mask [4];
  logic [4*6-1:0]         lk_tag [4];
  logic [3:0]             lk_grant [4];
  logic [3:0]             res_valid [4];
  logic [4*2-1:0]         res_kind [4];
  logic [3:0]             res_fault;
  logic [4*28-1:0]        res_ppn;
  logic [3:0]             pf_valid;
  logic [5:0]             pf_tag [4];
  logic [LANES-1:0]       pf_mask [4];
  logic [27:0]            pf_ppn;
  logic                   pf_fault;
  logic [3:0]             pf_wake;
  logic [3:0]             parked;

  // COALESCERS
  coalescer u_coal0 (
    .clk            (clk),
    .rst_n          (coal_reset_n[0]),
    .req_valid      (q0_req_valid),
    .req_ready      (coal_req_ready[0]),
    .req_lane_valid (q0_req_lane_valid),
    .req_vpn        (q0_req_vpn),
    .req_vmid       (q0_req_vmid),
    .req_tag        (q0_req_tag),
    .rsp_valid      (coal_rsp_valid[0]),
    .rsp_tag        (q0_rsp_tag),
    .rsp_lane_mask  (q0_rsp_lane_mask),
    .rsp_ppn        (q0_rsp_ppn),
    .rsp_fault      (q0_rsp_fault),
    .fill_valid     (coal_fill_valid[0]),
    .fill_tag       (q0_fill_tag),
    .fill_lane_mask (q0_fill_lane_mask),
    .fill_ppn       (q0_fill_ppn),
    .fill_fault     (q0_fill_fault),
    .lk_valid       (lk_valid[0]),
    .lk_retry       (lk_retry[0]),
    .lk_resv        (lk_resv[0]),
    .lk_vpn         (lk_vpn[0]),
    .lk_vmid        (lk_vmid[0]),
    .lk_mask        (lk_mask[0]),
    .lk_tag         (lk_tag[0]),
    .lk_grant       (lk_grant[0]),
    .res_valid      (res_valid[0]),
    .res_kind       (res_kind[0]),
    .res_fault      (res_fault),
    .res_ppn        (res_ppn),
    .pf_valid       (pf_valid[0]),
    .pf_tag         (pf_tag[0]),
    .pf_mask        (pf_mask[0]),
    .pf_ppn         (pf_ppn),
    .pf_fault       (pf_fault),
    .pf_wake        (pf_wake[0]),
    .parked         (parked[0]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7:0]),
    .scan_out       (scan_out[7:0])
  );

  coalescer u_coal1 (
    .clk            (clk),
    .rst_n          (coal_reset_n[1]),
    .req_valid      (q1_req_valid),
    .req_ready      (coal_req_ready[1]),
    .req_lane_valid (q1_req_lane_valid),
    .req_vpn        (q1_req_vpn),
    .req_vmid       (q1_req_vmid),
    .req_tag        (q1_req_tag),
    .rsp_valid      (coal_rsp_valid[1]),
    .rsp_tag        (q1_rsp_tag),
    .rsp_lane_mask  (q1_rsp_lane_mask),
    .rsp_ppn        (q1_rsp_ppn),
    .rsp_fault      (q1_rsp_fault),
    .fill_valid     (coal_fill_valid[1]),
    .fill_tag       (q1_fill_tag),
    .fill_lane_mask (q1_fill_lane_mask),
    .fill_ppn       (q1_fill_ppn),
    .fill_fault     (q1_fill_fault),
    .lk_valid       (lk_valid[1]),
    .lk_retry       (lk_retry[1]),
    .lk_resv        (lk_resv[1]),
    .lk_vpn         (lk_vpn[1]),
    .lk_vmid        (lk_vmid[1]),
    .lk_mask        (lk_mask[1]),
    .lk_tag         (lk_tag[1]),
    .lk_grant       (lk_grant[1]),
    .res_valid      (res_valid[1]),
    .res_kind       (res_kind[1]),
    .res_fault      (res_fault),
    .res_ppn        (res_ppn),
    .pf_valid       (pf_valid[1]),
    .pf_tag         (pf_tag[1]),
    .pf_mask        (pf_mask[1]),
    .pf_ppn         (pf_ppn),
    .pf_fault       (pf_fault),
    .pf_wake        (pf_wake[1]),
    .parked         (parked[1]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[15:8]),
    .scan_out       (scan_out[15:8])
  );

  coalescer u_coal2 (
    .clk            (clk),
    .rst_n          (coal_reset_n[2]),
    .req_valid      (q2_req_valid),
    .req_ready      (coal_req_ready[2]),
    .req_lane_valid (q2_req_lane_valid),
    .req_vpn        (q2_req_vpn),
    .req_vmid       (q2_req_vmid),
    .req_tag        (q2_req_tag),
    .rsp_valid      (coal_rsp_valid[2]),
    .rsp_tag        (q2_rsp_tag),
    .rsp_lane_mask  (q2_rsp_lane_mask),
    .rsp_ppn        (q2_rsp_ppn),
    .rsp_fault      (q2_rsp_fault),
    .fill_valid     (coal_fill_valid[2]),
    .fill_tag       (q2_fill_tag),
    .fill_lane_mask (q2_fill_lane_mask),
    .fill_ppn       (q2_fill_ppn),
    .fill_fault     (q2_fill_fault),
    .lk_valid       (lk_valid[2]),
    .lk_retry       (lk_retry[2]),
    .lk_resv        (lk_resv[2]),
    .lk_vpn         (lk_vpn[2]),
    .lk_vmid        (lk_vmid[2]),
    .lk_mask        (lk_mask[2]),
    .lk_tag         (lk_tag[2]),
    .lk_grant       (lk_grant[2]),
    .res_valid      (res_valid[2]),
    .res_kind       (res_kind[2]),
    .res_fault      (res_fault),
    .res_ppn        (res_ppn),
    .pf_valid       (pf_valid[2]),
    .pf_tag         (pf_tag[2]),
    .pf_mask        (pf_mask[2]),
    .pf_ppn         (pf_ppn),
    .pf_fault       (pf_fault),
    .pf_wake        (pf_wake[2]),
    .parked         (parked[2]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[23:16]),
    .scan_out       (scan_out[23:16])
  );

  coalescer u_coal3 (
    .clk            (clk),
    .rst_n          (coal_reset_n[3]),
    .req_valid      (q3_req_valid),
    .req_ready      (coal_req_ready[3]),
    .req_lane_valid (q3_req_lane_valid),
    .req_vpn        (q3_req_vpn),
    .req_vmid       (q3_req_vmid),
    .req_tag        (q3_req_tag),
    .rsp_valid      (coal_rsp_valid[3]),
    .rsp_tag        (q3_rsp_tag),
    .rsp_lane_mask  (q3_rsp_lane_mask),
    .rsp_ppn        (q3_rsp_ppn),
    .rsp_fault      (q3_rsp_fault),
    .fill_valid     (coal_fill_valid[3]),
    .fill_tag       (q3_fill_tag),
    .fill_lane_mask (q3_fill_lane_mask),
    .fill_ppn       (q3_fill_ppn),
    .fill_fault     (q3_fill_fault),
    .lk_valid       (lk_valid[3]),
    .lk_retry       (lk_retry[3]),
    .lk_resv        (lk_resv[3]),
    .lk_vpn         (lk_vpn[3]),
    .lk_vmid        (lk_vmid[3]),
    .lk_mask        (lk_mask[3]),
    .lk_tag         (lk_tag[3]),
    .lk_grant       (lk_grant[3]),
    .res_valid      (res_valid[3]),
    .res_kind       (res_kind[3]),
    .res_fault      (res_fault),
    .res_ppn        (res_ppn),
    .pf_valid       (pf_valid[3]),
    .pf_tag         (pf_tag[3]),
    .pf_mask        (pf_mask[3]),
    .pf_ppn         (pf_ppn),
    .pf_fault       (pf_fault),
    .pf_wake        (pf_wake[3]),
    .parked         (parked[3]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[31:24]),
    .scan_out       (scan_out[31:24])
  );

  // TLB ARRAY
  logic [3:0]             op_valid;
  logic [4*2-1:0]         op_kind;
  logic [4*30-1:0]        op_vpn;
  logic [4*8-1:0]         op_vmid;
  logic [32:0]            op_data;
  logic                   inv_all;
  logic [3:0]             tlb_res_valid;
  logic [3:0]             tlb_res_hit;
  logic [3:0]             tlb_res_fault;
  logic [4*28-1:0]        tlb_res_ppn;

  tlb_banks u_tlb (
    .clk       (clk),
    .rst_n     (tlb_reset_n),
    .op_valid  (op_valid),
    .op_kind   (op_kind),
    .op_vpn    (op_vpn),
    .op_vmid   (op_vmid),
    .op_data   ({4{op_data}}),
    .inv_all   (inv_all),
    .res_valid (tlb_res_valid),
    .res_hit   (tlb_res_hit),
    .res_fault (tlb_res_fault),
    .res_ppn   (tlb_res_ppn),
    .scan_en   (scan_en),
    .scan_in   (scan_in[35:32]),
    .scan_out  (scan_out[35:32])
  );

  // The top's own chains are stitched in the layout flow.
  assign scan_out[39:36] = 4'b0000;

  // CYCLE PARITY
  logic                   cycle_parity;

  always_ff @(posedge clk) begin
    if (!top_reset_n)
      cycle_parity <= 1'b0;
    else
      cycle_parity <= ~cycle_parity;
  end

  // INVALIDATION ENGINE
  logic [3:0]             step_request;
  logic [3:0]             step_spare;
  logic [1:0]             step_kind;
  logic [4*30-1:0]        step_vpn;
  logic [7:0]             step_vmid;
  logic [3:0]             step_allowed;
  logic [3:0]             step_grant;
  logic                   all_grant;
  logic                   mark;
  logic [1:0]             mark_kind;
  logic [31:0]            mark_vpn;
  logic [7:0]             mark_vmid;

  top_inv_engine u_inv (
    .clk          (clk),
    .reset_n      (top_reset_n),
    .request      (inv_request),
    .kind         (inv_kind),
    .vmid         (inv_vmid),
    .vpn          (inv_vpn),
    .busy         (inv_busy),
    .done         (inv_done),
    .step_request (step_request),
    .step_spare   (step_spare),
    .step_kind    (step_kind),
    .step_vpn     (step_vpn),
    .step_vmid    (step_vmid),
    .step_allowed (step_allowed),
    .step_grant   (step_grant),
    .all_grant    (all_grant),
    .inv_all      (inv_all),
    .mark         (mark),
    .mark_kind    (mark_kind),
    .mark_vpn     (mark_vpn),
    .mark_vmid    (mark_vmid)
  );

  // BANK ARBITERS AND T16 TO T19 DELAY
  logic [3:0]             fill_request;
  logic [3:0]             fill_grant;
  logic [29:0]            fill_vpn;
  logic [7:0]             fill_vmid;
  logic [32:0]            fill_data;
  logic [3:0]             bank_grant [4];
  logic [4*30-1:0]        search_vpn;
  logic [4*8-1:0]         search_vmid;
  logic [15:0]            look_sharers;
  logic [4*30-1:0]        look_vpn;
  logic [4*8-1:0]         look_vmid;
  logic [3:0]             look_enabled;
  logic [16*LANES-1:0]    look_mask;
  logic [16*6-1:0]        look_tag;
  logic [15:0]            look_resv;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic [3:0]             request_valid;
    logic [3:0]             request_retry;
    logic [3:0]             request_resv;
    logic [4*30-1:0]        request_vpn;
    logic [4*8-1:0]         request_vmid;
    logic [4*LANES-1:0]     request_mask;
    logic [4*6-1:0]         request_tag;
    logic [4*LANES-1:0]     sharer_mask;
    logic [4*6-1:0]         sharer_tag;
    logic [3:0]             sharer_resv;

    for (genvar q = 0; q < 4; q++) begin : g_quadrant
      assign request_valid[q] = lk_valid[q][b];
      assign request_retry[q] = lk_retry[q][b];
      assign request_resv[q] = lk_resv[q][b];
      assign request_vpn[30*q +: 30] = lk_vpn[q][30*b +: 30];
      assign request_vmid[8*q +: 8] = lk_vmid[q][8*b +: 8];
      assign request_mask[LANES*q +: LANES] = lk_mask[q][LANES*b +: LANES];
      assign request_tag[6*q +: 6] = lk_tag[q][6*b +: 6];
    end

    top_bank_arbiter #(
      .LANES (LANES)
    ) u_arbiter (
      .clk           (clk),
      .reset_n       (top_reset_n),
      .cycle_parity  (cycle_parity),
      .request_valid (request_valid),
      .request_retry (request_retry),
      .request_resv  (request_resv),
      .request_vpn   (request_vpn),
      .request_vmid  (request_vmid),
      .request_mask  (request_mask),
      .request_tag   (request_tag),
      .grant         (bank_grant[b]),
      .fill_request  (fill_request[b]),
      .fill_vpn      (fill_vpn),
      .fill_vmid     (fill_vmid),
      .fill_grant    (fill_grant[b]),
      .step_request  (step_request[b]),
      .step_spare    (step_spare[b]),
      .step_kind     (step_kind),
      .step_vpn      (step_vpn[30*b +: 30]),
      .step_vmid     (step_vmid),
      .all_grant     (all_grant),
      .step_allowed  (step_allowed[b]),
      .step_grant    (step_grant[b]),
      .op_valid      (op_valid[b]),
      .op_kind       (op_kind[2*b +: 2]),
      .op_vpn        (op_vpn[30*b +: 30]),
      .op_vmid       (op_vmid[8*b +: 8]),
      .sharer_mask   (sharer_mask),
      .sharer_tag    (sharer_tag),
      .sharer_resv   (sharer_resv)
    );

    top_lookup_delay #(
      .LANES (LANES)
    ) u_delay (
      .clk         (clk),
      .reset_n     (top_reset_n),
      .vmid_enable (vmid_enable),
      .sharers_t16 (bank_grant[b]),
      .vpn_t16     (op_vpn[30*b +: 30]),
      .vmid_t16    (op_vmid[8*b +: 8]),
      .mask_t16    (sharer_mask),
      .tag_t16     (sharer_tag),
      .resv_t16    (sharer_resv),
      .vpn_b17     (search_vpn[30*b +: 30]),
      .vmid_b17    (search_vmid[8*b +: 8]),
      .sharers_b18 (look_sharers[4*b +: 4]),
      .vpn_b18     (look_vpn[30*b +: 30]),
      .vmid_b18    (look_vmid[8*b +: 8]),
      .enabled_b18 (look_enabled[b]),
      .mask_b18    (look_mask[4*LANES*b +: 4*LANES]),
      .tag_b18     (look_tag[24*b +: 24]),
      .resv_b18    (look_resv[4*b +: 4])
    );
  end

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      for (int b = 0; b < 4; b++)
        lk_grant[q][b] = bank_grant[b][q];
    end
  end

  // One copy of the fill word serves all four banks, as only one fill is in
  // flight.
  always_ff @(posedge clk) begin
    op_data <= fill_data;
  end

  // PMT
  logic [15:0]            pmt_res_valid;
  logic [16*2-1:0]        pmt_res_kind;
  logic [4*6-1:0]         pmt_pf_tag;
  logic [4*LANES-1:0]     pmt_pf_mask;

  top_pmt #(
    .LANES (LANES)
  ) u_pmt (
    .clk          (clk),
    .reset_n      (top_reset_n),
    .search_vpn   (search_vpn),
    .search_vmid  (search_vmid),
    .look_sharers (look_sharers),
    .look_vpn     (look_vpn),
    .look_vmid    (look_vmid),
    .look_enabled (look_enabled),
    .look_mask    (look_mask),
    .look_tag     (look_tag),
    .look_resv    (look_resv),
    .tlb_valid    (tlb_res_valid),
    .tlb_hit      (tlb_res_hit),
    .tlb_fault    (tlb_res_fault),
    .tlb_ppn      (tlb_res_ppn),
    .res_valid    (pmt_res_valid),
    .res_kind     (pmt_res_kind),
    .res_fault    (res_fault),
    .res_ppn      (res_ppn),
    .parked       (parked),
    .pf_wake      (pf_wake),
    .pf_valid     (pf_valid),
    .pf_tag       (pmt_pf_tag),
    .pf_mask      (pmt_pf_mask),
    .pf_ppn       (pf_ppn),
    .pf_fault     (pf_fault),
    .fill_request (fill_request),
    .fill_vpn     (fill_vpn),
    .fill_vmid    (fill_vmid),
    .fill_data    (fill_data),
    .fill_grant   (fill_grant),
    .mark         (mark),
    .mark_kind    (mark_kind),
    .mark_vpn     (mark_vpn),
    .mark_vmid    (mark_vmid),
    .l2_req_valid (pmt_l2_req_valid),
    .l2_req_ready (l2_req_ready),
    .l2_req_id    (l2_req_id),
    .l2_req_vpn   (l2_req_vpn),
    .l2_req_vmid  (l2_req_vmid),
    .l2_rsp_valid (l2_rsp_valid),
    .l2_rsp_ready (pmt_l2_rsp_ready),
    .l2_rsp_id    (l2_rsp_id),
    .l2_rsp_entry (l2_rsp_entry[32:0])
  );

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      res_valid[q] = pmt_res_valid[4*q +: 4];
      res_kind[q] = pmt_res_kind[8*q +: 8];
      pf_tag[q] = pmt_pf_tag[6*q +: 6];
      pf_mask[q] = pmt_pf_mask[LANES*q +: LANES];
    end
  end
endmodule
