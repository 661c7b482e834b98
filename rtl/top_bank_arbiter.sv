// Bank arbiter at T16 with the bank operation and sharer registers of one bank.
module top_bank_arbiter #(
  parameter int LANES = 8
) (
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   cycle_parity,

  // SLOT REQUESTS, one per quadrant
  input  logic [3:0]             request_valid,
  input  logic [3:0]             request_retry,
  input  logic [3:0]             request_resv,
  input  logic [4*30-1:0]        request_vpn,
  input  logic [4*8-1:0]         request_vmid,
  input  logic [4*LANES-1:0]     request_mask,
  input  logic [4*6-1:0]         request_tag,
  output logic [3:0]             grant,          // quadrants sharing the lookup

  // FILL
  input  logic                   fill_request,
  input  logic [29:0]            fill_vpn,
  input  logic [7:0]             fill_vmid,
  output logic                   fill_grant,

  // INVALIDATION
  input  logic                   step_request,   // page operation or forced VMID step
  input  logic                   step_spare,     // VMID step that waits for a free cycle
  input  logic [1:0]             step_kind,
  input  logic [29:0]            step_vpn,
  input  logic [7:0]             step_vmid,
  input  logic                   all_grant,
  output logic                   step_allowed,
  output logic                   step_grant,

  // BANK OPERATION AT T16
  output logic                   op_valid,
  output logic [1:0]             op_kind,
  output logic [29:0]            op_vpn,
  output logic [7:0]             op_vmid,
  output logic [4*LANES-1:0]     sharer_mask,
  output logic [4*6-1:0]         sharer_tag,
  output logic [3:0]             sharer_resv
);

  localparam logic [1:0] KIND_LOOKUP = 2'd0;
  localparam logic [1:0] KIND_FILL = 2'd1;

  // Highest priority at the pointer, then upwards.
  function automatic logic [3:0] round_robin(input logic [3:0] requests, input logic [1:0] pointer);
    logic [3:0] chosen;
    chosen = '0;
    for (int k = 3; k >= 0; k--) begin
      if (requests[2'(pointer + 2'(k))]) begin
        chosen = '0;
        chosen[2'(pointer + 2'(k))] = 1'b1;
      end
    end
    return chosen;
  endfunction

  function automatic logic [1:0] index_of(input logic [3:0] one_hot);
    logic [1:0] index;
    index = '0;
    for (int k = 0; k < 4; k++) begin
      if (one_hot[k])
        index |= 2'(k);
    end
    return index;
  endfunction

  // PARITY LIMIT
  // A lost page comes back on the same cycle parity, so a fill or step may
  // not take two cycles of one parity in a row while a retry waits.
  logic [3:0]  retry_requests;
  logic [3:0]  new_requests;
  logic        retry_waiting;
  logic        service_last;
  logic        service_before;
  logic        parity_block;
  logic        service;

  assign retry_requests = request_valid & request_retry;
  assign new_requests = request_valid & ~request_retry;
  assign retry_waiting = |retry_requests;
  assign parity_block = retry_waiting & service_before;

  // FILLS AND STEPS
  logic        urgent_grant;
  logic        spare_grant;
  logic        lookup_open;

  assign step_allowed = ~fill_request & ~parity_block;
  assign fill_grant = fill_request & ~parity_block;
  assign urgent_grant = step_request & step_allowed;
  assign spare_grant = step_spare & ~fill_request & ~|request_valid & ~all_grant;
  assign step_grant = urgent_grant | spare_grant;
  assign service = fill_grant | step_grant | all_grant;
  assign lookup_open = ~fill_grant & ~urgent_grant & ~all_grant;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      service_last <= 1'b0;
      service_before <= 1'b0;
    end else begin
      service_last <= service;
      service_before <= service_last;
    end
  end

  // LOOKUP WINNER
  logic [1:0]  retry_pointer [2];
  logic [1:0]  new_pointer;
  logic [3:0]  retry_winner;
  logic [3:0]  new_winner;
  logic [3:0]  winner;

  assign retry_winner = round_robin(retry_requests, retry_pointer[cycle_parity]);
  assign new_winner = round_robin(new_requests, new_pointer);
  assign winner = retry_waiting ? retry_winner : new_winner;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      retry_pointer[0] <= 2'd0;
      retry_pointer[1] <= 2'd0;
      new_pointer <= 2'd0;
    end else if (lookup_open && retry_waiting) begin
      retry_pointer[cycle_parity] <= index_of(winner) + 2'd1;
    end else if (lookup_open && |new_requests) begin
      new_pointer <= index_of(winner) + 2'd1;
    end
  end

  // SHARING
  // Key equality of every pair is formed beside the winner choice, so that
  // only an AND-OR follows it.
  logic [37:0] request_key [4];
  logic [3:0]  same_key [4];
  logic [3:0]  grant_next;

  for (genvar q = 0; q < 4; q++) begin : g_key
    assign request_key[q] = {request_vpn[30*q +: 30], request_vmid[8*q +: 8]};
  end

  for (genvar q = 0; q < 4; q++) begin : g_share
    for (genvar j = 0; j < 4; j++) begin : g_pair
      if (j == q) begin : g_self
        assign same_key[q][j] = 1'b1;
      end else if (j < q) begin : g_lower
        assign same_key[q][j] = same_key[j][q];
      end else begin : g_upper
        assign same_key[q][j] = request_key[q] == request_key[j];
      end
    end

    assign grant_next[q] = lookup_open & request_valid[q] & |(winner & same_key[q]);
  end

  // OPERATION MUX
  logic [29:0] winner_vpn;
  logic [7:0]  winner_vmid;

  always_comb begin
    winner_vpn = '0;
    winner_vmid = '0;
    for (int q = 0; q < 4; q++) begin
      winner_vpn |= {30{winner[q]}} & request_vpn[30*q +: 30];
      winner_vmid |= {8{winner[q]}} & request_vmid[8*q +: 8];
    end
  end

  // T16 REGISTERS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      grant <= '0;
      op_valid <= 1'b0;
    end else begin
      grant <= grant_next;
      op_valid <= fill_grant | step_grant | |grant_next;
    end
  end

  always_ff @(posedge clk) begin
    if (fill_grant) begin
      op_kind <= KIND_FILL;
      op_vpn <= fill_vpn;
      op_vmid <= fill_vmid;
    end else if (step_grant) begin
      op_kind <= step_kind;
      op_vpn <= step_vpn;
      op_vmid <= step_vmid;
    end else begin
      op_kind <= KIND_LOOKUP;
      op_vpn <= winner_vpn;
      op_vmid <= winner_vmid;
    end
    sharer_mask <= request_mask;
    sharer_tag <= request_tag;
    sharer_resv <= request_resv;
  end

endmodule
