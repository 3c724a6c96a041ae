// ----------------------------------------------------------------------------
// dpoa_framer.sv
// MTP framer with stream pacing and SDP insertion
// ----------------------------------------------------------------------------

module dpoa_framer
  import dpoa_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  checks_on,

  // Configuration and rates
  input  logic                  enable,
  input  logic [3:0]            stream_active,
  input  logic [SLOTS-1:0][3:0] slot_table,
  input  stream_config_t [3:0]  stream_config,
  input  logic [3:0][23:0]      mvid,
  input  logic [3:0][23:0]      nvid,
  input  logic [3:0][7:0]       fill_target,
  input  logic [3:0][8:0]       fill_level,

  // Ring reads
  output logic                  rd_request,
  output logic [1:0]            rd_stream,
  input  logic                  rd_grant,
  input  logic                  rd_data_valid,
  input  logic [127:0]          rd_data,
  input  logic                  rd_frame_start,
  input  logic [1:0]            rd_frame,

  // Fire slots, one per stream, each held until its SDP's last word
  input  logic [3:0]            fire_valid,
  output logic [3:0]            fire_ready,
  output logic [3:0]            fire_done,
  input  logic [3:0][1:0]       fire_frame,
  input  logic [3:0][15:0]      fire_line,
  input  logic [3:0][3:0]       fire_kind,
  input  logic [3:0][287:0]     fire_payload,
  input  logic [3:0][31:0]      fire_descriptor,

  // Activity of the current MTP, and SDPs given up
  output logic [3:0]            mtp_active,
  output logic [3:0]            sdp_release,
  output logic [3:0]            sdp_cut,

  // Positions and underruns
  output logic [3:0]            line_strobe,
  output logic [3:0]            frame_strobe,
  output logic [3:0][1:0]       frame_number,
  output logic [3:0][15:0]      line_position,
  output logic [3:0][1:0]       frame_position,
  output logic [3:0][15:0]      underrun_count,
  output logic                  ev_underrun,

  // Crossing buffer
  output logic                  cb_wr_valid,
  output logic [127:0]          cb_wr_data,
  input  logic [7:0]            cb_wr_level,
  input  logic                  cb_link_in_reset,
  output logic                  cb_low
);

  // ==========================================================================
  // Sizes and word kinds
  // ==========================================================================

  // Ring words held ahead of assembly for each stream. Two words cover the
  // four-cycle round trip from a pop to its refill at half a word a cycle,
  // above the link's 0.36. They are not shared between streams, because a
  // stream's words wait for its next slot, which can be an MTP away.
  localparam int STREAM_WORDS = 2;

  // A slot decided in cycle d is written in d + 2 and shows in cb_wr_level
  // from d + 3, so the level misses the launches of the last two cycles.
  localparam int LAUNCH_WINDOW = 2;

  // Cycles from the decision of a slot to its crossing-buffer write
  localparam int LAUNCH_CYCLES = 2;

  typedef enum logic [2:0] {
    KIND_FILL    = 3'd0,
    KIND_DATA    = 3'd1,
    KIND_SDP0    = 3'd2,
    KIND_SDP1    = 3'd3,
    KIND_SDP2    = 3'd4,
    KIND_TRAILER = 3'd5
  } word_kind_t;

  function automatic logic [1:0] trailer_type(input word_kind_t kind);
    case (kind)
      KIND_DATA:                       return WORD_DATA;
      KIND_SDP0, KIND_SDP1, KIND_SDP2: return WORD_SDP;
      default:                         return WORD_FILL;
    endcase
  endfunction

  // ==========================================================================
  // Crossing-buffer credit
  // ==========================================================================

  logic                     go;
  logic                     link_reset_q;
  logic [LAUNCH_WINDOW-1:0] launch_history_q;
  logic [8:0]               level_ahead;
  logic                     credit_q;

  always_comb begin
    level_ahead = {1'b0, cb_wr_level} + 9'd2;
    for (int index = 0; index < LAUNCH_WINDOW; index++) begin
      level_ahead = level_ahead + {8'd0, launch_history_q[index]};
    end
  end

  // The level ahead adds the launches of the last two cycles, this cycle's
  // as if taken, and the next one, so a launch never finds the buffer full.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_reset_q     <= 1'b1;
      launch_history_q <= '0;
      credit_q         <= 1'b0;
      cb_low           <= 1'b0;
    end else begin
      link_reset_q     <= cb_link_in_reset;
      launch_history_q <= link_reset_q ? '0 : {launch_history_q[LAUNCH_WINDOW-2:0], go};
      credit_q         <= !link_reset_q && level_ahead <= 9'(CB_DEPTH);
      cb_low           <= cb_wr_level < 8'(CB_LOW_LEVEL);
    end
  end

  // ==========================================================================
  // Slot sequence and active table
  // ==========================================================================

  logic [5:0]             slot_q;
  logic                   trailer_q;
  logic [1:0]             mtp_q;
  logic [SLOTS-2:0][2:0]  table_q;
  logic [3:0]             active_q;
  logic                   owner_valid_q;
  logic [1:0]             owner_q;
  logic [3:0]             owner_onehot_q;
  logic [5:0]             slot_next;
  logic [2:0]             next_entry;
  logic                   reload;
  logic [3:0]             active_in;

  assign slot_next = slot_q + 6'd1;
  assign active_in = stream_active & {4{enable}};

  // Slot 63 is the trailer and has no entry
  always_comb begin
    next_entry = '0;
    for (int slot = 0; slot < SLOTS - 1; slot++) begin
      if (slot_next == 6'(slot)) begin
        next_entry = table_q[slot];
      end
    end
  end

  // A new table is taken while the trailer slot waits and while the link is
  // held in reset. The copy made in the cycle of the trailer's decision is
  // the one that the next MTP runs on. The activity is taken in that cycle
  // alone, so the scheduler sees only the activity that the slots are
  // served by.
  assign reload     = !rst_n || link_reset_q || trailer_q;
  assign mtp_active = active_q;

  logic table_clk;

  dpoa_clock_gate u_table_gate (
    .clk         (clk),
    .enable      (reload),
    .test_enable (scan_en),
    .gated_clk   (table_clk)
  );

  always_ff @(posedge table_clk) begin
    for (int slot = 0; slot < SLOTS - 1; slot++) begin
      table_q[slot] <= {slot_table[slot][3], slot_table[slot][1:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || link_reset_q || (go && trailer_q)) begin
      active_q       <= active_in;
      owner_valid_q  <= slot_table[0][3] && active_in[slot_table[0][1:0]];
      owner_q        <= slot_table[0][1:0];
      owner_onehot_q <= 4'b0001 << slot_table[0][1:0];
    end else if (go) begin
      owner_valid_q  <= next_entry[2] && active_q[next_entry[1:0]];
      owner_q        <= next_entry[1:0];
      owner_onehot_q <= 4'b0001 << next_entry[1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || link_reset_q) begin
      slot_q    <= '0;
      trailer_q <= 1'b0;
      mtp_q     <= '0;
    end else if (go) begin
      if (trailer_q) begin
        slot_q    <= '0;
        trailer_q <= 1'b0;
        mtp_q     <= mtp_q + 2'd1;
      end else begin
        slot_q    <= slot_next;
        trailer_q <= slot_next == 6'(SLOTS - 1);
      end
    end
  end

  // ==========================================================================
  // Rate copies
  // ==========================================================================

  // Registered copies keep the port wires off the decision path. Both come
  // from the rate loop, which loads them at the same edges, so the pacing
  // takes MVID and NVID from the same snapshot.
  logic [3:0][23:0] mvid_q;
  logic [3:0][23:0] nvid_q;

  always_ff @(posedge clk) begin
    for (int stream = 0; stream < STREAMS; stream++) begin
      mvid_q[stream] <= mvid[stream];
      nvid_q[stream] <= nvid[stream];
    end
  end

  // ==========================================================================
  // Ring reads ahead of assembly
  // ==========================================================================

  logic [3:0][1:0]        held_q;
  logic [3:0]             fill_pointer_q;
  logic [3:0]             take_pointer_q;
  logic [127:0]           prefetch_q       [STREAMS][STREAM_WORDS];
  logic                   prefetch_mark_q  [STREAMS][STREAM_WORDS];
  logic [1:0]             prefetch_frame_q [STREAMS][STREAM_WORDS];
  logic                   read1_valid_q;
  logic [1:0]             read1_stream_q;
  logic                   read2_valid_q;
  logic [1:0]             read2_stream_q;
  logic [3:0]             running_q;

  logic [3:0]             requested;
  logic [3:0]             read1_hit;
  logic [3:0]             read2_hit;
  logic [3:0]             read_eligible;
  logic                   read_any;
  logic [1:0]             read_pick;
  logic [3:0]             arrive;
  logic [3:0]             pop;

  // The ring's level already counts every granted read, so only a request
  // still waiting for its grant is deducted from it.
  always_comb begin
    for (int stream = 0; stream < STREAMS; stream++) begin
      requested[stream] = rd_request && rd_stream == stream[1:0];
      read1_hit[stream] = read1_valid_q && read1_stream_q == stream[1:0];
      read2_hit[stream] = read2_valid_q && read2_stream_q == stream[1:0];
      read_eligible[stream] = active_q[stream] && running_q[stream]
                           && ({1'b0, held_q[stream]} + {2'b00, requested[stream]}
                               + {2'b00, read1_hit[stream]} + {2'b00, read2_hit[stream]}
                               < 3'(STREAM_WORDS))
                           && fill_level[stream] > {8'd0, requested[stream]};
    end
  end

  // Slot owner first, then the streams after it. No stream starves, since
  // each one stops asking once it holds its two words.
  logic [3:0] eligible_turned;
  logic [1:0] pick_offset;

  assign eligible_turned = 4'((8'({read_eligible, read_eligible}) >> owner_q));

  always_comb begin
    pick_offset = '0;
    for (int step = STREAMS - 1; step >= 0; step--) begin
      if (eligible_turned[step]) begin
        pick_offset = 2'(step);
      end
    end
  end

  assign read_any  = |read_eligible;
  assign read_pick = owner_q + pick_offset;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_request    <= 1'b0;
      read1_valid_q <= 1'b0;
      read2_valid_q <= 1'b0;
    end else begin
      rd_request    <= read_any;
      read1_valid_q <= rd_request && rd_grant;
      read2_valid_q <= read1_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    rd_stream      <= read_pick;
    read1_stream_q <= rd_stream;
    read2_stream_q <= read1_stream_q;
  end

  always_comb begin
    for (int stream = 0; stream < STREAMS; stream++) begin
      arrive[stream] = rd_data_valid && read2_stream_q == stream[1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_q         <= '0;
      fill_pointer_q <= '0;
      take_pointer_q <= '0;
    end else begin
      for (int stream = 0; stream < STREAMS; stream++) begin
        held_q[stream] <= held_q[stream] + {1'b0, arrive[stream]} - {1'b0, pop[stream]};
        if (arrive[stream]) begin
          fill_pointer_q[stream] <= !fill_pointer_q[stream];
        end
        if (pop[stream]) begin
          take_pointer_q[stream] <= !take_pointer_q[stream];
        end
      end
    end
  end

  // One gate per held word
  for (genvar stream = 0; stream < STREAMS; stream++) begin : g_prefetch
    for (genvar entry = 0; entry < STREAM_WORDS; entry++) begin : g_entry
      logic         word_clk;
      logic [127:0] word_q;
      logic         mark_q;
      logic [1:0]   frame_q;

      dpoa_clock_gate u_gate (
        .clk         (clk),
        .enable      (arrive[stream] && fill_pointer_q[stream] == 1'(entry)),
        .test_enable (scan_en),
        .gated_clk   (word_clk)
      );

      always_ff @(posedge word_clk) begin
        word_q  <= rd_data;
        mark_q  <= rd_frame_start;
        frame_q <= rd_frame;
      end

      assign prefetch_q[stream][entry]       = word_q;
      assign prefetch_mark_q[stream][entry]  = mark_q;
      assign prefetch_frame_q[stream][entry] = frame_q;
    end
  end

  // ==========================================================================
  // Slot decision
  // ==========================================================================

  logic [3:0][24:0] acc_q;
  logic [3:0][1:0]  sdp_left_q;

  logic             serve;
  logic             sdp_started;
  logic             sdp_match;
  logic             pace_slot;
  logic [26:0]      pace_diff;
  logic [24:0]      pace_sum;
  logic             pace_ge;
  logic             want_data;
  logic             word_ready;
  logic             ring_word;
  logic             stall;
  logic             send_data;
  logic             underrun;
  logic             sdp_take;
  logic [24:0]      acc_next;
  word_kind_t       kind;

  // a - NVID as one three-operand sum, whose sign decides a >= NVID
  assign pace_diff = {2'b00, acc_q[owner_q]} + {3'b000, mvid_q[owner_q]}
                   - {3'b000, nvid_q[owner_q]};
  assign pace_sum  = acc_q[owner_q] + {1'b0, mvid_q[owner_q]};
  assign pace_ge   = !pace_diff[26];

  assign serve       = owner_valid_q && !trailer_q;
  assign sdp_started = sdp_left_q[owner_q] != 2'd0;
  assign pace_slot   = serve && !sdp_started && !sdp_match;
  assign want_data   = pace_slot && pace_ge && running_q[owner_q];
  assign word_ready  = held_q[owner_q] != 2'd0 || read2_hit[owner_q];
  assign ring_word   = fill_level[owner_q] != 9'd0 || read1_hit[owner_q];

  // A word that the ring holds but that is not here yet stops assembly until
  // it arrives. Only an empty ring is an underrun.
  assign stall     = want_data && !word_ready && ring_word;
  assign send_data = want_data && word_ready;
  assign underrun  = want_data && !word_ready && !ring_word;
  assign go        = credit_q && !link_reset_q && !stall;

  // Fire slot use. The slot's stream has a fire slot of its own. Its SDP
  // starts with the first word and the slot is handed back with the last,
  // and each word is read from the slot at launch. The match and the
  // handshake use the one-hot copy of the owner to stay clear of the
  // owner's wide fan-out.
  logic [3:0] slot_match;
  logic [3:0] under_way;
  logic [3:0] last_word;
  logic       slot_open;

  always_comb begin
    for (int stream = 0; stream < STREAMS; stream++) begin
      under_way[stream] = sdp_left_q[stream] != 2'd0;
      last_word[stream] = sdp_left_q[stream] == 2'd1;
    end
  end

  assign slot_match = fire_valid & owner_onehot_q;
  assign sdp_match  = slot_match != 4'b0000;
  assign slot_open  = credit_q && !link_reset_q && serve;
  assign fire_ready = slot_match & {4{slot_open}} & ~under_way;
  assign fire_done  = owner_onehot_q & {4{slot_open}} & last_word;
  assign sdp_take   = fire_ready != 4'b0000;

  // The wrap of a data step past 25 bits needs MVID above NVID, which the
  // rate loop's clamp and its joint load of the pair rule out (assertion
  // rate_pair below).
  always_comb begin
    if (send_data) begin
      acc_next = pace_diff[24:0];
    end else if (pace_ge) begin
      acc_next = {1'b0, nvid_q[owner_q]};
    end else begin
      acc_next = pace_sum;
    end
  end

  always_comb begin
    if (trailer_q) begin
      kind = KIND_TRAILER;
    end else if (!owner_valid_q) begin
      kind = KIND_FILL;
    end else if (sdp_started) begin
      kind = sdp_left_q[owner_q] == 2'd2 ? KIND_SDP1 : KIND_SDP2;
    end else if (sdp_match) begin
      kind = KIND_SDP0;
    end else if (send_data) begin
      kind = KIND_DATA;
    end else begin
      kind = KIND_FILL;
    end
  end

  always_comb begin
    for (int stream = 0; stream < STREAMS; stream++) begin
      pop[stream] = go && send_data && owner_q == stream[1:0];
    end
  end

  // Pacing and run state. The accumulators stay on the free clock, because
  // their load enable is go, which ends the decision path. A stream runs
  // only while it is active in the current MTP, so after a reset or an
  // enable it waits for its fill target.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acc_q     <= '0;
      running_q <= '0;
    end else begin
      for (int stream = 0; stream < STREAMS; stream++) begin
        if (go && pace_slot && owner_q == stream[1:0]) begin
          acc_q[stream] <= acc_next;
        end
        if (!active_q[stream] || go && underrun && owner_q == stream[1:0]) begin
          running_q[stream] <= 1'b0;
        end else if (fill_level[stream] >= {1'b0, fill_target[stream]}) begin
          running_q[stream] <= 1'b1;
        end
      end
    end
  end

  // ==========================================================================
  // SDP words
  // ==========================================================================

  // An SDP cut by a link reset is abandoned with the words in flight. One
  // whose stream is inactive in the next MTP is cut at the trailer's
  // decision and counted as a drop, so its other words never follow. Both
  // hand their slot back.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sdp_left_q  <= '0;
      sdp_release <= '0;
      sdp_cut     <= '0;
    end else if (link_reset_q) begin
      sdp_left_q  <= '0;
      sdp_release <= under_way;
      sdp_cut     <= '0;
    end else if (go && trailer_q) begin
      sdp_left_q  <= sdp_left_q & {{2{active_in[3]}}, {2{active_in[2]}}, {2{active_in[1]}}, {2{active_in[0]}}};
      sdp_release <= under_way & ~active_in;
      sdp_cut     <= under_way & ~active_in;
    end else begin
      sdp_release <= '0;
      sdp_cut     <= '0;
      if (go && serve) begin
        if (sdp_started) begin
          sdp_left_q[owner_q] <= sdp_left_q[owner_q] - 2'd1;
        end else if (sdp_match) begin
          sdp_left_q[owner_q] <= 2'd2;
        end
      end
    end
  end

  // ==========================================================================
  // Launch and crossing-buffer write
  // ==========================================================================

  logic             launch_valid_q;
  word_kind_t       launch_kind_q;
  logic [1:0]       launch_stream_q;
  logic             launch_entry_q;
  logic [1:0]       launch_mtp_q;
  logic [125:0]     types_q;
  logic [127:0]     launch_word;

  always_ff @(posedge clk) begin
    if (!rst_n || link_reset_q) begin
      launch_valid_q <= 1'b0;
    end else begin
      launch_valid_q <= go;
    end
  end

  always_ff @(posedge clk) begin
    launch_kind_q   <= kind;
    launch_stream_q <= owner_q;
    launch_entry_q  <= take_pointer_q[owner_q];
    launch_mtp_q    <= mtp_q;
  end

  // Slot k's type reaches bits 2k+1:2k after the 63 shifts of an MTP. The
  // shift is taken at launch, off the late decision.
  logic types_clk;

  dpoa_clock_gate u_types_gate (
    .clk         (clk),
    .enable      (launch_valid_q && launch_kind_q != KIND_TRAILER),
    .test_enable (scan_en),
    .gated_clk   (types_clk)
  );

  always_ff @(posedge types_clk) begin
    types_q <= {trailer_type(launch_kind_q), types_q[125:2]};
  end

  // SDP tag: kind 31:28, stream 25:24, frame 23:22, line 15:0
  always_comb begin
    case (launch_kind_q)
      KIND_DATA:    launch_word = prefetch_q[launch_stream_q][launch_entry_q];
      KIND_SDP0:    launch_word = {fire_kind[launch_stream_q], 2'b00, launch_stream_q,
                                   fire_frame[launch_stream_q], 6'd0, fire_line[launch_stream_q],
                                   fire_payload[launch_stream_q][287:192]};
      KIND_SDP1:    launch_word = fire_payload[launch_stream_q][191:64];
      KIND_SDP2:    launch_word = {fire_payload[launch_stream_q][63:0], fire_descriptor[launch_stream_q],
                                   32'd0};
      KIND_TRAILER: launch_word = {launch_mtp_q, types_q};
      default:      launch_word = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cb_wr_valid <= 1'b0;
    end else begin
      cb_wr_valid <= launch_valid_q && !link_reset_q && !cb_link_in_reset;
    end
  end

  always_ff @(posedge clk) begin
    cb_wr_data <= launch_word;
  end

  // ==========================================================================
  // Line and frame positions
  // ==========================================================================

  logic [15:0]      word_count_q [STREAMS];
  logic             data_sent;
  logic [16:0]      word_next;
  logic [16:0]      line_next;
  logic             line_end;
  logic             frame_end;
  logic             launch_mark;
  logic [1:0]       launch_frame;

  assign data_sent    = launch_valid_q && launch_kind_q == KIND_DATA;
  assign word_next    = {1'b0, word_count_q[launch_stream_q]} + 17'd1;
  assign line_next    = {1'b0, line_position[launch_stream_q]} + 17'd1;
  assign line_end     = word_next >= {1'b0, stream_config[launch_stream_q].words_per_line};
  assign frame_end    = line_next >= {1'b0, stream_config[launch_stream_q].lines_per_frame};
  assign launch_mark  = prefetch_mark_q[launch_stream_q][launch_entry_q];
  assign launch_frame = prefetch_frame_q[launch_stream_q][launch_entry_q];

  // Word counts, one gate per stream. The gate opens in reset as well.
  for (genvar stream = 0; stream < STREAMS; stream++) begin : g_word_count
    logic        count_clk;
    logic [15:0] count_q;

    dpoa_clock_gate u_gate (
      .clk         (clk),
      .enable      (!rst_n || (data_sent && launch_stream_q == 2'(stream))),
      .test_enable (scan_en),
      .gated_clk   (count_clk)
    );

    always_ff @(posedge count_clk) begin
      if (!rst_n) begin
        count_q <= '0;
      end else if (launch_mark) begin
        count_q <= 16'd1;
      end else if (!line_end) begin
        count_q <= word_next[15:0];
      end else begin
        count_q <= '0;
      end
    end

    assign word_count_q[stream] = count_q;
  end

  // Line positions stay on the free clock. A gate would need line_end in its
  // enable, and that term already ends one of the block's longest paths.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_position  <= '0;
      frame_position <= '0;
      line_strobe    <= '0;
      frame_strobe   <= '0;
    end else begin
      line_strobe  <= '0;
      frame_strobe <= '0;
      if (data_sent) begin
        if (launch_mark) begin
          line_position[launch_stream_q]  <= '0;
          frame_position[launch_stream_q] <= launch_frame;
          line_strobe[launch_stream_q]    <= 1'b1;
          frame_strobe[launch_stream_q]   <= 1'b1;
        end else if (line_end) begin
          line_strobe[launch_stream_q] <= 1'b1;
          if (!frame_end) begin
            line_position[launch_stream_q] <= line_next[15:0];
          end else begin
            line_position[launch_stream_q]  <= '0;
            frame_position[launch_stream_q] <= frame_position[launch_stream_q] + 2'd1;
            frame_strobe[launch_stream_q]   <= 1'b1;
          end
        end
      end
    end
  end

  // The frame number is registered at the same edge as the frame strobe, so
  // the position itself serves the scheduler's load.
  assign frame_number = frame_position;

  // ==========================================================================
  // Underruns
  // ==========================================================================

  logic [1:0] underrun_stream_q;

  always_ff @(posedge clk) begin
    underrun_stream_q <= owner_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_underrun <= 1'b0;
    end else begin
      ev_underrun <= go && underrun;
    end
  end

  // Counts, one gate per stream that also opens in reset
  for (genvar stream = 0; stream < STREAMS; stream++) begin : g_underrun_count
    logic        count_clk;
    logic [15:0] count_q;

    dpoa_clock_gate u_gate (
      .clk         (clk),
      .enable      (!rst_n || (ev_underrun && underrun_stream_q == 2'(stream))),
      .test_enable (scan_en),
      .gated_clk   (count_clk)
    );

    always_ff @(posedge count_clk) begin
      if (!rst_n) begin
        count_q <= '0;
      end else begin
        count_q <= saturating_add(count_q, 6'd1);
      end
    end

    assign underrun_count[stream] = count_q;
  end

  // ==========================================================================
  // Unused inputs and bits
  // ==========================================================================

  // Nominal rate, NVID and latency are the rate loop's, slot table bit 2 is
  // spare, entry 63 stands for the trailer, and pace_diff bit 25 needs
  // MVID > NVID.
  logic unused_bits;

  always_comb begin
    unused_bits = (^slot_table[SLOTS-1]) ^ pace_diff[25];
    for (int slot = 0; slot < SLOTS - 1; slot++) begin
      unused_bits = unused_bits ^ slot_table[slot][2];
    end
    for (int stream = 0; stream < STREAMS; stream++) begin
      unused_bits = unused_bits ^ (^stream_config[stream].mvid_nominal)
                                ^ (^stream_config[stream].nvid)
                                ^ (^stream_config[stream].latency);
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // SDP latency. When a slot of a stream with an SDP offered in its fire
  // slot is assembled and that stream has no SDP under way, the slot carries
  // that SDP, and its first word is written LAUNCH_CYCLES later. With grant,
  // payload copy and descriptor read ahead of the fire slot this gives 5 of
  // the 8 cycles from the match. It holds off where the domain or the link
  // was in reset at any edge from the decision to the launch.
  logic [31:0] fire_tag;
  logic        sdp_slot;
  logic        launch_stop;

  assign fire_tag = {fire_kind[owner_q], 2'b00, owner_q, fire_frame[owner_q],
                     6'd0, fire_line[owner_q]};
  assign sdp_slot = go && serve && !sdp_started && sdp_match;
  assign launch_stop = !rst_n || link_reset_q || cb_link_in_reset;

  sdp_latency: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1 || $sampled(checks_on) !== 1'b1)
    rst_n && !$past(launch_stop) && !$past(launch_stop, LAUNCH_CYCLES) && $past(sdp_slot, LAUNCH_CYCLES)
    |-> cb_wr_valid && cb_wr_data[127:96] == $past(fire_tag, LAUNCH_CYCLES)
  );

  // Trailer types. The words launched since the last trailer or restart are
  // summed by type and by position, and the trailer must agree.
  logic [5:0]  check_slot_q;
  logic [5:0]  check_data_q;
  logic [5:0]  check_sdp_q;
  logic [12:0] check_weight_q;
  logic [1:0]  check_mtp_q;
  logic [5:0]  trailer_data;
  logic [5:0]  trailer_sdp;
  logic [5:0]  trailer_bad;
  logic [12:0] trailer_weight;
  logic [1:0]  launch_type;

  assign launch_type = trailer_type(launch_kind_q);

  always_comb begin
    trailer_data   = '0;
    trailer_sdp    = '0;
    trailer_bad    = '0;
    trailer_weight = '0;
    for (int slot = 0; slot < SLOTS - 1; slot++) begin
      trailer_data   = trailer_data + {5'd0, launch_word[2*slot +: 2] == WORD_DATA};
      trailer_sdp    = trailer_sdp  + {5'd0, launch_word[2*slot +: 2] == WORD_SDP};
      trailer_bad    = trailer_bad  + {5'd0, launch_word[2*slot +: 2] == 2'd3};
      trailer_weight = trailer_weight + 13'(slot + 1) * {11'd0, launch_word[2*slot +: 2]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || link_reset_q) begin
      check_slot_q   <= '0;
      check_data_q   <= '0;
      check_sdp_q    <= '0;
      check_weight_q <= '0;
      check_mtp_q    <= '0;
    end else if (launch_valid_q) begin
      if (launch_kind_q == KIND_TRAILER) begin
        check_slot_q   <= '0;
        check_data_q   <= '0;
        check_sdp_q    <= '0;
        check_weight_q <= '0;
        check_mtp_q    <= check_mtp_q + 2'd1;
      end else begin
        check_slot_q   <= check_slot_q + 6'd1;
        check_data_q   <= check_data_q + {5'd0, launch_type == WORD_DATA};
        check_sdp_q    <= check_sdp_q + {5'd0, launch_type == WORD_SDP};
        check_weight_q <= check_weight_q + 13'({1'b0, check_slot_q} + 7'd1) * {11'd0, launch_type};
      end
    end
  end

  trailer_position: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1 || $sampled(checks_on) !== 1'b1)
    launch_valid_q |-> (launch_kind_q == KIND_TRAILER) == (check_slot_q == 6'(SLOTS - 1))
  );

  trailer_types: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1 || $sampled(checks_on) !== 1'b1)
    launch_valid_q && launch_kind_q == KIND_TRAILER
    |-> trailer_data == check_data_q && trailer_sdp == check_sdp_q && trailer_bad == 6'd0
        && trailer_weight == check_weight_q && launch_word[127:126] == check_mtp_q
  );

  // Fire slot takes: an offered SDP of the slot's owner, one at a time, and
  // only of a stream that is active in this MTP
  fire_pop: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1 || $sampled(checks_on) !== 1'b1)
    (fire_ready & ~fire_valid) == 4'b0000 && $onehot0(fire_ready) && (fire_ready & ~active_q) == 4'b0000
  );

  // An SDP under way belongs to a stream that is active in this MTP, so no
  // word of a cut SDP follows
  generate
    for (genvar stream = 0; stream < STREAMS; stream++) begin : g_sdp_checks
      sdp_words_active: assert property (
        @(posedge clk) disable iff (rst_n !== 1'b1 || $sampled(checks_on) !== 1'b1)
        sdp_left_q[stream] != 2'd0 |-> active_q[stream]
      );
    end
  endgenerate

  // An offered SDP goes into the first slot of its stream that opens
  sdp_first: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1 || $sampled(checks_on) !== 1'b1)
    slot_open && sdp_match && !sdp_started |-> kind == KIND_SDP0 && sdp_take
  );

  // Take and slot decision
  sdp_take_slot: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1 || $sampled(checks_on) !== 1'b1) sdp_take == sdp_slot
  );

  // Owner copies
  owner_copy: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1 || $sampled(checks_on) !== 1'b1) owner_onehot_q == 4'b0001 << owner_q
  );

  // Ring reads
  read_return: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1 || $sampled(checks_on) !== 1'b1) rd_data_valid == read2_valid_q
  );

  // The pacing's MVID never exceeds its NVID, so a data step never raises
  // the accumulator (specification 7.3)
  generate
    for (genvar stream = 0; stream < STREAMS; stream++) begin : g_rate_checks
      rate_pair: assert property (
        @(posedge clk) disable iff (rst_n !== 1'b1 || $sampled(checks_on) !== 1'b1)
        mvid_q[stream] <= nvid_q[stream]
      );
    end
  endgenerate

  // Crossing-buffer room
  no_overfill: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1 || $sampled(checks_on) !== 1'b1) cb_wr_valid |-> cb_wr_level < 8'(CB_DEPTH)
  );

endmodule
