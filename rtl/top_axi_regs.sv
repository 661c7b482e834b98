// AXI4-Lite register slave on aclk: VMID enables and invalidation commands.
module top_axi_regs (
  input  logic         aclk,
  input  logic         reset_n,         // synchronized AXI reset
  input  logic         port_reset_n,    // axi_aresetn as sampled at the port
  input  logic         core_reset_n,    // synchronized core reset, from clk

  // AXI4-LITE
  input  logic         awvalid,
  output logic         awready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0]  awaddr,          // bits 1:0 are ignored
  // verilator lint_on UNUSEDSIGNAL
  input  logic         wvalid,
  output logic         wready,
  input  logic [31:0]  wdata,
  input  logic [3:0]   wstrb,
  output logic         bvalid,
  input  logic         bready,
  input  logic         arvalid,
  output logic         arready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0]  araddr,          // bits 1:0 are ignored
  // verilator lint_on UNUSEDSIGNAL
  output logic         rvalid,
  input  logic         rready,
  output logic [31:0]  rdata,

  // REGISTERS
  output logic [255:0] vmid_enable,

  // INVALIDATION HANDSHAKE, levels held until seen on clk
  output logic         inv_request,
  output logic [1:0]   inv_kind,
  output logic [7:0]   inv_vmid,
  output logic [31:0]  inv_vpn,
  input  logic         inv_busy,        // engine has a command, from its start until it sees the request drop
  input  logic         inv_done         // engine has finished the command
);

  // The control outputs also clear on the raw port, so that they are low from the
  // first edge that samples the reset and not only after the synchronizer.
  logic        control_reset_n;
  assign control_reset_n = reset_n & port_reset_n;

  // ADDRESS DECODE
  logic [9:0]  write_index;
  logic [9:0]  read_index;
  logic        write_enable_reg;
  logic        write_vpn_reg;
  logic        write_command_reg;
  logic        command_start;

  assign write_index = awaddr[11:2];
  assign read_index = araddr[11:2];
  assign write_enable_reg = write_index[9:3] == 7'd0;
  assign write_vpn_reg = write_index == 10'd8;
  assign write_command_reg = write_index == 10'd9 && wstrb == 4'b1111;
  assign command_start = write_command_reg && wdata[1:0] != 2'd0;

  // WRITE CHANNEL
  logic        write_ready;
  logic        write_taken;
  logic        inv_pending;

  assign write_taken = write_ready & awvalid & wvalid;

  always_ff @(posedge aclk) begin
    if (!control_reset_n) begin
      write_ready <= 1'b0;
    end else if (write_ready) begin
      write_ready <= 1'b0;
    end else begin
      write_ready <= awvalid & wvalid & ~bvalid & ~inv_pending & core_reset_n;
    end
  end

  assign awready = write_ready;
  assign wready = write_ready;

  // VMID ENABLES
  always_ff @(posedge aclk) begin
    if (!reset_n) begin
      vmid_enable <= '0;
    end else if (write_taken && write_enable_reg) begin
      // Constant part-selects only: the variable base was read by one front
      // end as a signed offset, which wrote byte 0 of VMID_ENABLE0 alone.
      for (int n = 0; n < 8; n++) begin
        for (int b = 0; b < 4; b++) begin
          if (write_index[2:0] == 3'(n) && wstrb[b]) begin
            vmid_enable[32 * n + 8 * b +: 8] <= wdata[8 * b +: 8];
          end
        end
      end
    end
  end

  // INV_VPN
  always_ff @(posedge aclk) begin
    if (!reset_n) begin
      inv_vpn <= '0;
    end else if (write_taken && write_vpn_reg) begin
      for (int b = 0; b < 4; b++) begin
        if (wstrb[b]) begin
          inv_vpn[8 * b +: 8] <= wdata[8 * b +: 8];
        end
      end
    end
  end

  // INV_COMMAND
  always_ff @(posedge aclk) begin
    if (write_taken && command_start) begin
      inv_kind <= wdata[1:0];
      inv_vmid <= wdata[15:8];
    end
  end

  // A new request waits until the engine has dropped busy, so a command that was
  // still running across an AXI reset is never taken as the new one.
  always_ff @(posedge aclk) begin
    if (!reset_n) begin
      inv_pending <= 1'b0;
      inv_request <= 1'b0;
    end else if (inv_request && inv_done) begin
      inv_pending <= 1'b0;
      inv_request <= 1'b0;
    end else if (inv_pending) begin
      inv_request <= inv_request | ~inv_busy;
    end else begin
      inv_pending <= write_taken & command_start;
    end
  end

  // WRITE RESPONSE
  always_ff @(posedge aclk) begin
    if (!control_reset_n) begin
      bvalid <= 1'b0;
    end else if (bvalid) begin
      bvalid <= ~bready;
    end else begin
      bvalid <= (write_taken & ~command_start) | (inv_request & inv_done);
    end
  end

  // READ CHANNEL
  logic        read_taken;
  logic [31:0] read_data;

  assign read_taken = arready & arvalid;

  always_comb begin
    read_data = '0;
    if (read_index[9:3] == 7'd0) begin
      read_data = vmid_enable[32 * read_index[2:0] +: 32];
    end else if (read_index == 10'd8) begin
      read_data = inv_vpn;
    end
  end

  always_ff @(posedge aclk) begin
    if (!control_reset_n) begin
      arready <= 1'b0;
      rvalid <= 1'b0;
    end else if (read_taken) begin
      arready <= 1'b0;
      rvalid <= 1'b1;
    end else if (rvalid) begin
      rvalid <= ~rready;
    end else begin
      arready <= arvalid & ~arready;
    end
  end

  always_ff @(posedge aclk) begin
    if (!reset_n) begin
      rdata <= '0;
    end else if (read_taken) begin
      rdata <= read_data;
    end
  end

endmodule
