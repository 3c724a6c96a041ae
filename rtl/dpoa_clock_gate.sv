// ----------------------------------------------------------------------------
// dpoa_clock_gate.sv
// Integrated clock gate wrapper
// ----------------------------------------------------------------------------

module dpoa_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  // The kit cell is instantiated so that synthesis keeps its latch and every
  // simulator sees the enable taken while clk is low.
  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
