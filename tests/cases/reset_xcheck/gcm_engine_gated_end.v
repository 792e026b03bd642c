module gcm_engine (clk, rst_n, axil_clk, axil_rst_n, scan_en, test_mode, scan_in, scan_out);
  input clk;
  input rst_n;
  input axil_clk;
  input axil_rst_n;
  input scan_en;
  input test_mode;
  input [3:0] scan_in;
  output [3:0] scan_out;

  wire clock;
  wire axil_root;
  wire axil_clock;
  wire enable;
  wire core_reset_1;
  wire core_rst_n_2;
  wire core_reset_3;
  wire axil_reset_1;
  wire axil_rst_n_2;
  wire axil_reset_3;
  wire core_next;
  wire core_held;
  wire core_end;
  wire axil_next;
  wire axil_held;
  wire axil_end;

  // CLOCKS
  BUFx4_ASAP7_75t_R clock_root (.A(clk), .Y(clock));
  BUFx4_ASAP7_75t_R axil_clock_root (.A(axil_clk), .Y(axil_root));
  TIEHIx1_ASAP7_75t_R enable_tie (.H(enable));
  ICGx1_ASAP7_75t_R axil_clock_gate (.CLK(axil_root), .ENA(enable), .SE(test_mode), .GCLK(axil_clock));

  // CORE RESET, THREE STAGES
  DFFHQNx1_ASAP7_75t_R core_sync_1 (.CLK(clock), .D(rst_n), .QN(core_reset_1));
  DFFHQNx1_ASAP7_75t_R core_sync_2 (.CLK(clock), .D(core_reset_1), .QN(core_rst_n_2));
  DFFHQNx1_ASAP7_75t_R core_sync_3 (.CLK(clock), .D(core_rst_n_2), .QN(core_reset_3));

  // LANE, ONE STAGE OF ITS OWN
  gcm_lane u_lane0 (.clk(clock), .rst_n(core_rst_n_2), .scan_en(scan_en), .scan_in(scan_in[1:0]),
    .scan_out({scan_out[1],
    scan_out[0]}));

  // TOP CLK CHAIN END
  NOR2x1_ASAP7_75t_R core_gate (.A(core_reset_3), .B(core_held), .Y(core_next));
  SDFHx1_ASAP7_75t_R core_state (.CLK(clock), .D(core_next), .SE(scan_en), .SI(scan_in[2]), .QN(core_held));
  NAND2x1_ASAP7_75t_R core_out_1 (.A(core_held), .B(axil_held), .Y(core_end));
  INVx1_ASAP7_75t_R core_out_2 (.A(core_end), .Y(scan_out[2]));

  // AXIL RESET, THREE STAGES
  DFFHQNx1_ASAP7_75t_R axil_sync_1 (.CLK(axil_clock), .D(axil_rst_n), .QN(axil_reset_1));
  DFFHQNx1_ASAP7_75t_R axil_sync_2 (.CLK(axil_clock), .D(axil_reset_1), .QN(axil_rst_n_2));
  DFFHQNx1_ASAP7_75t_R axil_sync_3 (.CLK(axil_clock), .D(axil_rst_n_2), .QN(axil_reset_3));

  // TOP AXIL_CLK CHAIN END
  NOR2x1_ASAP7_75t_R axil_gate (.A(axil_reset_3), .B(axil_held), .Y(axil_next));
  SDFHx1_ASAP7_75t_R axil_state (.CLK(axil_clock), .D(axil_next), .SE(scan_en), .SI(scan_in[3]), .QN(axil_held));
  BUFx2_ASAP7_75t_R axil_out (.A(axil_held), .Y(axil_end));

  assign scan_out[3] = axil_end;
endmodule
