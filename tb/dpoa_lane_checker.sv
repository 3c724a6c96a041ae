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

  typedef enum int {OFF, RESET, WAIT_START, RUN} mode_t;

  mode_t        mode = OFF;
  int           low_edges = 0;
  int           high_edges = 0;
  int           bit_count = 0;
  logic [295:0] line_bits [4];
  realtime      block_start = 0.0;
  longint       cycles = 0;

  logic [15:0]  lanes [4];

  assign lanes[0] = phy_lane0;
  assign lanes[1] = phy_lane1;
  assign lanes[2] = phy_lane2;
  assign lanes[3] = phy_lane3;

  // ==========================================================================
  // Block handling
  // ==========================================================================

  // Scrambling switches on a cycle boundary when a snapshot or a link reset
  // changes it, so inside that window every switch point is tried in turn.
  function automatic void handle_block(logic [131:0] blocks [4], realtime start);
    bit           target = cfg.scramble;
    checker_t     saved;
    logic [127:0] keep;
    logic [127:0] change;
    int           first_payload_bit;

    if (core_epoch_pending && start >= core_rise_time) begin
      core_restart();
      core_epoch_pending = 0;
    end

    if ($realtime >= scramble_window_end) st.scramble = target;
    if (st.scramble == target) begin
      void'(check_block(blocks, st.scramble ? '1 : '0, 1'b1, start));
      return;
    end

    saved = st;
    keep = st.scramble ? '1 : '0;
    change = target ? '1 : '0;
    if (check_block(blocks, keep, 1'b0, start)) return;
    st = saved;
    if (check_block(blocks, change, 1'b0, start)) begin
      st.scramble = target;
      return;
    end
    first_payload_bit = 132 * int'(saved.block) + 4;
    for (int edge_bit = (first_payload_bit / 16 + 1) * 16; edge_bit < first_payload_bit + 128; edge_bit += 16) begin
      logic [127:0] after = '1;
      int           split = edge_bit - first_payload_bit;
      after = after << split;
      st = saved;
      if (check_block(blocks, (keep & ~after) | (change & after), 1'b0, start)) begin
        st.scramble = target;
        return;
      end
    end
    st = saved;
    void'(check_block(blocks, keep, 1'b1, start));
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

    if (!enable) begin
      mode = OFF;
    end else if (!lnk_rst_n) begin
      if (mode != RESET) low_edges = 0;
      low_edges++;
      mode = RESET;
      if (low_edges >= 4 && any_set) fail("PHY lanes are not zero while the link domain is in reset");
    end else begin
      case (mode)
        RESET: begin
          mode = WAIT_START;
          high_edges = 1;
          if (low_edges >= 4 && any_set) fail("PHY lanes are not zero while the link domain is in reset");
        end
        WAIT_START: begin
          high_edges++;
          if (any_set) begin
            if (high_edges <= 2 && low_edges >= 4) fail("PHY lanes are not zero while the link domain is in reset");
            for (int lane = 0; lane < 4; lane++) begin
              if (sample[lane] == '0) fail($sformatf("lane %0d starts later than lane 0 after the link reset", lane));
            end
            link_restart();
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
