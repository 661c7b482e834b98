// One-read, one-write 32 x 46 register file built from one fakeregfile_32x46 macro.
module regfile_32x46 (
  input  logic        clk,

  // READ PORT
  input  logic        read_enable,
  input  logic [4:0]  read_address,
  output logic [45:0] read_data,     // held until the next read

  // WRITE PORT
  input  logic        write_enable,
  input  logic [4:0]  write_address,
  input  logic [45:0] write_data,
  input  logic [45:0] write_mask     // 1 writes the bit
);

  fakeregfile_32x46 u_macro (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (read_data),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  (write_mask)
  );

endmodule
