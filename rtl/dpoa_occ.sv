// ----------------------------------------------------------------------------
// dpoa_occ.sv
// On-chip clock controller for a fast domain
// ----------------------------------------------------------------------------

module dpoa_occ (
  input  logic       functional_clk,
  input  logic       scan_clk,
  input  logic       scan_mode,
  input  logic       scan_en,
  input  logic [1:0] pulse_count,
  output logic       root_clk
);

  logic       test_mode;
  logic [1:0] pulse_count_sync;
  logic       functional_selected;
  logic       armed;
  logic [1:0] remaining;
  logic       functional_enable;

  // Test inputs in the functional domain
  // The pulse count is static long before it is taken, because it was loaded
  // on scan_clk during shift and is read only after the handover.
  dpoa_sync #(
    .WIDTH (1)
  ) u_mode_sync (
    .clk      (functional_clk),
    .reset_n  (1'b1),
    .data_in  (scan_mode),
    .data_out (test_mode)
  );

  dpoa_sync #(
    .WIDTH (2)
  ) u_count_sync (
    .clk      (functional_clk),
    .reset_n  (1'b1),
    .data_in  (pulse_count),
    .data_out (pulse_count_sync)
  );

  // Pulse window
  // armed is set while the switch is on scan_clk, and the count is loaded on
  // the first cycle after the switch has handed the tree to this clock.
  // remaining is a thermometer code, so 3 gives two pulses as 2 does.
  always_ff @(posedge functional_clk) begin
    armed <= ~functional_selected;
  end

  always_ff @(posedge functional_clk) begin
    if (!test_mode) begin
      remaining <= 2'b00;
    end else if (armed && functional_selected) begin
      remaining <= {pulse_count_sync[1], |pulse_count_sync};
    end else begin
      remaining <= {1'b0, remaining[1]};
    end
  end

  // The gate is held open in func only. In test modes it passes nothing but
  // the window, so scan_en rising after a capture adds no pulse.
  assign functional_enable = ~test_mode | remaining[0];

  // Switch
  dpoa_clock_mux u_switch (
    .functional_clk      (functional_clk),
    .scan_clk            (scan_clk),
    .scan_mode           (scan_mode),
    .select_scan         (scan_en),
    .functional_enable   (functional_enable),
    .functional_selected (functional_selected),
    .clk_out             (root_clk)
  );

endmodule
