// Small block for the timing view test: three clock buffers, two flops, one output
module blk(input clk, input [1:0] din, output dout);
  wire c1, c2, c3, d1, d2, q, q2, q1;
  BUFx4_ASAP7_75t_L cb1(.A(clk), .Y(c1));
  BUFx4_ASAP7_75t_L cb2(.A(c1), .Y(c2));
  BUFx4_ASAP7_75t_L cb3(.A(c2), .Y(c3));
  BUFx2_ASAP7_75t_L db1(.A(din[0]), .Y(d1));
  BUFx2_ASAP7_75t_L db2(.A(din[1]), .Y(d2));
  DFFHQNx1_ASAP7_75t_L ff(.D(d1), .CLK(c3), .QN(q));
  DFFHQNx1_ASAP7_75t_L ff2(.D(d2), .CLK(c3), .QN(q2));
  AND2x2_ASAP7_75t_L a(.A(q), .B(q2), .Y(q1));
  BUFx2_ASAP7_75t_L ob1(.A(q1), .Y(dout));
endmodule
