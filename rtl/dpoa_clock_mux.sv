// ----------------------------------------------------------------------------
// dpoa_clock_mux.sv
// Glitch-free switch between a functional clock and scan_clk
// ----------------------------------------------------------------------------

module dpoa_clock_mux (
  input  logic functional_clk,
  input  logic scan_clk,
  input  logic scan_mode,
  input  logic select_scan,
  input  logic functional_enable,
  output logic functional_selected,
  output logic clk_out
);

  logic scan_wanted;
  logic functional_request;
  logic functional_first;
  logic functional_second;
  logic functional_last;
  logic functional_busy;
  logic scan_request;
  logic scan_selected;
  logic functional_leg;
  logic scan_leg;

  assign scan_wanted = scan_mode & select_scan;

  // Functional leg
  assign functional_request = ~scan_wanted & ~scan_selected;

  always_ff @(posedge functional_clk) begin
    functional_first  <= functional_request;
    functional_second <= functional_first;
    functional_last   <= functional_second;
  end

  assign functional_selected = functional_second;

  // The test enable is tied low, so scan_en can never open this leg
  dpoa_clock_gate u_functional_gate (
    .clk         (functional_clk),
    .enable      (functional_second & functional_enable),
    .test_enable (1'b0),
    .gated_clk   (functional_leg)
  );

  // The gate's latch still holds the select of the previous cycle, so the
  // scan leg waits until two successive selects have been low.
  assign functional_busy = functional_second | functional_last;

  // Scan leg
  // A latch, not a flop, holds this select. It is transparent while scan_clk
  // is low, and scan_clk is parked low in func and during every handover, so
  // the select follows its request without any scan_clk edge.
  assign scan_request = scan_wanted & ~functional_busy;

  DLLx1_ASAP7_75t_R u_scan_latch (
    .CLK (scan_clk),
    .D   (scan_request),
    .Q   (scan_selected)
  );

  // scan_mode closes the leg in func, whatever the latch holds
  assign scan_leg = scan_clk & scan_selected & scan_mode;

  // Output
  assign clk_out = functional_leg | scan_leg;

endmodule
