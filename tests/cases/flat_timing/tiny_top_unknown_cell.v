module tiny_top (clk, d, q);
  input clk;
  input d;
  output q;
  wire m;
  tiny_part u_part (.clk(clk), .d(d), .q(m));
  SPARE_CELL_X1 spare (.A(d));
  BUFx2_ASAP7_75t_R b (.A(m), .Y(q));
endmodule
