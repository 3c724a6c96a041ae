// ----------------------------------------------------------------------------
// dpoa_eco_patch.sv
// Release 1.2 logic added to the routed release 1.1 netlist
// ----------------------------------------------------------------------------

// Each changed register keeps its released next-state logic. The patch takes
// that logic's output (the released D input) and gives the register's new D.
// Register values enter as the flops' QN outputs, which is all that the scan
// flops of the released netlist offer.

module dpoa_eco_counter_patch #(
  parameter int STEP_BITS = 1
) (
  input  logic                 reset_n,
  input  logic [15:0]          count_n,
  input  logic [STEP_BITS-1:0] step,
  input  logic [15:0]          released_next,
  output logic [15:0]          next
);

  logic [16:0] sum;
  logic        saturated;

  // A step that carries out of bit 15 leaves all ones; the released logic
  // already clears the counter in reset and adds the step otherwise.
  assign sum       = {1'b0, ~count_n} + 17'(step);
  assign saturated = reset_n && sum[16];
  assign next      = released_next | {16{saturated}};

endmodule

module dpoa_eco_patch (
  // Domain resets, formed as the reset synchronizers form them
  input  logic             scan_mode,
  input  logic             core_rst_n,
  input  logic             lnk_rst_n,
  input  logic             core_domain_n_qn,
  input  logic             lnk_domain_n_qn,

  // Ingress counters and their step
  input  logic             bad_second_qn,
  input  logic             ev_bad_packet_qn,
  input  logic [15:0]      bad_packet_qn,
  input  logic [15:0]      bad_packet_released,
  output logic [15:0]      bad_packet_next,
  input  logic [15:0]      discard_qn,
  input  logic [15:0]      discard_released,
  output logic [15:0]      discard_next,

  // Scheduler drop counter and its step
  input  logic [2:0]       drop_increment_qn,
  input  logic [15:0]      sdp_drop_qn,
  input  logic [15:0]      sdp_drop_released,
  output logic [15:0]      sdp_drop_next,

  // Link idle counter
  input  logic [15:0]      idle_qn,
  input  logic [15:0]      idle_released,
  output logic [15:0]      idle_next,

  // Stream counters
  input  logic [3:0][15:0] overflow_qn,
  input  logic [3:0][15:0] overflow_released,
  output logic [3:0][15:0] overflow_next,
  input  logic [3:0][15:0] underrun_qn,
  input  logic [3:0][15:0] underrun_released,
  output logic [3:0][15:0] underrun_next,

  // VERSION revision, in bit 8 of the read data
  input  logic             apb_sel,
  input  logic             apb_enable,
  input  logic             apb_write,
  input  logic [11:2]      apb_addr,
  input  logic             apb_ready_qn,
  input  logic             rdata_8_released,
  output logic             rdata_8_next
);

  logic core_reset_n;
  logic lnk_reset_n;
  logic version_read;

  assign core_reset_n = scan_mode ? core_rst_n : !core_domain_n_qn;
  assign lnk_reset_n  = scan_mode ? lnk_rst_n  : !lnk_domain_n_qn;

  // Ingress
  dpoa_eco_counter_patch #(.STEP_BITS(2)) u_bad_packet (
    .reset_n       (core_reset_n),
    .count_n       (bad_packet_qn),
    .step          ({!bad_second_qn, !ev_bad_packet_qn && bad_second_qn}),
    .released_next (bad_packet_released),
    .next          (bad_packet_next)
  );

  dpoa_eco_counter_patch u_discard (
    .reset_n       (core_reset_n),
    .count_n       (discard_qn),
    .step          (1'b1),
    .released_next (discard_released),
    .next          (discard_next)
  );

  // Scheduler
  dpoa_eco_counter_patch #(.STEP_BITS(3)) u_sdp_drop (
    .reset_n       (core_reset_n),
    .count_n       (sdp_drop_qn),
    .step          (~drop_increment_qn),
    .released_next (sdp_drop_released),
    .next          (sdp_drop_next)
  );

  // Link
  dpoa_eco_counter_patch u_idle (
    .reset_n       (lnk_reset_n),
    .count_n       (idle_qn),
    .step          (1'b1),
    .released_next (idle_released),
    .next          (idle_next)
  );

  // Streams
  for (genvar stream = 0; stream < 4; stream++) begin : g_stream
    dpoa_eco_counter_patch u_overflow (
      .reset_n       (core_reset_n),
      .count_n       (overflow_qn[stream]),
      .step          (1'b1),
      .released_next (overflow_released[stream]),
      .next          (overflow_next[stream])
    );

    dpoa_eco_counter_patch u_underrun (
      .reset_n       (core_reset_n),
      .count_n       (underrun_qn[stream]),
      .step          (1'b1),
      .released_next (underrun_released[stream]),
      .next          (underrun_next[stream])
    );
  end

  // VERSION reads 0x00010120: bit 8 is set in the setup phase of a read
  assign version_read = apb_sel && !(apb_enable && !apb_ready_qn) && !apb_write && apb_addr == 10'h001;
  assign rdata_8_next = rdata_8_released | version_read;

endmodule
