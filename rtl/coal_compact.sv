// Compaction of the unique pages to the front of the list and bank offsets (C13).
module coal_compact #(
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
  input  logic [WIDTH-1:0][29:0]             in_vpn,
  input  logic [WIDTH-1:0][LANES-1:0]        in_mask,
  input  logic [WIDTH-1:0]                   in_keep,
  input  logic [WIDTH-1:0][INDEX_BITS-1:0]   in_shift,
  input  logic [3:0][INDEX_BITS:0]           in_bank_pages,
  input  logic [LANES-1:0]                   in_lanes,
  input  logic [PASS_BITS-1:0]               in_pass,

  output logic                               out_valid,
  output logic [WIDTH-1:0][29:0]             out_vpn,       // pages of bank 0 first, then 1, 2, 3
  output logic [WIDTH-1:0][LANES-1:0]        out_mask,
  output logic [3:0][INDEX_BITS-1:0]         out_bank_first,
  output logic [3:0][INDEX_BITS:0]           out_bank_pages,
  output logic [LANES-1:0]                   out_lanes,
  output logic [PASS_BITS-1:0]               out_pass
);

  localparam int PAGE_BITS = 30 + LANES;

  logic [WIDTH-1:0][PAGE_BITS-1:0]  page [INDEX_BITS+1];
  logic [WIDTH-1:0]                 keep [INDEX_BITS+1];
  logic [WIDTH-1:0][INDEX_BITS-1:0] shift [INDEX_BITS+1];
  logic [3:0][INDEX_BITS:0]         bank_first;
  logic [WIDTH-1:0][29:0]           vpn;
  logic [WIDTH-1:0][LANES-1:0]      mask;
  logic                             stage_clk;

  for (genvar i = 0; i < WIDTH; i++) begin : g_entry
    assign page[0][i] = {in_vpn[i], in_mask[i]};
    assign vpn[i]     = page[INDEX_BITS][i][PAGE_BITS-1 -: 30];
    assign mask[i]    = page[INDEX_BITS][i][LANES-1:0];
  end

  assign keep[0]  = in_keep;
  assign shift[0] = in_shift;

  // SHIFT NETWORK
  // Moving by the low offset bit first never lands two kept pages on one place.
  for (genvar step = 0; step < INDEX_BITS; step++) begin : g_step
    localparam int DISTANCE = 1 << step;
    for (genvar i = 0; i < WIDTH; i++) begin : g_place
      logic arrives;
      logic stays;

      if (i + DISTANCE < WIDTH) begin : g_from_above
        assign arrives = keep[step][i+DISTANCE] & shift[step][i+DISTANCE][step];
      end else begin : g_top
        assign arrives = 1'b0;
      end

      assign stays = keep[step][i] & !shift[step][i][step];

      if (i + DISTANCE < WIDTH) begin : g_move
        assign page[step+1][i]  = arrives ? page[step][i+DISTANCE] : page[step][i];
        assign shift[step+1][i] = arrives ? shift[step][i+DISTANCE] : shift[step][i];
      end else begin : g_hold
        assign page[step+1][i]  = page[step][i];
        assign shift[step+1][i] = shift[step][i];
      end

      assign keep[step+1][i] = arrives | stays;
    end
  end

  // BANK OFFSETS
  assign bank_first[0] = '0;
  assign bank_first[1] = in_bank_pages[0];
  assign bank_first[2] = in_bank_pages[0] + in_bank_pages[1];
  assign bank_first[3] = in_bank_pages[0] + in_bank_pages[1] + in_bank_pages[2];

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
    out_vpn   <= vpn;
    out_mask  <= mask;
    out_bank_pages <= in_bank_pages;
    out_lanes <= in_lanes;
    out_pass  <= in_pass;
    for (int bank = 0; bank < 4; bank++)
      out_bank_first[bank] <= bank_first[bank][INDEX_BITS-1:0];
  end

endmodule
