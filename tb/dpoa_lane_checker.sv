// ----------------------------------------------------------------------------
// dpoa_lane_checker.sv
// Decodes and checks the four PHY lanes
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module dpoa_lane_checker (
  input logic        lnk_clk,
  input logic        lnk_rst_n,
  input logic        enable,
  input logic [15:0] phy_lane0,
  input logic [15:0] phy_lane1,
  input logic [15:0] phy_lane2,
  input logic [15:0] phy_lane3
);

  import dpoa_tb_pkg::*;
  import dpoa_metastability_pkg::*;

  typedef enum int {OFF, RESET, WAIT_START, RUN} mode_t;

  mode_t        mode = OFF;
  int           low_edges = 0;
  int           high_edges = 0;
  int           bit_count = 0;
  logic [295:0] line_bits [4];
  realtime      block_start = 0.0;
  longint       cycles = 0;

  // The link enters reset at the second edge after lnk_rst_n falls and leaves
  // it at the third after it rises, one edge later where the pin moved within
  // 20 ps of an edge. The lane registers follow one edge behind, so they carry
  // zeros from the edge after the link enters reset, and the first 16 bits of
  // a block appear at the edge after it leaves. A fall before the first
  // edge is the power-up reset, which the clock switch may delay by two edges,
  // and so is a fall within three edges of scan_mode falling.
  // A pin close to an edge may also be taken at that edge, so the first block
  // may come one edge early then, unless the model holds the stage.
  realtime      edge_time = 0.0;
  realtime      period = 1.6;
  realtime      pin_time = 0.0;
  bit           pin_close = 0;
  bit           pin_handover = 0;
  bit           pin_late = 0;
  longint       pin_edges = 0;
  int           zero_from = 4;
  int           start_at = 5;
  int           start_from = 5;

  always @(lnk_rst_n) begin
    pin_time = $realtime;
    pin_close = $realtime - edge_time < 0.02;
    pin_late = 0;
    pin_edges = cycles;
    pin_handover = cycles == 0 || $realtime - mode_exit_time < 3.0 * period;
  end

  logic [15:0]  lanes [4];

  assign lanes[0] = phy_lane0;
  assign lanes[1] = phy_lane1;
  assign lanes[2] = phy_lane2;
  assign lanes[3] = phy_lane3;

  // ==========================================================================
  // Block handling
  // ==========================================================================

  // A snapshot or a link reset can switch scrambling at a lane cycle or at a
  // 64-bit read of the block, so inside that window each such point is tried.
  function automatic void handle_block(logic [131:0] blocks [4], realtime start);
    bit           target = cfg.scramble;
    checker_t     saved;
    logic [127:0] keep;
    logic [127:0] change;
    int           first_payload_bit;

    if (core_epoch_pending && start >= core_seen_rise_time) begin
      lane_model::core_restart();
      core_epoch_pending = 0;
    end

    if ($realtime >= scramble_window_end) st.scramble = target;
    if (st.scramble == target) begin
      void'(lane_model::check_block(blocks, st.scramble ? '1 : '0, 1'b1, start));
      return;
    end

    saved = st;
    keep = st.scramble ? '1 : '0;
    change = target ? '1 : '0;
    if (lane_model::check_block(blocks, keep, 1'b0, start)) return;
    st = saved;
    if (lane_model::check_block(blocks, change, 1'b0, start)) begin
      st.scramble = target;
      return;
    end
    first_payload_bit = 132 * int'(saved.block) + 4;
    for (int split = 1; split < 128; split++) begin
      logic [127:0] after = '1;
      if (split % 16 != 0 && (first_payload_bit + split) % 16 != 0) continue;
      after = after << split;
      st = saved;
      if (lane_model::check_block(blocks, (keep & ~after) | (change & after), 1'b0, start)) begin
        st.scramble = target;
        return;
      end
    end
    st = saved;
    void'(lane_model::check_block(blocks, keep, 1'b1, start));
  endfunction

  // ==========================================================================
  // Lane sampling
  // ==========================================================================

  always @(posedge lnk_clk) begin
    logic [15:0] sample [4];
    bit          any_set;
    sample = lanes;
    any_set = (sample[0] | sample[1] | sample[2] | sample[3]) != '0;
    cycles++;
    if ($realtime - pin_time < 0.02) pin_close = 1;
    if (metastability::late_at("u_lnk_rst_sync", pin_time)) begin
      pin_close = 1;
      pin_late = 1;
    end
    if (cycles > 1) period = $realtime - edge_time;
    edge_time = $realtime;

    if (!enable) begin
      mode = OFF;
    end else if (!lnk_rst_n) begin
      if (mode != RESET) begin
        low_edges = 0;
        zero_from = 4 + int'(pin_close) + (pin_handover ? 2 : 0);
      end
      low_edges++;
      mode = RESET;
      if (low_edges >= zero_from && any_set) fail("PHY lanes are not zero while the link domain is in reset");
    end else begin
      case (mode)
        RESET: begin
          mode = WAIT_START;
          high_edges = 1;
          start_at = 5 + int'(pin_close);
          start_from = 5 + int'(pin_late);
          if (low_edges + 1 >= zero_from && any_set) begin
            fail("PHY lanes are not zero while the link domain is in reset");
          end
        end
        WAIT_START: begin
          high_edges++;
          if (high_edges == start_at && low_edges + 1 >= zero_from && !any_set) begin
            fail("no block on the lanes in the first cycle after the link leaves reset");
          end
          if (any_set) begin
            if (high_edges < start_from && low_edges + 1 >= zero_from) begin
              fail("PHY lanes are not zero while the link domain is in reset");
            end
            for (int lane = 0; lane < 4; lane++) begin
              if (sample[lane] == '0) fail($sformatf("lane %0d starts later than lane 0 after the link reset", lane));
            end
            lane_model::link_restart();
            bit_count = 0;
            block_start = $realtime;
            mode = RUN;
          end else if (high_edges > 16) begin
            fail("no block on the lanes 16 cycles after the link reset");
            mode = OFF;
          end
        end
        default: ;
      endcase
    end

    if (mode == RUN) begin
      if (bit_count == 0) block_start = $realtime;
      for (int lane = 0; lane < 4; lane++) line_bits[lane][bit_count +: 16] = sample[lane];
      bit_count += 16;
      while (bit_count >= 132) begin
        logic [131:0] blocks [4];
        for (int lane = 0; lane < 4; lane++) begin
          blocks[lane] = line_bits[lane][131:0];
          line_bits[lane] = line_bits[lane] >> 132;
        end
        bit_count -= 132;
        handle_block(blocks, block_start);
        block_start = $realtime;
      end
    end

    if (cycles % 256 == 0) check_timeouts();
  end

  // Every due SDP fires within the time bound
  function automatic void check_timeouts();
    for (int j = 0; j < st.open_count; j++) begin
      int      id = st.open_id[j];
      realtime since = st.open_due_time[j];
      if (st.open_due_pos[j] < 0 || st.timed_out[id]) continue;
      if (sdps[id].accept_time > since) since = sdps[id].accept_time;
      if ($realtime - since > SDP_TIMEOUT) begin
        fail($sformatf("SDP %0d (stream %0d frame %0d line %0d) is due and has not been sent for %0.0f ns",
                       id, sdps[id].stream, sdps[id].frame, sdps[id].line, $realtime - since));
        st.timed_out[id] = 1'b1;
      end
    end
  endfunction

endmodule
