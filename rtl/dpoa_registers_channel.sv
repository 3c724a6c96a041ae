// ----------------------------------------------------------------------------
// dpoa_registers_channel.sv
// pclk end of one domain's snapshot and status handshakes
// ----------------------------------------------------------------------------

module dpoa_registers_channel (
  input  logic clk,
  input  logic rst_n,
  input  logic checks_on,
  output logic reset_state,
  output logic reset_echo,
  input  logic domain_reset_state,
  input  logic domain_reset_echo,
  output logic domain_seen_in_reset,
  output logic held_clear,

  input  logic snapshot_request,
  output logic request_waiting,
  output logic snapshot_pending,
  output logic held_load,
  output logic config_busy,
  output logic config_request,
  input  logic config_acknowledge,

  input  logic status_request,
  output logic status_capture,
  output logic status_acknowledge
);

  logic masked;
  logic send_allowed;
  logic acknowledge_synced;
  logic acknowledge_previous;
  logic request_synced;
  logic request_previous;
  logic config_acknowledged;
  logic config_send;
  logic resend_waiting;
  logic config_outstanding;

  // --------------------------------------------------------------------------
  // Reset exchange and synchronizers
  // --------------------------------------------------------------------------

  // The held words of this domain take the same clear as the toggles
  dpoa_registers_exchange u_exchange (
    .clk              (clk),
    .rst_n            (rst_n),
    .checks_on        (checks_on),
    .reset_state      (reset_state),
    .reset_echo       (reset_echo),
    .peer_reset_state (domain_reset_state),
    .peer_reset_echo  (domain_reset_echo),
    .answer_done      (1'b0),
    .peer_in_reset    (domain_seen_in_reset),
    .clear            (held_clear),
    .masked           (masked),
    .send_allowed     (send_allowed)
  );

  // Not reset, so that a pclk reset never shows a false edge on release
  dpoa_sync #(.WIDTH(1)) u_acknowledge_sync (
    .clk      (clk),
    .reset_n  (1'b1),
    .data_in  (config_acknowledge),
    .data_out (acknowledge_synced)
  );

  dpoa_sync #(.WIDTH(1)) u_request_sync (
    .clk      (clk),
    .reset_n  (1'b1),
    .data_in  (status_request),
    .data_out (request_synced)
  );

  always_ff @(posedge clk) begin
    acknowledge_previous <= acknowledge_synced;
    request_previous     <= request_synced;
  end

  // --------------------------------------------------------------------------
  // Toggle edges
  // --------------------------------------------------------------------------

  assign config_acknowledged = !masked && (acknowledge_synced != acknowledge_previous);
  assign status_capture      = !masked && (request_synced != request_previous);

  // --------------------------------------------------------------------------
  // Snapshot requests
  // --------------------------------------------------------------------------

  // A software request loads the held words as it starts. A resend after a
  // domain reset sends them unchanged.
  assign config_send = send_allowed && (request_waiting || resend_waiting) && !config_outstanding;
  assign held_load   = config_send && request_waiting;
  assign config_busy = request_waiting || resend_waiting || config_outstanding;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_waiting <= 1'b0;
    end else if (snapshot_request) begin
      request_waiting <= 1'b1;
    end else if (config_send) begin
      request_waiting <= 1'b0;
    end
  end

  // A domain seen in reset drops the transfer in flight and gets the held
  // words again once it is seen out of reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      resend_waiting     <= 1'b0;
      config_outstanding <= 1'b0;
    end else if (domain_seen_in_reset) begin
      resend_waiting     <= 1'b1;
      config_outstanding <= 1'b0;
    end else if (config_send) begin
      resend_waiting     <= 1'b0;
      config_outstanding <= 1'b1;
    end else if (config_acknowledged) begin
      config_outstanding <= 1'b0;
    end
  end

  // Software request not yet taken by the domain. Once no request waits,
  // the held words carry the latest one, through any number of resends.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snapshot_pending <= 1'b0;
    end else if (snapshot_request) begin
      snapshot_pending <= 1'b1;
    end else if (config_acknowledged && !request_waiting) begin
      snapshot_pending <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Crossing registers
  // --------------------------------------------------------------------------

  // Cleared only while the domain masks this end
  always_ff @(posedge clk) begin
    if (held_clear) begin
      config_request     <= 1'b0;
      status_acknowledge <= 1'b0;
    end else begin
      if (config_send) begin
        config_request <= !config_request;
      end
      if (status_capture) begin
        status_acknowledge <= !status_acknowledge;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  acknowledge_only_when_outstanding : assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1 || $sampled(checks_on) !== 1'b1)
    config_acknowledged |-> config_outstanding
  );

  // The held words are never cleared under a snapshot in flight
  clear_only_when_idle : assert property (
    @(posedge clk) disable iff ($sampled(checks_on) !== 1'b1)
    held_clear === 1'b1 |-> !config_outstanding && !config_send
  );

  edges_taken_only_unmasked : assert property (
    @(posedge clk) disable iff ($sampled(checks_on) !== 1'b1)
    (config_acknowledged || status_capture) === 1'b1 |-> rst_n && !domain_seen_in_reset
  );

  pending_only_when_busy : assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1 || $sampled(checks_on) !== 1'b1)
    snapshot_pending |-> config_busy
  );

endmodule
