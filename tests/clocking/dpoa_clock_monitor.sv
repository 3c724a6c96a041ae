// ----------------------------------------------------------------------------
// dpoa_clock_monitor.sv
// Edge counter and phase-width checker for one clock
// ----------------------------------------------------------------------------

`timescale 1ps/1ps

module dpoa_clock_monitor #(
  parameter string NAME          = "clock",
  parameter real   SHORTEST_HIGH = 500.0,
  parameter real   SHORTEST_LOW  = 500.0
) (
  input logic clk,
  input logic enable
);

  int unsigned rises;
  int unsigned runts;
  bit          rise_seen;
  bit          fall_seen;
  realtime     last_rise;
  realtime     previous_rise;
  realtime     last_fall;
  realtime     last_high;
  realtime     last_low;
  realtime     shortest_high;
  realtime     shortest_low;

  // Enabled edges since the last mark, and the fall before it
  realtime     mark_fall;
  realtime     rise_log [$];
  realtime     fall_log [$];

  initial begin
    rises         = 0;
    runts         = 0;
    rise_seen     = 1'b0;
    fall_seen     = 1'b0;
    last_rise     = -1.0;
    previous_rise = -1.0;
    last_fall     = -1.0;
    last_high     = 0.0;
    last_low      = 0.0;
    shortest_high = 1.0e12;
    shortest_low  = 1.0e12;
    mark_fall     = -1.0;
  end

  function automatic void mark();
    mark_fall = last_fall;
    rise_log.delete();
    fall_log.delete();
  endfunction

  // Phase widths
  // A phase is judged only when both of its edges came with the monitor
  // enabled, so the power-up transient is left out.
  always @(posedge clk) begin
    if (enable && fall_seen) begin
      last_low = $realtime - last_fall;
      if (last_low < shortest_low) begin
        shortest_low = last_low;
      end
      if (last_low < SHORTEST_LOW) begin
        runts = runts + 1;
        $error("%s: low phase of %0.1f ps ends at %0.0f ps", NAME, last_low, $realtime);
      end
    end
    if (enable) begin
      rises = rises + 1;
      rise_log.push_back($realtime);
    end
    previous_rise = last_rise;
    last_rise     = $realtime;
    rise_seen     = enable;
  end

  always @(negedge clk) begin
    if (enable && rise_seen) begin
      last_high = $realtime - last_rise;
      if (last_high < shortest_high) begin
        shortest_high = last_high;
      end
      if (last_high < SHORTEST_HIGH) begin
        runts = runts + 1;
        $error("%s: high phase of %0.1f ps ends at %0.0f ps", NAME, last_high, $realtime);
      end
    end
    if (enable) begin
      fall_log.push_back($realtime);
    end
    last_fall = $realtime;
    fall_seen = enable;
  end

endmodule
