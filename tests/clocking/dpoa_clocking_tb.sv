// ----------------------------------------------------------------------------
// dpoa_clocking_tb.sv
// Capture-mode testbench of the clock controllers
// ----------------------------------------------------------------------------

`timescale 1ps/1ps

module dpoa_clocking_tb;

  localparam int CORE_HALF = 588;
  localparam int LNK_HALF  = 800;
  localparam int PCLK_HALF = 5000;
  localparam int SCAN_HALF = 5000;

  // Handover waits, in ps, with scan_clk parked low
  // A switch hands over within four cycles of its functional clock, so a
  // change of scan_mode waits for pclk and a change of scan_en for lnk_clk.
  localparam int MODE_WAIT    = 60000;
  localparam int REARM_WAIT   = 12000;
  localparam int CAPTURE_WAIT = 25000;
  localparam int RUN_WINDOW   = 200000;

  // Least functional cycles from the edge at which the switch's first stage
  // takes scan_en low to the first capture pulse, which later budgets assume
  localparam int LEAST_CYCLES = 3;

  logic       core_clk;
  logic       lnk_clk;
  logic       pclk;
  logic       scan_clk;
  logic       scan_mode;
  logic       scan_en;
  logic [1:0] scan_core_pulses;
  logic [1:0] scan_lnk_pulses;

  logic       core_root;
  logic       lnk_root;
  logic       apb_root;
  logic [1:0] core_pulses_q;
  logic [1:0] lnk_pulses_q;

  logic        monitor_enable;
  logic [63:0] power_up_draw;
  int unsigned scan_clk_edges;
  int unsigned core_windows;
  int unsigned lnk_windows;
  int          least_core_cycles;
  int          least_lnk_cycles;

  // ----------------------------------------------------------------------------
  // Clocks
  // ----------------------------------------------------------------------------

  dpoa_clock_source #(.HALF (CORE_HALF)) u_core_source (.run (1'b1), .clk (core_clk));
  dpoa_clock_source #(.HALF (LNK_HALF))  u_lnk_source  (.run (1'b1), .clk (lnk_clk));
  dpoa_clock_source #(.HALF (PCLK_HALF)) u_pclk_source (.run (1'b1), .clk (pclk));

  always @(posedge scan_clk) begin
    scan_clk_edges = scan_clk_edges + 1;
  end

  // ----------------------------------------------------------------------------
  // Design
  // ----------------------------------------------------------------------------

  dpoa_occ u_core_occ (
    .functional_clk (core_clk),
    .scan_clk       (scan_clk),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .pulse_count    (core_pulses_q),
    .root_clk       (core_root)
  );

  dpoa_occ u_lnk_occ (
    .functional_clk (lnk_clk),
    .scan_clk       (scan_clk),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .pulse_count    (lnk_pulses_q),
    .root_clk       (lnk_root)
  );

  dpoa_clock_mux u_pclk_mux (
    .functional_clk      (pclk),
    .scan_clk            (scan_clk),
    .scan_mode           (scan_mode),
    .select_scan         (scan_mode),
    .functional_enable   (1'b1),
    .functional_selected (),
    .clk_out             (apb_root)
  );

  // The pulse counts are registered on the pclk tree, as in the register file
  always_ff @(posedge apb_root) begin
    core_pulses_q <= scan_core_pulses;
    lnk_pulses_q  <= scan_lnk_pulses;
  end

  // ----------------------------------------------------------------------------
  // Sinks
  // ----------------------------------------------------------------------------

  dpoa_clock_monitor #(
    .NAME          ("core root"),
    .SHORTEST_HIGH (CORE_HALF - 1),
    .SHORTEST_LOW  (CORE_HALF - 1)
  ) u_core_sink (
    .clk    (core_root),
    .enable (monitor_enable)
  );

  dpoa_clock_monitor #(
    .NAME          ("link root"),
    .SHORTEST_HIGH (LNK_HALF - 1),
    .SHORTEST_LOW  (LNK_HALF - 1)
  ) u_lnk_sink (
    .clk    (lnk_root),
    .enable (monitor_enable)
  );

  dpoa_clock_monitor #(
    .NAME          ("pclk root"),
    .SHORTEST_HIGH (PCLK_HALF - 1),
    .SHORTEST_LOW  (PCLK_HALF - 1)
  ) u_apb_sink (
    .clk    (apb_root),
    .enable (monitor_enable)
  );

  dpoa_capture_latency #(
    .PERIOD (2 * CORE_HALF)
  ) u_core_latency (
    .first_stage (u_core_occ.u_switch.functional_first),
    .root_clk    (core_root)
  );

  dpoa_capture_latency #(
    .PERIOD (2 * LNK_HALF)
  ) u_lnk_latency (
    .first_stage (u_lnk_occ.u_switch.functional_first),
    .root_clk    (lnk_root)
  );

  // ----------------------------------------------------------------------------
  // Checks
  // ----------------------------------------------------------------------------

  `include "dpoa_bench_checks.svh"

  // Each mode's selects, as the constraints state them on the cells' pins
  task automatic check_selects(input string mode);
    bit core_scan;
    bit lnk_scan;
    bit pclk_scan;
    core_scan = (mode == "shift");
    lnk_scan  = (mode == "shift");
    pclk_scan = (mode != "func");
    check(u_core_occ.u_switch.scan_selected === core_scan, $sformatf("%s: core scan select", mode));
    check(u_lnk_occ.u_switch.scan_selected === lnk_scan, $sformatf("%s: link scan select", mode));
    check(u_pclk_mux.scan_selected === pclk_scan, $sformatf("%s: pclk scan select", mode));
    check(u_pclk_mux.u_functional_gate.enable === !pclk_scan, $sformatf("%s: pclk functional select", mode));
    if (mode == "func") begin
      check(u_core_occ.u_switch.u_functional_gate.enable === 1'b1, "func: core functional select");
      check(u_lnk_occ.u_switch.u_functional_gate.enable === 1'b1, "func: link functional select");
    end
    if (mode == "shift") begin
      check(u_core_occ.u_switch.u_functional_gate.enable === 1'b0, "shift: core functional select");
      check(u_lnk_occ.u_switch.u_functional_gate.enable === 1'b0, "shift: link functional select");
      check(u_core_occ.u_switch.scan_request === 1'b1, "shift: core scan request");
      check(u_lnk_occ.u_switch.scan_request === 1'b1, "shift: link scan request");
    end
    if (mode != "func") begin
      check(u_pclk_mux.scan_request === 1'b1, $sformatf("%s: pclk scan request", mode));
    end
  endtask

  // First pulse of a window against the first stage's edge
  task automatic check_latency(input string domain, input bit edge_seen, input bit pulse_seen, input int cycles,
                               input int unsigned wanted, inout int unsigned windows, inout int least);
    check(edge_seen, $sformatf("capture, %s: the first stage never took scan_en low", domain));
    if (wanted > 0 && edge_seen) begin
      check(pulse_seen, $sformatf("capture, %s: no first pulse", domain));
    end
    if (wanted > 0 && edge_seen && pulse_seen) begin
      check(cycles >= LEAST_CYCLES,
            $sformatf("capture, %s: first pulse %0d cycles after the first stage took scan_en low, expected at least %0d",
                      domain, cycles, LEAST_CYCLES));
      if (windows == 0 || cycles < least) begin
        least = cycles;
      end
      windows = windows + 1;
    end
  endtask

  // ----------------------------------------------------------------------------
  // Power-up state
  // ----------------------------------------------------------------------------

  // Every register of the controllers takes a random value, as at power-up.
  // A released variable keeps its forced value until its next assignment,
  // while the scan selects return to what their latches drive.
  task automatic randomize_storage();
    power_up_draw = {$urandom, $urandom};
    force u_core_occ.u_switch.functional_first  = power_up_draw[0];
    force u_core_occ.u_switch.functional_second = power_up_draw[1];
    force u_core_occ.u_switch.functional_last   = power_up_draw[2];
    force u_core_occ.armed                      = power_up_draw[3];
    force u_core_occ.remaining                  = power_up_draw[5:4];
    force u_core_occ.u_mode_sync.first_stage    = power_up_draw[6];
    force u_core_occ.u_mode_sync.second_stage   = power_up_draw[7];
    force u_core_occ.u_count_sync.first_stage   = power_up_draw[9:8];
    force u_core_occ.u_count_sync.second_stage  = power_up_draw[11:10];
    force u_lnk_occ.u_switch.functional_first   = power_up_draw[12];
    force u_lnk_occ.u_switch.functional_second  = power_up_draw[13];
    force u_lnk_occ.u_switch.functional_last    = power_up_draw[14];
    force u_lnk_occ.armed                       = power_up_draw[15];
    force u_lnk_occ.remaining                   = power_up_draw[17:16];
    force u_lnk_occ.u_mode_sync.first_stage     = power_up_draw[18];
    force u_lnk_occ.u_mode_sync.second_stage    = power_up_draw[19];
    force u_lnk_occ.u_count_sync.first_stage    = power_up_draw[21:20];
    force u_lnk_occ.u_count_sync.second_stage   = power_up_draw[23:22];
    force u_pclk_mux.functional_first           = power_up_draw[24];
    force u_pclk_mux.functional_second          = power_up_draw[25];
    force u_pclk_mux.functional_last            = power_up_draw[26];
    force core_pulses_q                         = power_up_draw[28:27];
    force lnk_pulses_q                          = power_up_draw[30:29];
    force u_core_occ.u_switch.scan_selected     = power_up_draw[31];
    force u_lnk_occ.u_switch.scan_selected      = power_up_draw[32];
    force u_pclk_mux.scan_selected              = power_up_draw[33];
    #1;
    release u_core_occ.u_switch.functional_first;
    release u_core_occ.u_switch.functional_second;
    release u_core_occ.u_switch.functional_last;
    release u_core_occ.armed;
    release u_core_occ.remaining;
    release u_core_occ.u_mode_sync.first_stage;
    release u_core_occ.u_mode_sync.second_stage;
    release u_core_occ.u_count_sync.first_stage;
    release u_core_occ.u_count_sync.second_stage;
    release u_lnk_occ.u_switch.functional_first;
    release u_lnk_occ.u_switch.functional_second;
    release u_lnk_occ.u_switch.functional_last;
    release u_lnk_occ.armed;
    release u_lnk_occ.remaining;
    release u_lnk_occ.u_mode_sync.first_stage;
    release u_lnk_occ.u_mode_sync.second_stage;
    release u_lnk_occ.u_count_sync.first_stage;
    release u_lnk_occ.u_count_sync.second_stage;
    release u_pclk_mux.functional_first;
    release u_pclk_mux.functional_second;
    release u_pclk_mux.functional_last;
    release core_pulses_q;
    release lnk_pulses_q;
    release u_core_occ.u_switch.scan_selected;
    release u_lnk_occ.u_switch.scan_selected;
    release u_pclk_mux.scan_selected;
  endtask

  // ----------------------------------------------------------------------------
  // Phases
  // ----------------------------------------------------------------------------

  // Power-up in func, with scan_clk parked low from the start
  task automatic power_up(input bit random_start);
    int unsigned core_mark;
    int unsigned lnk_mark;
    int unsigned apb_mark;
    scan_clk         = 1'b0;
    scan_mode        = 1'b0;
    scan_en          = 1'b0;
    scan_core_pulses = 2'(($urandom));
    scan_lnk_pulses  = 2'(($urandom));
    if (random_start) begin
      randomize_storage();
    end
    #(MODE_WAIT);
    monitor_enable = 1'b1;
    core_mark = u_core_sink.rises;
    lnk_mark  = u_lnk_sink.rises;
    apb_mark  = u_apb_sink.rises;
    #(RUN_WINDOW);
    check_running("power-up, core root", u_core_sink.rises - core_mark, RUN_WINDOW, CORE_HALF);
    check_running("power-up, link root", u_lnk_sink.rises - lnk_mark, RUN_WINDOW, LNK_HALF);
    check_running("power-up, pclk root", u_apb_sink.rises - apb_mark, RUN_WINDOW, PCLK_HALF);
    check_rate("power-up, core root", u_core_sink.last_high, u_core_sink.last_rise - u_core_sink.previous_rise, CORE_HALF);
    check_rate("power-up, link root", u_lnk_sink.last_high, u_lnk_sink.last_rise - u_lnk_sink.previous_rise, LNK_HALF);
    check_rate("power-up, pclk root", u_apb_sink.last_high, u_apb_sink.last_rise - u_apb_sink.previous_rise, PCLK_HALF);
    check(scan_clk_edges == 0, "power-up: scan_clk rose");
    check_selects("func");
  endtask

  // Into the test modes, straight to shift
  task automatic enter_test();
    #($urandom_range(SCAN_HALF, 1));
    scan_mode = 1'b1;
    scan_en   = 1'b1;
    #(MODE_WAIT);
    check_selects("shift");
  endtask

  // Shift on scan_clk, ending low. The pulse counts load on every edge.
  task automatic shift(input int cycles, input logic [1:0] core_pulses, input logic [1:0] lnk_pulses);
    int unsigned core_mark;
    int unsigned lnk_mark;
    int unsigned apb_mark;
    core_mark        = u_core_sink.rises;
    lnk_mark         = u_lnk_sink.rises;
    apb_mark         = u_apb_sink.rises;
    scan_core_pulses = core_pulses;
    scan_lnk_pulses  = lnk_pulses;
    repeat (cycles) begin
      scan_clk = 1'b1;
      #(SCAN_HALF);
      scan_clk = 1'b0;
      #(SCAN_HALF);
    end
    check_count("shift, core root", u_core_sink.rises - core_mark, cycles);
    check_count("shift, link root", u_lnk_sink.rises - lnk_mark, cycles);
    check_count("shift, pclk root", u_apb_sink.rises - apb_mark, cycles);
  endtask

  // scan_en falls, each fast domain gets its pulses, pclk flops capture on one
  // scan_clk pulse, and scan_en rises again
  task automatic capture(input int unsigned core_wanted, input int unsigned lnk_wanted);
    int unsigned core_mark;
    int unsigned lnk_mark;
    int unsigned apb_mark;
    core_mark = u_core_sink.rises;
    lnk_mark  = u_lnk_sink.rises;
    apb_mark  = u_apb_sink.rises;
    #($urandom_range(SCAN_HALF - 1000, 1));
    u_core_latency.start();
    u_lnk_latency.start();
    scan_en = 1'b0;
    #(CAPTURE_WAIT);
    u_core_latency.stop();
    u_lnk_latency.stop();
    check_latency("core", u_core_latency.edge_seen, u_core_latency.pulse_seen, u_core_latency.cycles(), core_wanted,
                  core_windows, least_core_cycles);
    check_latency("link", u_lnk_latency.edge_seen, u_lnk_latency.pulse_seen, u_lnk_latency.cycles(), lnk_wanted,
                  lnk_windows, least_lnk_cycles);
    check_count("capture, core pulses", u_core_sink.rises - core_mark, core_wanted);
    check_count("capture, link pulses", u_lnk_sink.rises - lnk_mark, lnk_wanted);
    check_count("capture, pclk root before its pulse", u_apb_sink.rises - apb_mark, 0);
    if (core_wanted > 0) begin
      check(u_core_sink.last_high == CORE_HALF, $sformatf("capture: core pulse high for %0.0f ps", u_core_sink.last_high));
    end
    if (core_wanted > 1) begin
      check_rate("capture, core pulses", u_core_sink.last_high, u_core_sink.last_rise - u_core_sink.previous_rise, CORE_HALF);
    end
    if (lnk_wanted > 0) begin
      check(u_lnk_sink.last_high == LNK_HALF, $sformatf("capture: link pulse high for %0.0f ps", u_lnk_sink.last_high));
    end
    if (lnk_wanted > 1) begin
      check_rate("capture, link pulses", u_lnk_sink.last_high, u_lnk_sink.last_rise - u_lnk_sink.previous_rise, LNK_HALF);
    end
    check_selects("capture");

    core_mark = u_core_sink.rises;
    lnk_mark  = u_lnk_sink.rises;
    apb_mark  = u_apb_sink.rises;
    scan_clk = 1'b1;
    #(SCAN_HALF);
    scan_clk = 1'b0;
    #($urandom_range(SCAN_HALF, 1));
    check_count("capture, pclk root", u_apb_sink.rises - apb_mark, 1);

    scan_en = 1'b1;
    #(REARM_WAIT);
    check_count("rearm, core root", u_core_sink.rises - core_mark, 0);
    check_count("rearm, link root", u_lnk_sink.rises - lnk_mark, 0);
    check_selects("shift");
  endtask

  // Back to func, functional clocks on every tree
  task automatic leave_test();
    int unsigned core_mark;
    int unsigned lnk_mark;
    int unsigned apb_mark;
    #($urandom_range(SCAN_HALF, 1));
    scan_en   = 1'b0;
    scan_mode = 1'b0;
    #(MODE_WAIT);
    core_mark = u_core_sink.rises;
    lnk_mark  = u_lnk_sink.rises;
    apb_mark  = u_apb_sink.rises;
    #(RUN_WINDOW);
    check_running("func again, core root", u_core_sink.rises - core_mark, RUN_WINDOW, CORE_HALF);
    check_running("func again, link root", u_lnk_sink.rises - lnk_mark, RUN_WINDOW, LNK_HALF);
    check_running("func again, pclk root", u_apb_sink.rises - apb_mark, RUN_WINDOW, PCLK_HALF);
    check_selects("func");
  endtask

  // One pattern: load with the pulse counts in place, then capture
  task automatic pattern(input logic [1:0] core_pulses, input logic [1:0] lnk_pulses);
    int unsigned core_wanted;
    int unsigned lnk_wanted;
    core_wanted = (core_pulses == 2'd3) ? 2 : core_pulses;
    lnk_wanted  = (lnk_pulses == 2'd3) ? 2 : lnk_pulses;
    shift(8, core_pulses, lnk_pulses);
    capture(core_wanted, lnk_wanted);
  endtask

  // ----------------------------------------------------------------------------
  // Sequence
  // ----------------------------------------------------------------------------

  initial begin
    monitor_enable    = 1'b0;
    scan_clk_edges    = 0;
    core_windows      = 0;
    lnk_windows       = 0;
    least_core_cycles = 0;
    least_lnk_cycles  = 0;
    passed            = 0;
    failed            = 0;

    power_up(!$test$plusargs("x_start"));
    enter_test();
    pattern(2'd0, 2'd1);
    pattern(2'd1, 2'd2);
    pattern(2'd2, 2'd0);
    pattern(2'd3, 2'd2);
    pattern(2'd1, 2'd3);
    shift(8, 2'd0, 2'd0);
    leave_test();

    check(core_windows > 0 && lnk_windows > 0, "capture: no first pulse was timed in one of the domains");
    $display("first pulse after the first stage: least %0d core cycles in %0d windows, %0d link cycles in %0d windows",
             least_core_cycles, core_windows, least_lnk_cycles, lnk_windows);

    failed = failed + u_core_sink.runts + u_lnk_sink.runts + u_apb_sink.runts;
    finish_bench("clocking");
  end

  initial begin
    #(5000000);
    $fatal(1, "watchdog: the sequence did not end");
  end

endmodule
