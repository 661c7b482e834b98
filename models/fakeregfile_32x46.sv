// Behavioural model of the fakeregfile_32x46 register file macro.
module fakeregfile_32x46 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        ren_in,
  input  logic [4:0]  raddr_in,
  output logic [45:0] rdata_out,
  input  logic        wen_in,
  input  logic [4:0]  waddr_in,
  input  logic [45:0] wdata_in,
  input  logic [45:0] wmask_in
);

  logic [45:0] memory [0:31];

  // WRITE PORT
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      for (int i = 0; i < 46; i++) begin
        if (wmask_in[i])
          memory[waddr_in][i] <= wdata_in[i];
      end
    end
  end

  // READ PORT
  // With rclk and wclk on one clock, a read of the word being written
  // returns the old word.
  always_ff @(posedge rclk) begin
    if (ren_in)
      rdata_out <= memory[raddr_in];
  end

endmodule
