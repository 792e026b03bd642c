module gcm_engine (clk, din, dout);
  input clk;
  input din;
  output dout;

  wire to_lane;
  wire between;
  wire from_lane;

  BUFx2_ASAP7_75t_R u_drive (.A(din), .Y(to_lane));
  gcm_lane u_lane0 (.clk(clk), .din(to_lane), .spare(1'b0), .dout(between));
  gcm_lane u_lane1 (.clk(clk), .din(between), .spare(1'b0), .dout(from_lane));
  DFFHQNx1_ASAP7_75t_R u_capture (.CLK(clk), .D(from_lane), .QN(dout));
endmodule
