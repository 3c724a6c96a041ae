// ----------------------------------------------------------------------------
// dpoa_registers.sv
// APB register file, configuration snapshots, status, interrupt
// ----------------------------------------------------------------------------

module dpoa_registers
  import dpoa_pkg::*;
(
  // APB4 and interrupt
  input  logic         pclk,
  input  logic         apb_rst_n,
  input  logic         apb_rst_next_n,
  input  logic         apb_checks_on,
  input  logic         scan_en,
  input  logic         apb_sel,
  input  logic         apb_enable,
  input  logic         apb_write,
  // Address bits 1:0 and apb_prot are not used
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]  apb_addr,
  input  logic [2:0]   apb_prot,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]  apb_wdata,
  input  logic [3:0]   apb_strb,
  output logic         apb_ready,
  output logic [31:0]  apb_rdata,
  output logic         apb_slverr,
  output logic         irq,

  // Capture pulse counts
  input  logic [1:0]   scan_core_pulses,
  input  logic [1:0]   scan_lnk_pulses,
  output logic [1:0]   core_pulses,
  output logic [1:0]   lnk_pulses,

  // Core domain
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         core_checks_on,
  output core_config_t core_config,
  output logic         core_config_load,
  input  core_status_t core_status,
  input  core_events_t core_events,

  // Link domain
  input  logic         lnk_clk,
  input  logic         lnk_rst_n,
  input  logic         link_checks_on,
  output link_config_t link_config,
  input  link_status_t link_status,
  input  logic         link_underflow
);

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [11:0] ADDR_ID               = 12'h000;
  localparam logic [11:0] ADDR_VERSION          = 12'h004;
  localparam logic [11:0] ADDR_CTRL             = 12'h008;
  localparam logic [11:0] ADDR_SNAPSHOT         = 12'h00C;
  localparam logic [11:0] ADDR_IRQ_STATUS       = 12'h010;
  localparam logic [11:0] ADDR_IRQ_ENABLE       = 12'h014;
  localparam logic [11:0] ADDR_LOOP             = 12'h018;
  localparam logic [11:0] ADDR_FILL_BASE        = 12'h01C;
  localparam logic [11:0] ADDR_STATUS           = 12'h020;
  localparam logic [11:0] ADDR_BAD_PACKET_COUNT = 12'h040;
  localparam logic [11:0] ADDR_SDP_DROP_COUNT   = 12'h044;
  localparam logic [11:0] ADDR_DISCARD_COUNT    = 12'h048;
  localparam logic [11:0] ADDR_LINK_IDLE_COUNT  = 12'h04C;

  // Stream registers, at 0x100 + 0x40 * stream
  localparam logic [5:0]  OFFSET_MVID_NOMINAL    = 6'h00;
  localparam logic [5:0]  OFFSET_NVID            = 6'h04;
  localparam logic [5:0]  OFFSET_LATENCY         = 6'h08;
  localparam logic [5:0]  OFFSET_WORDS_PER_LINE  = 6'h0C;
  localparam logic [5:0]  OFFSET_LINES_PER_FRAME = 6'h10;
  localparam logic [5:0]  OFFSET_MVID            = 6'h20;
  localparam logic [5:0]  OFFSET_FILL            = 6'h24;
  localparam logic [5:0]  OFFSET_POSITION        = 6'h28;
  localparam logic [5:0]  OFFSET_STREAM_COUNTS   = 6'h2C;

  localparam logic [31:0] ID_VALUE      = 32'h4450_4F41;
  localparam logic [15:0] VERSION_MAJOR    = 16'h0002;
  localparam logic [7:0]  VERSION_REVISION = 8'h00;

  // ==========================================================================
  // Declarations
  // ==========================================================================

  core_config_t         settings;
  logic                 settings_enable;
  logic [3:0]           stream_enable;
  logic [4:0]           kp_shift;
  logic [4:0]           ki_shift;
  logic [4:0]           jitter_shift;
  logic [7:0]           fill_base;
  logic [7:0][31:0]     slot_words;
  stream_config_t [3:0] stream_settings;
  logic                 scramble_enable;
  logic [6:0]           irq_enable;
  logic [6:0]           irq_status;
  logic [6:0]           irq_set;
  logic [6:0]           irq_clear;

  core_config_t         held_core;
  link_config_t         held_link;
  logic                 snapshot_request;
  logic                 snapshot_active;
  logic                 snapshot_done;
  logic                 held_core_clk;

  core_status_t         status_core;
  link_status_t         status_link;
  logic                 status_core_clk;
  logic                 status_link_clk;

  logic                 stream_access;
  logic                 slot_access;
  logic [1:0]           stream_index;
  logic [2:0]           slot_index;
  logic                 read_mapped;
  logic [31:0]          read_value;
  logic [31:0]          write_mask;
  logic [31:0]          write_value;
  logic                 write_access;
  logic                 setup_access;
  logic                 control_write;
  logic                 stream_write;
  logic                 slot_write;
  logic                 snapshot_write;
  logic                 irq_status_write;

  logic                 core_agent_state;
  logic                 core_agent_echo;
  logic                 core_channel_state;
  logic                 core_channel_echo;
  logic                 core_seen_in_reset;
  logic                 core_held_clear;
  logic                 core_request;
  logic                 core_acknowledge;
  logic                 core_busy;
  logic                 core_waiting;
  logic                 core_pending;
  logic                 core_held_load;
  logic                 core_status_request;
  logic                 core_status_acknowledge;
  logic                 core_capture;
  core_status_t         core_held_status;
  core_events_t         core_held_events;

  logic                 link_agent_state;
  logic                 link_agent_echo;
  logic                 link_channel_state;
  logic                 link_channel_echo;
  logic                 link_seen_in_reset;
  logic                 link_held_clear;
  logic                 link_request;
  logic                 link_acknowledge;
  logic                 link_busy;
  logic                 link_waiting;
  logic                 link_pending;
  logic                 link_held_load;
  logic                 link_status_request;
  logic                 link_status_acknowledge;
  logic                 link_capture;
  link_status_t         link_held_status;
  logic                 link_held_underflow;

  // ==========================================================================
  // APB access
  // ==========================================================================

  // apb_rst_next_n is the value that apb_rst_n takes at the next edge, so
  // ready falls at the same edge as the reset without the reset net driving
  // the port.
  always_ff @(posedge pclk) begin
    apb_ready <= apb_rst_next_n;
  end

  assign write_access = apb_sel && apb_enable && apb_write;
  assign setup_access = apb_sel && !(apb_enable && apb_ready);

  // Address decode
  assign stream_access = (apb_addr[11:8] == 4'h1);
  assign slot_access   = (apb_addr[11:5] == 7'h10);
  assign stream_index  = apb_addr[7:6];
  assign slot_index    = apb_addr[4:2];

  assign snapshot_write   = write_access && (apb_addr[11:2] == ADDR_SNAPSHOT[11:2]) && apb_strb[0];
  assign irq_status_write = write_access && (apb_addr[11:2] == ADDR_IRQ_STATUS[11:2]) && apb_strb[0];

  // Read value of the addressed register
  always_comb begin
    read_value  = '0;
    read_mapped = 1'b1;
    if (stream_access) begin
      case (apb_addr[5:2])
        OFFSET_MVID_NOMINAL[5:2]: begin
          read_value[23:0] = settings.stream[stream_index].mvid_nominal;
        end
        OFFSET_NVID[5:2]: begin
          read_value[23:0] = settings.stream[stream_index].nvid;
        end
        OFFSET_LATENCY[5:2]: begin
          read_value = settings.stream[stream_index].latency;
        end
        OFFSET_WORDS_PER_LINE[5:2]: begin
          read_value[15:0] = settings.stream[stream_index].words_per_line;
        end
        OFFSET_LINES_PER_FRAME[5:2]: begin
          read_value[15:0] = settings.stream[stream_index].lines_per_frame;
        end
        OFFSET_MVID[5:2]: begin
          read_value[23:0] = status_core.stream[stream_index].mvid;
        end
        OFFSET_FILL[5:2]: begin
          read_value[8:0]   = status_core.stream[stream_index].fill_level;
          read_value[23:16] = status_core.stream[stream_index].fill_target;
        end
        OFFSET_POSITION[5:2]: begin
          read_value[15:0]  = status_core.stream[stream_index].line;
          read_value[17:16] = status_core.stream[stream_index].frame;
        end
        OFFSET_STREAM_COUNTS[5:2]: begin
          read_value[15:0]  = status_core.stream[stream_index].overflow_count;
          read_value[31:16] = status_core.stream[stream_index].underrun_count;
        end
        default: begin
          read_mapped = 1'b0;
        end
      endcase
    end else if (slot_access) begin
      read_value = settings.slot_table[8 * slot_index +: 8];
    end else begin
      case (apb_addr[11:2])
        ADDR_ID[11:2]: begin
          read_value = ID_VALUE;
        end
        ADDR_VERSION[11:2]: begin
          read_value[31:16] = VERSION_MAJOR;
          read_value[15:8]  = VERSION_REVISION;
          read_value[7:0]   = 8'(SCHED_ENTRIES);
        end
        ADDR_CTRL[11:2]: begin
          read_value[0]   = settings.enable;
          read_value[1]   = scramble_enable;
          read_value[7:4] = settings.stream_enable;
        end
        ADDR_SNAPSHOT[11:2]: begin
          read_value[0] = core_waiting || link_waiting;
          read_value[8] = core_busy;
          read_value[9] = link_busy;
        end
        ADDR_IRQ_STATUS[11:2]: begin
          read_value[6:0] = irq_status;
        end
        ADDR_IRQ_ENABLE[11:2]: begin
          read_value[6:0] = irq_enable;
        end
        ADDR_LOOP[11:2]: begin
          read_value[4:0]   = settings.kp_shift;
          read_value[12:8]  = settings.ki_shift;
          read_value[20:16] = settings.jitter_shift;
        end
        ADDR_FILL_BASE[11:2]: begin
          read_value[7:0] = settings.fill_base;
        end
        ADDR_STATUS[11:2]: begin
          read_value[0] = core_seen_in_reset;
          read_value[1] = link_seen_in_reset;
        end
        ADDR_BAD_PACKET_COUNT[11:2]: begin
          read_value[15:0] = status_core.bad_packet_count;
        end
        ADDR_SDP_DROP_COUNT[11:2]: begin
          read_value[15:0] = status_core.sdp_drop_count;
        end
        ADDR_DISCARD_COUNT[11:2]: begin
          read_value[15:0] = status_core.discard_count;
        end
        ADDR_LINK_IDLE_COUNT[11:2]: begin
          read_value[15:0] = status_link.idle_count;
        end
        default: begin
          read_mapped = 1'b0;
        end
      endcase
    end
  end

  // Byte strobes applied to the addressed register
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      write_mask[8 * lane +: 8] = {8{apb_strb[lane]}};
    end
  end

  assign write_value = (read_value & ~write_mask) | (apb_wdata & write_mask);

  // Read data and error are registered in the setup phase and held through
  // the access phase. A setup phase that falls in reset is captured again
  // at the release edge, because apb_ready is low until then.
  always_ff @(posedge pclk) begin
    if (setup_access && !apb_write) begin
      apb_rdata <= read_value;
    end else begin
      apb_rdata <= '0;
    end
    apb_slverr <= setup_access && !read_mapped;
  end

  // ==========================================================================
  // Settings
  // ==========================================================================

  // Every setting register of 16 bits or more sits behind its own clock gate.
  // Each gate opens for a write of its register and for the reset, because the
  // registers behind it reset synchronously.
  assign stream_write  = write_access && stream_access;
  assign slot_write    = write_access && !stream_access && slot_access;
  assign control_write = write_access && !stream_access && !slot_access;

  // Control, loop and interrupt enables
  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      settings_enable <= 1'b0;
      scramble_enable <= 1'b0;
      stream_enable   <= '0;
      kp_shift        <= '0;
      ki_shift        <= '0;
      jitter_shift    <= '0;
      fill_base       <= '0;
      irq_enable      <= '0;
    end else if (control_write) begin
      case (apb_addr[11:2])
        ADDR_CTRL[11:2]: begin
          settings_enable <= write_value[0];
          scramble_enable <= write_value[1];
          stream_enable   <= write_value[7:4];
        end
        ADDR_IRQ_ENABLE[11:2]: begin
          irq_enable <= write_value[6:0];
        end
        ADDR_LOOP[11:2]: begin
          kp_shift     <= write_value[4:0];
          ki_shift     <= write_value[12:8];
          jitter_shift <= write_value[20:16];
        end
        ADDR_FILL_BASE[11:2]: begin
          fill_base <= write_value[7:0];
        end
        default: begin
        end
      endcase
    end
  end

  // Stream registers
  for (genvar stream = 0; stream < 4; stream++) begin : stream_registers
    logic [4:0]  field_load;
    logic [4:0]  field_clk;
    logic [23:0] mvid_nominal;
    logic [23:0] nvid;
    logic [31:0] latency;
    logic [15:0] words_per_line;
    logic [15:0] lines_per_frame;

    assign field_load[0] = stream_write && (stream_index == stream) && (apb_addr[5:2] == OFFSET_MVID_NOMINAL[5:2]);
    assign field_load[1] = stream_write && (stream_index == stream) && (apb_addr[5:2] == OFFSET_NVID[5:2]);
    assign field_load[2] = stream_write && (stream_index == stream) && (apb_addr[5:2] == OFFSET_LATENCY[5:2]);
    assign field_load[3] = stream_write && (stream_index == stream) && (apb_addr[5:2] == OFFSET_WORDS_PER_LINE[5:2]);
    assign field_load[4] = stream_write && (stream_index == stream) && (apb_addr[5:2] == OFFSET_LINES_PER_FRAME[5:2]);

    for (genvar field = 0; field < 5; field++) begin : gates
      dpoa_clock_gate u_gate (
        .clk         (pclk),
        .enable      (!apb_rst_n || field_load[field]),
        .test_enable (scan_en),
        .gated_clk   (field_clk[field])
      );
    end

    always_ff @(posedge field_clk[0]) begin
      if (!apb_rst_n) begin
        mvid_nominal <= '0;
      end else begin
        mvid_nominal <= write_value[23:0];
      end
    end

    always_ff @(posedge field_clk[1]) begin
      if (!apb_rst_n) begin
        nvid <= '0;
      end else begin
        nvid <= write_value[23:0];
      end
    end

    always_ff @(posedge field_clk[2]) begin
      if (!apb_rst_n) begin
        latency <= '0;
      end else begin
        latency <= write_value;
      end
    end

    always_ff @(posedge field_clk[3]) begin
      if (!apb_rst_n) begin
        words_per_line <= '0;
      end else begin
        words_per_line <= write_value[15:0];
      end
    end

    always_ff @(posedge field_clk[4]) begin
      if (!apb_rst_n) begin
        lines_per_frame <= '0;
      end else begin
        lines_per_frame <= write_value[15:0];
      end
    end

    assign stream_settings[stream] = '{
      mvid_nominal    : mvid_nominal,
      nvid            : nvid,
      latency         : latency,
      words_per_line  : words_per_line,
      lines_per_frame : lines_per_frame
    };
  end

  // Slot table words
  for (genvar word = 0; word < 8; word++) begin : slot_registers
    logic        word_clk;
    logic [31:0] value;

    dpoa_clock_gate u_gate (
      .clk         (pclk),
      .enable      (!apb_rst_n || (slot_write && (slot_index == word))),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      if (!apb_rst_n) begin
        value <= '0;
      end else begin
        value <= write_value;
      end
    end

    assign slot_words[word] = value;
  end

  assign settings = '{
    enable          : settings_enable,
    stream_enable   : stream_enable,
    kp_shift        : kp_shift,
    ki_shift        : ki_shift,
    jitter_shift    : jitter_shift,
    fill_base       : fill_base,
    slot_table      : slot_words,
    stream          : stream_settings
  };

  // ==========================================================================
  // Snapshot
  // ==========================================================================

  // Each domain remembers the request and starts it on its own, with the
  // settings of the moment that it starts. A stopped lnk_clk thus leaves
  // the link busy but never holds back the core.
  assign snapshot_request = snapshot_write && apb_wdata[0];
  assign snapshot_done    = snapshot_active && !core_pending && !link_pending;

  // Done once both domains have taken the latest request
  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      snapshot_active <= 1'b0;
    end else if (snapshot_request) begin
      snapshot_active <= 1'b1;
    end else if (snapshot_done) begin
      snapshot_active <= 1'b0;
    end
  end

  // Held words take the clear of their domain's reset exchange, so that
  // they change for a pclk reset only while that domain masks pclk.
  dpoa_clock_gate u_held_core_gate (
    .clk         (pclk),
    .enable      (core_held_clear || core_held_load),
    .test_enable (scan_en),
    .gated_clk   (held_core_clk)
  );

  always_ff @(posedge held_core_clk) begin
    if (core_held_clear) begin
      held_core <= '0;
    end else begin
      held_core <= settings;
    end
  end

  always_ff @(posedge pclk) begin
    if (link_held_clear) begin
      held_link <= '0;
    end else if (link_held_load) begin
      held_link.scramble_enable <= scramble_enable;
    end
  end

  // ==========================================================================
  // Status capture
  // ==========================================================================

  // Each status copy has a gate that also opens for the reset
  dpoa_clock_gate u_status_core_gate (
    .clk         (pclk),
    .enable      (!apb_rst_n || core_capture),
    .test_enable (scan_en),
    .gated_clk   (status_core_clk)
  );

  always_ff @(posedge status_core_clk) begin
    if (!apb_rst_n) begin
      status_core <= '0;
    end else begin
      status_core <= core_held_status;
    end
  end

  dpoa_clock_gate u_status_link_gate (
    .clk         (pclk),
    .enable      (!apb_rst_n || link_capture),
    .test_enable (scan_en),
    .gated_clk   (status_link_clk)
  );

  always_ff @(posedge status_link_clk) begin
    if (!apb_rst_n) begin
      status_link <= '0;
    end else begin
      status_link <= link_held_status;
    end
  end

  // ==========================================================================
  // Interrupt
  // ==========================================================================

  assign irq_set[0] = core_capture && core_held_events.bad_packet;
  assign irq_set[1] = core_capture && core_held_events.sdp_dropped;
  assign irq_set[2] = core_capture && core_held_events.discard;
  assign irq_set[3] = core_capture && core_held_events.overflow;
  assign irq_set[4] = core_capture && core_held_events.underrun;
  assign irq_set[5] = link_capture && link_held_underflow;
  assign irq_set[6] = snapshot_done;

  always_comb begin
    irq_clear = '0;
    if (irq_status_write) begin
      irq_clear = apb_wdata[6:0];
    end
  end

  // A new event wins over a clear of the same bit
  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      irq_status <= '0;
      irq        <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_set;
      irq        <= |(irq_status & irq_enable);
    end
  end

  // ==========================================================================
  // Capture pulse counts
  // ==========================================================================

  // Registered on the pclk tree, which runs on scan_clk in the test modes.
  // The clock controllers synchronize them.
  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      core_pulses <= '0;
      lnk_pulses  <= '0;
    end else begin
      core_pulses <= scan_core_pulses;
      lnk_pulses  <= scan_lnk_pulses;
    end
  end

  // ==========================================================================
  // Core domain
  // ==========================================================================

  dpoa_registers_channel u_core_channel (
    .clk                  (pclk),
    .rst_n                (apb_rst_n),
    .checks_on            (apb_checks_on),
    .reset_state          (core_channel_state),
    .reset_echo           (core_channel_echo),
    .domain_reset_state   (core_agent_state),
    .domain_reset_echo    (core_agent_echo),
    .domain_seen_in_reset (core_seen_in_reset),
    .held_clear           (core_held_clear),
    .snapshot_request     (snapshot_request),
    .request_waiting      (core_waiting),
    .snapshot_pending     (core_pending),
    .held_load            (core_held_load),
    .config_busy          (core_busy),
    .config_request       (core_request),
    .config_acknowledge   (core_acknowledge),
    .status_request       (core_status_request),
    .status_capture       (core_capture),
    .status_acknowledge   (core_status_acknowledge)
  );

  dpoa_registers_agent #(
    .CONFIG_BITS        ($bits(core_config_t)),
    .STATUS_BITS        ($bits(core_status_t)),
    .EVENT_BITS         ($bits(core_events_t))
  ) u_core_agent (
    .clk                (core_clk),
    .rst_n              (core_rst_n),
    .checks_on          (core_checks_on),
    .scan_en            (scan_en),
    .reset_state        (core_agent_state),
    .reset_echo         (core_agent_echo),
    .apb_reset_state    (core_channel_state),
    .apb_reset_echo     (core_channel_echo),
    .config_request     (core_request),
    .config_words       (held_core),
    .config_acknowledge (core_acknowledge),
    .domain_config      (core_config),
    .config_load        (core_config_load),
    .domain_status      (core_status),
    .domain_events      (core_events),
    .status_request     (core_status_request),
    .status_words       (core_held_status),
    .status_events      (core_held_events),
    .status_acknowledge (core_status_acknowledge)
  );

  // ==========================================================================
  // Link domain
  // ==========================================================================

  dpoa_registers_channel u_link_channel (
    .clk                  (pclk),
    .rst_n                (apb_rst_n),
    .checks_on            (apb_checks_on),
    .reset_state          (link_channel_state),
    .reset_echo           (link_channel_echo),
    .domain_reset_state   (link_agent_state),
    .domain_reset_echo    (link_agent_echo),
    .domain_seen_in_reset (link_seen_in_reset),
    .held_clear           (link_held_clear),
    .snapshot_request     (snapshot_request),
    .request_waiting      (link_waiting),
    .snapshot_pending     (link_pending),
    .held_load            (link_held_load),
    .config_busy          (link_busy),
    .config_request       (link_request),
    .config_acknowledge   (link_acknowledge),
    .status_request       (link_status_request),
    .status_capture       (link_capture),
    .status_acknowledge   (link_status_acknowledge)
  );

  // The link has no load strobe, so that output is left open
  dpoa_registers_agent #(
    .CONFIG_BITS        ($bits(link_config_t)),
    .STATUS_BITS        ($bits(link_status_t)),
    .EVENT_BITS         (1)
  ) u_link_agent (
    .clk                (lnk_clk),
    .rst_n              (lnk_rst_n),
    .checks_on          (link_checks_on),
    .scan_en            (scan_en),
    .reset_state        (link_agent_state),
    .reset_echo         (link_agent_echo),
    .apb_reset_state    (link_channel_state),
    .apb_reset_echo     (link_channel_echo),
    .config_request     (link_request),
    .config_words       (held_link),
    .config_acknowledge (link_acknowledge),
    .domain_config      (link_config),
    /* verilator lint_off PINCONNECTEMPTY */
    .config_load        (),
    /* verilator lint_on PINCONNECTEMPTY */
    .domain_status      (link_status),
    .domain_events      (link_underflow),
    .status_request     (link_status_request),
    .status_words       (link_held_status),
    .status_events      (link_held_underflow),
    .status_acknowledge (link_status_acknowledge)
  );

  // ==========================================================================
  // Assertions
  // ==========================================================================

  event_wins_over_clear : assert property (
    @(posedge pclk) disable iff (apb_rst_n !== 1'b1 || $sampled(apb_checks_on) !== 1'b1)
    apb_rst_n && $past(apb_rst_n) && $past(|irq_set)
    |-> (irq_status & $past(irq_set)) == $past(irq_set)
  );

  held_core_stable : assert property (
    @(posedge pclk) disable iff (apb_rst_n !== 1'b1 || $sampled(apb_checks_on) !== 1'b1 || scan_en !== 1'b0)
    apb_rst_n && $past(apb_rst_n) && $past(scan_en) === 1'b0 && $past(!core_held_load && !core_held_clear)
    |-> $stable(held_core)
  );

  held_link_stable : assert property (
    @(posedge pclk) disable iff (apb_rst_n !== 1'b1 || $sampled(apb_checks_on) !== 1'b1 || scan_en !== 1'b0)
    apb_rst_n && $past(apb_rst_n) && $past(scan_en) === 1'b0 && $past(!link_held_load && !link_held_clear)
    |-> $stable(held_link)
  );

endmodule
