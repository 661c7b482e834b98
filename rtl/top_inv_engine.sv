// Invalidation engine: bank operations of a command, PMT marking and completion.
module top_inv_engine (
  input  logic                   clk,
  input  logic                   reset_n,

  // COMMAND FROM THE AXI REGISTERS, on aclk
  input  logic                   request,
  input  logic [1:0]             kind,
  input  logic [7:0]             vmid,
  input  logic [31:0]            vpn,
  output logic                   busy,
  output logic                   done,

  // BANK ARBITERS
  output logic [3:0]             step_request,
  output logic [3:0]             step_spare,
  output logic [1:0]             step_kind,
  output logic [4*30-1:0]        step_vpn,
  output logic [7:0]             step_vmid,
  input  logic [3:0]             step_allowed,
  input  logic [3:0]             step_grant,
  output logic                   all_grant,
  output logic                   inv_all,        // registered, to tlb_banks

  // PMT MARKING
  output logic                   mark,
  output logic [1:0]             mark_kind,
  output logic [31:0]            mark_vpn,
  output logic [7:0]             mark_vmid
);

  localparam logic [1:0] COMMAND_ALL = 2'd1;
  localparam logic [1:0] COMMAND_VMID = 2'd2;
  localparam logic [1:0] COMMAND_PAGE = 2'd3;
  localparam logic [1:0] OP_INV_PAGE = 2'd2;
  localparam logic [1:0] OP_INV_VMID = 2'd3;

  typedef enum logic [1:0] {
    IDLE,
    RUN,
    DRAIN,
    DONE
  } engine_state_t;

  engine_state_t state;
  logic [1:0]    command_kind;
  logic [7:0]    command_vmid;
  logic [31:0]   command_vpn;
  logic          all_pending;
  logic          page_pending;
  logic [3:0]    walk_active;
  logic [6:0]    walk_set [4];
  logic [1:0]    walk_idle [4];          // cycles since the last step, saturating
  logic          marked_once;
  logic [1:0]    drain_count;
  logic          start;

  assign start = state == IDLE && request;
  assign busy = state != IDLE;
  assign done = state == DONE;

  // COMMAND
  // The command is copied at the start, because an AXI reset may clear the
  // registers while the engine finishes.
  always_ff @(posedge clk) begin
    if (start) begin
      command_kind <= kind;
      command_vmid <= vmid;
      command_vpn <= vpn;
    end
  end

  // REQUESTS
  for (genvar b = 0; b < 4; b++) begin : g_bank
    assign step_request[b] = (page_pending && command_vpn[1:0] == 2'(b)) || (walk_active[b] && walk_idle[b] == 2'd3);
    assign step_spare[b] = walk_active[b] && walk_idle[b] != 2'd3;
    assign step_vpn[30*b +: 30] = command_kind == COMMAND_PAGE ? command_vpn[31:2] : {23'd0, walk_set[b]};
  end

  assign step_kind = command_kind == COMMAND_PAGE ? OP_INV_PAGE : OP_INV_VMID;
  assign step_vmid = command_vmid;
  assign all_grant = all_pending & &step_allowed;

  // MARKING
  assign mark = (all_grant | |step_grant) & ~marked_once;
  assign mark_kind = command_kind;
  assign mark_vpn = command_vpn;
  assign mark_vmid = command_vmid;

  always_ff @(posedge clk) begin
    if (!reset_n)
      inv_all <= 1'b0;
    else
      inv_all <= all_grant;
  end

  // PROGRESS
  logic          all_pending_next;
  logic          page_pending_next;
  logic [3:0]    walk_active_next;

  assign all_pending_next = all_pending & ~all_grant;
  assign page_pending_next = page_pending & ~|step_grant;

  for (genvar b = 0; b < 4; b++) begin : g_walk
    assign walk_active_next[b] = walk_active[b] & ~(step_grant[b] & walk_set[b] == 7'd127);

    always_ff @(posedge clk) begin
      if (start) begin
        walk_set[b] <= 7'd0;
        walk_idle[b] <= 2'd0;
      end else if (step_grant[b]) begin
        walk_set[b] <= walk_set[b] + 7'd1;
        walk_idle[b] <= 2'd0;
      end else if (walk_idle[b] != 2'd3) begin
        walk_idle[b] <= walk_idle[b] + 2'd1;
      end
    end
  end

  // STATE
  // The write response may follow three cycles after the B18 of the last
  // operation, which is two cycles after its grant.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= IDLE;
      all_pending <= 1'b0;
      page_pending <= 1'b0;
      walk_active <= '0;
      marked_once <= 1'b0;
      drain_count <= 2'd0;
    end else begin
      case (state)
        IDLE: begin
          if (request) begin
            state <= RUN;
            all_pending <= kind == COMMAND_ALL;
            page_pending <= kind == COMMAND_PAGE;
            walk_active <= {4{kind == COMMAND_VMID}};
            marked_once <= 1'b0;
          end
        end
        RUN: begin
          all_pending <= all_pending_next;
          page_pending <= page_pending_next;
          walk_active <= walk_active_next;
          marked_once <= marked_once | mark;
          drain_count <= 2'd3;
          if (!all_pending_next && !page_pending_next && walk_active_next == 4'b0000)
            state <= DRAIN;
        end
        DRAIN: begin
          drain_count <= drain_count - 2'd1;
          if (drain_count == 2'd0)
            state <= DONE;
        end
        default: begin
          if (!request)
            state <= IDLE;
        end
      endcase
    end
  end

endmodule
