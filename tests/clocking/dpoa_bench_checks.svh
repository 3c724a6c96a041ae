// ----------------------------------------------------------------------------
// dpoa_bench_checks.svh
// Check counters and verdict of the clock and netlist benches
// ----------------------------------------------------------------------------

// Included inside a bench module, which clears both counters at time 0.

  int unsigned passed;
  int unsigned failed;

  task automatic check(input bit good, input string what);
    if (good) begin
      passed = passed + 1;
    end else begin
      failed = failed + 1;
      $display("check failed: %s", what);
      $error("%s", what);
    end
  endtask

  task automatic check_count(input string what, input int unsigned seen, input int unsigned wanted);
    check(seen == wanted, $sformatf("%s: %0d rising edges, expected %0d", what, seen, wanted));
  endtask

  // Free-running clock over a window: either whole number of its periods
  task automatic check_running(input string what, input int unsigned seen, input int window, input int half);
    int unsigned fewest;
    fewest = window / (2 * half);
    check(seen == fewest || seen == fewest + 1,
          $sformatf("%s: %0d rising edges in %0d ps, expected %0d or %0d", what, seen, window, fewest, fewest + 1));
  endtask

  // The last pulse came at the functional rate
  task automatic check_rate(input string what, input realtime high, input realtime period, input int half);
    check(high == half, $sformatf("%s: last high phase %0.0f ps, expected %0d", what, high, half));
    check(period == 2 * half, $sformatf("%s: last period %0.0f ps, expected %0d", what, period, 2 * half));
  endtask

  // Summary line, verdict and end of the run
  task automatic finish_bench(input string name);
    $display("%s: %0d passed, %0d failed", name, passed, failed);
    if (failed == 0 && passed > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask
