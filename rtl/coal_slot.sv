// Bank slot: page buffer, request register, retry copy and result delay line of one bank.
module coal_slot #(
  parameter int LANES      = 16,
  parameter int OWNER_BITS = 4
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // PAGES FROM THE PASS STAGE
  input  logic                    hand,
  input  logic [29:0]             hand_vpn,
  input  logic [7:0]              hand_vmid,
  input  logic [LANES-1:0]        hand_mask,
  input  logic [5:0]              hand_tag,
  input  logic [OWNER_BITS-1:0]   hand_context,
  output logic                    buffer_full,
  output logic                    buffer_full_next,

  // PARKED PAGES
  input  logic                    offer,
  input  logic [29:0]             offer_vpn,
  input  logic [7:0]              offer_vmid,
  input  logic [LANES-1:0]        offer_mask,
  input  logic [5:0]              offer_tag,
  input  logic [OWNER_BITS-1:0]   offer_entry,
  input  logic                    offer_resv,
  output logic                    offer_taken,
  input  logic                    new_permit,     // a new page may be sent this cycle

  // LOOKUP REQUEST
  output logic                    lk_valid,
  output logic                    lk_retry,
  output logic                    lk_resv,
  output logic [29:0]             lk_vpn,
  output logic [7:0]              lk_vmid,
  output logic [LANES-1:0]        lk_mask,
  output logic [5:0]              lk_tag,
  input  logic                    lk_grant,

  // LOOKUP RESULT
  input  logic                    res_valid,
  input  logic [1:0]              res_kind,
  input  logic                    res_fault,
  input  logic [27:0]             res_ppn,

  output logic [2:0]              new_lookups,    // pass pages in {d1, prev, cur}
  output logic                    new_fresh,      // first try of a pass page in cur

  output logic                    result_valid,
  output logic [1:0]              result_kind,
  output logic                    result_fault,
  output logic [27:0]             result_ppn,
  output logic                    result_parked,  // the page came from the miss queue
  output logic                    result_resv,
  output logic [OWNER_BITS-1:0]   result_owner,   // pass context or miss queue entry
  output logic [29:0]             result_vpn,
  output logic [7:0]              result_vmid,
  output logic [LANES-1:0]        result_mask,
  output logic [5:0]              result_tag
);

  // Request word: {parked, resv, owner, tag, mask, vmid, vpn}
  localparam int VMID_LSB     = 30;
  localparam int MASK_LSB     = 38;
  localparam int TAG_LSB      = MASK_LSB + LANES;
  localparam int OWNER_LSB    = TAG_LSB + 6;
  localparam int RESV_BIT     = OWNER_LSB + OWNER_BITS;
  localparam int PARKED_BIT   = RESV_BIT + 1;
  localparam int REQUEST_BITS = PARKED_BIT + 1;

  logic [REQUEST_BITS-1:0] hand_request;
  logic [REQUEST_BITS-1:0] offer_request;
  logic [REQUEST_BITS-1:0] buffer_request [2];
  logic [REQUEST_BITS-1:0] new_request;
  logic [REQUEST_BITS-1:0] current_request;
  logic [REQUEST_BITS-1:0] current_next;
  logic [REQUEST_BITS-1:0] previous_request;
  logic [REQUEST_BITS-1:0] delay_request [4];
  logic                    current_valid;
  logic                    current_retry;
  logic                    previous_valid;
  logic [3:0]              delay_valid;
  logic                    resend;
  logic                    new_ready;
  logic                    take_new;
  logic                    buffer_busy;
  logic                    write_pointer;
  logic                    read_pointer;
  logic [1:0]              buffer_count;
  logic [1:0]              buffer_count_next;
  logic                    res_valid_q;
  logic [1:0]              res_kind_q;
  logic                    res_fault_q;
  logic [27:0]             res_ppn_q;
  logic [1:0]              buffer_clk;
  logic                    previous_clk;
  logic [3:0]              delay_clk;

  assign hand_request  = {1'b0, 1'b0, hand_context, hand_tag, hand_mask, hand_vmid, hand_vpn};
  assign offer_request = {1'b1, offer_resv, offer_entry, offer_tag, offer_mask, offer_vmid, offer_vpn};

  // PAGE BUFFER
  // Two entries let the pass stage hand a page from flops alone, before the grant of this cycle is known.
  for (genvar entry = 0; entry < 2; entry++) begin : g_buffer
    clock_gate u_gate (
      .clk         (clk),
      .enable      (hand & (write_pointer == 1'(entry))),
      .test_enable (scan_en),
      .gated_clk   (buffer_clk[entry])
    );

    logic [REQUEST_BITS-1:0] stored;

    always_ff @(posedge buffer_clk[entry]) begin
      stored <= hand_request;
    end

    assign buffer_request[entry] = stored;
  end

  assign buffer_busy = buffer_count != 2'd0;
  assign buffer_full = buffer_count == 2'd2;
  assign new_ready   = buffer_busy | hand;
  assign new_request = buffer_busy ? buffer_request[read_pointer] : hand_request;

  assign buffer_count_next = buffer_count + 2'(hand) - 2'(take_new);
  assign buffer_full_next  = buffer_count_next == 2'd2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
      buffer_count  <= 2'd0;
    end else begin
      write_pointer <= write_pointer ^ hand;
      read_pointer  <= read_pointer ^ take_new;
      buffer_count  <= buffer_count_next;
    end
  end

  // REQUEST REGISTER
  // A refused page goes out again two cycles after its last try, ahead of parked and new pages.
  // A waiting new page is loaded whether or not the credit allows it, so that the credit only sets the valid bit.
  assign resend      = previous_valid & !lk_grant;
  assign offer_taken = offer & !resend;
  assign take_new    = new_permit & new_ready & !offer & !resend;

  always_comb begin
    if (resend)
      current_next = previous_request;
    else if (offer)
      current_next = offer_request;
    else if (new_ready)
      current_next = new_request;
    else
      current_next = '0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_valid   <= 1'b0;
      current_retry   <= 1'b0;
      current_request <= '0;
    end else begin
      current_valid   <= resend | offer | take_new;
      current_retry   <= resend;
      current_request <= current_next;
    end
  end

  assign lk_valid = current_valid;
  assign lk_retry = current_retry;
  assign lk_resv  = current_request[RESV_BIT];
  assign lk_vpn   = current_request[29:0];
  assign lk_vmid  = current_request[VMID_LSB +: 8];
  assign lk_mask  = current_request[MASK_LSB +: LANES];
  assign lk_tag   = current_request[TAG_LSB +: 6];

  // RETRY COPY
  clock_gate u_previous_gate (
    .clk         (clk),
    .enable      (current_valid),
    .test_enable (scan_en),
    .gated_clk   (previous_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      previous_valid <= 1'b0;
    else
      previous_valid <= current_valid;
  end

  always_ff @(posedge previous_clk) begin
    previous_request <= current_request;
  end

  // RESULT DELAY LINE
  for (genvar stage = 0; stage < 4; stage++) begin : g_delay
    logic                    stage_enable;
    logic [REQUEST_BITS-1:0] stored;

    if (stage == 0) begin : g_granted
      assign stage_enable = previous_valid;
      always_ff @(posedge delay_clk[stage]) begin
        stored <= previous_request;
      end
    end else begin : g_shift
      assign stage_enable = delay_valid[stage-1];
      always_ff @(posedge delay_clk[stage]) begin
        stored <= delay_request[stage-1];
      end
    end

    assign delay_request[stage] = stored;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_enable),
      .test_enable (scan_en),
      .gated_clk   (delay_clk[stage])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      delay_valid <= '0;
    else
      delay_valid <= {delay_valid[2:0], previous_valid & lk_grant};
  end

  // The result of the request granted four cycles earlier is registered beside the last delay stage.
  always_ff @(posedge clk) begin
    if (!rst_n)
      res_valid_q <= 1'b0;
    else
      res_valid_q <= res_valid;
  end

  always_ff @(posedge delay_clk[3]) begin
    res_kind_q  <= res_kind;
    res_fault_q <= res_fault;
    res_ppn_q   <= res_ppn;
  end

  assign result_valid  = delay_valid[3] & res_valid_q;
  assign result_kind   = res_kind_q;
  assign result_fault  = res_fault_q;
  assign result_ppn    = res_ppn_q;
  assign result_parked = delay_request[3][PARKED_BIT];
  assign result_resv   = delay_request[3][RESV_BIT];
  assign result_owner  = delay_request[3][OWNER_LSB +: OWNER_BITS];
  assign result_vpn    = delay_request[3][29:0];
  assign result_vmid   = delay_request[3][VMID_LSB +: 8];
  assign result_mask   = delay_request[3][MASK_LSB +: LANES];
  assign result_tag    = delay_request[3][TAG_LSB +: 6];

  // PASS PAGES IN FLIGHT
  assign new_lookups[0] = current_valid & !current_request[PARKED_BIT];
  assign new_lookups[1] = previous_valid & !previous_request[PARKED_BIT];
  assign new_lookups[2] = delay_valid[0] & !delay_request[0][PARKED_BIT];
  assign new_fresh      = new_lookups[0] & !current_retry;

endmodule
