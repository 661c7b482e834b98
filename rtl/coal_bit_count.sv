// Number of set bits in a vector by a balanced adder tree.
module coal_bit_count #(
  parameter int WIDTH      = 16,
  parameter int COUNT_BITS = 5
) (
  input  logic [WIDTH-1:0]      bits,
  output logic [COUNT_BITS-1:0] count
);

  if (WIDTH == 1) begin : g_leaf
    assign count = COUNT_BITS'(bits);
  end else begin : g_split
    localparam int LOW_WIDTH = WIDTH / 2;

    logic [COUNT_BITS-1:0] low_count;
    logic [COUNT_BITS-1:0] high_count;

    coal_bit_count #(
      .WIDTH      (LOW_WIDTH),
      .COUNT_BITS (COUNT_BITS)
    ) u_low (
      .bits  (bits[LOW_WIDTH-1:0]),
      .count (low_count)
    );

    coal_bit_count #(
      .WIDTH      (WIDTH - LOW_WIDTH),
      .COUNT_BITS (COUNT_BITS)
    ) u_high (
      .bits  (bits[WIDTH-1:LOW_WIDTH]),
      .count (high_count)
    );

    assign count = low_count + high_count;
  end

endmodule
