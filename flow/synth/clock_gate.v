// Clock gate as the ASAP7 integrated clock gate cell, read by synthesis in place of the behavioural model.
module clock_gate (
  input  clk,
  input  en,
  input  test_en,
  output gclk
);

  ICGx2_ASAP7_75t_L u_icg (
    .CLK(clk),
    .ENA(en),
    .SE(test_en),
    .GCLK(gclk)
  );

endmodule
