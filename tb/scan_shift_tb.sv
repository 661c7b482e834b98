// Scan shift harness that pushes random bits through every chain and logs both chain ends each cycle.
`timescale 1ps/1ps

module scan_shift_tb #(
  parameter int CHAINS = 1,
  parameter int CYCLES = 1,
  parameter int PERIOD = 5000,        // scan clock, ps
  parameter int SEED = 1
);

  logic              clk = 1'b0;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  `include "dut.svh"

  // SHIFT
  // scan_out is read before each rising edge, so a chain of n flops shows
  // in cycle c the bit that entered in cycle c - n.
  initial begin
    string path;
    int    log_file;
    int    state;

    if (!$value$plusargs("shift_log=%s", path))
      $fatal(1, "no +shift_log");
    log_file = $fopen(path, "w");
    if (log_file == 0)
      $fatal(1, "cannot write %s", path);
    state = SEED;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = $random(state);
      $fdisplay(log_file, "%0d %b %b", cycle, scan_in, scan_out);
      #(PERIOD / 2) clk = 1'b1;
      #(PERIOD / 2) clk = 1'b0;
    end
    $fdisplay(log_file, "done");
    $fclose(log_file);
    $finish;
  end

endmodule
