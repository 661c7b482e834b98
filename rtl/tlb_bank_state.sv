// Valid bits, tree pseudo-LRU and fill way choice for the 128 sets of one bank.
module tlb_bank_state (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       inv_all,

  // B17 OPERATION
  input  logic [6:0] set,
  input  logic       fill,
  output logic [1:0] fill_way,

  // B18 COMPARE
  output logic [3:0] set_valid,
  input  logic       hit,
  input  logic [1:0] hit_way,
  input  logic [3:0] clear_ways
);

  logic [3:0]   valid [128];
  logic [2:0]   lru [128];           // {right child, left child, root}, 0 points at the lower way
  logic [1:0]   victim [128];
  logic [2:0]   fill_touch [128];
  logic [2:0]   fill_value [128];
  logic [127:0] set_select;
  logic [3:0]   read_valid;
  logic [6:0]   compare_set;
  logic [6:0]   touch_set;
  logic         touch_hit;
  logic [1:0]   touch_way;
  logic [2:0]   hit_touch;
  logic [2:0]   hit_value;

  // SET DECODE
  always_comb begin
    for (int s = 0; s < 128; s++)
      set_select[s] = set == 7'(s);
  end

  always_ff @(posedge clk) begin
    compare_set <= set;
  end

  // FILL WAY OF EVERY SET
  // The choice is made per set ahead of the set mux, so that only two bits
  // pass the mux behind the op_vpn port. The state updates below take the
  // way of their own set and leave the mux output to the four SRAMs.
  always_comb begin
    for (int s = 0; s < 128; s++) begin
      if (!valid[s][0])
        victim[s] = 2'd0;
      else if (!valid[s][1])
        victim[s] = 2'd1;
      else if (!valid[s][2])
        victim[s] = 2'd2;
      else if (!valid[s][3])
        victim[s] = 2'd3;
      else if (lru[s][0])
        victim[s] = {1'b1, lru[s][2]};
      else
        victim[s] = {1'b0, lru[s][1]};
    end
  end

  assign fill_way = victim[set];

  // VALID BITS FOR B18
  // The set's valid bits are read in B17, which keeps the 128:1 mux off the
  // SRAM read path. Every change that lands on the valid flops at the end of
  // B17 is applied to this copy too, so B18 sees exactly the flops.
  always_comb begin
    read_valid = '0;
    for (int s = 0; s < 128; s++)
      read_valid |= {4{set_select[s]}} & valid[s];
  end

  always_ff @(posedge clk) begin
    if (!rst_n || inv_all)
      set_valid <= 4'b0000;
    else if (set == compare_set)
      set_valid <= read_valid & ~clear_ways;
    else
      set_valid <= read_valid;
  end

  // VALID BITS
  // A fill and a B18 clear of the same way meet only when the fill replaces
  // the cleared entry, so the fill wins. inv_all wins over both.
  always_ff @(posedge clk) begin
    for (int s = 0; s < 128; s++) begin
      for (int w = 0; w < 4; w++) begin
        if (!rst_n || inv_all)
          valid[s][w] <= 1'b0;
        else if (fill && set_select[s] && victim[s] == 2'(w))
          valid[s][w] <= 1'b1;
        else if (compare_set == 7'(s) && clear_ways[w])
          valid[s][w] <= 1'b0;
      end
    end
  end

  // PSEUDO-LRU
  // A touch of way a turns the root and the child above a away from a.
  always_comb begin
    for (int s = 0; s < 128; s++) begin
      fill_touch[s] = {victim[s][1], !victim[s][1], 1'b1};
      fill_value[s] = {!victim[s][0], !victim[s][0], !victim[s][1]};
    end
  end

  // A hit reaches the tree one cycle after B18, to keep its fan-out to 384
  // flops off the SRAM read path. A fill in the cycle after B18 therefore
  // picks its victim without that hit, and its own bits win where both touch.
  always_ff @(posedge clk) begin
    if (!rst_n)
      touch_hit <= 1'b0;
    else
      touch_hit <= hit;
  end

  always_ff @(posedge clk) begin
    touch_set <= compare_set;
    touch_way <= hit_way;
  end

  assign hit_touch = touch_hit ? {touch_way[1], !touch_way[1], 1'b1} : 3'b000;
  assign hit_value = {!touch_way[0], !touch_way[0], !touch_way[1]};

  always_ff @(posedge clk) begin
    for (int s = 0; s < 128; s++) begin
      for (int i = 0; i < 3; i++) begin
        if (!rst_n)
          lru[s][i] <= 1'b0;
        else if (fill && set_select[s] && fill_touch[s][i])
          lru[s][i] <= fill_value[s][i];
        else if (touch_set == 7'(s) && hit_touch[i])
          lru[s][i] <= hit_value[i];
      end
    end
  end

endmodule
