// Reset harness that starts from unknown state, applies both resets for their minimum lengths and logs every output.
`timescale 1ps/1ps

module reset_x_tb #(
  parameter int PERIOD = 709,         // clk, ps
  parameter int CORE_RESET = 8,       // clk cycles of rst_n low
  parameter int AXI_RESET = 16,       // clk cycles of axi_aresetn low, 8 AXI clock cycles
  parameter int CHECK = 64            // cycles logged after the later release
);

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic aclk_phase = 1'b0;
  logic axi_aresetn = 1'b0;
  int   cycle = 0;
  int   log_file;

  `include "dut.svh"
  `include "log.svh"

  // CLOCK AND RESETS
  // Row n of the log holds the outputs after n rising edges, read just
  // before the next one. Inputs change on the falling edge. aclk_phase
  // starts low, so the gate's enable history is known before the first
  // AXI edge.
  initial begin
    string path;

    if (!$value$plusargs("output_log=%s", path))
      $fatal(1, "no +output_log");
    log_file = $fopen(path, "w");
    if (log_file == 0)
      $fatal(1, "cannot write %s", path);
    forever begin
      #(PERIOD / 2 - 1) write_outputs();
      if (cycle == AXI_RESET + CHECK)
        break;
      #1 clk = 1'b1;
      cycle++;
      #(PERIOD / 2) clk = 1'b0;
      rst_n = cycle >= CORE_RESET;
      axi_aresetn = cycle >= AXI_RESET;
      aclk_phase = cycle % 2;
    end
    $fdisplay(log_file, "done");
    $fclose(log_file);
    $finish;
  end

endmodule
