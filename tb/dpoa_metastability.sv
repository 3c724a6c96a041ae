// ----------------------------------------------------------------------------
// dpoa_metastability.sv
// Synchronizer first stages that resolve one cycle late
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

// Each hold is forced 1 ps after the edge, once the second stage has sampled,
// and released at the falling edge. A released variable keeps the forced
// value until its flop assigns it again at the next rising edge.

// ============================================================================
// Data synchronizer
// ============================================================================

module dpoa_metastability_sync #(
  parameter int WIDTH = 1
) (
  input logic             clk,
  input logic             reset_n,
  input logic [WIDTH-1:0] data_in,
  input logic [WIDTH-1:0] first_stage
);

  import dpoa_metastability_pkg::*;

  int unsigned      state;
  string            name;
  bit               started = 0;
  logic [WIDTH-1:0] data_before;
  logic [WIDTH-1:0] late_before = '0;
  logic [WIDTH-1:0] held;
  logic [WIDTH-1:0] data_seen;
  logic [WIDTH-1:0] last_moved = '0;
  realtime          last_time = -1.0;

  initial begin
    metastability::configure();
    state = metastability::stage_seed($sformatf("%m"));
    name = metastability::parent_path($sformatf("%m"));
    metastability::data_stages += WIDTH;
    data_seen = data_in;
  end

  // Only the bits of the last change can resolve late. A bit that moved at an
  // earlier change had a source cycle or more to settle, and letting it
  // resolve late would make Gray pointers take values that no flop can show.
  always @(data_in) begin
    if ($realtime != last_time) last_moved = '0;
    last_moved |= data_in ^ data_seen;
    data_seen = data_in;
    last_time = $realtime;
  end

  always @(posedge clk) begin
    logic [WIDTH-1:0] shown;
    logic [WIDTH-1:0] late;
    shown = first_stage;
    late = '0;
    if (metastability::acts(name) && started && reset_n === 1'b1) begin
      for (int i = 0; i < WIDTH; i++) begin
        if (data_in[i] !== data_before[i] && last_moved[i] && !late_before[i]) late[i] = metastability::draw(state);
      end
    end
    started = 1;
    data_before = data_in;
    late_before = late;

    if (late != '0) begin
      metastability::data_late += $countones(late);
      #(0.001);
      held = (shown & late) | (first_stage & ~late);
      if (metastability::trace) $display("%0.3f ns: %s.first_stage takes %0h, shows %0h", $realtime - 0.001, name, first_stage, held);
      force dpoa_sync.first_stage = held;
      @(negedge clk);
      release dpoa_sync.first_stage;
    end
  end

endmodule

// ============================================================================
// Clock switch
// ============================================================================

module dpoa_metastability_switch (
  input logic functional_clk,
  input logic functional_request,
  input logic functional_first
);

  import dpoa_metastability_pkg::*;

  int unsigned state;
  string       name;
  bit          started = 0;
  logic        request_before;
  bit          late_before = 0;
  logic        held;

  initial begin
    metastability::configure();
    state = metastability::stage_seed($sformatf("%m"));
    name = metastability::parent_path($sformatf("%m"));
    metastability::switch_stages += 1;
  end

  always @(posedge functional_clk) begin
    bit late;
    late = 0;
    if (metastability::acts(name) && started && functional_request !== request_before && !late_before) begin
      late = metastability::draw(state);
    end
    held = functional_first;
    started = 1;
    request_before = functional_request;
    late_before = late;

    if (late) begin
      metastability::switch_late++;
      #(0.001);
      if (metastability::trace) $display("%0.3f ns: %s.functional_first takes %0b, shows %0b", $realtime - 0.001, name, !held, held);
      force dpoa_clock_mux.functional_first = held;
      @(negedge functional_clk);
      release dpoa_clock_mux.functional_first;
    end
  end

endmodule

// ============================================================================
// Reset synchronizer
// ============================================================================

// The pin clears captured_n at once, so that stage can resolve late only at
// the release. On assertion first_n is the stage that samples the
// asynchronous change. Both are drawn when the pin moves, so that the
// testbench knows of a late one before the edge. A stage can resolve late
// only where the pin moved close to the edge that samples it, so a draw is
// taken back where no edge follows within one and a half periods of the
// move: the clock is stopped, and the pin has settled long before the clock
// starts again.

module dpoa_metastability_reset (
  input logic clk,
  input logic reset_in_n,
  input logic captured_n,
  input logic first_n
);

  import dpoa_metastability_pkg::*;

  int unsigned state;
  string       name;
  bit          entry_armed = 0;
  bit          entry_late = 0;
  bit          exit_armed = 0;
  bit          exit_late = 0;
  realtime     last_edge = -1.0;
  realtime     period = 0.0;

  initial begin
    metastability::configure();
    state = metastability::stage_seed($sformatf("%m"));
    name = metastability::parent_path($sformatf("%m"));
    metastability::reset_stages += 2;
  end

  // Edge times, for the period and for a clock that stopped
  always @(posedge clk) begin
    if (last_edge >= 0.0) period = $realtime - last_edge;
    last_edge = $realtime;
  end

  // A late draw where no edge follows the move within 1.5 periods
  task automatic take_back_if_stopped(bit entry);
    realtime moved = $realtime;
    if (period <= 0.0) return;
    #(1.5 * period);
    if (last_edge >= moved) return;
    if (entry) entry_late = 0;
    else exit_late = 0;
    if (metastability::pin_time[name] == moved) metastability::note_pin_late(name, 0);
    if (metastability::trace) $display("%0.3f ns: %s clock stopped, no late resolution", $realtime, name);
  endtask

  // Draws at the pin
  always @(negedge reset_in_n) begin
    entry_late = metastability::acts(name) && metastability::draw(state);
    entry_armed = 1;
    metastability::note_pin(name, entry_late);
    if (metastability::trace && entry_late) $display("%0.3f ns: %s pin falls, first_n to resolve late", $realtime, name);
    if (entry_late) fork take_back_if_stopped(1); join_none
  end

  always @(posedge reset_in_n) begin
    exit_late = metastability::acts(name) && metastability::draw(state);
    exit_armed = 1;
    metastability::note_pin(name, exit_late);
    if (metastability::trace && exit_late) $display("%0.3f ns: %s pin rises, captured_n to resolve late", $realtime, name);
    if (exit_late) fork take_back_if_stopped(0); join_none
  end

  // Holds at the next edge
  always @(posedge clk) begin
    bit hold_first;
    bit hold_captured;
    hold_first = 0;
    hold_captured = 0;
    if (entry_armed) begin
      hold_first = entry_late && first_n === 1'b1 && captured_n === 1'b0;
      entry_armed = 0;
    end
    if (exit_armed) begin
      hold_captured = exit_late && captured_n === 1'b0 && reset_in_n === 1'b1;
      exit_armed = 0;
    end

    if (hold_first || hold_captured) begin
      metastability::reset_late += int'(hold_first) + int'(hold_captured);
      #(0.001);
      if (metastability::trace) $display("%0.3f ns: %s.%s takes %0b, shows %0b", $realtime - 0.001, name, hold_first ? "first_n" : "captured_n", hold_captured, !hold_captured);
      if (hold_first) force dpoa_reset_sync.first_n = 1'b1;
      if (hold_captured) force dpoa_reset_sync.captured_n = 1'b0;
      @(negedge clk);
      if (hold_first) release dpoa_reset_sync.first_n;
      if (hold_captured) release dpoa_reset_sync.captured_n;
    end
  end

endmodule

// ============================================================================
// Binding
// ============================================================================

bind dpoa_sync dpoa_metastability_sync #(
  .WIDTH (WIDTH)
) u_metastability (
  .clk         (clk),
  .reset_n     (reset_n),
  .data_in     (data_in),
  .first_stage (first_stage)
);

bind dpoa_clock_mux dpoa_metastability_switch u_metastability (
  .functional_clk     (functional_clk),
  .functional_request (functional_request),
  .functional_first   (functional_first)
);

bind dpoa_reset_sync dpoa_metastability_reset u_metastability (
  .clk        (clk),
  .reset_in_n (reset_in_n),
  .captured_n (captured_n),
  .first_n    (first_n)
);
