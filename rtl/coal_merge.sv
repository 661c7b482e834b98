// Unique page flags and lane masks of the sorted pass (C11).
module coal_merge #(
  parameter int LANES        = 16,
  parameter int WIDTH        = 16,
  parameter int INDEX_BITS   = 4,
  parameter int ELEMENT_BITS = 37,
  parameter int PASS_BITS    = 14
) (
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,
  input  logic                                 advance,

  input  logic                                 in_valid,
  input  logic [WIDTH-1:0][ELEMENT_BITS-1:0]   in_element,     // {invalid, bank, vpn[31:2], lane}
  input  logic [PASS_BITS-1:0]                 in_pass,

  output logic                                 out_valid,
  output logic [WIDTH-1:0][31:0]               out_page,       // {bank, vpn[31:2]}
  output logic [WIDTH-1:0][LANES-1:0]          out_mask,
  output logic [WIDTH-1:0]                     out_last,       // last entry of its page, carries the full mask
  output logic [LANES-1:0]                     out_lanes,
  output logic [PASS_BITS-1:0]                 out_pass
);

  localparam int LEVELS = $clog2(WIDTH);

  logic [WIDTH-1:0]            present;
  logic [WIDTH-1:0][31:0]      page;
  logic [WIDTH:0]              same;                  // equal to the entry below
  logic [WIDTH-1:0]            last;
  logic [WIDTH-1:0][LANES-1:0] lane_bit;
  logic [WIDTH-1:0]            start [LEVELS+1];      // a page starts inside the scanned span
  logic [WIDTH-1:0][LANES-1:0] scan [LEVELS+1];
  logic [LANES-1:0]            lanes;
  logic                        stage_clk;

  // NEIGHBOUR COMPARE
  for (genvar i = 0; i < WIDTH; i++) begin : g_entry
    assign present[i]  = !in_element[i][ELEMENT_BITS-1];
    assign page[i]     = in_element[i][ELEMENT_BITS-2 -: 32];

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      assign lane_bit[i][lane] = present[i] & (in_element[i][INDEX_BITS-1:0] == INDEX_BITS'(lane));
    end

    if (i == 0) begin : g_first
      assign same[i] = 1'b0;
    end else begin : g_next
      assign same[i] = present[i] & (page[i] == page[i-1]);
    end

    assign last[i] = present[i] & !same[i+1];
  end

  assign same[WIDTH] = 1'b0;

  // SEGMENTED OR SCAN
  assign start[0] = ~same[WIDTH-1:0];
  assign scan[0]  = lane_bit;

  for (genvar level = 1; level <= LEVELS; level++) begin : g_level
    localparam int SPAN = 1 << (level - 1);
    for (genvar i = 0; i < WIDTH; i++) begin : g_node
      if (i >= SPAN) begin : g_combine
        assign start[level][i] = start[level-1][i] | start[level-1][i-SPAN];
        assign scan[level][i]  = start[level-1][i] ? scan[level-1][i] : scan[level-1][i] | scan[level-1][i-SPAN];
      end else begin : g_keep
        assign start[level][i] = start[level-1][i];
        assign scan[level][i]  = scan[level-1][i];
      end
    end
  end

  always_comb begin
    lanes = '0;
    for (int i = 0; i < WIDTH; i++)
      lanes = lanes | lane_bit[i];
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
    out_page  <= page;
    out_mask  <= scan[LEVELS];
    out_last  <= last;
    out_lanes <= lanes;
    out_pass  <= in_pass;
  end

endmodule
