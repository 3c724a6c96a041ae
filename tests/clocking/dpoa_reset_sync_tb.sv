// ----------------------------------------------------------------------------
// dpoa_reset_sync_tb.sv
// Testbench of the reset synchronizer
// ----------------------------------------------------------------------------

`timescale 1ps/1ps

module dpoa_reset_sync_tb;

  localparam int HALF = 588;

  logic clk;
  logic clock_running;
  logic scan_mode;
  logic reset_in_n;
  logic reset_n;
  logic reset_next_n;
  logic ready_q;

  int unsigned edges;

  // ----------------------------------------------------------------------------
  // Design
  // ----------------------------------------------------------------------------

  dpoa_clock_source #(
    .HALF (HALF)
  ) u_source (
    .run (clock_running),
    .clk (clk)
  );

  always @(posedge clk) begin
    edges = edges + 1;
  end

  dpoa_reset_sync u_reset_sync (
    .clk          (clk),
    .scan_mode    (scan_mode),
    .reset_in_n   (reset_in_n),
    .reset_n      (reset_n),
    .reset_next_n (reset_next_n)
  );

  // A port's ready, as the ingress registers it
  always_ff @(posedge clk) begin
    ready_q <= reset_next_n;
  end

  // ----------------------------------------------------------------------------
  // Checks
  // ----------------------------------------------------------------------------

  `include "dpoa_bench_checks.svh"

  // At every edge in func, reset_n takes what reset_next_n held, and the
  // registered ready is low in every cycle in which reset_n is low.
  always @(posedge clk) begin
    logic next_before;
    next_before = reset_next_n;
    #1;
    if (!scan_mode && edges > 8) begin
      check(reset_n === next_before, "reset_n did not follow reset_next_n");
      check(!(reset_n === 1'b0 && ready_q !== 1'b0), "ready high while reset_n is low");
    end
  end

  // ----------------------------------------------------------------------------
  // Phases
  // ----------------------------------------------------------------------------

  // A reset of random length, from one and a half periods up, at a random phase
  task automatic pulse_reset(input int width);
    int unsigned fall_mark;
    int unsigned rise_mark;
    int unsigned next_edges;
    int unsigned reset_edges;
    int unsigned release_edges;
    #($urandom_range(2 * HALF, 1));
    reset_in_n = 1'b0;
    fall_mark  = edges;
    fork
      begin
        wait (reset_next_n === 1'b0);
        next_edges = edges - fall_mark;
      end
      begin
        wait (reset_n === 1'b0);
        reset_edges = edges - fall_mark;
      end
    join_none
    #(width);
    reset_in_n = 1'b1;
    rise_mark  = edges;
    wait fork;
    wait (reset_n === 1'b1);
    release_edges = edges - rise_mark;
    check(next_edges == 1, $sformatf("reset_next_n fell %0d edges after the raw reset", next_edges));
    check(reset_edges == 2, $sformatf("reset_n fell %0d edges after the raw reset", reset_edges));
    check(release_edges == 3, $sformatf("reset_n rose %0d edges after the raw reset", release_edges));
    repeat (4) @(posedge clk);
  endtask

  // ----------------------------------------------------------------------------
  // Sequence
  // ----------------------------------------------------------------------------

  initial begin
    edges         = 0;
    passed        = 0;
    failed        = 0;
    clock_running = 1'b1;
    scan_mode     = 1'b0;
    reset_in_n    = 1'b1;
    #1;
    reset_in_n = 1'b0;
    #(10 * 2 * HALF);
    reset_in_n = 1'b1;
    #(10 * 2 * HALF);
    check(reset_n === 1'b1 && reset_next_n === 1'b1, "out of reset after power-up");

    // Resets from one and a half periods to ten
    repeat (20) begin
      pulse_reset($urandom_range(20 * HALF, 3 * HALF));
    end

    // A reset while the clock is stopped is held until the clock runs
    @(negedge clk);
    clock_running = 1'b0;
    #(3 * HALF);
    reset_in_n = 1'b0;
    #(3 * HALF);
    reset_in_n = 1'b1;
    #(3 * HALF);
    check(reset_n === 1'b1, "reset_n moved without a clock");
    clock_running = 1'b1;
    @(negedge reset_n);
    check(1'b1, "reset seen once the clock ran");
    @(posedge reset_n);
    repeat (4) @(posedge clk);

    // Test modes: the port drives both outputs
    scan_mode = 1'b1;
    #(3 * HALF);
    reset_in_n = 1'b0;
    #1;
    check(reset_n === 1'b0 && reset_next_n === 1'b0, "bypass: reset asserted from the port");
    #(3 * HALF);
    reset_in_n = 1'b1;
    #1;
    check(reset_n === 1'b1 && reset_next_n === 1'b1, "bypass: reset released from the port");
    scan_mode = 1'b0;
    repeat (8) @(posedge clk);

    finish_bench("reset_sync");
  end

  initial begin
    #(2000000);
    $fatal(1, "watchdog: the sequence did not end");
  end

endmodule
