// Clock gate with test enable, latch-based kit cell
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gclk
);

  sg13g2_slgcp_1 u_cell (
    .GCLK (gclk),
    .GATE (enable),
    .CLK  (clk),
    .SCE  (scan_en)
  );

endmodule
