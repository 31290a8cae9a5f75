// One gated and one free flop, two of three cells SLVT: both shares fail
module shares_bad (clk, enable, d, q);
  input clk;
  input enable;
  input [1:0] d;
  output [1:0] q;
  wire gated_clk;
  ICGx1_ASAP7_75t_L gate (.CLK(clk), .ENA(enable), .SE(1'b0), .GCLK(gated_clk));
  DFFHQNx1_ASAP7_75t_SL gated_flop (.CLK(gated_clk), .D(d[0]), .QN(q[0]));
  DFFHQNx1_ASAP7_75t_SL free_flop (.CLK(clk), .D(d[1]), .QN(q[1]));
endmodule
