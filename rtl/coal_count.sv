// Compaction offsets and page counts per bank (C12).
module coal_count #(
  parameter int LANES      = 16,
  parameter int WIDTH      = 16,
  parameter int INDEX_BITS = 4,
  parameter int PASS_BITS  = 14
) (
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,
  input  logic                               advance,

  input  logic                               in_valid,
  input  logic [WIDTH-1:0][31:0]             in_page,
  input  logic [WIDTH-1:0][LANES-1:0]        in_mask,
  input  logic [WIDTH-1:0]                   in_last,
  input  logic [LANES-1:0]                   in_lanes,
  input  logic [PASS_BITS-1:0]               in_pass,

  output logic                               out_valid,
  output logic [WIDTH-1:0][29:0]             out_vpn,
  output logic [WIDTH-1:0][LANES-1:0]        out_mask,
  output logic [WIDTH-1:0]                   out_keep,
  output logic [WIDTH-1:0][INDEX_BITS-1:0]   out_shift,     // dropped entries below, the move towards entry 0
  output logic [3:0][INDEX_BITS:0]           out_bank_pages,
  output logic [LANES-1:0]                   out_lanes,
  output logic [PASS_BITS-1:0]               out_pass
);

  logic [WIDTH-1:0][INDEX_BITS:0]   dropped_below;
  logic [WIDTH-1:0][INDEX_BITS-1:0] shift;
  logic [WIDTH-1:0][29:0]           vpn;
  logic [3:0][INDEX_BITS:0]         bank_pages;
  logic                             stage_clk;

  // COMPACTION OFFSETS
  coal_prefix_count #(
    .WIDTH      (WIDTH),
    .COUNT_BITS (INDEX_BITS + 1)
  ) u_dropped (
    .bits   (~in_last),
    .below  (dropped_below)
  );

  for (genvar i = 0; i < WIDTH; i++) begin : g_entry
    assign shift[i] = dropped_below[i][INDEX_BITS-1:0];
    assign vpn[i]   = in_page[i][29:0];
  end

  // PAGES PER BANK
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic [WIDTH-1:0] in_bank;
    for (genvar i = 0; i < WIDTH; i++) begin : g_entry
      assign in_bank[i] = in_last[i] & (in_page[i][31:30] == 2'(bank));
    end
    coal_bit_count #(
      .WIDTH      (WIDTH),
      .COUNT_BITS (INDEX_BITS + 1)
    ) u_pages (
      .bits  (in_bank),
      .count (bank_pages[bank])
    );
  end

  // STAGE REGISTER
  clock_gate u_gate (
    .clk         (clk),
    .enable      (advance & in_valid),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      out_valid <= 1'b0;
    else if (advance)
      out_valid <= in_valid;
  end

  always_ff @(posedge stage_clk) begin
    out_vpn        <= vpn;
    out_mask       <= in_mask;
    out_keep       <= in_last;
    out_shift      <= shift;
    out_bank_pages <= bank_pages;
    out_lanes      <= in_lanes;
    out_pass       <= in_pass;
  end

endmodule
