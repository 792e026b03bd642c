module gcm_lane (clk, rst_n, scan_en, scan_in, scan_out);
  input clk;
  input rst_n;
  input scan_en;
  input [1:0] scan_in;
  output [1:0] scan_out;

  wire clock_leaf;
  wire reset;
  wire [1:0] next;
  wire [1:0] held;
  wire end_low;

  BUFx4_ASAP7_75t_R clock_buffer (.A(clk), .Y(clock_leaf));
  DFFHQNx1_ASAP7_75t_R reset_capture (.CLK(clock_leaf), .D(rst_n), .QN(reset));

  NOR2x1_ASAP7_75t_R gate_low (.A(reset), .B(held[0]), .Y(next[0]));
  SDFHx1_ASAP7_75t_R state_low (.CLK(clock_leaf), .D(next[0]), .SE(scan_en), .SI(scan_in[0]), .QN(held[0]));
  BUFx2_ASAP7_75t_R out_low (.A(held[0]), .Y(end_low));

  NOR2x1_ASAP7_75t_R gate_high (.A(reset), .B(held[1]), .Y(next[1]));
  SDFHx1_ASAP7_75t_R state_high (.CLK(clock_leaf), .D(next[1]), .SE(scan_en), .SI(scan_in[1]), .QN(held[1]));
  INVx1_ASAP7_75t_R out_high (.A(held[1]), .Y(scan_out[1]));

  assign scan_out[0] = end_low;
endmodule
