// Four-bank, four-way L1 TLB array with its valid bits and replacement state.
module tlb_banks (
  input  logic                   clk,
  input  logic                   rst_n,          // registered core reset from the top

  // BANK OPERATIONS, registered in the top at T16
  input  logic [3:0]             op_valid,
  input  logic [4*2-1:0]         op_kind,        // 0 lookup, 1 fill, 2 invalidate page, 3 invalidate VMID step
  input  logic [4*30-1:0]        op_vpn,         // vpn[31:2]: tag vpn[31:9], set vpn[8:2]
  input  logic [4*8-1:0]         op_vmid,
  input  logic [4*33-1:0]        op_data,        // fill word {permissions[3:0], fault, ppn[27:0]}
  input  logic                   inv_all,

  // LOOKUP RESULTS, registered at B18
  output logic [3:0]             res_valid,
  output logic [3:0]             res_hit,
  output logic [3:0]             res_fault,
  output logic [4*28-1:0]        res_ppn,

  // SCAN
  input  logic                   scan_en,
  input  logic [3:0]             scan_in,
  output logic [3:0]             scan_out
);

  localparam logic [1:0] KIND_LOOKUP = 2'd0;
  localparam logic [1:0] KIND_FILL = 2'd1;
  localparam logic [1:0] KIND_INV_PAGE = 2'd2;
  localparam logic [1:0] KIND_INV_VMID = 2'd3;

  assign scan_out = '0;

  for (genvar b = 0; b < 4; b++) begin : g_bank

    logic [6:0]  set;
    logic [22:0] tag;
    logic [7:0]  vmid;
    logic [1:0]  kind;
    logic        fill;
    logic        read;
    logic [1:0]  fill_way;
    logic [63:0] write_word;
    logic [63:0] read_word [4];

    logic        compare_active;
    logic [1:0]  compare_kind;
    logic [22:0] compare_tag;
    logic [7:0]  compare_vmid;
    logic        lookup;
    logic        inv_page;
    logic        inv_vmid;
    logic [3:0]  set_valid;
    logic [3:0]  vmid_match;
    logic [3:0]  page_match;
    logic [3:0]  hit_ways;
    logic [3:0]  clear_ways;
    logic        hit;
    logic [1:0]  hit_way;
    logic [28:0] hit_entry;          // {fault, ppn}

    logic        result_valid;
    logic        result_hit;
    logic [28:0] result_entry;

    // B17 OPERATION
    // The op_* ports come from flops in the top and go to the macro pins
    // without a flop on this side.
    assign set = op_vpn[30*b +: 7];
    assign tag = op_vpn[30*b+7 +: 23];
    assign vmid = op_vmid[8*b +: 8];
    assign kind = op_kind[2*b +: 2];
    assign fill = op_valid[b] && kind == KIND_FILL;
    assign read = op_valid[b] && kind != KIND_FILL;
    assign write_word = {tag, vmid, op_data[33*b +: 33]};

    // WAYS
    for (genvar w = 0; w < 4; w++) begin : g_way
      logic write;

      assign write = fill && fill_way == 2'(w);

      sram_128x64 u_sram (
        .clk          (clk),
        .enable       (read || write),
        .write_enable (write),
        .address      (set),
        .write_data   (write_word),
        .read_data    (read_word[w])
      );
    end

    // VALID BITS AND REPLACEMENT
    tlb_bank_state u_state (
      .clk         (clk),
      .rst_n       (rst_n),
      .inv_all     (inv_all),
      .set         (set),
      .fill        (fill),
      .fill_way    (fill_way),
      .set_valid   (set_valid),
      .hit         (hit),
      .hit_way     (hit_way),
      .clear_ways  (clear_ways)
    );

    // B18 REGISTERS
    always_ff @(posedge clk) begin
      if (!rst_n)
        compare_active <= 1'b0;
      else
        compare_active <= read;
    end

    always_ff @(posedge clk) begin
      compare_kind <= kind;
      compare_tag <= tag;
      compare_vmid <= vmid;
    end

    assign lookup = compare_active && compare_kind == KIND_LOOKUP;
    assign inv_page = compare_active && compare_kind == KIND_INV_PAGE;
    assign inv_vmid = compare_active && compare_kind == KIND_INV_VMID;

    // B18 COMPARE
    // The valid bits gate every match, because the word of a way that was
    // never filled is unknown.
    for (genvar w = 0; w < 4; w++) begin : g_match
      assign vmid_match[w] = set_valid[w] && read_word[w][40:33] == compare_vmid;
      assign page_match[w] = vmid_match[w] && read_word[w][63:41] == compare_tag;
    end

    assign hit_ways = lookup ? page_match : 4'b0000;
    assign clear_ways = (inv_page ? page_match : 4'b0000) | (inv_vmid ? vmid_match : 4'b0000);
    assign hit = |hit_ways;
    assign hit_way = {hit_ways[2] || hit_ways[3], hit_ways[1] || hit_ways[3]};

    // WAY SELECT
    // A page is never installed twice in a set, so at most one way matches
    // and the ways can be ORed.
    always_comb begin
      hit_entry = '0;
      for (int w = 0; w < 4; w++)
        hit_entry |= {29{hit_ways[w]}} & read_word[w][28:0];
    end

    // RESULT
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        result_valid <= 1'b0;
        result_hit <= 1'b0;
      end
      else begin
        result_valid <= lookup;
        result_hit <= hit;
      end
    end

    always_ff @(posedge clk) begin
      result_entry <= hit_entry;
    end

    assign res_valid[b] = result_valid;
    assign res_hit[b] = result_hit;
    assign res_fault[b] = result_entry[28];
    assign res_ppn[28*b +: 28] = result_entry[27:0];

  end

endmodule
