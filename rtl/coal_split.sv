// Pass stage that hands one page per bank and cycle to the bank slots (C14).
module coal_split #(
  parameter int LANES        = 16,
  parameter int WIDTH        = 16,
  parameter int INDEX_BITS   = 4,
  parameter int CONTEXT_BITS = 4
) (
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,
  input  logic                               advance,

  input  logic                               in_valid,
  input  logic [WIDTH-1:0][29:0]             in_vpn,
  input  logic [WIDTH-1:0][LANES-1:0]        in_mask,
  input  logic [3:0][INDEX_BITS-1:0]         in_bank_first,
  input  logic [3:0][INDEX_BITS:0]           in_bank_pages,
  input  logic [7:0]                         in_vmid,
  input  logic [5:0]                         in_tag,
  input  logic [CONTEXT_BITS-1:0]            in_context,

  input  logic [3:0]                         slot_full,     // bank buffer can take no page this cycle
  input  logic [3:0]                         slot_full_next,
  output logic                               busy_next,     // will hold a pass that cannot leave next cycle
  output logic [3:0]                         hand,
  output logic [3:0][29:0]                   hand_vpn,
  output logic [3:0][LANES-1:0]              hand_mask,
  output logic [7:0]                         hand_vmid,
  output logic [5:0]                         hand_tag,
  output logic [CONTEXT_BITS-1:0]            hand_context
);

  logic                             valid;
  logic [WIDTH-1:0][29:0]           vpn;
  logic [WIDTH-1:0][LANES-1:0]      mask;
  logic [3:0][INDEX_BITS-1:0]       next_page;
  logic [3:0][INDEX_BITS:0]         left;
  logic [3:0]                       none_left;
  logic [3:0]                       one_left;
  logic [3:0]                       two_left;
  logic [3:0]                       done_next;
  logic [3:0]                       pending;                   // pages left in the bank
  logic                             valid_next;
  logic                             stage_clk;

  // STAGE REGISTER
  clock_gate u_gate (
    .clk         (clk),
    .enable      (advance & in_valid),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  assign valid_next = advance ? in_valid : valid;

  always_ff @(posedge clk) begin
    if (!rst_n)
      valid <= 1'b0;
    else
      valid <= valid_next;
  end

  always_ff @(posedge stage_clk) begin
    vpn          <= in_vpn;
    mask         <= in_mask;
    hand_vmid    <= in_vmid;
    hand_tag     <= in_tag;
    hand_context <= in_context;
  end

  // BANK HAND-OUT
  // Flags for none, one and two pages left give the next stall without an adder in its path.
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic none_next;
    logic one_next;
    logic two_next;

    assign pending[bank]   = valid & !none_left[bank];
    assign hand[bank]      = pending[bank] & !slot_full[bank];
    assign hand_vpn[bank]  = vpn[next_page[bank]];
    assign hand_mask[bank] = mask[next_page[bank]];

    always_comb begin
      if (advance) begin
        none_next = in_bank_pages[bank] == (INDEX_BITS+1)'(0);
        one_next  = in_bank_pages[bank] == (INDEX_BITS+1)'(1);
        two_next  = in_bank_pages[bank] == (INDEX_BITS+1)'(2);
      end else if (hand[bank]) begin
        none_next = one_left[bank];
        one_next  = two_left[bank];
        two_next  = left[bank] == (INDEX_BITS+1)'(3);
      end else begin
        none_next = none_left[bank];
        one_next  = one_left[bank];
        two_next  = two_left[bank];
      end
    end

    assign done_next[bank] = none_next | (one_next & !slot_full_next[bank]);

    always_ff @(posedge clk) begin
      if (advance) begin
        next_page[bank] <= in_bank_first[bank];
        left[bank]      <= in_bank_pages[bank];
      end else if (hand[bank]) begin
        next_page[bank] <= next_page[bank] + 1'b1;
        left[bank]      <= left[bank] - 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        none_left[bank] <= 1'b1;
        one_left[bank]  <= 1'b0;
        two_left[bank]  <= 1'b0;
      end else begin
        none_left[bank] <= none_next;
        one_left[bank]  <= one_next;
        two_left[bank]  <= two_next;
      end
    end
  end

  assign busy_next = valid_next & !(&done_next);

endmodule
