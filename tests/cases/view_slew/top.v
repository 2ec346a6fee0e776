// Top for the timing view test: the block between two flops on one clock net
module top(input clk, input din, output dout);
  wire c1, d1, o;
  BUFx4_ASAP7_75t_L tb(.A(clk), .Y(c1));
  DFFHQNx1_ASAP7_75t_L f1(.D(din), .CLK(c1), .QN(d1));
  blk u(.clk(c1), .din({d1,d1}), .dout(o));
  DFFHQNx1_ASAP7_75t_L f2(.D(o), .CLK(c1), .QN(dout));
endmodule
