// ----------------------------------------------------------------------------
// handshake_pair.sv
// Agent and channel of one handshake pair
// ----------------------------------------------------------------------------

module handshake_pair #(
  parameter int CONFIG_BITS = 2,
  parameter int STATUS_BITS = 2,
  parameter int EVENT_BITS  = 2
) (
  // Fast domain
  input  logic                   agent_clk,
  input  logic                   agent_reset_next_n,
  output logic                   agent_rst_n,
  input  logic [STATUS_BITS-1:0] domain_status,
  input  logic [EVENT_BITS-1:0]  domain_events,
  output logic [CONFIG_BITS-1:0] domain_config,

  // pclk domain
  input  logic                   pclk,
  input  logic                   apb_reset_next_n,
  output logic                   apb_rst_n,
  input  logic                   snapshot_request,
  input  logic [CONFIG_BITS-1:0] settings,
  output logic [CONFIG_BITS-1:0] held_words,

  // Agent observed
  output logic                   agent_takes_config,
  output logic                   agent_takes_acknowledge,
  output logic                   agent_sends,
  output logic                   agent_busy,
  output logic                   agent_sees_reset,
  output logic                   agent_config_masked,
  output logic                   agent_acknowledge_masked,
  output logic                   agent_ready,
  output logic [STATUS_BITS-1:0] status_words,
  output logic [EVENT_BITS-1:0]  status_events,

  // Channel observed
  output logic                   channel_captures,
  output logic                   channel_takes_acknowledge,
  output logic                   channel_sends,
  output logic                   channel_outstanding,
  output logic                   channel_waiting,
  output logic                   channel_sees_reset,
  output logic                   channel_masked,
  output logic                   channel_ready
);

  logic agent_state;
  logic agent_echo;
  logic channel_state;
  logic channel_echo;
  logic held_clear;
  logic config_request;
  logic config_acknowledge;
  logic status_request;
  logic status_acknowledge;
  logic held_load;
  logic config_busy;

  // --------------------------------------------------------------------------
  // Domain resets
  // --------------------------------------------------------------------------

  // Each reset changes on its own clock edge only, as its synchronizer gives,
  // and is asserted from power-up.
  logic agent_reset_n = 1'b0;
  logic apb_reset_n   = 1'b0;

  always_ff @(posedge agent_clk) begin
    agent_reset_n <= agent_reset_next_n;
  end

  always_ff @(posedge pclk) begin
    apb_reset_n <= apb_reset_next_n;
  end

  assign agent_rst_n = agent_reset_n;
  assign apb_rst_n   = apb_reset_n;

  // --------------------------------------------------------------------------
  // Ends
  // --------------------------------------------------------------------------

  dpoa_registers_channel u_channel (
    .clk                  (pclk),
    .rst_n                (apb_rst_n),
    .checks_on            (1'b1),
    .reset_state          (channel_state),
    .reset_echo           (channel_echo),
    .domain_reset_state   (agent_state),
    .domain_reset_echo    (agent_echo),
    .domain_seen_in_reset (channel_sees_reset),
    .held_clear           (held_clear),
    .snapshot_request     (snapshot_request),
    .request_waiting      (),
    .snapshot_pending     (),
    .held_load            (held_load),
    .config_busy          (config_busy),
    .config_request       (config_request),
    .config_acknowledge   (config_acknowledge),
    .status_request       (status_request),
    .status_capture       (channel_captures),
    .status_acknowledge   (status_acknowledge)
  );

  dpoa_registers_agent #(
    .CONFIG_BITS        (CONFIG_BITS),
    .STATUS_BITS        (STATUS_BITS),
    .EVENT_BITS         (EVENT_BITS)
  ) u_agent (
    .clk                (agent_clk),
    .rst_n              (agent_rst_n),
    .checks_on          (1'b1),
    .scan_en            (1'b0),
    .reset_state        (agent_state),
    .reset_echo         (agent_echo),
    .apb_reset_state    (channel_state),
    .apb_reset_echo     (channel_echo),
    .config_request     (config_request),
    .config_words       (held_words),
    .config_acknowledge (config_acknowledge),
    .domain_config      (domain_config),
    .config_load        (),
    .domain_status      (domain_status),
    .domain_events      (domain_events),
    .status_request     (status_request),
    .status_words       (status_words),
    .status_events      (status_events),
    .status_acknowledge (status_acknowledge)
  );

  // Held words as the register file keeps them
  always_ff @(posedge pclk) begin
    if (held_clear) begin
      held_words <= '0;
    end else if (held_load) begin
      held_words <= settings;
    end
  end

  // --------------------------------------------------------------------------
  // Observed
  // --------------------------------------------------------------------------

  // Each event below takes effect at the next edge of its end's clock
  assign agent_takes_config       = u_agent.take_config;
  assign agent_takes_acknowledge  = u_agent.status_done;
  assign agent_sends              = u_agent.status_send;
  assign agent_busy               = u_agent.status_busy;
  assign agent_sees_reset         = u_agent.apb_seen_in_reset;
  assign agent_config_masked      = u_agent.masked;
  assign agent_acknowledge_masked = u_agent.masked;
  assign agent_ready              = u_agent.send_allowed;

  assign channel_takes_acknowledge = u_channel.config_acknowledged;
  assign channel_sends             = u_channel.config_send;
  assign channel_outstanding       = u_channel.config_outstanding;
  assign channel_waiting           = config_busy && !u_channel.config_outstanding;
  assign channel_masked            = u_channel.masked;
  assign channel_ready             = u_channel.send_allowed;

endmodule
