// One flop stage of the load-return bus, without reset.
module top_ldret_stage (
  input  logic         clk,
  input  logic [543:0] data_in,
  output logic [543:0] data_out
);

  always_ff @(posedge clk) begin
    data_out <= data_in;
  end

endmodule
