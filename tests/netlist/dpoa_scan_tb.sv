// ----------------------------------------------------------------------------
// dpoa_scan_tb.sv
// Scan shift and capture testbench of the block netlists
// ----------------------------------------------------------------------------

`timescale 1ps/1ps

module dpoa_scan_tb;

  localparam int CORE_HALF = 588;
  localparam int LNK_HALF  = 800;
  localparam int PCLK_HALF = 5000;
  localparam int SCAN_HALF = 5000;

  // Handover waits in ps, with scan_clk parked low
  localparam int MODE_WAIT    = 60000;
  localparam int CAPTURE_WAIT = 25000;
  localparam int REARM_WAIT   = 12000;

  `include "chains.svh"

  localparam int STREAM = 3 * LONGEST;

  logic         core_clk;
  logic         lnk_clk;
  logic         pclk;
  logic         scan_clk;
  logic         scan_mode;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;
  logic [1:0]   scan_core_pulses;
  logic [1:0]   scan_lnk_pulses;
  logic         ing_ready;
  logic [15:0]  phy_lane0;
  logic [15:0]  phy_lane1;
  logic [15:0]  phy_lane2;
  logic [15:0]  phy_lane3;
  logic         apb_ready;
  logic [31:0]  apb_rdata;
  logic         apb_slverr;
  logic         irq;

  logic         core_run;
  logic         lnk_run;
  logic         pclk_run;
  logic         core_sink;
  logic         lnk_sink;
  logic         pclk_sink;
  logic         monitor_enable;

  logic         stream_in  [CHAINS][STREAM];
  logic         stream_out [CHAINS][STREAM];
  logic         loaded     [CHAINS][LONGEST];
  logic         unloaded   [CHAINS][LONGEST];

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  dpoa_clock_source #(.HALF (CORE_HALF)) u_core_source (.run (core_run), .clk (core_clk));
  dpoa_clock_source #(.HALF (LNK_HALF))  u_lnk_source  (.run (lnk_run),  .clk (lnk_clk));
  dpoa_clock_source #(.HALF (PCLK_HALF)) u_pclk_source (.run (pclk_run), .clk (pclk));

  // --------------------------------------------------------------------------
  // Design
  // --------------------------------------------------------------------------

  dpoa dut (
    .core_clk         (core_clk),
    .core_rst_n       (1'b1),
    .ing_valid        (1'b0),
    .ing_ready        (ing_ready),
    .ing_sop          (1'b0),
    .ing_eop          (1'b0),
    .ing_data         ('0),
    .ing_tsync        ('0),
    .lnk_clk          (lnk_clk),
    .lnk_rst_n        (1'b1),
    .phy_lane0        (phy_lane0),
    .phy_lane1        (phy_lane1),
    .phy_lane2        (phy_lane2),
    .phy_lane3        (phy_lane3),
    .pclk             (pclk),
    .apb_rst_n        (1'b1),
    .apb_sel          (1'b0),
    .apb_enable       (1'b0),
    .apb_write        (1'b0),
    .apb_addr         ('0),
    .apb_wdata        ('0),
    .apb_strb         ('0),
    .apb_prot         ('0),
    .apb_ready        (apb_ready),
    .apb_rdata        (apb_rdata),
    .apb_slverr       (apb_slverr),
    .irq              (irq),
    .scan_clk         (scan_clk),
    .scan_mode        (scan_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .scan_core_pulses (scan_core_pulses),
    .scan_lnk_pulses  (scan_lnk_pulses)
  );

  `include "sinks.svh"
  `include "pairs.svh"

  // Pulse counts as the controllers' synchronizers see them
  logic [1:0] core_count;
  logic [1:0] lnk_count;

  assign core_count = {dut.\u_core_occ.u_count_sync.first_stage[1]$_DFF_P_ .D,
                       dut.\u_core_occ.u_count_sync.first_stage[0]$_DFF_P_ .D};
  assign lnk_count  = {dut.\u_lnk_occ.u_count_sync.first_stage[1]$_DFF_P_ .D,
                       dut.\u_lnk_occ.u_count_sync.first_stage[0]$_DFF_P_ .D};

  // --------------------------------------------------------------------------
  // Roots and sinks
  // --------------------------------------------------------------------------

  // Each switch output, one register clock pin below each root, and the two
  // fast ports, whose edges give the insertion delay. A timed run takes its
  // shortest phases from the cell libraries, a zero-delay run from the clock.
  `include "timing.svh"

  localparam real CORE_SHORTEST_HIGH = TIMED ? CORE_HIGH_LIMIT : CORE_HALF - 1;
  localparam real CORE_SHORTEST_LOW  = TIMED ? CORE_LOW_LIMIT  : CORE_HALF - 1;
  localparam real LNK_SHORTEST_HIGH  = TIMED ? LNK_HIGH_LIMIT  : LNK_HALF - 1;
  localparam real LNK_SHORTEST_LOW   = TIMED ? LNK_LOW_LIMIT   : LNK_HALF - 1;
  localparam real PCLK_SHORTEST_HIGH = TIMED ? PCLK_HIGH_LIMIT : SCAN_HALF - 1;
  localparam real PCLK_SHORTEST_LOW  = TIMED ? PCLK_LOW_LIMIT  : SCAN_HALF - 1;

  logic core_root;
  logic lnk_root;
  logic pclk_root;
  logic core_first_d;
  logic core_first_clk;
  logic lnk_first_d;
  logic lnk_first_clk;

  `include "roots.svh"

  dpoa_clock_monitor #(
    .NAME          ("core root"),
    .SHORTEST_HIGH (CORE_SHORTEST_HIGH),
    .SHORTEST_LOW  (CORE_SHORTEST_LOW)
  ) u_core_root_monitor (
    .clk    (core_root),
    .enable (monitor_enable)
  );

  dpoa_clock_monitor #(
    .NAME          ("link root"),
    .SHORTEST_HIGH (LNK_SHORTEST_HIGH),
    .SHORTEST_LOW  (LNK_SHORTEST_LOW)
  ) u_lnk_root_monitor (
    .clk    (lnk_root),
    .enable (monitor_enable)
  );

  dpoa_clock_monitor #(
    .NAME          ("pclk root"),
    .SHORTEST_HIGH (PCLK_SHORTEST_HIGH),
    .SHORTEST_LOW  (PCLK_SHORTEST_LOW)
  ) u_pclk_root_monitor (
    .clk    (pclk_root),
    .enable (monitor_enable)
  );

  dpoa_clock_monitor #(
    .NAME          ("core sink"),
    .SHORTEST_HIGH (CORE_SHORTEST_HIGH),
    .SHORTEST_LOW  (CORE_SHORTEST_LOW)
  ) u_core_sink_monitor (
    .clk    (core_sink),
    .enable (monitor_enable)
  );

  dpoa_clock_monitor #(
    .NAME          ("link sink"),
    .SHORTEST_HIGH (LNK_SHORTEST_HIGH),
    .SHORTEST_LOW  (LNK_SHORTEST_LOW)
  ) u_lnk_sink_monitor (
    .clk    (lnk_sink),
    .enable (monitor_enable)
  );

  dpoa_clock_monitor #(
    .NAME          ("pclk sink"),
    .SHORTEST_HIGH (PCLK_SHORTEST_HIGH),
    .SHORTEST_LOW  (PCLK_SHORTEST_LOW)
  ) u_pclk_sink_monitor (
    .clk    (pclk_sink),
    .enable (monitor_enable)
  );

  dpoa_clock_monitor #(
    .NAME          ("core_clk port"),
    .SHORTEST_HIGH (CORE_HALF - 1),
    .SHORTEST_LOW  (CORE_HALF - 1)
  ) u_core_port_monitor (
    .clk    (core_clk),
    .enable (monitor_enable)
  );

  dpoa_clock_monitor #(
    .NAME          ("lnk_clk port"),
    .SHORTEST_HIGH (LNK_HALF - 1),
    .SHORTEST_LOW  (LNK_HALF - 1)
  ) u_lnk_port_monitor (
    .clk    (lnk_clk),
    .enable (monitor_enable)
  );

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  `include "dpoa_bench_checks.svh"

  // --------------------------------------------------------------------------
  // Mode changes
  // --------------------------------------------------------------------------

  // Power-up in func with every clock running, so that the switches leave
  // their unknown start, then straight to shift. scan_en reaches the scan
  // flops and clock gates while the functional clocks still run, so a timed
  // run may see timing-check violations until the switches have handed over,
  // which the following shift makes harmless. They are judged from the end
  // of this task on.
  task automatic enter_shift();
    scan_clk         = 1'b0;
    scan_mode        = 1'b0;
    scan_en          = 1'b0;
    scan_in          = '0;
    scan_core_pulses = 2'd0;
    scan_lnk_pulses  = 2'd0;
    monitor_enable   = 1'b0;
    core_run         = 1'b1;
    lnk_run          = 1'b1;
    pclk_run         = 1'b1;
    #(MODE_WAIT);
    scan_mode = 1'b1;
    scan_en   = 1'b1;
    $display("scan_en rises at %0.0f ps", $realtime);
    #(MODE_WAIT);
    check(dut.\u_core_occ.u_switch.u_scan_latch .Q === 1'b1, "shift: core switch is not on scan_clk");
    check(dut.\u_lnk_occ.u_switch.u_scan_latch .Q === 1'b1, "shift: link switch is not on scan_clk");
    check(dut.\u_pclk_mux.u_scan_latch .Q === 1'b1, "shift: pclk switch is not on scan_clk");
    $display("timing checks judged from %0.0f ps", $realtime);
  endtask

  // --------------------------------------------------------------------------
  // Shift
  // --------------------------------------------------------------------------

  // scan_in changes with scan_clk low and scan_out is sampled just before
  // each rising edge, so sample t shows the state after t edges.
  task automatic shift(input int first, input int cycles);
    int unsigned marks [6];
    marks = '{u_core_root_monitor.rises, u_lnk_root_monitor.rises, u_pclk_root_monitor.rises,
              u_core_sink_monitor.rises, u_lnk_sink_monitor.rises, u_pclk_sink_monitor.rises};
    monitor_enable = 1'b1;
    for (int cycle = first; cycle < first + cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = stream_in[chain][cycle];
      end
      #(SCAN_HALF);
      for (int chain = 0; chain < CHAINS; chain++) begin
        stream_out[chain][cycle] = scan_out[chain];
      end
      scan_clk = 1'b1;
      #(SCAN_HALF);
      scan_clk = 1'b0;
    end
    monitor_enable = 1'b0;
    check_count("shift, core root", u_core_root_monitor.rises - marks[0], cycles);
    check_count("shift, link root", u_lnk_root_monitor.rises - marks[1], cycles);
    check_count("shift, pclk root", u_pclk_root_monitor.rises - marks[2], cycles);
    check_count("shift, core sink", u_core_sink_monitor.rises - marks[3], cycles);
    check_count("shift, link sink", u_lnk_sink_monitor.rises - marks[4], cycles);
    check_count("shift, pclk sink", u_pclk_sink_monitor.rises - marks[5], cycles);
  endtask

  // --------------------------------------------------------------------------
  // Flush and random patterns through every chain
  // --------------------------------------------------------------------------

  // Bit t of the stream reaches scan_out after exactly LENGTH edges, and is
  // inverted there when LENGTH is odd, because every stage inverts.
  task automatic shift_test();
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int cycle = 0; cycle < STREAM; cycle++) begin
        if (cycle < LONGEST) begin
          stream_in[chain][cycle] = logic'((cycle >> 1) & 1);
        end else if (cycle < 2 * LONGEST) begin
          stream_in[chain][cycle] = logic'($urandom_range(1, 0));
        end else begin
          stream_in[chain][cycle] = 1'b0;
        end
      end
    end

    core_run = 1'b0;
    lnk_run  = 1'b0;
    pclk_run = 1'b0;
    #(4 * PCLK_HALF);
    shift(0, STREAM);

    for (int chain = 0; chain < CHAINS; chain++) begin
      int unsigned length;
      int unsigned wrong;
      int unsigned unknown;
      int unsigned flush_wrong;
      logic        expected;
      length      = CHAIN_LENGTH[chain];
      wrong       = 0;
      unknown     = 0;
      flush_wrong = 0;
      for (int cycle = length; cycle < STREAM; cycle++) begin
        expected = stream_in[chain][cycle - length] ^ logic'(length & 1);
        if (stream_out[chain][cycle] !== expected) begin
          wrong = wrong + 1;
          if ($isunknown(stream_out[chain][cycle])) unknown = unknown + 1;
          if (cycle - length < LONGEST) flush_wrong = flush_wrong + 1;
        end
      end
      $display("chain %2d  domain %0d  %4d flops  %4d bits out  %0d wrong (%0d in flush, %0d unknown)",
               chain, CHAIN_DOMAIN[chain], length, STREAM - length, wrong, flush_wrong, unknown);
      check(wrong == 0, $sformatf("chain %0d: %0d of %0d unloaded bits wrong", chain, wrong, STREAM - length));
    end
  endtask

  // --------------------------------------------------------------------------
  // Capture
  // --------------------------------------------------------------------------

  // Stream that leaves flop k of each chain holding QN = value after the
  // last of LONGEST edges: stage k has inverted the bit k + 1 times.
  task automatic plan_load(input int first);
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int position = 0; position < LONGEST; position++) begin
        loaded[chain][position] = logic'($urandom_range(1, 0));
      end
      for (int cycle = 0; cycle < LONGEST; cycle++) begin
        stream_in[chain][first + cycle] = logic'($urandom_range(1, 0));
      end
      for (int position = 0; position < CHAIN_LENGTH[chain]; position++) begin
        stream_in[chain][first + LONGEST - 1 - position] = loaded[chain][position] ^ logic'(~position & 1);
      end
    end
  endtask

  // Sample t of an unload shows flop LENGTH - 1 - t, inverted t times
  task automatic read_unload(input int first);
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int position = 0; position < CHAIN_LENGTH[chain]; position++) begin
        int sample;
        sample = CHAIN_LENGTH[chain] - 1 - position;
        unloaded[chain][position] = stream_out[chain][first + sample] ^ logic'(sample & 1);
      end
    end
  endtask

  // One capture's pulses at one point, from the edges logged since the
  // mark: the width of each, their period, the gaps to the scan_clk edges on
  // either side of the handover, and the delay from the port's last edge.
  task automatic check_train(input string point, input string pattern, input int unsigned pulses, input int half,
                             input real high_limit, input real low_limit, input realtime previous_fall,
                             input realtime rises [$], input realtime falls [$], input realtime port_rises [$]);
    realtime train_falls [$];
    realtime high;
    realtime low;
    realtime period;
    realtime shortest_high;
    realtime shortest_low;
    realtime longest_period;
    realtime gap_before;
    realtime gap_after;
    realtime insertion;
    real     period_tolerance;
    period_tolerance = TIMED ? 1.0 : 0.0;
    if (pulses == 0) return;
    if (rises.size() <= pulses) begin
      check(1'b0, $sformatf("capture %s, %s: %0d rising edges logged for %0d pulses and the next edge",
                            pattern, point, rises.size(), pulses));
      return;
    end

    // A late fall of the last load edge belongs ahead of the train
    foreach (falls[index]) begin
      if (falls[index] > rises[0]) begin
        train_falls.push_back(falls[index]);
      end else if (falls[index] > previous_fall) begin
        previous_fall = falls[index];
      end
    end
    if (train_falls.size() < pulses) begin
      check(1'b0, $sformatf("capture %s, %s: %0d falling edges logged for %0d pulses", pattern, point, train_falls.size(), pulses));
      return;
    end

    shortest_high  = 1.0e12;
    shortest_low   = 1.0e12;
    longest_period = 0.0;
    for (int pulse = 0; pulse < pulses; pulse++) begin
      high = train_falls[pulse] - rises[pulse];
      if (high < shortest_high) shortest_high = high;
      check(high >= high_limit, $sformatf("capture %s, %s: pulse %0d high for %0.1f ps, below %0.1f",
                                          pattern, point, pulse + 1, high, high_limit));
      if (!TIMED) begin
        check(high == half, $sformatf("capture %s, %s: pulse %0d high for %0.1f ps, expected %0d",
                                      pattern, point, pulse + 1, high, half));
      end
      if (pulse == 0) continue;
      low    = rises[pulse] - train_falls[pulse - 1];
      period = rises[pulse] - rises[pulse - 1];
      if (low < shortest_low) shortest_low = low;
      if (period > longest_period) longest_period = period;
      check(low >= low_limit, $sformatf("capture %s, %s: low for %0.1f ps before pulse %0d, below %0.1f",
                                        pattern, point, low, pulse + 1, low_limit));
      check(period >= 2 * half - period_tolerance && period <= 2 * half + period_tolerance,
            $sformatf("capture %s, %s: pulses %0.1f ps apart, expected %0d", pattern, point, period, 2 * half));
    end

    gap_before = rises[0] - previous_fall;
    gap_after  = rises[pulses] - train_falls[pulses - 1];
    check(gap_before >= low_limit, $sformatf("capture %s, %s: first pulse %0.1f ps after the last scan_clk edge",
                                             pattern, point, gap_before));
    check(gap_after >= low_limit, $sformatf("capture %s, %s: next scan_clk edge %0.1f ps after the last pulse",
                                            pattern, point, gap_after));

    insertion = -1.0;
    foreach (port_rises[index]) begin
      if (port_rises[index] <= rises[0]) insertion = rises[0] - port_rises[index];
    end
    check(insertion >= 0.0, $sformatf("capture %s, %s: no port edge ahead of the first pulse", pattern, point));
    if (TIMED) begin
      check(insertion > 0.0, $sformatf("capture %s, %s: the first pulse has no delay from its port", pattern, point));
    end

    $display("train %s capture %s: %0d pulses, high %0.1f, low %s, period %s, gap before %0.1f, after %0.1f, insertion %0.1f ps",
             point, pattern, pulses, shortest_high,
             pulses > 1 ? $sformatf("%0.1f", shortest_low) : "-",
             pulses > 1 ? $sformatf("%0.1f", longest_period) : "-",
             gap_before, gap_after, insertion);
  endtask

  task automatic capture_pattern(input int unsigned core_pulses, input int unsigned lnk_pulses);
    logic [PAIRS-1:0] source;
    logic [PAIRS-1:0] source_after;
    logic [PAIRS-1:0] first_loaded;
    logic [PAIRS-1:0] second_loaded;
    int unsigned      pulses [3];
    int unsigned      marks [6];
    int unsigned      moving [2];
    int unsigned      wrong;
    string            pattern;
    pulses[0] = core_pulses;
    pulses[1] = lnk_pulses;
    pulses[2] = 0;
    pattern   = $sformatf("%0d/%0d", core_pulses, lnk_pulses);

    // Load, with the pulse counts on their ports
    scan_core_pulses = 2'(core_pulses);
    scan_lnk_pulses  = 2'(lnk_pulses);
    plan_load(0);
    shift(0, LONGEST);
    for (int pair = 0; pair < PAIRS; pair++) begin
      first_loaded[pair]  = loaded[PAIR_FIRST_CHAIN[pair]][PAIR_FIRST_POSITION[pair]];
      second_loaded[pair] = loaded[PAIR_SECOND_CHAIN[pair]][PAIR_SECOND_POSITION[pair]];
    end
    check(pair_first_qn === first_loaded && pair_second_qn === second_loaded,
          $sformatf("load: synchronizer stages hold %b %b, planned %b %b",
                    pair_first_qn, pair_second_qn, first_loaded, second_loaded));
    source = pair_first_d;
    check(core_count === 2'(core_pulses) && lnk_count === 2'(lnk_pulses),
          $sformatf("load: controllers take pulse counts %b and %b from the register file, ports give %0d and %0d",
                    core_count, lnk_count, core_pulses, lnk_pulses));

    // Capture: scan_en falls with scan_clk parked, and no scan_clk pulse
    // follows, so pclk flops must keep their load.
    #($urandom_range(SCAN_HALF - 1000, 1));
    marks = '{u_core_root_monitor.rises, u_lnk_root_monitor.rises, u_pclk_root_monitor.rises,
              u_core_sink_monitor.rises, u_lnk_sink_monitor.rises, u_pclk_sink_monitor.rises};
    u_core_root_monitor.mark();
    u_lnk_root_monitor.mark();
    u_core_sink_monitor.mark();
    u_lnk_sink_monitor.mark();
    u_core_port_monitor.mark();
    u_lnk_port_monitor.mark();
    monitor_enable = 1'b1;
    scan_en = 1'b0;
    #(CAPTURE_WAIT);
    source_after = pair_first_d;
    check(dut.\u_core_occ.u_switch.u_scan_latch .Q === 1'b0, "capture: core switch is still on scan_clk");
    check(dut.\u_lnk_occ.u_switch.u_scan_latch .Q === 1'b0, "capture: link switch is still on scan_clk");
    scan_en = 1'b1;
    #(REARM_WAIT);
    monitor_enable = 1'b0;

    check_count($sformatf("capture %s, core root", pattern), u_core_root_monitor.rises - marks[0], core_pulses);
    check_count($sformatf("capture %s, link root", pattern), u_lnk_root_monitor.rises - marks[1], lnk_pulses);
    check_count($sformatf("capture %s, pclk root", pattern), u_pclk_root_monitor.rises - marks[2], 0);
    check_count($sformatf("capture %s, core sink", pattern), u_core_sink_monitor.rises - marks[3], core_pulses);
    check_count($sformatf("capture %s, link sink", pattern), u_lnk_sink_monitor.rises - marks[4], lnk_pulses);
    check_count($sformatf("capture %s, pclk sink", pattern), u_pclk_sink_monitor.rises - marks[5], 0);

    // Unload
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int cycle = 0; cycle < LONGEST; cycle++) begin
        stream_in[chain][cycle] = 1'b0;
      end
    end
    shift(0, LONGEST);
    read_unload(0);

    // Pulse trains, closed by the first unload edge
    if (u_core_sink_monitor.rises - marks[3] == core_pulses + LONGEST) begin
      check_train("core_root", pattern, core_pulses, CORE_HALF, CORE_SHORTEST_HIGH, CORE_SHORTEST_LOW,
                  u_core_root_monitor.mark_fall, u_core_root_monitor.rise_log, u_core_root_monitor.fall_log,
                  u_core_port_monitor.rise_log);
      check_train("core_sink", pattern, core_pulses, CORE_HALF, CORE_SHORTEST_HIGH, CORE_SHORTEST_LOW,
                  u_core_sink_monitor.mark_fall, u_core_sink_monitor.rise_log, u_core_sink_monitor.fall_log,
                  u_core_port_monitor.rise_log);
    end
    if (u_lnk_sink_monitor.rises - marks[4] == lnk_pulses + LONGEST) begin
      check_train("lnk_root", pattern, lnk_pulses, LNK_HALF, LNK_SHORTEST_HIGH, LNK_SHORTEST_LOW,
                  u_lnk_root_monitor.mark_fall, u_lnk_root_monitor.rise_log, u_lnk_root_monitor.fall_log,
                  u_lnk_port_monitor.rise_log);
      check_train("lnk_sink", pattern, lnk_pulses, LNK_HALF, LNK_SHORTEST_HIGH, LNK_SHORTEST_LOW,
                  u_lnk_sink_monitor.mark_fall, u_lnk_sink_monitor.rise_log, u_lnk_sink_monitor.fall_log,
                  u_lnk_port_monitor.rise_log);
    end

    // Domains without pulses keep every flop
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (pulses[CHAIN_DOMAIN[chain]] == 0) begin
        wrong = 0;
        for (int position = 0; position < CHAIN_LENGTH[chain]; position++) begin
          if (unloaded[chain][position] !== loaded[chain][position]) wrong = wrong + 1;
        end
        check(wrong == 0, $sformatf("capture %0d/%0d: chain %0d moved in %0d flops without a pulse",
                                    core_pulses, lnk_pulses, chain, wrong));
      end
    end

    // Synchronizer pairs of pulsed domains: the first stage launches its
    // loaded value on pulse 1, and the second captures it there. QN is the
    // inverse of the value taken from D.
    moving = '{0, 0};
    for (int pair = 0; pair < PAIRS; pair++) begin
      int   domain;
      logic first_expected;
      logic second_expected;
      domain = PAIR_DOMAIN[pair];
      if (pulses[domain] == 0) continue;

      // A source in the other fast domain moves when that domain pulses too
      if (source[pair] !== source_after[pair] && pulses[1 - domain] > 0) continue;
      check(source[pair] === source_after[pair] && !$isunknown(source[pair]),
            $sformatf("%s: source moved from %b to %b in capture", PAIR_NAME[pair], source[pair], source_after[pair]));
      first_expected  = ~source[pair];
      second_expected = (pulses[domain] == 1) ? first_loaded[pair] : ~source[pair];
      if (first_expected !== first_loaded[pair] || second_expected !== second_loaded[pair]) begin
        moving[domain] = moving[domain] + 1;
      end
      check(unloaded[PAIR_FIRST_CHAIN[pair]][PAIR_FIRST_POSITION[pair]] === first_expected &&
            unloaded[PAIR_SECOND_CHAIN[pair]][PAIR_SECOND_POSITION[pair]] === second_expected,
            $sformatf("capture %0d/%0d: %s stages hold %b %b after loading %b %b from source %b, expected %b %b",
                      core_pulses, lnk_pulses, PAIR_NAME[pair],
                      unloaded[PAIR_FIRST_CHAIN[pair]][PAIR_FIRST_POSITION[pair]],
                      unloaded[PAIR_SECOND_CHAIN[pair]][PAIR_SECOND_POSITION[pair]],
                      first_loaded[pair], second_loaded[pair], source[pair], first_expected, second_expected));
    end
    for (int domain = 0; domain < 2; domain++) begin
      if (pulses[domain] > 0) begin
        check(moving[domain] > 0, $sformatf("capture %0d/%0d: no predicted flop of domain %0d changes, so the pattern proves nothing",
                                            core_pulses, lnk_pulses, domain));
      end
    end
    $display("capture core %0d link %0d: %0d core and %0d link synchronizer pairs change",
             core_pulses, lnk_pulses, moving[0], moving[1]);
  endtask

  // --------------------------------------------------------------------------
  // Capture windows over start phases
  // --------------------------------------------------------------------------

  // Shift edges that load the pulse counts ahead of each window, and that
  // close its pulse trains behind it
  localparam int  SWEEP_EDGES      = 4;
  localparam real MARGIN_TOLERANCE = 0.5;

  longint  core_port_rise;
  longint  lnk_port_rise;
  longint  scan_port_fall;
  bit      core_first_waiting;
  bit      lnk_first_waiting;
  bit      core_first_measured;
  bit      lnk_first_measured;
  realtime core_first_change;
  realtime lnk_first_change;
  realtime core_first_margin;
  realtime lnk_first_margin;

  initial begin
    core_port_rise      = 0;
    lnk_port_rise       = 0;
    scan_port_fall      = 0;
    core_first_waiting  = 1'b0;
    lnk_first_waiting   = 1'b0;
    core_first_measured = 1'b0;
    lnk_first_measured  = 1'b0;
  end

  always @(posedge core_clk) core_port_rise = longint'($realtime);
  always @(posedge lnk_clk)  lnk_port_rise  = longint'($realtime);
  always @(negedge scan_clk) scan_port_fall = longint'($realtime);

  // First stage D against the next CLK edge
  always @(core_first_d) begin
    if (core_first_d === CORE_FIRST_D_RISES) begin
      core_first_change  = $realtime;
      core_first_waiting = 1'b1;
    end
  end

  always @(posedge core_first_clk) begin
    if (core_first_waiting) begin
      core_first_margin   = $realtime - core_first_change;
      core_first_measured = 1'b1;
      core_first_waiting  = 1'b0;
    end
  end

  always @(lnk_first_d) begin
    if (lnk_first_d === LNK_FIRST_D_RISES) begin
      lnk_first_change  = $realtime;
      lnk_first_waiting = 1'b1;
    end
  end

  always @(posedge lnk_first_clk) begin
    if (lnk_first_waiting) begin
      lnk_first_margin   = $realtime - lnk_first_change;
      lnk_first_measured = 1'b1;
      lnk_first_waiting  = 1'b0;
    end
  end

  function automatic longint modulo(input longint value, input longint period);
    return ((value % period) + period) % period;
  endfunction

  function automatic longint distance(input longint value, input longint period);
    longint folded;
    folded = modulo(value, period);
    return (folded > period / 2) ? period - folded : folded;
  endfunction

  // Both ports run on a 1 ps grid with periods that share a factor of 8, so
  // the phase of the named domain is met exactly and the other one's within
  // 4 ps, at the earliest time that allows both.
  task automatic wait_for_phase(input int window);
    longint now;
    longint first;
    longint candidate;
    longint best;
    longint best_error;
    longint exact_period;
    longint other_period;
    longint exact_target;
    longint other_target;
    if (WINDOW_LNK_EXACT[window]) begin
      exact_period = 2 * LNK_HALF;
      other_period = 2 * CORE_HALF;
      exact_target = lnk_port_rise + WINDOW_LNK_PHASE[window];
      other_target = core_port_rise + WINDOW_CORE_PHASE[window];
    end else begin
      exact_period = 2 * CORE_HALF;
      other_period = 2 * LNK_HALF;
      exact_target = core_port_rise + WINDOW_CORE_PHASE[window];
      other_target = lnk_port_rise + WINDOW_LNK_PHASE[window];
    end
    now        = longint'($realtime);
    first      = now + modulo(exact_target - now, exact_period);
    best       = first;
    best_error = other_period;
    for (int step = 0; step < other_period && best_error > 4; step++) begin
      candidate = first + step * exact_period;
      if (distance(candidate - other_target, other_period) < best_error) begin
        best       = candidate;
        best_error = distance(candidate - other_target, other_period);
      end
    end
    check(best_error <= 4, $sformatf("window %0d: no time meets both phases, nearest %0d ps off", window + 1, best_error));
    #(best - now);
  endtask

  task automatic report_first_stage(input int window, input string domain, input bit measured, input realtime margin,
                                    input bit rises);
    check(measured, $sformatf("window %0d: the %s first stage saw no D change ahead of a CLK edge", window + 1, domain));
    if (!measured) return;
    $display("window %0d %s first stage: D %s %0.1f ps before CLK, planned %0.1f",
             window + 1, domain, rises ? "rises" : "falls", margin, WINDOW_MARGIN[window]);
    check(margin >= WINDOW_MARGIN[window] - MARGIN_TOLERANCE && margin <= WINDOW_MARGIN[window] + MARGIN_TOLERANCE,
          $sformatf("window %0d: %s first stage D %0.1f ps before CLK, planned %0.1f from the SDF",
                    window + 1, domain, margin, WINDOW_MARGIN[window]));
  endtask

  // One capture at the window's phases, judged on its pulses alone: the
  // chains are not loaded, so no data is predicted.
  task automatic sweep_window(input int window);
    int unsigned core_pulses;
    int unsigned lnk_pulses;
    int unsigned marks [6];
    longint      fall;
    longint      core_phase;
    longint      lnk_phase;
    string       pattern;
    core_pulses = WINDOW_CORE_PULSES[window];
    lnk_pulses  = WINDOW_LNK_PULSES[window];
    pattern     = $sformatf("%0d/%0d window %0d", core_pulses, lnk_pulses, window + 1);

    // Counts, then arming
    scan_core_pulses = 2'(core_pulses);
    scan_lnk_pulses  = 2'(lnk_pulses);
    shift(0, SWEEP_EDGES);
    check(core_count === 2'(core_pulses) && lnk_count === 2'(lnk_pulses),
          $sformatf("window %0d: controllers take pulse counts %b and %b, ports give %0d and %0d",
                    window + 1, core_count, lnk_count, core_pulses, lnk_pulses));

    // Capture at the planned phases
    wait_for_phase(window);
    marks = '{u_core_root_monitor.rises, u_lnk_root_monitor.rises, u_pclk_root_monitor.rises,
              u_core_sink_monitor.rises, u_lnk_sink_monitor.rises, u_pclk_sink_monitor.rises};
    u_core_root_monitor.mark();
    u_lnk_root_monitor.mark();
    u_core_sink_monitor.mark();
    u_lnk_sink_monitor.mark();
    u_core_port_monitor.mark();
    u_lnk_port_monitor.mark();
    core_first_waiting  = 1'b0;
    lnk_first_waiting   = 1'b0;
    core_first_measured = 1'b0;
    lnk_first_measured  = 1'b0;
    monitor_enable      = 1'b1;
    scan_en             = 1'b0;
    fall       = longint'($realtime);
    core_phase = modulo(fall - core_port_rise, 2 * CORE_HALF);
    lnk_phase  = modulo(fall - lnk_port_rise, 2 * LNK_HALF);
    $display("window %0d capture %0d/%0d at %0d ps: scan_en falls %0d ps after core_clk, %0d ps after lnk_clk and %0d ps after scan_clk",
             window + 1, core_pulses, lnk_pulses, fall, core_phase, lnk_phase, fall - scan_port_fall);
    check(distance(core_phase - WINDOW_CORE_PHASE[window], 2 * CORE_HALF) <= (WINDOW_LNK_EXACT[window] ? 4 : 0) &&
          distance(lnk_phase - WINDOW_LNK_PHASE[window], 2 * LNK_HALF) <= (WINDOW_LNK_EXACT[window] ? 0 : 4),
          $sformatf("window %0d: phases %0d and %0d ps, planned %0d and %0d", window + 1, core_phase, lnk_phase,
                    WINDOW_CORE_PHASE[window], WINDOW_LNK_PHASE[window]));
    #(CAPTURE_WAIT);
    check(dut.\u_core_occ.u_switch.u_scan_latch .Q === 1'b0, $sformatf("window %0d: core switch is still on scan_clk", window + 1));
    check(dut.\u_lnk_occ.u_switch.u_scan_latch .Q === 1'b0, $sformatf("window %0d: link switch is still on scan_clk", window + 1));
    scan_en = 1'b1;
    #(REARM_WAIT);
    monitor_enable = 1'b0;

    check_count($sformatf("capture %s, core root", pattern), u_core_root_monitor.rises - marks[0], core_pulses);
    check_count($sformatf("capture %s, link root", pattern), u_lnk_root_monitor.rises - marks[1], lnk_pulses);
    check_count($sformatf("capture %s, pclk root", pattern), u_pclk_root_monitor.rises - marks[2], 0);
    check_count($sformatf("capture %s, core sink", pattern), u_core_sink_monitor.rises - marks[3], core_pulses);
    check_count($sformatf("capture %s, link sink", pattern), u_lnk_sink_monitor.rises - marks[4], lnk_pulses);
    check_count($sformatf("capture %s, pclk sink", pattern), u_pclk_sink_monitor.rises - marks[5], 0);
    if (WINDOW_PROBE[window] == 1) begin
      report_first_stage(window, "core", core_first_measured, core_first_margin, CORE_FIRST_D_RISES);
    end
    if (WINDOW_PROBE[window] == 2) begin
      report_first_stage(window, "lnk", lnk_first_measured, lnk_first_margin, LNK_FIRST_D_RISES);
    end

    // Pulse trains, closed by the next shift edge
    shift(0, SWEEP_EDGES);
    if (u_core_sink_monitor.rises - marks[3] == core_pulses + SWEEP_EDGES) begin
      check_train("core_root", pattern, core_pulses, CORE_HALF, CORE_SHORTEST_HIGH, CORE_SHORTEST_LOW,
                  u_core_root_monitor.mark_fall, u_core_root_monitor.rise_log, u_core_root_monitor.fall_log,
                  u_core_port_monitor.rise_log);
      check_train("core_sink", pattern, core_pulses, CORE_HALF, CORE_SHORTEST_HIGH, CORE_SHORTEST_LOW,
                  u_core_sink_monitor.mark_fall, u_core_sink_monitor.rise_log, u_core_sink_monitor.fall_log,
                  u_core_port_monitor.rise_log);
    end
    if (u_lnk_sink_monitor.rises - marks[4] == lnk_pulses + SWEEP_EDGES) begin
      check_train("lnk_root", pattern, lnk_pulses, LNK_HALF, LNK_SHORTEST_HIGH, LNK_SHORTEST_LOW,
                  u_lnk_root_monitor.mark_fall, u_lnk_root_monitor.rise_log, u_lnk_root_monitor.fall_log,
                  u_lnk_port_monitor.rise_log);
      check_train("lnk_sink", pattern, lnk_pulses, LNK_HALF, LNK_SHORTEST_HIGH, LNK_SHORTEST_LOW,
                  u_lnk_sink_monitor.mark_fall, u_lnk_sink_monitor.rise_log, u_lnk_sink_monitor.fall_log,
                  u_lnk_port_monitor.rise_log);
    end
  endtask

  // --------------------------------------------------------------------------
  // Run
  // --------------------------------------------------------------------------

  initial begin
    string test;
    passed = 0;
    failed = 0;
    if (!$value$plusargs("test=%s", test)) test = "shift";

    enter_shift();
    if (test == "shift") begin
      shift_test();
    end else if (test == "capture") begin
      capture_pattern(1, 0);
      capture_pattern(2, 0);
      capture_pattern(0, 1);
      capture_pattern(0, 2);
      capture_pattern(0, 0);
      capture_pattern(2, 1);
      for (int window = 0; window < WINDOWS; window++) begin
        sweep_window(window);
      end
    end else begin
      check(1'b0, $sformatf("unknown test %s", test));
    end

    failed = failed + u_core_root_monitor.runts + u_lnk_root_monitor.runts + u_pclk_root_monitor.runts
                    + u_core_sink_monitor.runts + u_lnk_sink_monitor.runts + u_pclk_sink_monitor.runts;
    finish_bench(test);
  end

endmodule
