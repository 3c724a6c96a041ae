// ----------------------------------------------------------------------------
// handshake_check.sv
// Clocks, resets and properties of the handshake pair
// ----------------------------------------------------------------------------

// Every register here is clocked by the formal step clock, which the script
// turns into the solver's own step. The pair's clocks are made here from free
// enables, so either can stop for any number of steps, and each runs at most
// at one edge every two steps.
module handshake_check #(
  parameter int CONFIG_BITS     = 2,
  parameter int STATUS_BITS     = 2,
  parameter int EVENT_BITS      = 2,
  parameter int CLOCK_GAP       = 4,
  parameter int POWER_UP_EDGES  = 5,
  parameter bit STEADY_CLOCKS   = 0,
  parameter int STATUS_LIMIT    = 4,
  parameter int FLOW_LIMIT      = 8,
  parameter int SNAPSHOT_LIMIT  = 8,
  parameter int WAITING_LIMIT   = 1,
  parameter int EXCHANGE_LIMIT  = 29,
  parameter int SEEN_LIMIT      = 10
) (
  input  logic                   formal_clock,
  input  logic                   agent_enable,
  input  logic                   pclk_enable,
  input  logic                   agent_reset_next_n,
  input  logic                   apb_reset_next_n,
  input  logic                   snapshot_request,
  input  logic [CONFIG_BITS-1:0] settings,
  input  logic [STATUS_BITS-1:0] domain_status,
  input  logic [EVENT_BITS-1:0]  domain_events
);

  localparam int COUNT_BITS = 5;
  localparam int GAP_BITS   = $clog2(CLOCK_GAP + 1);

  logic                   agent_clk = 1'b0;
  logic                   pclk      = 1'b0;
  logic                   agent_ticks;
  logic                   pclk_ticks;
  logic                   agent_started = 1'b0;
  logic                   pclk_started  = 1'b0;

  logic                   agent_rst_n;
  logic                   apb_rst_n;
  logic [CONFIG_BITS-1:0] domain_config;
  logic [CONFIG_BITS-1:0] held_words;
  logic                   agent_takes_config;
  logic                   agent_takes_acknowledge;
  logic                   agent_sends;
  logic                   agent_busy;
  logic                   agent_sees_reset;
  logic                   agent_config_masked;
  logic                   agent_acknowledge_masked;
  logic                   agent_ready;
  logic [STATUS_BITS-1:0] status_words;
  logic [EVENT_BITS-1:0]  status_events;
  logic                   channel_captures;
  logic                   channel_takes_acknowledge;
  logic                   channel_sends;
  logic                   channel_outstanding;
  logic                   channel_waiting;
  logic                   channel_sees_reset;
  logic                   channel_masked;
  logic                   channel_ready;

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  always_ff @(posedge formal_clock) begin
    agent_clk <= agent_clk ^ agent_enable;
    pclk      <= pclk ^ pclk_enable;
  end

  // A tick is a rising edge at the next step. Every pair register then takes
  // the value that its input has in this step.
  assign agent_ticks = !agent_clk && agent_enable;
  assign pclk_ticks  = !pclk && pclk_enable;

  // The state of an end is known from its first edge on, which falls in its
  // power-up reset.
  always_ff @(posedge formal_clock) begin
    agent_started <= agent_started || agent_ticks;
    pclk_started  <= pclk_started || pclk_ticks;
  end

  // Steps since each clock last rose, up to CLOCK_GAP. A clock runs while
  // its count stays below CLOCK_GAP.
  logic [GAP_BITS-1:0] agent_gap = '0;
  logic [GAP_BITS-1:0] pclk_gap  = '0;

  always_ff @(posedge formal_clock) begin
    if (agent_ticks) begin
      agent_gap <= '0;
    end else if (agent_gap < CLOCK_GAP) begin
      agent_gap <= agent_gap + 1'b1;
    end
    if (pclk_ticks) begin
      pclk_gap <= '0;
    end else if (pclk_gap < CLOCK_GAP) begin
      pclk_gap <= pclk_gap + 1'b1;
    end
  end

  // Start-up as the specification sets it: both resets are asserted from
  // power-up, with both clocks running, until each clock has made
  // POWER_UP_EDGES edges. Every later reset and clock stop is free.
  localparam int POWER_BITS = $clog2(POWER_UP_EDGES + 2);

  logic [POWER_BITS-1:0] agent_power_edges = '0;
  logic [POWER_BITS-1:0] pclk_power_edges  = '0;
  logic                  powered;

  always_ff @(posedge formal_clock) begin
    if (agent_ticks && agent_power_edges < POWER_UP_EDGES) begin
      agent_power_edges <= agent_power_edges + 1'b1;
    end
    if (pclk_ticks && pclk_power_edges < POWER_UP_EDGES) begin
      pclk_power_edges <= pclk_power_edges + 1'b1;
    end
  end

  assign powered = (agent_power_edges >= POWER_UP_EDGES) && (pclk_power_edges >= POWER_UP_EDGES);

  always_comb begin
    if (!powered) begin
      power_up_reset   : assume (!agent_reset_next_n && !apb_reset_next_n);
      power_up_running : assume (agent_gap < CLOCK_GAP && pclk_gap < CLOCK_GAP);
    end
  end

  // The covers run with both clocks at their highest rate, which shortens
  // their search. Any trace found is also one of the free clocks.
  always_comb begin
    if (STEADY_CLOCKS) begin
      steady_clocks : assume (agent_enable && pclk_enable);
    end
  end

  // --------------------------------------------------------------------------
  // Pair
  // --------------------------------------------------------------------------

  handshake_pair u_pair (
    .agent_clk                 (agent_clk),
    .agent_reset_next_n        (agent_reset_next_n),
    .agent_rst_n               (agent_rst_n),
    .domain_status             (domain_status),
    .domain_events             (domain_events),
    .domain_config             (domain_config),
    .pclk                      (pclk),
    .apb_reset_next_n          (apb_reset_next_n),
    .apb_rst_n                 (apb_rst_n),
    .snapshot_request          (snapshot_request),
    .settings                  (settings),
    .held_words                (held_words),
    .agent_takes_config        (agent_takes_config),
    .agent_takes_acknowledge   (agent_takes_acknowledge),
    .agent_sends               (agent_sends),
    .agent_busy                (agent_busy),
    .agent_sees_reset          (agent_sees_reset),
    .agent_config_masked       (agent_config_masked),
    .agent_acknowledge_masked  (agent_acknowledge_masked),
    .agent_ready               (agent_ready),
    .status_words              (status_words),
    .status_events             (status_events),
    .channel_captures          (channel_captures),
    .channel_takes_acknowledge (channel_takes_acknowledge),
    .channel_sends             (channel_sends),
    .channel_outstanding       (channel_outstanding),
    .channel_waiting           (channel_waiting),
    .channel_sees_reset        (channel_sees_reset),
    .channel_masked            (channel_masked),
    .channel_ready             (channel_ready)
  );

  // --------------------------------------------------------------------------
  // Events at the next edge
  // --------------------------------------------------------------------------

  logic agent_edge;
  logic pclk_edge;
  logic status_sent;
  logic status_captured;
  logic status_acknowledged;
  logic config_sent;
  logic config_taken;
  logic config_acknowledged;

  assign agent_edge          = agent_ticks && agent_started;
  assign pclk_edge           = pclk_ticks && pclk_started;
  assign status_sent         = agent_edge && agent_sends;
  assign status_captured     = pclk_edge && channel_captures;
  assign status_acknowledged = agent_edge && agent_takes_acknowledge;
  assign config_sent         = pclk_edge && channel_sends;
  assign config_taken        = agent_edge && agent_takes_config;
  assign config_acknowledged = pclk_edge && channel_takes_acknowledge;

  // --------------------------------------------------------------------------
  // Transfers in flight
  // --------------------------------------------------------------------------

  // A request is in flight from the edge that toggles it until the receiver
  // takes it or is masked. A receiver state holds until its next edge, so a
  // masked receiver cannot take the toggle at that edge, and must never take
  // it later. The sender must then send again. An answer is owed from the
  // take until the sender takes the acknowledge or is masked.
  logic status_flight = 1'b0;
  logic status_owed   = 1'b0;
  logic config_flight = 1'b0;
  logic config_owed   = 1'b0;

  always_ff @(posedge formal_clock) begin
    if (status_sent) begin
      status_flight <= 1'b1;
    end else if (status_captured || channel_masked) begin
      status_flight <= 1'b0;
    end

    if (status_captured) begin
      status_owed <= 1'b1;
    end else if (status_acknowledged || agent_acknowledge_masked) begin
      status_owed <= 1'b0;
    end

    if (config_sent) begin
      config_flight <= 1'b1;
    end else if (config_taken || agent_config_masked) begin
      config_flight <= 1'b0;
    end

    if (config_taken) begin
      config_owed <= 1'b1;
    end else if (config_acknowledged || channel_masked) begin
      config_owed <= 1'b0;
    end
  end

  // Values of the previous step
  logic                   status_flight_before = 1'b0;
  logic                   config_flight_before = 1'b0;
  logic [STATUS_BITS-1:0] status_words_before;
  logic [EVENT_BITS-1:0]  status_events_before;
  logic [CONFIG_BITS-1:0] held_words_before;

  always_ff @(posedge formal_clock) begin
    status_flight_before <= status_flight;
    config_flight_before <= config_flight;
    status_words_before  <= status_words;
    status_events_before <= status_events;
    held_words_before    <= held_words;
  end

  // --------------------------------------------------------------------------
  // Resets seen by the other end
  // --------------------------------------------------------------------------

  // Set as an end enters reset, cleared at an edge of the other end that
  // sees it in reset
  logic agent_rst_before   = 1'b0;
  logic apb_rst_before     = 1'b0;
  logic agent_reset_unseen = 1'b0;
  logic apb_reset_unseen   = 1'b0;

  always_ff @(posedge formal_clock) begin
    agent_rst_before <= agent_rst_n;
    apb_rst_before   <= apb_rst_n;

    if (agent_rst_before && !agent_rst_n) begin
      agent_reset_unseen <= 1'b1;
    end else if (pclk_edge && channel_sees_reset) begin
      agent_reset_unseen <= 1'b0;
    end

    if (apb_rst_before && !apb_rst_n) begin
      apb_reset_unseen <= 1'b1;
    end else if (agent_edge && agent_sees_reset) begin
      apb_reset_unseen <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Window with both ends out of reset and both clocks running
  // --------------------------------------------------------------------------

  // The fast domain's clock must also rise at least once between two pclk
  // edges, as core_clk and lnk_clk do, so that the bounds hold in pclk
  // cycles. A pclk edge with no agent edge since the previous one, or at the
  // same step, closes the window for that step.
  logic agent_kept_up = 1'b0;
  logic window;

  always_ff @(posedge formal_clock) begin
    if (pclk_ticks) begin
      agent_kept_up <= 1'b0;
    end else if (agent_ticks) begin
      agent_kept_up <= 1'b1;
    end
  end

  assign window = agent_started && pclk_started && agent_rst_n && apb_rst_n &&
                  (agent_gap < CLOCK_GAP) && (pclk_gap < CLOCK_GAP) &&
                  !(pclk_ticks && !agent_ticks && !agent_kept_up);

  // pclk edges in the window while each condition holds
  logic [COUNT_BITS-1:0] status_wait   = '0;
  logic [COUNT_BITS-1:0] flow_wait     = '0;
  logic [COUNT_BITS-1:0] snapshot_wait = '0;
  logic [COUNT_BITS-1:0] waiting_wait  = '0;
  logic [COUNT_BITS-1:0] exchange_wait = '0;
  logic [COUNT_BITS-1:0] agent_seen_wait = '0;
  logic [COUNT_BITS-1:0] apb_seen_wait   = '0;

  function automatic logic [COUNT_BITS-1:0] advance(
    input logic                  holds,
    input logic [COUNT_BITS-1:0] count
  );
    if (!window || !holds) begin
      return '0;
    end else if (pclk_ticks && !(&count)) begin
      return count + 1'b1;
    end else begin
      return count;
    end
  endfunction

  // Status flow and snapshot sends are counted once the exchange has ended
  // at both ends, since exchange_in_time bounds the exchange.
  logic both_ready;

  assign both_ready = agent_ready && channel_ready;

  always_ff @(posedge formal_clock) begin
    status_wait     <= advance(status_flight, status_wait);
    flow_wait       <= advance(both_ready && !status_captured, flow_wait);
    snapshot_wait   <= advance(channel_outstanding, snapshot_wait);
    waiting_wait    <= advance(both_ready && channel_waiting, waiting_wait);
    exchange_wait   <= advance(!both_ready, exchange_wait);
    agent_seen_wait <= advance(agent_reset_unseen, agent_seen_wait);
    apb_seen_wait   <= advance(apb_reset_unseen, apb_seen_wait);
  end

  // --------------------------------------------------------------------------
  // Masks
  // --------------------------------------------------------------------------

  always_comb begin
    if (agent_edge) begin
      config_taken_unmasked : assert (!(agent_takes_config && (agent_sees_reset || agent_config_masked)));
      status_acknowledge_unmasked : assert (!(agent_takes_acknowledge && (agent_sees_reset || agent_acknowledge_masked)));
    end
    if (pclk_edge) begin
      status_captured_unmasked : assert (!(channel_captures && (channel_sees_reset || channel_masked)));
      config_acknowledge_unmasked : assert (!(channel_takes_acknowledge && (channel_sees_reset || channel_masked)));
    end
  end

  // --------------------------------------------------------------------------
  // Requests and acknowledges
  // --------------------------------------------------------------------------

  always_comb begin
    if (status_captured) begin
      status_capture_requested : assert (status_flight);
    end
    if (config_taken) begin
      config_take_requested : assert (config_flight);
    end
    if (status_acknowledged) begin
      status_acknowledge_owed : assert (agent_busy && status_owed);
    end
    if (config_acknowledged) begin
      config_acknowledge_owed : assert (channel_outstanding && config_owed);
    end
  end

  // --------------------------------------------------------------------------
  // Held words
  // --------------------------------------------------------------------------

  always_comb begin
    if (status_flight_before && status_flight) begin
      status_words_held : assert (status_words == status_words_before && status_events == status_events_before);
    end
    if (config_flight_before && config_flight) begin
      config_words_held : assert (held_words == held_words_before);
    end
  end

  // --------------------------------------------------------------------------
  // Bounds in pclk cycles
  // --------------------------------------------------------------------------

  always_comb begin
    status_taken_in_time    : assert (status_wait <= STATUS_LIMIT);
    status_flows            : assert (flow_wait <= FLOW_LIMIT);
    snapshot_taken_in_time  : assert (snapshot_wait <= SNAPSHOT_LIMIT);
    snapshot_sent_in_time   : assert (waiting_wait <= WAITING_LIMIT);
    exchange_in_time        : assert (exchange_wait <= EXCHANGE_LIMIT);
    agent_reset_seen        : assert (agent_seen_wait <= SEEN_LIMIT);
    apb_reset_seen          : assert (apb_seen_wait <= SEEN_LIMIT);
  end

  // --------------------------------------------------------------------------
  // Covers
  // --------------------------------------------------------------------------

  // A reset of one end alone, after both ends were up, followed by a status
  // word taken and a snapshot loaded after it
  logic both_up          = 1'b0;
  logic agent_reset_only = 1'b0;
  logic apb_reset_only   = 1'b0;
  logic resent_config    = 1'b0;
  logic captured_after   = 1'b0;

  always_ff @(posedge formal_clock) begin
    if (agent_ready && channel_ready) begin
      both_up <= 1'b1;
    end

    if (!apb_rst_n) begin
      agent_reset_only <= 1'b0;
    end else if (both_up && !agent_rst_n) begin
      agent_reset_only <= 1'b1;
    end

    if (!agent_rst_n) begin
      apb_reset_only <= 1'b0;
    end else if (both_up && !apb_rst_n) begin
      apb_reset_only <= 1'b1;
    end

    if (!agent_rst_n || !apb_rst_n) begin
      resent_config  <= 1'b0;
      captured_after <= 1'b0;
    end else begin
      if (config_taken) begin
        resent_config <= 1'b1;
      end
      if (status_captured) begin
        captured_after <= 1'b1;
      end
    end
  end

  always_comb begin
    status_transfer_done   : cover (status_acknowledged && status_owed);
    snapshot_transfer_done : cover (config_acknowledged && config_owed);
    agent_reset_done       : cover (agent_reset_only && resent_config && captured_after && agent_ready && channel_ready);
    apb_reset_done         : cover (apb_reset_only && captured_after && agent_ready && channel_ready);
  end

endmodule
