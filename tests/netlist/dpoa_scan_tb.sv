// ----------------------------------------------------------------------------
// dpoa_scan_tb.sv
// Scan shift and capture testbench of the stitched netlist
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
  // Sinks
  // --------------------------------------------------------------------------

  dpoa_clock_monitor #(
    .NAME          ("core sink"),
    .SHORTEST_HIGH (CORE_HALF - 1),
    .SHORTEST_LOW  (CORE_HALF - 1)
  ) u_core_monitor (
    .clk    (core_sink),
    .enable (monitor_enable)
  );

  dpoa_clock_monitor #(
    .NAME          ("link sink"),
    .SHORTEST_HIGH (LNK_HALF - 1),
    .SHORTEST_LOW  (LNK_HALF - 1)
  ) u_lnk_monitor (
    .clk    (lnk_sink),
    .enable (monitor_enable)
  );

  dpoa_clock_monitor #(
    .NAME          ("pclk sink"),
    .SHORTEST_HIGH (SCAN_HALF - 1),
    .SHORTEST_LOW  (SCAN_HALF - 1)
  ) u_pclk_monitor (
    .clk    (pclk_sink),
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
  // their unknown start, then straight to shift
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
    #(MODE_WAIT);
    check(dut.\u_core_occ.u_switch.u_scan_latch .Q === 1'b1, "shift: core switch is not on scan_clk");
    check(dut.\u_lnk_occ.u_switch.u_scan_latch .Q === 1'b1, "shift: link switch is not on scan_clk");
    check(dut.\u_pclk_mux.u_scan_latch .Q === 1'b1, "shift: pclk switch is not on scan_clk");
  endtask

  // --------------------------------------------------------------------------
  // Shift
  // --------------------------------------------------------------------------

  // scan_in changes with scan_clk low and scan_out is sampled just before
  // each rising edge, so sample t shows the state after t edges.
  task automatic shift(input int first, input int cycles);
    int unsigned core_mark;
    int unsigned lnk_mark;
    int unsigned pclk_mark;
    core_mark = u_core_monitor.rises;
    lnk_mark  = u_lnk_monitor.rises;
    pclk_mark = u_pclk_monitor.rises;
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
    check_count("shift, core sink", u_core_monitor.rises - core_mark, cycles);
    check_count("shift, link sink", u_lnk_monitor.rises - lnk_mark, cycles);
    check_count("shift, pclk sink", u_pclk_monitor.rises - pclk_mark, cycles);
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

  task automatic capture_pattern(input int unsigned core_pulses, input int unsigned lnk_pulses);
    logic [PAIRS-1:0] source;
    logic [PAIRS-1:0] source_after;
    logic [PAIRS-1:0] first_loaded;
    logic [PAIRS-1:0] second_loaded;
    int unsigned      pulses [3];
    int unsigned      core_mark;
    int unsigned      lnk_mark;
    int unsigned      pclk_mark;
    int unsigned      moving [2];
    int unsigned      wrong;
    pulses[0] = core_pulses;
    pulses[1] = lnk_pulses;
    pulses[2] = 0;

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
    core_mark = u_core_monitor.rises;
    lnk_mark  = u_lnk_monitor.rises;
    pclk_mark = u_pclk_monitor.rises;
    monitor_enable = 1'b1;
    scan_en = 1'b0;
    #(CAPTURE_WAIT);
    source_after = pair_first_d;
    check(dut.\u_core_occ.u_switch.u_scan_latch .Q === 1'b0, "capture: core switch is still on scan_clk");
    check(dut.\u_lnk_occ.u_switch.u_scan_latch .Q === 1'b0, "capture: link switch is still on scan_clk");
    scan_en = 1'b1;
    #(REARM_WAIT);
    monitor_enable = 1'b0;

    check_count($sformatf("capture %0d/%0d, core pulses", core_pulses, lnk_pulses),
                u_core_monitor.rises - core_mark, core_pulses);
    check_count($sformatf("capture %0d/%0d, link pulses", core_pulses, lnk_pulses),
                u_lnk_monitor.rises - lnk_mark, lnk_pulses);
    check_count($sformatf("capture %0d/%0d, pclk edges", core_pulses, lnk_pulses),
                u_pclk_monitor.rises - pclk_mark, 0);
    if (core_pulses > 0) begin
      check(u_core_monitor.last_high == CORE_HALF,
            $sformatf("capture: core pulse high for %0.0f ps", u_core_monitor.last_high));
    end
    if (core_pulses > 1) begin
      check(u_core_monitor.last_rise - u_core_monitor.previous_rise == 2 * CORE_HALF,
            $sformatf("capture: core pulses %0.0f ps apart", u_core_monitor.last_rise - u_core_monitor.previous_rise));
    end
    if (lnk_pulses > 0) begin
      check(u_lnk_monitor.last_high == LNK_HALF,
            $sformatf("capture: link pulse high for %0.0f ps", u_lnk_monitor.last_high));
    end
    if (lnk_pulses > 1) begin
      check(u_lnk_monitor.last_rise - u_lnk_monitor.previous_rise == 2 * LNK_HALF,
            $sformatf("capture: link pulses %0.0f ps apart", u_lnk_monitor.last_rise - u_lnk_monitor.previous_rise));
    end

    // Unload
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int cycle = 0; cycle < LONGEST; cycle++) begin
        stream_in[chain][cycle] = 1'b0;
      end
    end
    shift(0, LONGEST);
    read_unload(0);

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
    $display("capture core %0d link %0d: core sink %0d pulses (shortest high %0.0f low %0.0f ps), link sink %0d pulses (%0.0f, %0.0f ps), %0d core and %0d link synchronizer pairs change",
             core_pulses, lnk_pulses, u_core_monitor.rises - core_mark - LONGEST, u_core_monitor.shortest_high, u_core_monitor.shortest_low,
             u_lnk_monitor.rises - lnk_mark - LONGEST, u_lnk_monitor.shortest_high, u_lnk_monitor.shortest_low, moving[0], moving[1]);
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
    end else begin
      check(1'b0, $sformatf("unknown test %s", test));
    end

    finish_bench(test);
  end

endmodule
