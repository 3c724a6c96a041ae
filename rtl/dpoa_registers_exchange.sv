// ----------------------------------------------------------------------------
// dpoa_registers_exchange.sv
// Reset exchange of one end of a handshake pair
// ----------------------------------------------------------------------------

module dpoa_registers_exchange #(
  parameter bit ANSWER_WAIT = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic checks_on,
  output logic reset_state,
  output logic reset_echo,
  input  logic peer_reset_state,
  input  logic peer_reset_echo,
  input  logic answer_done,
  output logic peer_in_reset,
  output logic clear,
  output logic masked,
  output logic send_allowed
);

  logic       echo_returned;
  logic       echo_delayed;
  logic       echo_delayed_twice;
  logic       echo_steady;
  logic       owed;
  logic       cleared;
  logic       cleared_delayed;
  logic [3:0] since_reset;
  logic       flushing;
  logic       peer_in_reset_delayed;
  logic       peer_masked;
  logic       answered;

  // --------------------------------------------------------------------------
  // Synchronizers
  // --------------------------------------------------------------------------

  // Not reset, so that a reset of this end never hides the peer's levels
  dpoa_sync #(.WIDTH(1)) u_state_sync (
    .clk      (clk),
    .reset_n  (1'b1),
    .data_in  (peer_reset_state),
    .data_out (peer_in_reset)
  );

  dpoa_sync #(.WIDTH(1)) u_echo_sync (
    .clk      (clk),
    .reset_n  (1'b1),
    .data_in  (peer_reset_echo),
    .data_out (echo_returned)
  );

  // --------------------------------------------------------------------------
  // Flush after a reset
  // --------------------------------------------------------------------------

  // Set in reset and shifted out over four edges after it, so that every
  // synchronizer and reference copy holds only values sampled since the
  // release, a late first stage included. The echo must also be seen at three
  // edges in a row, for the same reason after a scan load or a reset of one
  // or two capture pulses.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      since_reset        <= '1;
      echo_delayed       <= 1'b0;
      echo_delayed_twice <= 1'b0;
    end else begin
      since_reset        <= {since_reset[2:0], 1'b0};
      echo_delayed       <= echo_returned;
      echo_delayed_twice <= echo_delayed;
    end
  end

  assign flushing    = since_reset[3];
  assign echo_steady = echo_returned && echo_delayed && echo_delayed_twice && !flushing;

  // --------------------------------------------------------------------------
  // Reset state
  // --------------------------------------------------------------------------

  // Four-phase: the state rises only while the echo is low, and falls only
  // once the echo is steady and the toggles have been clear for two cycles.
  // A reset that meets a high echo is owed and announced when the echo falls.
  // The state and the echo are never forced, since a forced level would be
  // read by the peer as an answer it was not given. An unknown echo takes the
  // announcing branch, so a four-state simulation leaves power-up known.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      if (echo_returned) begin
        owed <= !reset_state;
      end else begin
        reset_state <= 1'b1;
        owed        <= 1'b0;
      end
    end else if (reset_state) begin
      reset_state <= !(echo_steady && cleared && cleared_delayed);
      owed        <= 1'b0;
    end else begin
      reset_state <= owed && !echo_returned;
      owed        <= owed && echo_returned;
    end
  end

  assign clear = reset_state && echo_steady;

  always_ff @(posedge clk) begin
    cleared         <= clear;
    cleared_delayed <= clear && cleared;
  end

  // --------------------------------------------------------------------------
  // Receive mask, echo and send permission
  // --------------------------------------------------------------------------

  // The peer clears its toggles two own cycles before its state falls, through
  // another synchronizer. The mask therefore holds for two edges after the
  // state is seen to fall, which covers a late first stage and one cycle of
  // route skew between the two. The echo falls with the mask, so the peer
  // sees it low only once the mask has ended and never sends into the mask.
  always_ff @(posedge clk) begin
    peer_in_reset_delayed <= peer_in_reset;
    peer_masked           <= peer_in_reset || peer_in_reset_delayed;
  end

  // With ANSWER_WAIT the echo also waits for the user's answer to the peer's
  // reset, such as a pointer clear after a read under way, and then falls at
  // the same edge as the mask. An unknown condition at power-up takes the
  // last branch, so the echo never stays unknown.
  if (ANSWER_WAIT) begin : g_answer_wait
    always_ff @(posedge clk) begin
      answered <= answer_done;
    end

    always_ff @(posedge clk) begin
      if (peer_in_reset && answered) begin
        reset_echo <= 1'b1;
      end else if (peer_in_reset || peer_in_reset_delayed) begin
        reset_echo <= reset_echo;
      end else begin
        reset_echo <= 1'b0;
      end
    end

    echo_rises_when_answered : assert property (
      @(posedge clk) disable iff ($sampled(checks_on) !== 1'b1)
      ($past(reset_echo) === 1'b0 && reset_echo === 1'b1) |-> $past(peer_in_reset && answered) === 1'b1
    );
  end else begin : g_answer_at_mask
    assign reset_echo = peer_masked;
  end

  assign masked       = !rst_n || flushing || reset_state || owed || peer_in_reset || peer_masked;
  assign send_allowed = !masked && !echo_returned;

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  // Compared with === so that the unknown power-up state never counts
  state_rises_without_echo : assert property (
    @(posedge clk) disable iff ($sampled(checks_on) !== 1'b1)
    ($past(reset_state) === 1'b0 && reset_state === 1'b1) |-> $past(echo_returned) === 1'b0
  );

  state_falls_when_cleared : assert property (
    @(posedge clk) disable iff ($sampled(checks_on) !== 1'b1)
    ($past(reset_state) === 1'b1 && reset_state === 1'b0) |-> $past(rst_n && echo_steady && cleared && cleared_delayed) === 1'b1
  );

  clear_only_when_echoed : assert property (
    @(posedge clk) disable iff ($sampled(checks_on) !== 1'b1)
    clear === 1'b1 |-> reset_state && echo_returned && echo_delayed && echo_delayed_twice
  );

  no_send_while_masked : assert property (
    @(posedge clk) disable iff ($sampled(checks_on) !== 1'b1)
    send_allowed === 1'b1 |-> rst_n && !reset_state && !owed && !peer_in_reset && !peer_masked
  );

endmodule
