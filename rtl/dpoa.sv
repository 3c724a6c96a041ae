// ----------------------------------------------------------------------------
// dpoa.sv
// DisplayPort OUT tunnel adapter, top level
// ----------------------------------------------------------------------------

module dpoa (
  // Router ingress, west
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         ing_valid,
  output logic         ing_ready,
  input  logic         ing_sop,
  input  logic         ing_eop,
  input  logic [127:0] ing_data,
  input  logic [47:0]  ing_tsync,

  // PHY lanes, east
  input  logic         lnk_clk,
  input  logic         lnk_rst_n,
  output logic [15:0]  phy_lane0,
  output logic [15:0]  phy_lane1,
  output logic [15:0]  phy_lane2,
  output logic [15:0]  phy_lane3,

  // APB4 and interrupt, north
  input  logic         pclk,
  input  logic         apb_rst_n,
  input  logic         apb_sel,
  input  logic         apb_enable,
  input  logic         apb_write,
  input  logic [11:0]  apb_addr,
  input  logic [31:0]  apb_wdata,
  input  logic [3:0]   apb_strb,
  input  logic [2:0]   apb_prot,
  output logic         apb_ready,
  output logic [31:0]  apb_rdata,
  output logic         apb_slverr,
  output logic         irq,

  // Test, north
  input  logic         scan_clk,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,
  input  logic [1:0]   scan_core_pulses,
  input  logic [1:0]   scan_lnk_pulses
);

  import dpoa_pkg::*;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic       core_root_clk;
  logic       lnk_root_clk;
  logic       apb_root_clk;
  logic       core_reset_n;
  logic       core_reset_next_n;
  logic       lnk_reset_n;
  logic       apb_reset_n;
  logic       apb_reset_next_n;
  logic [1:0] core_pulses;
  logic [1:0] lnk_pulses;

  dpoa_occ u_core_occ (
    .functional_clk (core_clk),
    .scan_clk       (scan_clk),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .pulse_count    (core_pulses),
    .root_clk       (core_root_clk)
  );

  dpoa_occ u_lnk_occ (
    .functional_clk (lnk_clk),
    .scan_clk       (scan_clk),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .pulse_count    (lnk_pulses),
    .root_clk       (lnk_root_clk)
  );

  dpoa_clock_mux u_pclk_mux (
    .functional_clk      (pclk),
    .scan_clk            (scan_clk),
    .scan_mode           (scan_mode),
    .select_scan         (scan_mode),
    .functional_enable   (1'b1),
    .functional_selected (),
    .clk_out             (apb_root_clk)
  );

  dpoa_reset_sync u_core_rst_sync (
    .clk          (core_root_clk),
    .scan_mode    (scan_mode),
    .reset_in_n   (core_rst_n),
    .reset_n      (core_reset_n),
    .reset_next_n (core_reset_next_n)
  );

  dpoa_reset_sync u_lnk_rst_sync (
    .clk          (lnk_root_clk),
    .scan_mode    (scan_mode),
    .reset_in_n   (lnk_rst_n),
    .reset_n      (lnk_reset_n),
    .reset_next_n ()
  );

  dpoa_reset_sync u_apb_rst_sync (
    .clk          (apb_root_clk),
    .scan_mode    (scan_mode),
    .reset_in_n   (apb_rst_n),
    .reset_n      (apb_reset_n),
    .reset_next_n (apb_reset_next_n)
  );

  // ==========================================================================
  // Assertion arming
  // ==========================================================================

  // These flags only arm the assertions, so synthesis removes them. A shift
  // edge leaves scan data in every domain, so it disarms every assertion
  // until each domain has been reset in func for at least four edges of its
  // tree. A reset left over from capture, whose last edges fall after
  // scan_mode, is shorter and does not arm. A flag rises at an edge whose
  // attempts still see the state from before, so the assertions read it
  // through $sampled.
  logic [2:0] arm_clk;
  logic [2:0] arm_reset_n;
  logic [2:0] domain_checks_on;
  logic       checks_on;

  assign arm_clk     = {apb_root_clk, lnk_root_clk, core_root_clk};
  assign arm_reset_n = {apb_reset_n, lnk_reset_n, core_reset_n};

  for (genvar domain = 0; domain < 3; domain++) begin : g_arm
    logic [3:0] reset_edges;
    logic       armed;

    always_ff @(posedge arm_clk[domain]) begin
      reset_edges <= {reset_edges[2:0], !arm_reset_n[domain] && !scan_mode && !scan_en};
      if (scan_en) begin
        armed <= 1'b0;
      end else if (&reset_edges) begin
        armed <= 1'b1;
      end
    end

    assign domain_checks_on[domain] = armed;
  end

  // Every check waits for every domain, since each domain reads the
  // others' state through its crossings
  assign checks_on = &domain_checks_on;

  // ==========================================================================
  // Configuration and status
  // ==========================================================================

  core_config_t core_config;
  logic         core_config_load;
  link_config_t link_config;
  core_status_t core_status;
  core_events_t core_events;
  link_status_t link_status;
  logic         link_underflow;
  logic [3:0]   stream_active;

  // Stream active: enabled and owning at least one slot
  always_comb begin
    stream_active = '0;
    for (int slot = 0; slot < SLOTS - 1; slot++) begin
      if (core_config.slot_table[slot][3]) begin
        stream_active[core_config.slot_table[slot][1:0]] = 1'b1;
      end
    end
    stream_active = stream_active & core_config.stream_enable & {4{core_config.enable}};
  end

  // ==========================================================================
  // Core domain
  // ==========================================================================

  logic         sb_wr_valid;
  logic         sb_wr_ready;
  logic [1:0]   sb_wr_stream;
  logic [127:0] sb_wr_data;
  logic         sb_wr_frame_start;
  logic [1:0]   sb_wr_frame;
  logic         sb_rd_request;
  logic         sb_rd_grant;
  logic [1:0]   sb_rd_stream;
  logic         sb_rd_data_valid;
  logic [127:0] sb_rd_data;
  logic         sb_rd_frame_start;
  logic [1:0]   sb_rd_frame;
  logic [3:0][8:0]  fill_level;
  logic [3:0][15:0] overflow_count;

  logic         sdp_valid;
  logic [1:0]   sdp_stream;
  logic [1:0]   sdp_frame;
  logic [15:0]  sdp_line;
  logic [3:0]   sdp_kind;
  logic [5:0]   sdp_index;
  logic [287:0] sdp_payload;
  logic         desc_valid;
  logic [1:0]   desc_stream;
  logic [1:0]   desc_frame;
  logic [5:0]   desc_index;
  logic [31:0]  desc_data;
  logic         cs_valid;
  logic [1:0]   cs_stream;
  logic [47:0]  cs_timestamp;
  logic [47:0]  cs_tsync;

  logic [3:0][23:0] mvid;
  logic [3:0][23:0] nvid;
  logic [3:0][7:0]  fill_target;

  logic [3:0]        fire_valid;
  logic [3:0]        fire_ready;
  logic [3:0]        fire_done;
  logic [3:0]        sdp_release;
  logic [3:0][1:0]   fire_frame;
  logic [3:0][15:0]  fire_line;
  logic [3:0][3:0]   fire_kind;
  logic [3:0][287:0] fire_payload;
  logic [3:0][31:0]  fire_descriptor;
  logic [3:0]        mtp_active;
  logic [3:0]        sdp_cut;
  logic [3:0]        line_strobe;
  logic [3:0]        frame_strobe;
  logic [3:0][1:0]   frame_number;
  logic [3:0][15:0] line_position;
  logic [3:0][1:0]  frame_position;
  logic [3:0][15:0] underrun_count;

  logic         cb_wr_valid;
  logic [127:0] cb_wr_data;
  logic [7:0]   cb_wr_level;
  logic         cb_link_in_reset;
  logic         cb_low;
  logic         cb_rd_enable;
  logic         cb_rd_high;
  logic [63:0]  cb_rd_data;
  logic [7:0]   cb_rd_level;
  logic         cb_core_in_reset;

  dpoa_ingress u_ingress (
    .clk              (core_root_clk),
    .rst_n            (core_reset_n),
    .rst_next_n       (core_reset_next_n),
    .checks_on        (checks_on),
    .ing_valid        (ing_valid),
    .ing_ready        (ing_ready),
    .ing_sop          (ing_sop),
    .ing_eop          (ing_eop),
    .ing_data         (ing_data),
    .ing_tsync        (ing_tsync),
    .stream_active    (stream_active),
    .wr_valid         (sb_wr_valid),
    .wr_ready         (sb_wr_ready),
    .wr_stream        (sb_wr_stream),
    .wr_data          (sb_wr_data),
    .wr_frame_start   (sb_wr_frame_start),
    .wr_frame         (sb_wr_frame),
    .sdp_valid        (sdp_valid),
    .sdp_stream       (sdp_stream),
    .sdp_frame        (sdp_frame),
    .sdp_line         (sdp_line),
    .sdp_kind         (sdp_kind),
    .sdp_index        (sdp_index),
    .sdp_payload      (sdp_payload),
    .desc_valid       (desc_valid),
    .desc_stream      (desc_stream),
    .desc_frame       (desc_frame),
    .desc_index       (desc_index),
    .desc_data        (desc_data),
    .cs_valid         (cs_valid),
    .cs_stream        (cs_stream),
    .cs_timestamp     (cs_timestamp),
    .cs_tsync         (cs_tsync),
    .bad_packet_count (core_status.bad_packet_count),
    .discard_count    (core_status.discard_count),
    .ev_bad_packet    (core_events.bad_packet),
    .ev_discard       (core_events.discard)
  );

  dpoa_stream_buffer u_stream_buffer (
    .clk              (core_root_clk),
    .rst_n            (core_reset_n),
    .checks_on        (checks_on),
    .wr_valid         (sb_wr_valid),
    .wr_ready         (sb_wr_ready),
    .wr_stream        (sb_wr_stream),
    .wr_data          (sb_wr_data),
    .wr_frame_start   (sb_wr_frame_start),
    .wr_frame         (sb_wr_frame),
    .rd_request       (sb_rd_request),
    .rd_stream        (sb_rd_stream),
    .rd_grant         (sb_rd_grant),
    .rd_data_valid    (sb_rd_data_valid),
    .rd_data          (sb_rd_data),
    .rd_frame_start   (sb_rd_frame_start),
    .rd_frame         (sb_rd_frame),
    .cb_low           (cb_low),
    .fill_level       (fill_level),
    .overflow_count   (overflow_count),
    .ev_overflow      (core_events.overflow)
  );

  dpoa_rate_loop u_rate_loop (
    .clk              (core_root_clk),
    .rst_n            (core_reset_n),
    .scan_en          (scan_en),
    .config_load      (core_config_load),
    .kp_shift         (core_config.kp_shift),
    .ki_shift         (core_config.ki_shift),
    .jitter_shift     (core_config.jitter_shift),
    .fill_base        (core_config.fill_base),
    .stream_config    (core_config.stream),
    .cs_valid         (cs_valid),
    .cs_stream        (cs_stream),
    .cs_timestamp     (cs_timestamp),
    .cs_tsync         (cs_tsync),
    .mvid             (mvid),
    .nvid             (nvid),
    .fill_target      (fill_target)
  );

  dpoa_replay_scheduler u_scheduler (
    .clk              (core_root_clk),
    .rst_n            (core_reset_n),
    .scan_en          (scan_en),
    .checks_on        (checks_on),
    .stream_active    (stream_active),
    .mtp_active       (mtp_active),
    .sdp_valid        (sdp_valid),
    .sdp_stream       (sdp_stream),
    .sdp_frame        (sdp_frame),
    .sdp_line         (sdp_line),
    .sdp_kind         (sdp_kind),
    .sdp_index        (sdp_index),
    .sdp_payload      (sdp_payload),
    .desc_valid       (desc_valid),
    .desc_stream      (desc_stream),
    .desc_frame       (desc_frame),
    .desc_index       (desc_index),
    .desc_data        (desc_data),
    .line_strobe      (line_strobe),
    .frame_strobe     (frame_strobe),
    .frame_number     (frame_number),
    .fire_valid       (fire_valid),
    .fire_ready       (fire_ready),
    .fire_done        (fire_done),
    .fire_frame       (fire_frame),
    .fire_line        (fire_line),
    .fire_kind        (fire_kind),
    .fire_payload     (fire_payload),
    .fire_descriptor  (fire_descriptor),
    .sdp_release      (sdp_release),
    .sdp_cut          (sdp_cut),
    .sdp_drop_count   (core_status.sdp_drop_count),
    .ev_sdp_dropped   (core_events.sdp_dropped)
  );

  dpoa_framer u_framer (
    .clk              (core_root_clk),
    .rst_n            (core_reset_n),
    .scan_en          (scan_en),
    .checks_on        (checks_on),
    .enable           (core_config.enable),
    .stream_active    (stream_active),
    .slot_table       (core_config.slot_table),
    .stream_config    (core_config.stream),
    .mvid             (mvid),
    .nvid             (nvid),
    .fill_target      (fill_target),
    .fill_level       (fill_level),
    .rd_request       (sb_rd_request),
    .rd_stream        (sb_rd_stream),
    .rd_grant         (sb_rd_grant),
    .rd_data_valid    (sb_rd_data_valid),
    .rd_data          (sb_rd_data),
    .rd_frame_start   (sb_rd_frame_start),
    .rd_frame         (sb_rd_frame),
    .fire_valid       (fire_valid),
    .fire_ready       (fire_ready),
    .fire_done        (fire_done),
    .fire_frame       (fire_frame),
    .fire_line        (fire_line),
    .fire_kind        (fire_kind),
    .fire_payload     (fire_payload),
    .fire_descriptor  (fire_descriptor),
    .mtp_active       (mtp_active),
    .sdp_release      (sdp_release),
    .sdp_cut          (sdp_cut),
    .line_strobe      (line_strobe),
    .frame_strobe     (frame_strobe),
    .frame_number     (frame_number),
    .line_position    (line_position),
    .frame_position   (frame_position),
    .underrun_count   (underrun_count),
    .ev_underrun      (core_events.underrun),
    .cb_wr_valid      (cb_wr_valid),
    .cb_wr_data       (cb_wr_data),
    .cb_wr_level      (cb_wr_level),
    .cb_link_in_reset (cb_link_in_reset),
    .cb_low           (cb_low)
  );

  // ==========================================================================
  // Crossing buffer and link domain
  // ==========================================================================

  dpoa_crossing_buffer u_crossing_buffer (
    .wr_clk           (core_root_clk),
    .wr_rst_n         (core_reset_n),
    .wr_checks_on     (checks_on),
    .wr_valid         (cb_wr_valid),
    .wr_data          (cb_wr_data),
    .wr_level         (cb_wr_level),
    .link_in_reset    (cb_link_in_reset),
    .rd_clk           (lnk_root_clk),
    .rd_rst_n         (lnk_reset_n),
    .rd_checks_on     (checks_on),
    .rd_enable        (cb_rd_enable),
    .rd_high          (cb_rd_high),
    .rd_data          (cb_rd_data),
    .rd_level         (cb_rd_level),
    .core_in_reset    (cb_core_in_reset)
  );

  dpoa_link u_link (
    .clk              (lnk_root_clk),
    .rst_n            (lnk_reset_n),
    .checks_on        (checks_on),
    .scramble_enable  (link_config.scramble_enable),
    .core_in_reset    (cb_core_in_reset),
    .rd_level         (cb_rd_level),
    .rd_enable        (cb_rd_enable),
    .rd_high          (cb_rd_high),
    .rd_data          (cb_rd_data),
    .phy_lane0        (phy_lane0),
    .phy_lane1        (phy_lane1),
    .phy_lane2        (phy_lane2),
    .phy_lane3        (phy_lane3),
    .idle_count       (link_status.idle_count),
    .ev_underflow     (link_underflow)
  );

  // ==========================================================================
  // Status assembly
  // ==========================================================================

  always_comb begin
    for (int stream = 0; stream < STREAMS; stream++) begin
      core_status.stream[stream].mvid           = mvid[stream];
      core_status.stream[stream].fill_level     = fill_level[stream];
      core_status.stream[stream].fill_target    = fill_target[stream];
      core_status.stream[stream].line           = line_position[stream];
      core_status.stream[stream].frame          = frame_position[stream];
      core_status.stream[stream].overflow_count = overflow_count[stream];
      core_status.stream[stream].underrun_count = underrun_count[stream];
    end
  end

  // ==========================================================================
  // Register file, pclk domain
  // ==========================================================================

  dpoa_registers u_registers (
    .pclk             (apb_root_clk),
    .apb_rst_n        (apb_reset_n),
    .apb_rst_next_n   (apb_reset_next_n),
    .apb_checks_on    (checks_on),
    .scan_en          (scan_en),
    .apb_sel          (apb_sel),
    .apb_enable       (apb_enable),
    .apb_write        (apb_write),
    .apb_addr         (apb_addr),
    .apb_wdata        (apb_wdata),
    .apb_strb         (apb_strb),
    .apb_prot         (apb_prot),
    .apb_ready        (apb_ready),
    .apb_rdata        (apb_rdata),
    .apb_slverr       (apb_slverr),
    .irq              (irq),
    .scan_core_pulses (scan_core_pulses),
    .scan_lnk_pulses  (scan_lnk_pulses),
    .core_pulses      (core_pulses),
    .lnk_pulses       (lnk_pulses),
    .core_clk         (core_root_clk),
    .core_rst_n       (core_reset_n),
    .core_checks_on   (checks_on),
    .core_config      (core_config),
    .core_config_load (core_config_load),
    .core_status      (core_status),
    .core_events      (core_events),
    .lnk_clk          (lnk_root_clk),
    .lnk_rst_n        (lnk_reset_n),
    .link_checks_on   (checks_on),
    .link_config      (link_config),
    .link_status      (link_status),
    .link_underflow   (link_underflow)
  );

  // Scan outputs until chains are stitched
  assign scan_out = '0;

endmodule
