module gcm_lane (clk, din, spare, dout);
  input clk;
  input din;
  input spare;
  output dout;

  wire captured;
  wire held;

  BUFx2_ASAP7_75t_R u_in (.A(din), .Y(captured));
  DFFHQNx1_ASAP7_75t_R u_reg (.CLK(clk), .D(captured), .QN(held));
  BUFx2_ASAP7_75t_R u_out (.A(held), .Y(dout));
endmodule
