// Pass contexts that collect lane results, and the hit response register.
module coal_context #(
  parameter int LANES        = 16,
  parameter int CONTEXTS     = 12,
  parameter int CONTEXT_BITS = 4
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  // ALLOCATION
  input  logic                         allocate,
  input  logic [5:0]                   allocate_tag,
  input  logic [LANES-1:0]             allocate_lanes,
  output logic                         context_free_next,
  output logic [CONTEXT_BITS-1:0]      context_next,

  // LOOKUP RESULTS
  input  logic [3:0]                   result_valid,
  input  logic [3:0][1:0]              result_kind,
  input  logic [3:0]                   result_fault,
  input  logic [3:0][27:0]             result_ppn,
  input  logic [3:0]                   result_parked,
  input  logic [3:0][CONTEXT_BITS-1:0] result_owner,
  input  logic [3:0][LANES-1:0]        result_mask,

  // HIT RESPONSE
  output logic                         rsp_valid,
  output logic [5:0]                   rsp_tag,
  output logic [LANES-1:0]             rsp_lane_mask,
  output logic [28*LANES-1:0]          rsp_ppn,
  output logic [LANES-1:0]             rsp_fault
);

  logic [CONTEXTS-1:0]                  valid;
  logic [CONTEXTS-1:0]                  valid_next;
  logic [CONTEXT_BITS-1:0]              pointer_next;
  logic [CONTEXTS-1:0]                  done;
  logic [5:0]                           tag [CONTEXTS];
  logic [LANES-1:0]                     waiting [CONTEXTS];    // lanes without a lookup result
  logic [LANES-1:0]                     hit [CONTEXTS];
  logic [LANES-1:0][28:0]               lane_result [CONTEXTS]; // {fault, ppn}
  logic [CONTEXT_BITS-1:0]              head;
  logic [3:0]                           pass_result;
  logic [3:0]                           pass_hit;
  logic                                 send;
  logic [LANES-1:0]                     send_lanes;
  logic [CONTEXTS-1:0]                  at_head;
  logic [CONTEXTS-1:0]                  at_pointer;
  logic [5:0]                           head_tag;
  logic [LANES-1:0]                     head_hit;
  logic [LANES-1:0][28:0]               head_result;
  logic                                 response_clk;

  assign pointer_next      = !allocate ? context_next : context_next == CONTEXT_BITS'(CONTEXTS - 1) ? '0 : context_next + 1'b1;
  // Reads select by compare, so that pointer values past the last context read nothing.
  for (genvar c = 0; c < CONTEXTS; c++) begin : g_select
    assign at_head[c]    = head == CONTEXT_BITS'(c);
    assign at_pointer[c] = pointer_next == CONTEXT_BITS'(c);
  end

  always_comb begin
    head_tag    = '0;
    head_hit    = '0;
    head_result = '0;
    for (int c = 0; c < CONTEXTS; c++) begin
      if (at_head[c]) begin
        head_tag    = head_tag | tag[c];
        head_hit    = head_hit | hit[c];
        head_result = head_result | lane_result[c];
      end
    end
  end

  // A context freed by this cycle's response is counted as busy for one more cycle, to keep the response
  // select out of the stall path.
  assign context_free_next = !(|(valid & at_pointer));
  assign send              = |(valid & done & at_head);

  for (genvar b = 0; b < 4; b++) begin : g_result
    assign pass_result[b] = result_valid[b] & !result_parked[b];
    assign pass_hit[b]    = pass_result[b] & (result_kind[b] == 2'd0);
  end

  // RING POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      context_next <= '0;
      head         <= '0;
    end else begin
      context_next <= pointer_next;
      if (send)
        head <= head == CONTEXT_BITS'(CONTEXTS - 1) ? '0 : head + 1'b1;
    end
  end

  // CONTEXTS
  for (genvar c = 0; c < CONTEXTS; c++) begin : g_context
    logic             start;
    logic [LANES-1:0] answered;
    logic [LANES-1:0] hit_lanes;
    logic [LANES-1:0] waiting_next;
    logic             tag_clk;

    assign start = allocate & (context_next == CONTEXT_BITS'(c));

    always_comb begin
      answered  = '0;
      hit_lanes = '0;
      for (int b = 0; b < 4; b++) begin
        if (pass_result[b] && result_owner[b] == CONTEXT_BITS'(c))
          answered = answered | result_mask[b];
        if (pass_hit[b] && result_owner[b] == CONTEXT_BITS'(c))
          hit_lanes = hit_lanes | result_mask[b];
      end
    end

    assign waiting_next  = start ? allocate_lanes : waiting[c] & ~answered;
    assign valid_next[c] = start | (valid[c] & !(send & at_head[c]));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid[c]   <= 1'b0;
        done[c]    <= 1'b0;
        waiting[c] <= '0;
        hit[c]     <= '0;
      end else begin
        valid[c]   <= valid_next[c];
        done[c]    <= waiting_next == '0;
        waiting[c] <= waiting_next;
        hit[c]     <= start ? '0 : hit[c] | hit_lanes;
      end
    end

    clock_gate u_tag_gate (
      .clk         (clk),
      .enable      (start),
      .test_enable (scan_en),
      .gated_clk   (tag_clk)
    );

    logic [5:0] stored_tag;

    always_ff @(posedge tag_clk) begin
      stored_tag <= allocate_tag;
    end

    assign tag[c] = stored_tag;

    // LANE RESULTS
    // A lane belongs to one page of its pass, but other passes can write the same lane from other banks in the
    // same cycle, so every lane register selects among the four banks.
    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      logic [3:0]  write_bank;
      logic [28:0] write_data;
      logic        lane_clk;

      for (genvar b = 0; b < 4; b++) begin : g_bank
        assign write_bank[b] = pass_hit[b] & result_mask[b][lane] & (result_owner[b] == CONTEXT_BITS'(c));
      end

      always_comb begin
        write_data = '0;
        for (int b = 0; b < 4; b++) begin
          if (write_bank[b])
            write_data = write_data | {result_fault[b], result_ppn[b]};
        end
      end

      clock_gate u_lane_gate (
        .clk         (clk),
        .enable      (|write_bank),
        .test_enable (scan_en),
        .gated_clk   (lane_clk)
      );

      logic [28:0] stored;

      always_ff @(posedge lane_clk) begin
        stored <= write_data;
      end

      assign lane_result[c][lane] = stored;
    end
  end

  // HIT RESPONSE
  assign send_lanes = send ? head_hit : '0;

  clock_gate u_response_gate (
    .clk         (clk),
    .enable      (send | rsp_valid | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      rsp_valid <= 1'b0;
    else
      rsp_valid <= send;
  end

  always_ff @(posedge response_clk) begin
    if (!rst_n) begin
      rsp_tag       <= '0;
      rsp_lane_mask <= '0;
      rsp_ppn       <= '0;
      rsp_fault     <= '0;
    end else begin
      rsp_tag       <= send ? head_tag : '0;
      rsp_lane_mask <= send_lanes;
      for (int lane = 0; lane < LANES; lane++) begin
        rsp_ppn[28*lane +: 28] <= send_lanes[lane] ? head_result[lane][27:0] : '0;
        rsp_fault[lane]        <= send_lanes[lane] & head_result[lane][28];
      end
    end
  end

endmodule
