// ----------------------------------------------------------------------------
// dpoa_capture_latency.sv
// Handover edge to first capture pulse, in cycles
// ----------------------------------------------------------------------------

`timescale 1ps/1ps

module dpoa_capture_latency #(
  parameter real PERIOD = 1000.0
) (
  input logic first_stage,
  input logic root_clk
);

  bit      open;
  bit      edge_seen;
  bit      pulse_seen;
  realtime first_edge;
  realtime first_pulse;

  initial begin
    open        = 1'b0;
    edge_seen   = 1'b0;
    pulse_seen  = 1'b0;
    first_edge  = 0.0;
    first_pulse = 0.0;
  end

  // Window from the fall of scan_en
  function automatic void start();
    open       = 1'b1;
    edge_seen  = 1'b0;
    pulse_seen = 1'b0;
  endfunction

  function automatic void stop();
    open = 1'b0;
  endfunction

  // Times are taken rather than edges counted, because the first pulse and
  // its functional edge fall in one time step and their order is free.
  always @(posedge first_stage) begin
    if (open && !edge_seen) begin
      edge_seen  = 1'b1;
      first_edge = $realtime;
    end
  end

  always @(posedge root_clk) begin
    if (open && !pulse_seen) begin
      pulse_seen  = 1'b1;
      first_pulse = $realtime;
    end
  end

  // Whole functional cycles from the edge to the pulse
  function automatic int cycles();
    return $rtoi($floor((first_pulse - first_edge) / PERIOD));
  endfunction

endmodule
