// Sharer set of one bank carried from T16 to T19, with the VMID enable check.
module top_lookup_delay #(
  parameter int LANES = 8
) (
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic [255:0]           vmid_enable,

  // T16 REGISTERS
  input  logic [3:0]             sharers_t16,
  input  logic [29:0]            vpn_t16,
  input  logic [7:0]             vmid_t16,
  input  logic [4*LANES-1:0]     mask_t16,
  input  logic [4*6-1:0]         tag_t16,
  input  logic [3:0]             resv_t16,

  // B17 STAGE, searched in the PMT
  output logic [29:0]            vpn_b17,
  output logic [7:0]             vmid_b17,

  // B18 STAGE, decided at T19
  output logic [3:0]             sharers_b18,
  output logic [29:0]            vpn_b18,
  output logic [7:0]             vmid_b18,
  output logic                   enabled_b18,
  output logic [4*LANES-1:0]     mask_b18,
  output logic [4*6-1:0]         tag_b18,
  output logic [3:0]             resv_b18
);

  logic [3:0]             sharers_b17;
  logic [4*LANES-1:0]     mask_b17;
  logic [4*6-1:0]         tag_b17;
  logic [3:0]             resv_b17;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sharers_b17 <= '0;
      sharers_b18 <= '0;
    end else begin
      sharers_b17 <= sharers_t16;
      sharers_b18 <= sharers_b17;
    end
  end

  always_ff @(posedge clk) begin
    vpn_b17 <= vpn_t16;
    vmid_b17 <= vmid_t16;
    mask_b17 <= mask_t16;
    tag_b17 <= tag_t16;
    resv_b17 <= resv_t16;
    vpn_b18 <= vpn_b17;
    vmid_b18 <= vmid_b17;
    enabled_b18 <= vmid_enable[vmid_b17];
    mask_b18 <= mask_b17;
    tag_b18 <= tag_b17;
    resv_b18 <= resv_b17;
  end

endmodule
