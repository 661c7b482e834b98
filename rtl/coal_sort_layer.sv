// One compare-exchange layer of the bitonic page sorter and its stage register.
module coal_sort_layer #(
  parameter int WIDTH        = 16,
  parameter int KEY_BITS     = 33,
  parameter int ELEMENT_BITS = 37,     // key above the lane index
  parameter int PASS_BITS    = 14,
  parameter int BLOCK        = 2,      // size of the bitonic merge this layer belongs to
  parameter int DISTANCE     = 1
) (
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,
  input  logic                                 advance,

  input  logic                                 in_valid,
  input  logic [WIDTH-1:0][ELEMENT_BITS-1:0]   in_element,
  input  logic [PASS_BITS-1:0]                 in_pass,

  output logic                                 out_valid,
  output logic [WIDTH-1:0][ELEMENT_BITS-1:0]   out_element,
  output logic [PASS_BITS-1:0]                 out_pass
);

  logic [WIDTH-1:0][ELEMENT_BITS-1:0] exchanged;
  logic                               stage_clk;

  // COMPARE AND EXCHANGE
  for (genvar i = 0; i < WIDTH; i++) begin : g_pair
    if ((i & DISTANCE) == 0) begin : g_exchange
      localparam int  PARTNER   = i + DISTANCE;
      localparam bit  ASCENDING = (i & BLOCK) == 0;

      logic [KEY_BITS-1:0] low_key;
      logic [KEY_BITS-1:0] high_key;
      logic                swap;

      assign low_key  = in_element[i][ELEMENT_BITS-1 -: KEY_BITS];
      assign high_key = in_element[PARTNER][ELEMENT_BITS-1 -: KEY_BITS];

      if (ASCENDING) begin : g_up
        assign swap = low_key > high_key;
      end else begin : g_down
        assign swap = low_key < high_key;
      end

      assign exchanged[i]       = swap ? in_element[PARTNER] : in_element[i];
      assign exchanged[PARTNER] = swap ? in_element[i] : in_element[PARTNER];
    end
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
    out_element <= exchanged;
    out_pass    <= in_pass;
  end

endmodule
