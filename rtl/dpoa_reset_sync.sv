// ----------------------------------------------------------------------------
// dpoa_reset_sync.sv
// Domain reset synchronizer with test bypass
// ----------------------------------------------------------------------------

module dpoa_reset_sync (
  input  logic clk,
  input  logic scan_mode,
  input  logic reset_in_n,
  output logic reset_n,
  output logic reset_next_n
);

  logic captured_n;
  logic first_n;
  logic domain_n;

  // Capture stage
  // The raw reset clears this stage at once, so a reset that comes while the
  // clock is stopped is still seen when the clock starts.
  always_ff @(posedge clk or negedge reset_in_n) begin
    if (!reset_in_n) begin
      captured_n <= 1'b0;
    end else begin
      captured_n <= 1'b1;
    end
  end

  // Synchronizer and output stage
  // captured_n and first_n form the two-stage synchronizer, so assertion and
  // release both reach the domain on a clock edge. reset_next_n is first_n,
  // the value that reset_n takes at the next edge, for a port register that
  // must drop on the same edge as reset_n.
  always_ff @(posedge clk) begin
    first_n  <= captured_n;
    domain_n <= first_n;
  end

  // Test bypass
  assign reset_n      = scan_mode ? reset_in_n : domain_n;
  assign reset_next_n = scan_mode ? reset_in_n : first_n;

endmodule
