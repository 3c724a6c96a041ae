// ----------------------------------------------------------------------------
// dpoa_reset_tb.sv
// Unknown control outputs after minimum-length resets
// ----------------------------------------------------------------------------

`timescale 1ps/1ps

module dpoa_reset_tb;

  localparam int CORE_HALF    = 588;
  localparam int LNK_HALF     = 800;
  localparam int PCLK_HALF    = 5000;
  localparam int POWER_UP     = 100000;
  localparam int RESET_LENGTH = 60000;
  localparam int SETTLE       = 100000;

  logic         core_clk;
  logic         lnk_clk;
  logic         pclk;
  logic         core_rst_n;
  logic         lnk_rst_n;
  logic         apb_rst_n;
  logic         apb_sel;
  logic         apb_enable;
  logic         apb_write;
  logic [11:0]  apb_addr;
  logic         ing_ready;
  logic [15:0]  phy_lane0;
  logic [15:0]  phy_lane1;
  logic [15:0]  phy_lane2;
  logic [15:0]  phy_lane3;
  logic         apb_ready;
  logic [31:0]  apb_rdata;
  logic         apb_slverr;
  logic         irq;
  logic [15:0]  scan_out;

  logic         watching;

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  dpoa_clock_source #(.HALF (CORE_HALF)) u_core_source (.run (1'b1), .clk (core_clk));
  dpoa_clock_source #(.HALF (LNK_HALF))  u_lnk_source  (.run (1'b1), .clk (lnk_clk));
  dpoa_clock_source #(.HALF (PCLK_HALF)) u_pclk_source (.run (1'b1), .clk (pclk));

  // --------------------------------------------------------------------------
  // Design
  // --------------------------------------------------------------------------

  dpoa dut (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .ing_valid        (1'b0),
    .ing_ready        (ing_ready),
    .ing_sop          (1'b0),
    .ing_eop          (1'b0),
    .ing_data         ('0),
    .ing_tsync        ('0),
    .lnk_clk          (lnk_clk),
    .lnk_rst_n        (lnk_rst_n),
    .phy_lane0        (phy_lane0),
    .phy_lane1        (phy_lane1),
    .phy_lane2        (phy_lane2),
    .phy_lane3        (phy_lane3),
    .pclk             (pclk),
    .apb_rst_n        (apb_rst_n),
    .apb_sel          (apb_sel),
    .apb_enable       (apb_enable),
    .apb_write        (apb_write),
    .apb_addr         (apb_addr),
    .apb_wdata        ('0),
    .apb_strb         ('0),
    .apb_prot         ('0),
    .apb_ready        (apb_ready),
    .apb_rdata        (apb_rdata),
    .apb_slverr       (apb_slverr),
    .irq              (irq),
    .scan_clk         (1'b0),
    .scan_mode        (1'b0),
    .scan_en          (1'b0),
    .scan_in          ('0),
    .scan_out         (scan_out),
    .scan_core_pulses (2'd0),
    .scan_lnk_pulses  (2'd0)
  );

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  `include "dpoa_bench_checks.svh"

  // Every control output is sampled on each edge of its own clock
  always @(posedge core_clk) begin
    if (watching) check(!$isunknown({ing_ready, scan_out}), $sformatf("ing_ready %b scan_out %b", ing_ready, scan_out));
  end

  always @(posedge lnk_clk) begin
    if (watching) begin
      check(!$isunknown({phy_lane0, phy_lane1, phy_lane2, phy_lane3}),
            $sformatf("lanes %h %h %h %h", phy_lane0, phy_lane1, phy_lane2, phy_lane3));
    end
  end

  always @(posedge pclk) begin
    if (watching) begin
      check(!$isunknown({apb_ready, apb_slverr, irq}),
            $sformatf("apb_ready %b apb_slverr %b irq %b", apb_ready, apb_slverr, irq));
    end
  end

  // --------------------------------------------------------------------------
  // Steps
  // --------------------------------------------------------------------------

  task automatic apb_read(input logic [11:0] address);
    int waits;
    @(posedge pclk);
    #1;
    apb_sel   = 1'b1;
    apb_addr  = address;
    @(posedge pclk);
    #1;
    apb_enable = 1'b1;
    waits = 0;
    do begin
      @(posedge pclk);
      waits = waits + 1;
    end while (apb_ready !== 1'b1 && waits < 20);
    check(apb_ready === 1'b1, $sformatf("read of %03x: no apb_ready", address));
    check(!$isunknown({apb_rdata, apb_slverr}),
          $sformatf("read of %03x: apb_rdata %h apb_slverr %b", address, apb_rdata, apb_slverr));
    $display("reset read %03x: %h", address, apb_rdata);
    #1;
    apb_sel    = 1'b0;
    apb_enable = 1'b0;
  endtask

  // One or more domains in reset for exactly the minimum length
  task automatic pulse_reset(input bit core, input bit lnk, input bit apb, input string what);
    #($urandom_range(2 * PCLK_HALF, 1));
    if (core) core_rst_n = 1'b0;
    if (lnk)  lnk_rst_n  = 1'b0;
    if (apb)  apb_rst_n  = 1'b0;
    #(RESET_LENGTH);
    core_rst_n = 1'b1;
    lnk_rst_n  = 1'b1;
    apb_rst_n  = 1'b1;
    $display("reset %s released at %0t ps", what, $realtime);
  endtask

  // --------------------------------------------------------------------------
  // Run
  // --------------------------------------------------------------------------

  initial begin
    passed     = 0;
    failed     = 0;
    watching   = 1'b0;
    core_rst_n = 1'b0;
    lnk_rst_n  = 1'b0;
    apb_rst_n  = 1'b0;
    apb_sel    = 1'b0;
    apb_enable = 1'b0;
    apb_write  = 1'b0;
    apb_addr   = '0;

    // All together from unknown storage for the start-up length, then each
    // alone for the minimum length
    #(POWER_UP);
    core_rst_n = 1'b1;
    lnk_rst_n  = 1'b1;
    apb_rst_n  = 1'b1;
    watching   = 1'b1;
    $display("reset all released at %0t ps", $realtime);
    #(SETTLE);
    apb_read(12'h000);
    apb_read(12'h020);
    apb_read(12'h04C);

    pulse_reset(1'b1, 1'b0, 1'b0, "core");
    #(SETTLE);
    apb_read(12'h020);
    pulse_reset(1'b0, 1'b1, 1'b0, "link");
    #(SETTLE);
    apb_read(12'h020);
    pulse_reset(1'b0, 1'b0, 1'b1, "apb");
    #(SETTLE);
    apb_read(12'h020);
    apb_read(12'h048);

    finish_bench("reset");
  end

endmodule
