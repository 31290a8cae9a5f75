// Clock gate
module sch_clock_gate (
  input  logic clk_in,
  input  logic enable,
  input  logic scan_en,
  output logic clk_out
);

  ICGx1_ASAP7_75t_L u_cell (
    .CLK  (clk_in),
    .ENA  (enable),
    .SE   (scan_en),
    .GCLK (clk_out)
  );

endmodule
