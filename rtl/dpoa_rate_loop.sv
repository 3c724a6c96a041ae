// ----------------------------------------------------------------------------
// dpoa_rate_loop.sv
// Shared rate loop for Mvid and fill targets
// ----------------------------------------------------------------------------

module dpoa_rate_loop
  import dpoa_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 config_load,
  input  logic [4:0]           kp_shift,
  input  logic [4:0]           ki_shift,
  input  logic [4:0]           jitter_shift,
  input  logic [7:0]           fill_base,
  input  stream_config_t [3:0] stream_config,

  input  logic                 cs_valid,
  input  logic [1:0]           cs_stream,
  input  logic [47:0]          cs_timestamp,
  input  logic [47:0]          cs_tsync,

  output logic [3:0][23:0]     mvid,
  output logic [3:0][23:0]     nvid,
  output logic [3:0][7:0]      fill_target
);

  // ==========================================================================
  // Stage 1: phase error
  // ==========================================================================

  logic        error_valid;
  logic [1:0]  error_stream;
  logic [47:0] error_wide;

  // A snapshot flushes packets in flight, so none of them updates a loop
  // state that the snapshot has just cleared.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_valid <= 1'b0;
    end else begin
      error_valid <= cs_valid & !config_load;
    end
  end

  always_ff @(posedge clk) begin
    error_stream <= cs_stream;
    error_wide   <= cs_tsync - cs_timestamp - {16'd0, stream_config[cs_stream].latency};
  end

  // ==========================================================================
  // Stage 2: saturation and shifts
  // ==========================================================================

  logic signed [23:0] error_narrow;
  logic signed [23:0] error_ki;
  logic signed [23:0] error_kp;
  logic        [23:0] error_magnitude;

  // Saturation to 24 bits
  always_comb begin
    if (error_wide[47:23] == {25{error_wide[47]}}) begin
      error_narrow = error_wide[23:0];
    end else if (error_wide[47]) begin
      error_narrow = 24'sh800000;
    end else begin
      error_narrow = 24'sh7FFFFF;
    end
  end

  logic               shift_valid;
  logic [1:0]         shift_stream;
  logic signed [23:0] shift_ki;
  logic signed [23:0] shift_kp;
  logic        [23:0] shift_magnitude;

  // Shifts and magnitude
  assign error_ki        = error_narrow >>> ki_shift;
  assign error_kp        = error_narrow >>> kp_shift;
  assign error_magnitude = error_narrow[23] ? 24'(-error_narrow) : error_narrow;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shift_valid <= 1'b0;
    end else begin
      shift_valid <= error_valid & !config_load;
    end
  end

  always_ff @(posedge clk) begin
    shift_stream    <= error_stream;
    shift_ki        <= error_ki;
    shift_kp        <= error_kp;
    shift_magnitude <= error_magnitude;
  end

  // ==========================================================================
  // Stage 3: integrator and fill target
  // ==========================================================================

  // The integrator is read, summed and written back in this one stage, so a
  // packet of the same stream in the next cycle sees the new value.
  logic [3:0][31:0] integ;
  logic [31:0]      integ_old;
  logic [32:0]      integ_sum;
  logic [31:0]      integ_new;

  assign integ_old = integ[shift_stream];
  assign integ_sum = {integ_old[31], integ_old} + {{9{shift_ki[23]}}, shift_ki};

  always_comb begin
    if (integ_sum[32] == integ_sum[31]) begin
      integ_new = integ_sum[31:0];
    end else if (integ_sum[32]) begin
      integ_new = 32'h80000000;
    end else begin
      integ_new = 32'h7FFFFFFF;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || config_load) begin
      integ <= '0;
    end else if (shift_valid) begin
      integ[shift_stream] <= integ_new;
    end
  end

  // Fill target
  logic [23:0] jitter;
  logic [8:0]  fill_sum;
  logic [7:0]  fill_new;

  assign jitter   = shift_magnitude >> jitter_shift;
  assign fill_sum = {1'b0, fill_base} + {1'b0, jitter[7:0]};
  assign fill_new = (fill_sum[8] || jitter[23:8] != 16'd0) ? 8'd255 : fill_sum[7:0];

  logic               update_valid;
  logic [1:0]         update_stream;
  logic        [23:0] update_integ;
  logic signed [23:0] update_kp;
  logic        [7:0]  update_fill;
  logic        [23:0] update_nominal;
  logic        [23:0] update_nvid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_valid <= 1'b0;
    end else begin
      update_valid <= shift_valid & !config_load;
    end
  end

  always_ff @(posedge clk) begin
    update_stream  <= shift_stream;
    update_integ   <= integ_new[31:8];
    update_kp      <= shift_kp;
    update_fill    <= fill_new;
    update_nominal <= stream_config[shift_stream].mvid_nominal;
    update_nvid    <= stream_config[shift_stream].nvid;
  end

  // ==========================================================================
  // Stage 4: Mvid clamp and outputs
  // ==========================================================================

  logic        [25:0] mvid_sum;
  logic        [23:0] mvid_new;

  // Sum and clamp
  assign mvid_sum = {2'b00, update_nominal}
                  + {{2{update_kp[23]}}, update_kp}
                  + {{2{update_integ[23]}}, update_integ};

  always_comb begin
    if (mvid_sum[25]) begin
      mvid_new = 24'd0;
    end else if (mvid_sum[24:0] > {1'b0, update_nvid}) begin
      mvid_new = update_nvid;
    end else begin
      mvid_new = mvid_sum[23:0];
    end
  end

  // Mvid after a reset or snapshot
  logic [3:0][23:0] mvid_start;

  always_comb begin
    for (int stream = 0; stream < STREAMS; stream++) begin
      if (stream_config[stream].mvid_nominal < stream_config[stream].nvid) begin
        mvid_start[stream] = stream_config[stream].mvid_nominal;
      end else begin
        mvid_start[stream] = stream_config[stream].nvid;
      end
    end
  end

  // Outputs. NVID is given with MVID and loaded at the same edges, so that
  // a user of the rate never pairs an MVID with the NVID of another snapshot.
  always_ff @(posedge clk) begin
    if (!rst_n || config_load) begin
      mvid        <= mvid_start;
      fill_target <= {STREAMS{fill_base}};
    end else if (update_valid) begin
      mvid[update_stream]        <= mvid_new;
      fill_target[update_stream] <= update_fill;
    end
  end

  // NVID changes only at those edges, so its copy stands behind a gate of
  // its own, opened by the same condition as the load of MVID
  logic nvid_clk;

  dpoa_clock_gate u_nvid_gate (
    .clk         (clk),
    .enable      (!rst_n || config_load),
    .test_enable (scan_en),
    .gated_clk   (nvid_clk)
  );

  always_ff @(posedge nvid_clk) begin
    for (int stream = 0; stream < STREAMS; stream++) begin
      nvid[stream] <= stream_config[stream].nvid;
    end
  end

endmodule
