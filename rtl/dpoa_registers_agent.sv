// ----------------------------------------------------------------------------
// dpoa_registers_agent.sv
// Snapshot and status agent of a fast domain
// ----------------------------------------------------------------------------

module dpoa_registers_agent #(
  parameter int CONFIG_BITS = 1,
  parameter int STATUS_BITS = 1,
  parameter int EVENT_BITS  = 1
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   checks_on,
  input  logic                   scan_en,
  output logic                   reset_state,
  output logic                   reset_echo,
  input  logic                   apb_reset_state,
  input  logic                   apb_reset_echo,

  input  logic                   config_request,
  input  logic [CONFIG_BITS-1:0] config_words,
  output logic                   config_acknowledge,
  output logic [CONFIG_BITS-1:0] domain_config,
  output logic                   config_load,

  input  logic [STATUS_BITS-1:0] domain_status,
  input  logic [EVENT_BITS-1:0]  domain_events,
  output logic                   status_request,
  output logic [STATUS_BITS-1:0] status_words,
  output logic [EVENT_BITS-1:0]  status_events,
  input  logic                   status_acknowledge
);

  logic                  in_reset;
  logic                  apb_seen_in_reset;
  logic                  exchange_clear;
  logic                  masked;
  logic                  send_allowed;
  logic                  request_synced;
  logic                  request_previous;
  logic                  acknowledge_synced;
  logic                  acknowledge_previous;
  logic                  take_config;
  logic                  status_send;
  logic                  status_done;
  logic                  status_busy;
  logic [EVENT_BITS-1:0] pending_events;

  // Narrower words keep their enable multiplexer
  localparam int GATE_MIN_BITS = 16;

  // --------------------------------------------------------------------------
  // Reset exchange and synchronizers
  // --------------------------------------------------------------------------

  dpoa_registers_exchange u_exchange (
    .clk              (clk),
    .rst_n            (rst_n),
    .checks_on        (checks_on),
    .reset_state      (reset_state),
    .reset_echo       (reset_echo),
    .peer_reset_state (apb_reset_state),
    .peer_reset_echo  (apb_reset_echo),
    .answer_done      (1'b0),
    .peer_in_reset    (apb_seen_in_reset),
    .clear            (exchange_clear),
    .masked           (masked),
    .send_allowed     (send_allowed)
  );

  // Not reset, so that a reset of this domain never shows a false edge on
  // release
  dpoa_sync #(.WIDTH(1)) u_request_sync (
    .clk      (clk),
    .reset_n  (1'b1),
    .data_in  (config_request),
    .data_out (request_synced)
  );

  dpoa_sync #(.WIDTH(1)) u_acknowledge_sync (
    .clk      (clk),
    .reset_n  (1'b1),
    .data_in  (status_acknowledge),
    .data_out (acknowledge_synced)
  );

  always_ff @(posedge clk) begin
    request_previous     <= request_synced;
    acknowledge_previous <= acknowledge_synced;
  end

  // --------------------------------------------------------------------------
  // Toggle edges
  // --------------------------------------------------------------------------

  // An edge seen while the exchange masks only moves the reference copy
  assign take_config = !masked && (request_synced != request_previous);
  assign status_done = !masked && (acknowledge_synced != acknowledge_previous);

  // No request until pclk has seen this domain leave reset
  assign status_send = send_allowed && !status_busy;

  // --------------------------------------------------------------------------
  // Configuration load
  // --------------------------------------------------------------------------

  // Cleared by a registered copy of the reset, one edge after rst_n, so that
  // the slow rst_n net stays off the enable of the whole configuration.
  always_ff @(posedge clk) begin
    in_reset <= !rst_n;
  end

  always_ff @(posedge clk) begin
    if (in_reset) begin
      config_load <= 1'b0;
    end else begin
      config_load <= take_config;
    end
  end

  if (CONFIG_BITS >= GATE_MIN_BITS) begin : gated_config
    logic config_clk;

    // The gate opens for the clear as well, so the words still reset
    dpoa_clock_gate u_gate (
      .clk         (clk),
      .enable      (in_reset || take_config),
      .test_enable (scan_en),
      .gated_clk   (config_clk)
    );

    always_ff @(posedge config_clk) begin
      if (in_reset) begin
        domain_config <= '0;
      end else begin
        domain_config <= config_words;
      end
    end
  end else begin : free_config
    always_ff @(posedge clk) begin
      if (in_reset) begin
        domain_config <= '0;
      end else if (take_config) begin
        domain_config <= config_words;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Status transfer
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_busy <= 1'b0;
    end else if (status_send) begin
      status_busy <= 1'b1;
    end else if (status_done || apb_seen_in_reset) begin
      status_busy <= 1'b0;
    end
  end

  // A transfer lost to a pclk reset returns its flags to the sticky set
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_events <= '0;
    end else if (status_send) begin
      pending_events <= domain_events;
    end else if (status_busy && apb_seen_in_reset) begin
      pending_events <= pending_events | status_events | domain_events;
    end else begin
      pending_events <= pending_events | domain_events;
    end
  end

  // Status words are loaded before every request and need no clear
  if (STATUS_BITS >= GATE_MIN_BITS) begin : gated_status
    logic status_clk;

    dpoa_clock_gate u_gate (
      .clk         (clk),
      .enable      (status_send),
      .test_enable (scan_en),
      .gated_clk   (status_clk)
    );

    always_ff @(posedge status_clk) begin
      status_words <= domain_status;
    end
  end else begin : free_status
    always_ff @(posedge clk) begin
      if (status_send) begin
        status_words <= domain_status;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Crossing registers
  // --------------------------------------------------------------------------

  // These take the exchange's clear, not rst_n, so that they move only while
  // pclk masks this domain.
  always_ff @(posedge clk) begin
    if (exchange_clear) begin
      config_acknowledge <= 1'b0;
      status_request     <= 1'b0;
      status_events      <= '0;
    end else begin
      if (take_config) begin
        config_acknowledge <= !config_acknowledge;
      end
      if (status_send) begin
        status_request <= !status_request;
        status_events  <= pending_events;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  acknowledge_only_when_busy : assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1 || $sampled(checks_on) !== 1'b1)
    status_done |-> status_busy
  );

  edges_taken_only_unmasked : assert property (
    @(posedge clk) disable iff ($sampled(checks_on) !== 1'b1)
    (take_config || status_done) === 1'b1 |-> rst_n && !apb_seen_in_reset
  );

  held_status_stable : assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1 || $sampled(checks_on) !== 1'b1 || scan_en !== 1'b0)
    rst_n && $past(rst_n) && $past(scan_en) === 1'b0 && $past(status_busy)
    |-> $stable(status_words) && $stable(status_events)
  );

endmodule
