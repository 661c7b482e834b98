// Two-flop synchronizer for an asynchronous active-low reset.
module sync_reset (
  input  logic clk,
  input  logic reset_in_n,           // asynchronous level
  output logic reset_out_n
);

  logic first_stage;

  // Assertion is synchronized too, because the ASAP7 scan flops have no
  // asynchronous reset. The reset therefore needs clk running to take effect.
  always_ff @(posedge clk) begin
    first_stage <= reset_in_n;
    reset_out_n <= first_stage;
  end

endmodule
