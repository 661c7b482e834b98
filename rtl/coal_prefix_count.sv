// Exclusive prefix count of a bit vector by a Sklansky tree.
module coal_prefix_count #(
  parameter int WIDTH      = 16,
  parameter int COUNT_BITS = 5
) (
  input  logic [WIDTH-1:0]                 bits,
  output logic [WIDTH-1:0][COUNT_BITS-1:0] below        // set bits below each position
);

  localparam int LEVELS = $clog2(WIDTH);

  logic [WIDTH-1:0][COUNT_BITS-1:0] sum [LEVELS+1];     // inclusive sums by tree level

  for (genvar i = 0; i < WIDTH; i++) begin : g_leaf
    assign sum[0][i] = COUNT_BITS'(bits[i]);
  end

  // SKLANSKY LEVELS
  for (genvar level = 1; level <= LEVELS; level++) begin : g_level
    localparam int HALF = 1 << (level - 1);
    for (genvar i = 0; i < WIDTH; i++) begin : g_node
      if ((i & HALF) != 0) begin : g_add
        localparam int LEFT = ((i >> level) << level) + HALF - 1;
        assign sum[level][i] = sum[level-1][i] + sum[level-1][LEFT];
      end else begin : g_keep
        assign sum[level][i] = sum[level-1][i];
      end
    end
  end

  assign below[0] = '0;
  for (genvar i = 1; i < WIDTH; i++) begin : g_before
    assign below[i] = sum[LEVELS][i-1];
  end

endmodule
