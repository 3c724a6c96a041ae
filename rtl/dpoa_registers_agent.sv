// ----------------------------------------------------------------------------
// dpoa_registers_agent.sv
// Snapshot and status agent of a fast domain
// ----------------------------------------------------------------------------

module dpoa_registers_agent #(
  parameter int CONFIG_BITS = 1,
  parameter int STATUS_BITS = 1,
  parameter int EVENT_BITS  = 1,
  parameter int HOLD_CYCLES = 2
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  output logic                   in_reset,
  input  logic                   apb_in_reset,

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

  logic                  hold_clear;
  logic                  hold_quiet;
  logic                  apb_seen_in_reset;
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

  dpoa_registers_hold #(
    .CYCLES   (HOLD_CYCLES)
  ) u_hold (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_reset (in_reset),
    .clear    (hold_clear),
    .quiet    (hold_quiet)
  );

  // --------------------------------------------------------------------------
  // Synchronizers
  // --------------------------------------------------------------------------

  // Not reset, so that a reset of this domain never shows a false edge on
  // release. Each signal has its own synchronizer because the reset state and
  // a toggle may change together.
  dpoa_sync #(.WIDTH(1)) u_apb_reset_sync (
    .clk      (clk),
    .reset_n  (1'b1),
    .data_in  (apb_in_reset),
    .data_out (apb_seen_in_reset)
  );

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

  // An edge seen while either side is in reset only moves the reference copy.
  // The reset of this domain is applied where these are used.
  assign take_config = !apb_seen_in_reset && (request_synced != request_previous);
  assign status_done = !apb_seen_in_reset && (acknowledge_synced != acknowledge_previous);

  // No request until the release has certainly crossed to pclk
  assign status_send = !hold_quiet && !apb_seen_in_reset && !status_busy;

  // --------------------------------------------------------------------------
  // Configuration load
  // --------------------------------------------------------------------------

  // Cleared by the registered reset state, one edge after rst_n, so that the
  // slow rst_n net stays off the enable of the whole configuration.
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

  // These take the delayed clear, not rst_n, so that pclk sees this domain in
  // reset before any of them moves.
  always_ff @(posedge clk) begin
    if (hold_clear) begin
      config_acknowledge <= 1'b0;
      status_request     <= 1'b0;
      status_events      <= '0;
    end else begin
      if (!in_reset && take_config) begin
        config_acknowledge <= !config_acknowledge;
      end
      if (rst_n && status_send) begin
        status_request <= !status_request;
        status_events  <= pending_events;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  acknowledge_only_when_busy : assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1)
    status_done |-> status_busy
  );

  held_status_stable : assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1 || scan_en !== 1'b0)
    status_busy |=> $stable(status_words) && $stable(status_events)
  );

endmodule
