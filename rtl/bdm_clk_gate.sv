// Clock gate with a test enable, built on the kit's latch-based gating cell.
module bdm_clk_gate (
  input  logic clk,
  input  logic en,
  input  logic test_en,
  output logic gclk
);

  sg13g2_slgcp_1 u_cell (
    .GCLK (gclk),
    .GATE (en),
    .CLK  (clk),
    .SCE  (test_en)
  );

endmodule
