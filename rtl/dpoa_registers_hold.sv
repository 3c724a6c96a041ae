// ----------------------------------------------------------------------------
// dpoa_registers_hold.sv
// Reset history for delayed clears at a crossing
// ----------------------------------------------------------------------------

module dpoa_registers_hold #(
  parameter int CYCLES = 2
) (
  input  logic clk,
  input  logic rst_n,
  output logic in_reset,
  output logic clear,
  output logic quiet
);

  logic [CYCLES-1:0] history;

  // The history has no reset of its own. It fills with ones during any reset,
  // so it is known after CYCLES edges even if the domain never left reset.
  always_ff @(posedge clk) begin
    history <= {history[CYCLES-2:0], !rst_n};
  end

  // Reset state, launched toward the other domains
  assign in_reset = history[0];

  // In reset for CYCLES edges after the launch
  assign clear = !rst_n && (&history);

  // Left reset fewer than CYCLES edges ago, or in it. Registered as the OR of
  // the next history, so that the slow rst_n net stays off the paths that it
  // gates.
  always_ff @(posedge clk) begin
    quiet <= !rst_n || (|history[CYCLES-2:0]);
  end

endmodule
