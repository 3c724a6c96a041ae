// ----------------------------------------------------------------------------
// dpoa_tb.sv
// Self-checking top-level testbench of the adapter
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module dpoa_tb;

  import dpoa_tb_pkg::*;
  import dpoa_metastability_pkg::*;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real core_period = 1.176;
  real lnk_period  = 1.6;
  real pclk_period = 10.0;
  real scan_period = 10.0;
  bit  core_hold   = 0;
  bit  pclk_hold   = 0;
  bit  scan_run    = 0;

  logic core_clk = 0;
  logic lnk_clk  = 0;
  logic pclk     = 0;
  logic scan_clk = 0;

  initial begin
    #(0.31);
    forever begin
      #(core_period / 2.0);
      if (!core_hold || core_clk) core_clk = ~core_clk;
    end
  end

  initial begin
    #(0.53);
    forever #(lnk_period / 2.0) lnk_clk = ~lnk_clk;
  end

  // A held pclk stops low, so that its switch hands the tree back late
  initial begin
    #(2.17);
    forever begin
      #(pclk_period / 2.0);
      if (!pclk_hold || pclk) pclk = ~pclk;
    end
  end

  // scan_clk stops low, so it is parked low in func and during handovers
  initial begin
    forever begin
      wait (scan_run);
      #(scan_period / 2.0) scan_clk = 1'b1;
      #(scan_period / 2.0) scan_clk = 1'b0;
    end
  end

  // ==========================================================================
  // Design
  // ==========================================================================

  // The reset pins start high and fall in startup. A pin that is low from
  // time zero gives no falling edge, so the synchronizer's capture stage
  // would hold its random value up to the first clock edge.
  logic         core_rst_n = 1;
  logic         lnk_rst_n = 1;
  logic         apb_rst_n = 1;
  logic         ing_valid = 0;
  logic         ing_ready;
  logic         ing_sop = 0;
  logic         ing_eop = 0;
  logic [127:0] ing_data = '0;
  logic [47:0]  ing_tsync = '0;
  logic [15:0]  phy_lane0;
  logic [15:0]  phy_lane1;
  logic [15:0]  phy_lane2;
  logic [15:0]  phy_lane3;
  logic         apb_sel = 0;
  logic         apb_enable = 0;
  logic         apb_write = 0;
  logic [11:0]  apb_addr = '0;
  logic [31:0]  apb_wdata = '0;
  logic [3:0]   apb_strb = '0;
  logic [2:0]   apb_prot = '0;
  logic         apb_ready;
  logic [31:0]  apb_rdata;
  logic         apb_slverr;
  logic         irq;
  logic         scan_mode = 0;
  logic         scan_en = 0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;
  logic [1:0]   scan_core_pulses = '0;
  logic [1:0]   scan_lnk_pulses = '0;

  dpoa dut (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .ing_valid        (ing_valid),
    .ing_ready        (ing_ready),
    .ing_sop          (ing_sop),
    .ing_eop          (ing_eop),
    .ing_data         (ing_data),
    .ing_tsync        (ing_tsync),
    .lnk_clk          (lnk_clk),
    .lnk_rst_n        (lnk_rst_n),
    .phy_lane0        (phy_lane0),
    .phy_lane1        (phy_lane1),
    .phy_lane2        (phy_lane2),
    .phy_lane3        (phy_lane3),
    .pclk             (pclk),
    .apb_rst_n        (apb_rst_n),
    .apb_sel          (apb_sel),
    .apb_enable       (apb_enable),
    .apb_write        (apb_write),
    .apb_addr         (apb_addr),
    .apb_wdata        (apb_wdata),
    .apb_strb         (apb_strb),
    .apb_prot         (apb_prot),
    .apb_ready        (apb_ready),
    .apb_rdata        (apb_rdata),
    .apb_slverr       (apb_slverr),
    .irq              (irq),
    .scan_clk         (scan_clk),
    .scan_mode        (scan_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .scan_core_pulses (scan_core_pulses),
    .scan_lnk_pulses  (scan_lnk_pulses)
  );

  bit checker_on = 1'b1;

  dpoa_lane_checker u_checker (
    .lnk_clk   (lnk_clk),
    .lnk_rst_n (lnk_rst_n),
    .enable    (checker_on),
    .phy_lane0 (phy_lane0),
    .phy_lane1 (phy_lane1),
    .phy_lane2 (phy_lane2),
    .phy_lane3 (phy_lane3)
  );

  // ==========================================================================
  // Run control
  // ==========================================================================

  string   test_name = "workload";
  string   cases_dir = "tests/cases";
  int      seed = 1;
  realtime watchdog_ns = 200000.0;
  bit      finished = 0;
  bit      run_ready = 0;

  task automatic finish_run();
    metastability::finish();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors, first: %s", errors, first_error);
    end
    finished = 1;
    $finish;
  endtask

  function automatic void note(string message);
    $display("%0.1f ns: %s", $realtime, message);
  endfunction

  // Armed once the run is known, which may set a longer limit
  initial begin
    wait (run_ready);
    #(watchdog_ns);
    if (!finished) begin
      fail($sformatf("watchdog: run %s still going at %0.0f ns", test_name, watchdog_ns));
      finish_run();
    end
  end

  // scan_out is gated by scan_en, so it is 0 outside shift
  always @(posedge pclk or posedge scan_clk) begin
    if (scan_out !== 16'h0 && scan_en === 1'b0 && apb_rst_n) fail($sformatf("scan_out is %04x with scan_en low", scan_out));
  end

  // ==========================================================================
  // Ingress driver
  // ==========================================================================

  typedef enum int {ROLE_NONE, ROLE_DATA, ROLE_SDP_LAST, ROLE_DESCRIPTOR} role_t;

  typedef struct {
    bit           gap;
    int           cycles;
    bit           sop;
    bit           eop;
    logic [127:0] data;
    bit           use_tsync;
    logic [47:0]  tsync;
    role_t        role;
    bit           expected;
    int           stream;
    bit           frame_start;
    bit [1:0]     frame;
    int           sdp_id;
    int           index;
    logic [31:0]  value;
    int           packet;
    int           burst;
    bit           burst_first;
    bit           burst_last;
  } beat_t;

  beat_t   ingress_queue [$];
  beat_t   current;
  bit      have_beat = 0;
  int      gap_left = 0;
  longint  core_edge = 0;
  logic [47:0] tsync_count = 48'h0000_0100_0000;
  int      packet_serial = 0;
  int      word_serial = 0;
  int      burst_serial = 1;
  int      open_packet = -1;
  bit      ingress_manual = 0;

  // Reset observation for the ingress checks
  longint  core_fall_edge = -100;
  longint  core_rise_edge = -100;
  bit      core_fall_close = 0;
  bit      core_fall_handover = 0;
  bit      core_stopped_fall = 0;   // core_rst_n fell with core_clk stopped, not yet restarted
  bit      core_rise_close = 0;
  realtime core_edge_time = 0.0;
  longint  ready_rise_delay = -1;
  bit      watch_ready_rise = 0;
  longint  beats_accepted = 0;
  realtime ingress_hold_until = 0.0;
  longint  ready_low_cycles = 0;
  bit      ready_must_stay = 0;

  // Burst measurement
  longint  burst_beats = 0;
  longint  burst_cycles = 0;
  longint  burst_start = 0;
  int      burst_count = 0;

  // A domain enters reset at the second edge after its pin falls and leaves
  // it at the third edge after the pin rises, each one edge later where the
  // pin moved within CLOSE_NS of an edge. A port sampled at an edge shows the
  // state left by the edge before, so this tells whether that state is reset.
  // A fall before the first edge is the power-up reset. From a random start
  // the clock switch then needs two more edges to hand the tree to the
  // functional leg, so the domain enters reset up to two edges later. So
  // does a fall within three edges of scan_mode falling, while the switch
  // hands the tree back from scan_clk.
  localparam realtime CLOSE_NS = 0.02;
  localparam int      START_EDGES = 2;

  function automatic bit in_reset_sampled(longint sample_edge, longint fall_edge, longint rise_edge, bit low,
                                          bit fall_close, bit rise_close, bit fall_handover);
    longint enter = fall_edge + 2 + fall_close + (fall_handover ? START_EDGES : 0);
    longint leave = rise_edge + 3 + rise_close;
    if (fall_edge < 0 || sample_edge - 1 < enter) return 0;
    return low || sample_edge - 1 < leave;
  endfunction

  function automatic bit core_in_reset_sampled();
    return in_reset_sampled(core_edge, core_fall_edge, core_rise_edge, core_low, core_fall_close, core_rise_close,
                            core_fall_handover);
  endfunction

  // An SDP accepted before the write and not yet on the lanes may already have
  // read its descriptor, so it may carry the old or the new value. Every later
  // SDP must carry the new one, through the write buffer if need be.
  function automatic void descriptor_written(int stream, bit [1:0] frame, int index, logic [31:0] value);
    int bank = frame[0];
    foreach (sdps[j]) begin
      if (!sdps[j].accepted || sdps[j].cancelled || st.started[j]) continue;
      if (sdps[j].stream != stream || sdps[j].frame[0] != bank || sdps[j].index != index) continue;
      if (!sdps[j].desc_either) begin
        sdps[j].desc_either = 1'b1;
        sdps[j].desc_old = desc_value[stream][bank][index];
        sdps[j].desc_old_known = desc_known[stream][bank][index];
      end
    end
    desc_value[stream][bank][index] = value;
    desc_known[stream][bank][index] = 1'b1;
  endfunction

  function automatic void on_accept(beat_t beat);
    beats_accepted++;
    if (beat.sop) open_packet = beat.packet;
    if (beat.eop) open_packet = -1;
    case (beat.role)
      ROLE_DATA: begin
        if (beat.expected) begin
          expected_data[beat.stream].push_back(beat.data);
          expected_mark[beat.stream].push_back({beat.frame_start, beat.frame});
          expected_time[beat.stream].push_back($realtime);
        end
      end
      ROLE_SDP_LAST: begin
        sdps[beat.sdp_id].accepted = 1'b1;
        sdps[beat.sdp_id].accept_time = $realtime;
      end
      ROLE_DESCRIPTOR: if (beat.expected) descriptor_written(beat.stream, beat.frame, beat.index, beat.value);
      default: ;
    endcase
    if (beat.burst > 0) begin
      burst_beats++;
      if (beat.burst_last) begin
        burst_cycles += core_edge - burst_start + 1;
        burst_count++;
      end
    end
  endfunction

  always @(posedge core_clk) begin
    bit accepted;
    accepted = ing_valid && ing_ready && !ingress_manual;
    core_edge++;
    if (core_edge == core_fall_edge + 1 && $realtime - core_fall_time < CLOSE_NS) core_fall_close = 1;
    if (core_edge == core_rise_edge + 1 && $realtime - core_rise_time < CLOSE_NS) core_rise_close = 1;
    if (metastability::late_at("u_core_rst_sync", core_fall_time)) core_fall_close = 1;
    if (metastability::late_at("u_core_rst_sync", core_rise_time)) core_rise_close = 1;
    core_edge_time = $realtime;
    if (core_stopped_fall && core_edge == core_fall_edge + 1) begin
      core_stopped_fall = 0;
      core_seen_fall_time = $realtime;
      core_seen_low = core_low;
      core_seen_rise_time = core_low ? 1.0e18 : $realtime + CORE_IDLE_AFTER + 5.0;
    end

    if (accepted && core_in_reset_sampled()) begin
      fail($sformatf("ingress beat accepted %0d edges after core_rst_n fell, with the core domain in reset",
                     core_edge - core_fall_edge));
    end

    // ing_ready rises at the edge that ends the reset
    if (watch_ready_rise && !core_low && core_edge == core_rise_edge + 4 + core_rise_close) begin
      watch_ready_rise = 0;
      ready_rise_delay = core_edge - core_rise_edge;
      if (ing_ready !== 1'b1) begin
        fail($sformatf("ing_ready is %b at edge %0d after core_rst_n rose, one edge after the core domain %s",
                       ing_ready, ready_rise_delay, "leaves reset"));
      end
    end
    if (!ing_ready && core_rst_n && !core_low && core_edge - core_rise_edge > 8) begin
      ready_low_cycles++;
      if (ready_must_stay) fail("ing_ready is low although nothing may hold it");
    end
    if (accepted) begin
      on_accept(current);
      have_beat = 0;
    end

    #(0.1);
    if (!have_beat && $realtime >= ingress_hold_until) begin
      if (gap_left > 0) begin
        gap_left--;
      end else if (ingress_queue.size() > 0) begin
        beat_t next;
        next = ingress_queue.pop_front();
        if (next.gap) begin
          gap_left = next.cycles - 1;
        end else begin
          current = next;
          have_beat = 1;
          if (next.burst_first) burst_start = core_edge + 1;
        end
      end
    end
    tsync_count++;
    if (!ingress_manual) begin
      ing_valid = have_beat;
      ing_sop = have_beat && current.sop;
      ing_eop = have_beat && current.eop;
      ing_data = have_beat ? current.data : '0;
      ing_tsync = (have_beat && current.use_tsync) ? current.tsync : tsync_count;
    end
  end

  // Drop what is left of a packet cut by a core reset
  function automatic void flush_open_packet();
    if (open_packet < 0) return;
    if (have_beat && current.packet == open_packet) begin
      if (current.role == ROLE_SDP_LAST) sdps[current.sdp_id].cancelled = 1'b1;
      have_beat = 0;
    end
    while (ingress_queue.size() > 0 && !ingress_queue[0].gap && ingress_queue[0].packet == open_packet) begin
      if (ingress_queue[0].role == ROLE_SDP_LAST) sdps[ingress_queue[0].sdp_id].cancelled = 1'b1;
      void'(ingress_queue.pop_front());
    end
    open_packet = -1;
    ing_valid = have_beat;
    ing_sop = have_beat && current.sop;
    ing_eop = have_beat && current.eop;
    ing_data = have_beat ? current.data : '0;
  endfunction

  // ==========================================================================
  // Packets
  // ==========================================================================

  function automatic int next_packet();
    packet_serial = packet_serial + 1;
    return packet_serial - 1;
  endfunction

  function automatic int next_word();
    word_serial = word_serial + 1;
    return word_serial - 1;
  endfunction

  function automatic int next_burst();
    burst_serial = burst_serial + 1;
    return burst_serial - 1;
  endfunction

  function automatic beat_t new_beat(int packet, bit sop, bit eop, logic [127:0] data);
    beat_t beat;
    beat.packet = packet;
    beat.sop = sop;
    beat.eop = eop;
    beat.data = data;
    beat.role = ROLE_NONE;
    return beat;
  endfunction

  function automatic logic [127:0] random_word();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  // Bits 121:119 carry the frame start and frame numbers, so they are never random
  function automatic logic [127:0] header_word(logic [3:0] kind, int stream);
    logic [127:0] word = random_word();
    word[127:124] = kind;
    word[123:122] = stream[1:0];
    word[121:119] = 3'b000;
    return word;
  endfunction

  function automatic bit stream_active(int stream);
    return settings::active_streams()[stream];
  endfunction

  function automatic void queue_gap(int cycles);
    beat_t beat;
    if (cycles <= 0) return;
    beat = new_beat(-1, 0, 0, '0);
    beat.gap = 1;
    beat.cycles = cycles;
    ingress_queue.push_back(beat);
  endfunction

  function automatic void mark_burst(int first, int burst);
    if (burst <= 0) return;
    for (int j = first; j < ingress_queue.size(); j++) ingress_queue[j].burst = burst;
    ingress_queue[first].burst_first = 1;
    ingress_queue[ingress_queue.size() - 1].burst_last = 1;
  endfunction

  // Main-link packet; the data words are unique over the run. A start frame
  // of 0 or more marks the first word as line 0 of that frame. A pause holds
  // ing_valid low for that many cycles after the header.
  function automatic void send_main(int stream, int words, int burst = 0, bit close = 1, int start_frame = -1,
                                    int pause = 0);
    int           packet = next_packet();
    int           first = ingress_queue.size();
    bit           expected = stream_active(stream);
    logic [127:0] header = header_word(4'h1, stream);
    if (start_frame >= 0) header[121:119] = {1'b1, 2'(start_frame)};
    ingress_queue.push_back(new_beat(packet, 1, 0, header));
    queue_gap(pause);
    for (int j = 0; j < words; j++) begin
      logic [127:0] word = random_word();
      beat_t beat;
      word[127:96] = {6'b101101, stream[1:0], 24'(next_word())};
      beat = new_beat(packet, 0, close && j == words - 1, word);
      beat.role = ROLE_DATA;
      beat.stream = stream;
      beat.expected = expected;
      beat.frame_start = start_frame >= 0 && j == 0;
      beat.frame = 2'(start_frame);
      ingress_queue.push_back(beat);
    end
    mark_burst(first, burst);
  endfunction

  function automatic int send_sdp(int stream, bit [1:0] frame, bit [15:0] line, int entry = -1,
                                  bit drop = 0, int index = -1, int burst = 0);
    sdp_t         r;
    int           packet = next_packet();
    int           first = ingress_queue.size();
    logic [127:0] header = header_word(4'h2, stream);
    logic [127:0] last = random_word();
    beat_t        beat;
    r = '{default: 0};
    r.stream = stream[1:0];
    r.frame = frame;
    r.line = line;
    r.kind = 4'($urandom_range(1, 15));
    r.index = (index < 0) ? 6'($urandom_range(0, 63)) : 6'(index);
    r.payload = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    r.payload[287:280] = 8'hA5;
    r.entry = entry;
    r.expect_drop = drop;
    r.cancelled = !stream_active(stream);
    sdps.push_back(r);
    header[121:120] = frame;
    header[119:104] = line;
    header[103:100] = r.kind;
    header[99:94] = r.index;
    ingress_queue.push_back(new_beat(packet, 1, 0, header));
    ingress_queue.push_back(new_beat(packet, 0, 0, r.payload[127:0]));
    ingress_queue.push_back(new_beat(packet, 0, 0, r.payload[255:128]));
    last[31:0] = r.payload[287:256];
    beat = new_beat(packet, 0, 1, last);
    beat.role = ROLE_SDP_LAST;
    beat.sdp_id = sdps.size() - 1;
    ingress_queue.push_back(beat);
    mark_burst(first, burst);
    return sdps.size() - 1;
  endfunction

  function automatic void send_descriptor(int stream, int index, logic [31:0] value, bit [1:0] frame, int burst = 0);
    int           packet = next_packet();
    int           first = ingress_queue.size();
    logic [127:0] header = header_word(4'h4, stream);
    beat_t        beat;
    header[121:120] = frame;
    header[99:94] = index[5:0];
    header[31:0] = value;
    beat = new_beat(packet, 1, 1, header);
    beat.role = ROLE_DESCRIPTOR;
    beat.stream = stream;
    beat.index = index;
    beat.value = value;
    beat.frame = frame;
    beat.expected = stream_active(stream);
    ingress_queue.push_back(beat);
    mark_burst(first, burst);
  endfunction

  function automatic void send_clock_sync(int stream, logic [47:0] timestamp, logic [47:0] arrival, int burst = 0);
    int           packet = next_packet();
    int           first = ingress_queue.size();
    logic [127:0] header = header_word(4'h3, stream);
    beat_t        beat;
    header[119:72] = timestamp;
    beat = new_beat(packet, 1, 1, header);
    beat.use_tsync = 1;
    beat.tsync = arrival;
    ingress_queue.push_back(beat);
    mark_burst(first, burst);
  endfunction

  // Raw beats for malformed packets
  function automatic void send_raw(bit sop, bit eop, logic [127:0] data);
    ingress_queue.push_back(new_beat(next_packet(), sop, eop, data));
  endfunction

  task automatic wait_ingress_idle(realtime timeout = 20000.0);
    realtime start = $realtime;
    while (ingress_queue.size() > 0 || have_beat || gap_left > 0) begin
      @(posedge core_clk);
      if ($realtime - start > timeout) begin
        fail("ingress queue did not drain");
        return;
      end
    end
    repeat (2) @(posedge core_clk);
  endtask

  // ==========================================================================
  // Background traffic
  // ==========================================================================

  bit  traffic_on = 0;
  int  traffic_words [4] = '{0, 0, 0, 0};
  real traffic_duty = 0.2;
  bit  traffic_bursts = 0;
  int  traffic_stream = 0;
  real traffic_gap = 0.0;

  always @(posedge core_clk) begin
    if (traffic_on && ingress_queue.size() < 8) begin
      int s;
      s = -1;
      for (int j = 0; j < 4 && s < 0; j++) begin
        if (traffic_words[(traffic_stream + j) % 4] > 0) s = (traffic_stream + j) % 4;
      end
      if (s >= 0) begin
        int beats;
        int gap;
        beats = traffic_words[s] + 1;
        traffic_stream = s + 1;
        send_main(s, traffic_words[s], traffic_bursts ? next_burst() : 0);
        traffic_gap += beats / traffic_duty - beats;
        gap = int'($floor(traffic_gap));
        traffic_gap -= gap;
        queue_gap(gap);
      end
    end
  end

  // ==========================================================================
  // APB master
  // ==========================================================================

  longint  pclk_edge = 0;
  longint  apb_fall_edge = -100;
  longint  apb_rise_edge = -100;
  bit      apb_low = 0;
  bit      apb_fall_close = 0;
  bit      apb_fall_handover = 0;
  bit      apb_rise_close = 0;
  realtime apb_fall_time = -1.0e9;
  realtime apb_rise_time = -1.0e9;
  realtime pclk_edge_time = 0.0;
  realtime apb_ready_time = -1.0e9;   // first edge that may complete an access after a reset
  int      idle_read_last = -1;        // last LINK_IDLE_COUNT read

  always @(posedge pclk) begin
    pclk_edge++;
    if (pclk_edge == apb_fall_edge + 1 && $realtime - apb_fall_time < CLOSE_NS) apb_fall_close = 1;
    if (pclk_edge == apb_rise_edge + 1 && $realtime - apb_rise_time < CLOSE_NS) apb_rise_close = 1;
    if (metastability::late_at("u_apb_rst_sync", apb_fall_time)) apb_fall_close = 1;
    if (metastability::late_at("u_apb_rst_sync", apb_rise_time)) apb_rise_close = 1;
    pclk_edge_time = $realtime;
    if (!scan_mode && apb_ready === 1'b1
        && in_reset_sampled(pclk_edge, apb_fall_edge, apb_rise_edge, apb_low, apb_fall_close, apb_rise_close,
                            apb_fall_handover)) begin
      fail($sformatf("apb_ready is high %0d pclk edges after apb_rst_n fell, with the pclk domain in reset",
                     pclk_edge - apb_fall_edge));
    end
    // Set one edge ahead, so that the APB task reads it at the next edge in any order
    if (!apb_low && pclk_edge == apb_rise_edge + 3 + apb_rise_close) apb_ready_time = $realtime + pclk_period;
    if (!apb_low && pclk_edge == apb_rise_edge + 4 + apb_rise_close && !scan_mode && apb_ready !== 1'b1) begin
      fail("apb_ready is low one edge after the pclk domain leaves reset");
    end
  end

  realtime apb_done_time = 0.0;

  function automatic bit at_time(realtime a, realtime b);
    return a - b < 0.01 && b - a < 0.01;
  endfunction

  // One process drives the bus. The access tasks only pass it a request,
  // because Verilator would copy the whole bus sequence into every caller.
  bit          apb_go = 0;
  bit          apb_done = 0;
  bit          request_write;
  logic [11:0] request_addr;
  logic [31:0] request_wdata;
  logic [3:0]  request_strb;
  logic [31:0] response_rdata;
  logic        response_slverr;

  initial begin
    int waits;
    forever begin
      wait (apb_go);
      waits = 0;
      @(posedge pclk);
      #(1.0);
      apb_sel = 1;
      apb_enable = 0;
      apb_write = request_write;
      apb_addr = request_addr;
      apb_wdata = request_wdata;
      apb_strb = request_write ? request_strb : 4'h0;
      apb_prot = 3'($urandom);
      @(posedge pclk);
      #(1.0);
      apb_enable = 1;
      forever begin
        @(posedge pclk);
        if (apb_ready === 1'b1) break;
        waits++;
        if (waits == 2000) begin
          fail($sformatf("APB access to %03x never completes", request_addr));
          break;
        end
      end
      response_rdata = apb_rdata;
      response_slverr = apb_slverr;
      apb_done_time = $realtime;
      if (waits > 0 && apb_rst_n && !at_time(apb_done_time, apb_ready_time)) begin
        fail($sformatf("APB access to %03x took %0d wait states", request_addr, waits));
      end
      #(1.0);
      apb_sel = 0;
      apb_enable = 0;
      apb_write = 0;
      apb_done = 1;
      wait (!apb_go);
      apb_done = 0;
    end
  end

  task automatic apb_access(bit write, logic [11:0] addr, logic [31:0] wdata, logic [3:0] strb,
                            output logic [31:0] rdata, output logic slverr);
    wait (!apb_go && !apb_done);
    request_write = write;
    request_addr = addr;
    request_wdata = wdata;
    request_strb = strb;
    apb_go = 1;
    wait (apb_done);
    rdata = response_rdata;
    slverr = response_slverr;
    apb_go = 0;
  endtask

  task automatic apb_write_reg(logic [11:0] addr, logic [31:0] data, logic [3:0] strb = 4'hF, bit expect_error = 0);
    logic [31:0] rdata;
    logic        slverr;
    apb_access(1, addr, data, strb, rdata, slverr);
    if (slverr !== expect_error) fail($sformatf("write to %03x: slverr %b, expected %b", addr, slverr, expect_error));
  endtask

  task automatic apb_read_reg(logic [11:0] addr, output logic [31:0] data, input bit expect_error = 0);
    logic slverr;
    apb_access(0, addr, '0, '0, data, slverr);
    if (slverr !== expect_error) fail($sformatf("read of %03x: slverr %b, expected %b", addr, slverr, expect_error));
  endtask

  task automatic expect_reg(logic [11:0] addr, logic [31:0] expected, logic [31:0] mask = '1, string what = "");
    logic [31:0] data;
    apb_read_reg(addr, data);
    if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("%s register %03x reads %08x, expected %08x under mask %08x", what, addr, data, expected, mask));
    end
  endtask

  // Status words cross from the core and link domains with some delay
  task automatic poll_reg(logic [11:0] addr, logic [31:0] expected, logic [31:0] mask, string what,
                          realtime timeout = 4000.0);
    logic [31:0] data;
    realtime     start = $realtime;
    forever begin
      apb_read_reg(addr, data);
      if ((data & mask) === (expected & mask)) return;
      if ($realtime - start > timeout) begin
        fail($sformatf("%s: register %03x reads %08x, expected %08x under mask %08x after %0.0f ns",
                       what, addr, data, expected, mask, timeout));
        return;
      end
      #(50.0);
    end
  endtask

  task automatic poll_nonzero(logic [11:0] addr, logic [31:0] mask, string what, realtime timeout = 4000.0);
    logic [31:0] data;
    realtime     start = $realtime;
    forever begin
      apb_read_reg(addr, data);
      if ((data & mask) != 0) return;
      if ($realtime - start > timeout) begin
        fail($sformatf("%s: register %03x still reads 0 under mask %08x after %0.0f ns", what, addr, mask, timeout));
        return;
      end
      #(50.0);
    end
  endtask

  // ==========================================================================
  // Configuration
  // ==========================================================================

  function automatic void regs_reset();
    settings::clear_registers();
  endfunction

  function automatic void default_config(int mvid, int words_per_line = 32, int lines_per_frame = 16);
    regs.enable = 1;
    regs.scramble = 1;
    regs.stream_enable = 4'hF;
    regs.kp = 8;
    regs.ki = 12;
    regs.jitter = 10;
    regs.fill_base = 16;
    for (int k = 0; k < SLOTS; k++) regs.slot_table[k] = (k < SLOTS - 1) ? {2'b10, 2'(k % 4)} : 4'h0;
    for (int s = 0; s < 4; s++) begin
      regs.mvid_nominal[s] = 24'(mvid);
      regs.nvid[s] = 24'd1000;
      regs.latency[s] = 32'd64;
      regs.words_per_line[s] = 16'(words_per_line);
      regs.lines_per_frame[s] = 16'(lines_per_frame);
    end
  endfunction

  task automatic write_stream_regs(int s);
    apb_write_reg(stream_reg(s, REG_MVID_NOMINAL), {8'h0, regs.mvid_nominal[s]});
    apb_write_reg(stream_reg(s, REG_NVID), {8'h0, regs.nvid[s]});
    apb_write_reg(stream_reg(s, REG_LATENCY), regs.latency[s]);
    apb_write_reg(stream_reg(s, REG_WORDS_PER_LINE), {16'h0, regs.words_per_line[s]});
    apb_write_reg(stream_reg(s, REG_LINES_PER_FRAME), {16'h0, regs.lines_per_frame[s]});
  endtask

  task automatic write_ctrl();
    apb_write_reg(REG_CTRL, {24'h0, regs.stream_enable, 2'b00, regs.scramble, regs.enable});
  endtask

  task automatic write_loop();
    apb_write_reg(REG_LOOP, {11'h0, regs.jitter, 3'h0, regs.ki, 3'h0, regs.kp});
    apb_write_reg(REG_FILL_BASE, {24'h0, regs.fill_base});
  endtask

  task automatic write_slot_table();
    for (int r = 0; r < 8; r++) begin
      logic [31:0] value;
      for (int i = 0; i < 8; i++) value[4 * i +: 4] = regs.slot_table[8 * r + i];
      apb_write_reg(REG_SLOT_TABLE + 12'(4 * r), value);
    end
  endtask

  task automatic write_config();
    write_ctrl();
    write_loop();
    for (int s = 0; s < 4; s++) write_stream_regs(s);
    write_slot_table();
  endtask

  // The checker takes the new settings at once, except the slot table and
  // the active streams, which it follows per MTP. Tests still change those
  // only while no stream data is in flight.
  task automatic snapshot(bit wait_done = 1, bit clear_done = 1);
    bit scramble_changed = regs.scramble != cfg.scramble;
    apb_write_reg(REG_SNAPSHOT, 32'h1);
    if (scramble_changed) begin
      scramble_window_end = $realtime + 1000.0;
      scramble_reset_mode = cfg.scramble;
    end
    settings::take_snapshot();
    for (int s = 0; s < 4; s++) mvid_expect(s, (regs.mvid_nominal[s] < regs.nvid[s]) ? regs.mvid_nominal[s] : regs.nvid[s]);
    if (!wait_done) return;
    poll_reg(REG_SNAPSHOT, 32'h0, 32'h300, "snapshot busy bits");
    if (clear_done) begin
      poll_reg(REG_IRQ_STATUS, 32'h40, 32'h40, "SNAPSHOT_DONE after a snapshot");
      apb_write_reg(REG_IRQ_STATUS, 32'h40);
    end
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  function automatic void core_fall();
    core_rst_n = 0;
    core_low = 1;
    core_fall_time = $realtime;
    core_rise_time = 1.0e18;
    core_fall_edge = core_edge;
    core_fall_close = $realtime - core_edge_time < CLOSE_NS;
    core_fall_handover = core_edge == 0 || $realtime - mode_exit_time < 3.0 * core_period;
    core_stopped_fall = core_hold && !core_clk;
    core_seen_fall_time = core_stopped_fall ? 1.0e18 : $realtime;
    core_seen_rise_time = 1.0e18;
    core_seen_low = !core_stopped_fall;
  endfunction

  function automatic void core_rise();
    core_rst_n = 1;
    core_low = 0;
    core_rise_time = $realtime;
    core_rise_edge = core_edge;
    core_rise_close = $realtime - core_edge_time < CLOSE_NS;
    if (!core_stopped_fall) begin
      core_seen_low = 0;
      core_seen_rise_time = $realtime;
    end
    flush_open_packet();
    for (int s = 0; s < 4; s++) epoch_floor[s] = expected_data[s].size();
    foreach (sdps[j]) if (sdps[j].accepted) sdps[j].cancelled = 1'b1;
    core_epoch_pending = 1;

    // The core reset clears the overflow counts with the other counters
    for (int s = 0; s < 4; s++) st.lost[s] = 0;
    watch_ready_rise = 1;
    ready_rise_delay = -1;

    // Until the register file has sent the last snapshot again every stream
    // is inactive and its packets are discarded, so the driver waits
    ingress_hold_until = $realtime + 300.0;
    if (have_beat) begin
      ingress_queue.push_front(current);
      have_beat = 0;
      ing_valid = 0;
      ing_sop = 0;
      ing_eop = 0;
    end
    for (int s = 0; s < 4; s++) begin
      mvid_low[s] = 0;
      mvid_high[s] = 24'hFFFFFF;
      mvid_expect(s, (cfg.mvid_nominal[s] < cfg.nvid[s]) ? cfg.mvid_nominal[s] : cfg.nvid[s]);
    end
  endfunction

  function automatic void link_rise();
    lnk_rst_n = 1;
    idle_read_last = -1;
    scramble_window_end = $realtime + 1000.0;
    scramble_reset_mode = 0;
  endfunction

  function automatic void apb_fall();
    apb_rst_n = 0;
    apb_low = 1;
    apb_fall_edge = pclk_edge;
    apb_fall_time = $realtime;
    apb_fall_close = $realtime - pclk_edge_time < CLOSE_NS;
    apb_fall_handover = pclk_edge == 0 || $realtime - mode_exit_time < 3.0 * pclk_period;
    idle_read_last = -1;
    regs_reset();
  endfunction

  function automatic void apb_rise();
    apb_rst_n = 1;
    apb_low = 0;
    apb_rise_edge = pclk_edge;
    apb_rise_time = $realtime;
    apb_rise_close = $realtime - pclk_edge_time < CLOSE_NS;
  endfunction

  task automatic pulse_resets(bit core, bit link, bit apb, realtime length = 60.0);
    if (core) core_fall();
    if (link) lnk_rst_n = 0;
    if (apb) apb_fall();
    #(length);
    if (core) core_rise();
    if (link) link_rise();
    if (apb) apb_rise();
  endtask

  task automatic startup(bit random_start = 0);
    lane_model::checker_init();
    regs_reset();
    settings::take_snapshot();
    for (int s = 0; s < 4; s++) mvid_expect(s, 0, 0.0);
    if (random_start) begin
      core_rst_n = 1;
      lnk_rst_n = 1;
      apb_rst_n = 1;
      repeat (160) begin
        @(posedge core_clk);
        #(0.1);
        ing_valid = $urandom;
        ing_sop = $urandom;
        ing_eop = $urandom;
        ing_data = random_word();
        apb_sel = $urandom;
        apb_enable = $urandom;
        apb_write = $urandom;
        apb_addr = 12'($urandom);
        apb_wdata = $urandom;
        apb_strb = 4'($urandom);
      end
      ing_valid = 0;
      apb_sel = 0;
      apb_enable = 0;
      pulse_resets(1, 1, 1, 60.0);
      $asserton;
    end else begin
      #(0.05);
      core_fall();
      lnk_rst_n = 0;
      apb_fall();
      #(100.0);
      $asserton;
      apb_rise();
      #($urandom_range(0, 17) * 1.0);
      link_rise();
      #($urandom_range(0, 13) * 1.0);
      core_rise();
    end
    #(300.0);
    expect_reg(REG_ID, 32'h44504F41, '1, "ID");
  endtask

  // ==========================================================================
  // Checks shared by the runs
  // ==========================================================================

  // Wait until every word sent has left or waits below the fill target
  task automatic drain(realtime timeout = 20000.0);
    realtime start = $realtime;
    int      last [4];
    realtime stable_since = $realtime;
    wait_ingress_idle();
    for (int s = 0; s < 4; s++) last[s] = -1;
    forever begin
      bit done = 1;
      bit moved = 0;
      #(200.0);
      for (int s = 0; s < 4; s++) begin
        if (st.next[s] < expected_data[s].size()) done = 0;
        if (st.next[s] != last[s]) moved = 1;
        last[s] = st.next[s];
      end
      if (moved) stable_since = $realtime;
      if (done && st.open_count == 0) break;
      if ($realtime - stable_since > 3000.0 && st.open_count == 0) break;
      if ($realtime - start > timeout) begin
        fail("traffic does not drain");
        break;
      end
    end
    #(500.0);
  endtask

  task automatic check_counters(int bad, int sdp_drop, int discard);
    poll_reg(REG_BAD_PACKET, bad, 32'hFFFF, "BAD_PACKET_COUNT");
    poll_reg(REG_SDP_DROP, sdp_drop, 32'hFFFF, "SDP_DROP_COUNT");
    poll_reg(REG_DISCARD, discard, 32'hFFFF, "DISCARD_COUNT");
  endtask

  // Ring level, position and overflow count against what the lanes showed
  // On a lossy stream the words that never came out met a full ring
  task automatic check_streams();
    for (int s = 0; s < 4; s++) begin
      int left = expected_data[s].size() - st.next[s];
      if (s >= 0 && st.next[s] < epoch_floor[s]) left = expected_data[s].size() - epoch_floor[s];
      if (!settings::active_streams()[s]) continue;
      if (lossy[s]) begin
        st.lost[s] += left;
        st.next[s] += left;
        left = 0;
      end
      if (left >= int'(cfg.fill_base) && left > 0) begin
        fail($sformatf("stream %0d: %0d words never reached the lanes", s, left));
      end
      poll_reg(stream_reg(s, REG_FILL), {16'h0, 7'h0, 9'(left)}, 32'h1FF, $sformatf("stream %0d fill level", s));
      poll_reg(stream_reg(s, REG_POSITION), {14'h0, st.frame[s], 16'(st.line[s])}, 32'h3FFFF,
               $sformatf("stream %0d position", s));
      poll_reg(stream_reg(s, REG_STREAM_COUNTS), st.lost[s], 32'hFFFF, $sformatf("stream %0d overflow count", s));
    end
  endtask

  // LINK_IDLE_COUNT runs from the link's release and its copy can be a few
  // microseconds old, so the value read must lie between the idle blocks seen
  // on the lanes 3 us before the read and those seen at the read. The link
  // counts a block when it starts it, up to two blocks before the lanes show it.

  task automatic check_idle_count();
    int          seen_before = st.idle_blocks;
    int          seen_after;
    logic [31:0] value;
    bit [15:0]   above;
    #(3000.0);
    apb_read_reg(REG_LINK_IDLE, value);
    seen_after = st.idle_blocks;
    above = value[15:0] - 16'(seen_before);
    if (int'(above) > seen_after - seen_before + 2) begin
      fail($sformatf("LINK_IDLE_COUNT reads %0d, the lanes showed %0d idle blocks 3 us before and %0d now",
                     value[15:0], seen_before, seen_after));
    end
    if (idle_read_last >= 0 && 16'(value[15:0] - 16'(idle_read_last)) >= 16'h8000) begin
      fail($sformatf("LINK_IDLE_COUNT went down from %0d to %0d", idle_read_last, value[15:0]));
    end
    idle_read_last = value[15:0];
  endtask

  task automatic check_sdps_done();
    foreach (sdps[j]) begin
      if (!sdps[j].accepted || sdps[j].cancelled || sdps[j].may_drop) continue;
      if (sdps[j].withdrawn) begin
        if (st.started[j]) fail($sformatf("SDP %0d was sent although its stream went inactive while it waited", j));
        continue;
      end
      if (sdps[j].expect_drop && st.started[j]) fail($sformatf("SDP %0d should have met a full queue but was sent", j));
      if (!sdps[j].expect_drop && !st.started[j]) begin
        if (lane_model::is_due(sdps[j].frame, sdps[j].line, st.frame[sdps[j].stream], st.line[sdps[j].stream])) begin
          fail($sformatf("SDP %0d (stream %0d frame %0d line %0d) was never sent", j, sdps[j].stream,
                         sdps[j].frame, sdps[j].line));
        end
      end
    end
  endtask

  task automatic check_irq_pin(bit expected, string what);
    repeat (3) @(posedge pclk);
    #(1.0);
    if (irq !== expected) fail($sformatf("irq is %b, expected %b (%s)", irq, expected, what));
  endtask

  task automatic clear_irq();
    apb_write_reg(REG_IRQ_STATUS, 32'h7F);
  endtask

  task automatic wait_position(int stream, int frame_min_changes, int line_low, int line_high,
                               output int frame, input realtime timeout = 40000.0);
    realtime   start = $realtime;
    bit [1:0]  from = st.frame[stream];
    int        changes = 0;
    bit [1:0]  seen = from;
    forever begin
      @(posedge lnk_clk);
      if (st.frame[stream] != seen) begin
        changes++;
        seen = st.frame[stream];
      end
      if (changes >= frame_min_changes && st.line[stream] >= line_low && st.line[stream] < line_high) break;
      if ($realtime - start > timeout) begin
        fail($sformatf("stream %0d never reached line %0d", stream, line_low));
        break;
      end
    end
    frame = st.frame[stream];
  endtask

  // The background traffic keeps the ingress queue filled, so wait on the packet itself
  task automatic wait_accepted(int id, realtime timeout = 10000.0);
    realtime start = $realtime;
    while (!sdps[id].accepted) begin
      @(posedge core_clk);
      if ($realtime - start > timeout) begin
        fail($sformatf("SDP %0d never accepted", id));
        return;
      end
    end
  endtask

  task automatic wait_started(int id, realtime timeout = 10000.0);
    realtime start = $realtime;
    while (!st.started[id]) begin
      @(posedge lnk_clk);
      if ($realtime - start > timeout) begin
        fail($sformatf("SDP %0d never sent", id));
        return;
      end
    end
  endtask

  // Every word of the stream accepted so far has reached the lanes
  task automatic wait_sent(int stream, realtime timeout = 10000.0);
    realtime start = $realtime;
    wait_ingress_idle();
    while (st.next[stream] < expected_data[stream].size()) begin
      @(posedge lnk_clk);
      if ($realtime - start > timeout) begin
        fail($sformatf("stream %0d: words still not on the lanes after %0.0f ns", stream, timeout));
        return;
      end
    end
  endtask

  task automatic end_checks(int bad = 0, int sdp_drop = 0, int discard = 0);
    drain();
    check_counters(bad, sdp_drop, discard);
    check_streams();
    check_sdps_done();
    check_idle_count();
  endtask

  // ==========================================================================
  // Run: workload
  // ==========================================================================

  real link_payload_share;

  task automatic run_workload();
    realtime traffic_ns = 22000.0;
    realtime start;
    int      frame;
    real     gbps;
    startup();
    default_config(990);
    write_config();
    apb_write_reg(REG_IRQ_ENABLE, 32'h7F);
    snapshot();
    #(1000.0);

    // Link payload share of the ingress at the run's clock periods
    link_payload_share = (64.0 / lnk_period * 128.0 / 132.0 * 63.0 / 64.0) / (128.0 / core_period);
    traffic_words = '{63, 63, 63, 59};
    traffic_duty = link_payload_share;
    traffic_bursts = 1;
    traffic_on = 1;
    start = $realtime;

    // Per frame and stream: descriptors, an SDP, and a clock-sync packet with no phase error
    fork
      begin
        int last_frame [4] = '{-1, -1, -1, -1};
        while ($realtime - start < traffic_ns) begin
          #(400.0);
          for (int s = 0; s < 4; s++) begin
            if (st.line[s] >= 2 && st.line[s] < 6 && int'(st.frame[s]) != last_frame[s]) begin
              last_frame[s] = st.frame[s];
              send_descriptor(s, 2 * s, $urandom, st.frame[s], next_burst());
              send_descriptor(s, 2 * s + 1, $urandom, st.frame[s], next_burst());
              void'(send_sdp(s, st.frame[s], 16'd12, -1, 0, 2 * s, next_burst()));
            end
          end
          if (int'(($realtime - start) / 2000.0) != int'(($realtime - start - 400.0) / 2000.0)) begin
            for (int s = 0; s < 4; s++) begin
              logic [47:0] arrival = tsync_count + 48'd40;
              send_clock_sync(s, arrival - 48'(cfg.latency[s]), arrival, next_burst());
            end
          end
        end
      end
    join_none
    #(traffic_ns);
    traffic_on = 0;
    wait_ingress_idle();

    gbps = (burst_cycles > 0) ? 128.0 * burst_beats / (burst_cycles * core_period) : 0.0;
    $display("FIGURE ingress_gbps %0.2f", gbps);
    $display("FIGURE cycles %0d", core_edge);
    note($sformatf("%0d bursts, %0d beats in %0d cycles", burst_count, burst_beats, burst_cycles));
    if (gbps < 108.8) fail($sformatf("ingress throughput %0.2f Gb/s is below 108.8", gbps));
    if (st.underflows > 0) fail($sformatf("%0d idle blocks after data during the workload", st.underflows));

    end_checks();
    expect_reg(REG_IRQ_STATUS, 32'h0, 32'h2F, "IRQ_STATUS after the workload");
    note_sdp_cycles();
  endtask

  // ==========================================================================
  // Run: registers
  // ==========================================================================

  typedef struct {
    logic [11:0] addr;
    logic [31:0] mask;
  } rw_reg_t;

  rw_reg_t rw_regs [$];

  function automatic void list_rw_regs();
    rw_regs = {};
    rw_regs.push_back('{REG_CTRL, 32'h000000F3});
    rw_regs.push_back('{REG_IRQ_ENABLE, 32'h0000007F});
    rw_regs.push_back('{REG_LOOP, 32'h001F1F1F});
    rw_regs.push_back('{REG_FILL_BASE, 32'h000000FF});
    for (int s = 0; s < 4; s++) begin
      rw_regs.push_back('{stream_reg(s, REG_MVID_NOMINAL), 32'h00FFFFFF});
      rw_regs.push_back('{stream_reg(s, REG_NVID), 32'h00FFFFFF});
      rw_regs.push_back('{stream_reg(s, REG_LATENCY), 32'hFFFFFFFF});
      rw_regs.push_back('{stream_reg(s, REG_WORDS_PER_LINE), 32'h0000FFFF});
      rw_regs.push_back('{stream_reg(s, REG_LINES_PER_FRAME), 32'h0000FFFF});
    end
    for (int r = 0; r < 8; r++) rw_regs.push_back('{REG_SLOT_TABLE + 12'(4 * r), 32'hFFFFFFFF});
  endfunction

  task automatic read_rw_regs(output logic [31:0] values [$]);
    values = {};
    foreach (rw_regs[j]) begin
      logic [31:0] data;
      apb_read_reg(rw_regs[j].addr, data);
      values.push_back(data);
    end
  endtask

  // With apb_sel low the bus is idle and every other pin is ignored, so a
  // write pattern left on the pins must change no register
  task automatic idle_bus_writes();
    logic [31:0] values_before [$];
    logic [31:0] values_after [$];
    read_rw_regs(values_before);
    foreach (rw_regs[j]) begin
      @(posedge pclk);
      #(1.0);
      apb_sel = 0;
      apb_enable = 0;
      apb_write = 1;
      apb_addr = rw_regs[j].addr;
      apb_wdata = ~values_before[j];
      apb_strb = 4'hF;
      repeat (2) @(posedge pclk);
      #(1.0);
      apb_write = 0;
    end
    read_rw_regs(values_after);
    foreach (values_before[j]) begin
      if (values_before[j] !== values_after[j]) begin
        fail($sformatf("register %03x reads %08x after writes with apb_sel low, %08x before",
                       rw_regs[j].addr, values_after[j], values_before[j]));
      end
    end
  endtask

  task automatic run_registers();
    logic [31:0] values_before [$];
    logic [31:0] values_after [$];
    logic [31:0] data;
    logic [11:0] unmapped [$] = '{12'h024, 12'h03C, 12'h050, 12'h0FC, 12'h114, 12'h118, 12'h11C, 12'h130,
                                  12'h13C, 12'h154, 12'h1F0, 12'h220, 12'h3FC, 12'h800, 12'hFFC};
    logic [11:0] read_only [$];

    startup();
    list_rw_regs();

    // Reset values
    expect_reg(REG_ID, 32'h44504F41, '1, "ID");
    expect_reg(REG_VERSION, 32'h00020020, '1, "VERSION");
    expect_reg(REG_SNAPSHOT, 32'h0, 32'h300, "SNAPSHOT");
    expect_reg(REG_IRQ_STATUS, 32'h0, '1, "IRQ_STATUS");
    expect_reg(REG_STATUS, 32'h0, 32'h3, "STATUS");
    for (int r = 0; r < 3; r++) expect_reg(REG_BAD_PACKET + 12'(4 * r), 32'h0, '1, "counter");
    check_idle_count();
    foreach (rw_regs[j]) expect_reg(rw_regs[j].addr, 32'h0, '1, "reset value of");
    for (int s = 0; s < 4; s++) begin
      for (int r = 0; r < 4; r++) expect_reg(stream_reg(s, REG_MVID + 12'(4 * r)), 32'h0, '1, "stream status");
    end

    // Read and write fields
    foreach (rw_regs[j]) begin
      apb_write_reg(rw_regs[j].addr, 32'hFFFFFFFF);
      expect_reg(rw_regs[j].addr, rw_regs[j].mask, '1, "all ones in");
      apb_write_reg(rw_regs[j].addr, 32'h5A5AA5A5 ^ 32'(j));
      expect_reg(rw_regs[j].addr, (32'h5A5AA5A5 ^ 32'(j)) & rw_regs[j].mask, '1, "pattern in");
    end
    foreach (rw_regs[j]) expect_reg(rw_regs[j].addr, (32'h5A5AA5A5 ^ 32'(j)) & rw_regs[j].mask, '1, "pattern kept in");
    idle_bus_writes();

    // Byte strobes, and address bits 1:0 ignored
    apb_write_reg(stream_reg(2, REG_LATENCY), 32'h0);
    apb_write_reg(stream_reg(2, REG_LATENCY), 32'hA1B2C3D4, 4'b0001);
    expect_reg(stream_reg(2, REG_LATENCY), 32'h000000D4, '1, "strobe 0001");
    apb_write_reg(stream_reg(2, REG_LATENCY), 32'h11B2C3D4, 4'b0100);
    expect_reg(stream_reg(2, REG_LATENCY), 32'h00B200D4, '1, "strobe 0100");
    apb_write_reg(stream_reg(2, REG_LATENCY), 32'hA1B2C3D4, 4'b1010);
    expect_reg(stream_reg(2, REG_LATENCY), 32'hA1B2C3D4, '1, "strobe 1010");
    apb_write_reg(REG_SLOT_TABLE + 12'd12, 32'hFFFFFFFF);
    apb_write_reg(REG_SLOT_TABLE + 12'd12, 32'h12345678, 4'b0101);
    expect_reg(REG_SLOT_TABLE + 12'd12, 32'hFF34FF78, '1, "strobe 0101");
    apb_write_reg(REG_SLOT_TABLE + 12'd12, 32'h0, 4'b0000);
    expect_reg(REG_SLOT_TABLE + 12'd12, 32'hFF34FF78, '1, "strobe 0000");
    expect_reg(REG_ID | 12'h3, 32'h44504F41, '1, "ID at byte address 3");
    apb_write_reg(REG_FILL_BASE | 12'h1, 32'h0000005A, 4'b0001);
    expect_reg(REG_FILL_BASE, 32'h5A, '1, "FILL_BASE written at byte address 1");

    // Read-only registers ignore writes without an error
    read_only = '{REG_ID, REG_VERSION, REG_STATUS, REG_BAD_PACKET, REG_SDP_DROP, REG_DISCARD, REG_LINK_IDLE};
    for (int s = 0; s < 4; s++) begin
      for (int r = 0; r < 4; r++) read_only.push_back(stream_reg(s, REG_MVID + 12'(4 * r)));
    end
    foreach (read_only[j]) begin
      logic [31:0] value;
      apb_read_reg(read_only[j], value);
      apb_write_reg(read_only[j], ~value);
      expect_reg(read_only[j], value, (read_only[j] == REG_LINK_IDLE) ? 32'h0 : '1, "read-only");
    end

    // Unmapped addresses: slverr, read 0, write nothing
    read_rw_regs(values_before);
    foreach (unmapped[j]) begin
      apb_read_reg(unmapped[j], data, 1);
      if (data !== 32'h0) fail($sformatf("unmapped %03x reads %08x", unmapped[j], data));
      apb_write_reg(unmapped[j], 32'hFFFFFFFF, 4'hF, 1);
    end
    read_rw_regs(values_after);
    foreach (values_before[j]) begin
      if (values_before[j] !== values_after[j]) fail($sformatf("register %03x changed after writes to unmapped addresses", rw_regs[j].addr));
    end

    // Snapshot, SNAPSHOT_DONE, W1C and the interrupt pin
    regs_reset();
    default_config(1000);
    write_config();
    apb_write_reg(REG_IRQ_ENABLE, 32'h0);
    apb_write_reg(REG_SNAPSHOT, 32'h1);
    settings::take_snapshot();
    scramble_window_end = $realtime + 1000.0;
    scramble_reset_mode = 0;
    expect_reg(REG_SNAPSHOT, 32'h300, 32'h300, "SNAPSHOT busy right after the request");
    poll_reg(REG_SNAPSHOT, 32'h0, 32'h300, "SNAPSHOT busy clears");
    poll_reg(REG_IRQ_STATUS, 32'h40, 32'h40, "SNAPSHOT_DONE");
    check_irq_pin(0, "SNAPSHOT_DONE not enabled");
    apb_write_reg(REG_IRQ_ENABLE, 32'h40);
    check_irq_pin(1, "SNAPSHOT_DONE enabled");
    apb_write_reg(REG_IRQ_STATUS, 32'h3F);
    expect_reg(REG_IRQ_STATUS, 32'h40, 32'h40, "W1C of other bits keeps SNAPSHOT_DONE");
    apb_write_reg(REG_IRQ_STATUS, 32'h40);
    expect_reg(REG_IRQ_STATUS, 32'h0, 32'h40, "W1C clears SNAPSHOT_DONE");
    check_irq_pin(0, "SNAPSHOT_DONE cleared");
    apb_write_reg(REG_IRQ_STATUS, 32'h7F);
    expect_reg(REG_IRQ_STATUS, 32'h0, 32'h4F, "writing ones sets nothing");

    // BAD_PACKET event raises its bit and the pin
    apb_write_reg(REG_IRQ_ENABLE, 32'h01);
    send_raw(1, 1, header_word(4'h7, 0));
    poll_reg(REG_BAD_PACKET, 32'h1, 32'hFFFF, "BAD_PACKET_COUNT");
    poll_reg(REG_IRQ_STATUS, 32'h1, 32'h1, "BAD_PACKET interrupt");
    check_irq_pin(1, "BAD_PACKET enabled");

    // A clear that meets further events leaves the bit set
    for (int j = 0; j < 200; j++) begin
      send_raw(1, 1, header_word(4'h9, j % 4));
      queue_gap(3);
    end
    #(100.0);
    apb_write_reg(REG_IRQ_STATUS, 32'h1);
    wait_ingress_idle();
    expect_reg(REG_IRQ_STATUS, 32'h1, 32'h1, "BAD_PACKET after a clear during events");
    poll_reg(REG_BAD_PACKET, 32'd201, 32'hFFFF, "BAD_PACKET_COUNT after 201 bad packets");
    apb_write_reg(REG_IRQ_STATUS, 32'h1);
    #(500.0);
    expect_reg(REG_IRQ_STATUS, 32'h0, 32'h1, "BAD_PACKET cleared");
    check_irq_pin(0, "events cleared");

    // A request while busy is remembered and later sent with the settings of
    // that moment. The core clock is held so that the core snapshot stays busy.
    #(20.0);
    core_hold = 1;
    #(20.0);
    regs.fill_base = 8'h21;
    apb_write_reg(REG_FILL_BASE, 32'h21);
    apb_write_reg(REG_SNAPSHOT, 32'h1);
    expect_reg(REG_SNAPSHOT, 32'h100, 32'h100, "core busy while core_clk is held");
    poll_reg(REG_SNAPSHOT, 32'h100, 32'h300, "link done, core busy");
    apb_write_reg(REG_FILL_BASE, 32'h22);
    apb_write_reg(REG_SNAPSHOT, 32'h1);
    apb_write_reg(REG_FILL_BASE, 32'h23);
    expect_reg(REG_SNAPSHOT, 32'h100, 32'h100, "core still busy");
    #(200.0);
    core_hold = 0;
    regs.fill_base = 8'h23;
    settings::take_snapshot();
    poll_reg(REG_SNAPSHOT, 32'h0, 32'h300, "both snapshots done");
    for (int s = 0; s < 4; s++) poll_reg(stream_reg(s, REG_FILL), 32'h230000, 32'hFF0000, "fill target when the remembered request is sent");
    expect_reg(REG_FILL_BASE, 32'h23, '1, "FILL_BASE register");
    clear_irq();

    regs.fill_base = 8'h30;
    apb_write_reg(REG_FILL_BASE, 32'h30);
    apb_write_reg(REG_SNAPSHOT, 32'h1);
    apb_write_reg(REG_FILL_BASE, 32'h31);
    settings::take_snapshot();
    poll_reg(REG_SNAPSHOT, 32'h0, 32'h300, "snapshot done");
    for (int s = 0; s < 4; s++) poll_reg(stream_reg(s, REG_FILL), 32'h300000, 32'hFF0000, "fill target of the request time");
    regs.fill_base = 8'h31;
    clear_irq();

    // Traffic in a two-stream slot table with scrambling off, then on again
    for (int k = 0; k < SLOTS - 1; k++) regs.slot_table[k] = {2'b10, 2'(k % 2)};
    regs.scramble = 0;
    regs.fill_base = 8;
    write_config();
    snapshot();
    traffic_words = '{20, 12, 0, 0};
    traffic_duty = 0.2;
    traffic_on = 1;
    #(3000.0);
    regs.scramble = 1;
    write_ctrl();
    snapshot();
    #(3000.0);
    traffic_on = 0;
    end_checks(201, 0, 0);

    snapshot_into_link_reset();
    end_checks(201, 0, 0);
    capture_reset_bypass();
    bypass_resets();
  endtask

  // A request that the link cannot take, because the link enters reset just
  // before the write completes. The resend after the first link reset leaves
  // the link's acknowledge at 1, so the second reset clears it while the
  // pclk side sees the link in reset, and that edge is no acknowledge.
  task automatic snapshot_into_link_reset();
    pulse_resets(0, 1, 0);
    #(400.0);
    poll_reg(REG_SNAPSHOT, 32'h0, 32'h300, "snapshot busy after a link reset");
    clear_irq();
    regs.scramble = !regs.scramble;
    write_ctrl();

    // The write completes 9 ns after apb_enable rises
    fork
      apb_write_reg(REG_SNAPSHOT, 32'h1);
      begin
        wait (apb_enable === 1'b1);
        #(4.0);
        lnk_rst_n = 0;
      end
    join
    settings::take_snapshot();
    #(300.0);
    expect_reg(REG_STATUS, 32'h2, 32'h3, "STATUS with the link in reset");
    expect_reg(REG_SNAPSHOT, 32'h200, 32'h200, "link busy while the link is in reset");
    expect_reg(REG_IRQ_STATUS, 32'h0, 32'h40, "SNAPSHOT_DONE before the link has taken the request");
    #(200.0);
    link_rise();

    // The lane checker sees the link take the new scrambling after the resend
    poll_reg(REG_SNAPSHOT, 32'h0, 32'h300, "snapshot busy after the link leaves reset");
    #(1500.0);
    clear_irq();
  endtask

  // In the test modes each domain reset follows its pin without the
  // synchronizer. The core pin is released in capture mode, and the beat
  // taken at the second pulse must be counted. Through the synchronizer the
  // ingress would still be in reset at that pulse. The link gets no pulses,
  // so the lane checker stays off from here.
  task automatic capture_reset_bypass();
    traffic_on = 0;
    wait_ingress_idle();
    checker_on = 0;
    scan_core_pulses = 2'd2;
    scan_lnk_pulses = 2'd0;
    core_fall();
    #(200.0);
    scan_mode = 1;
    #(200.0);
    core_rst_n = 1;

    // Pulse counts were loaded on pclk, and scan_clk stays parked
    ingress_manual = 1;
    ing_data = header_word(4'h7, 0);
    ing_sop = 1;
    ing_eop = 1;
    ing_valid = 1;
    repeat (4) begin
      scan_en = 1;
      #(150.0);
      scan_en = 0;
      #(150.0);
      ing_valid = 0;
      ing_sop = 0;
      ing_eop = 0;
    end
    ingress_manual = 0;
    scan_mode = 0;
    #(200.0);
    core_rise();
    poll_reg(REG_BAD_PACKET, 32'h1, 32'hFFFF, "BAD_PACKET_COUNT after a beat taken at the second capture pulse");
  endtask

  // ==========================================================================
  // Run: rate loop vectors
  // ==========================================================================

  logic [255:0] vectors [4096];

  task automatic run_rate_loop();
    string path = {cases_dir, "/rate_loop.hex"};
    int    checks = 0;
    startup();
    default_config(1000);
    write_config();
    snapshot();
    for (int j = 0; j < 4096; j++) vectors[j] = {8'hFF, 248'h0};
    $readmemh(path, vectors);
    for (int j = 0; j < 4096; j++) begin
      logic [255:0] r = vectors[j];
      logic [7:0]   kind = r[255:248];
      int           s = r[241:240];
      logic [47:0]  a = r[239:192];
      logic [47:0]  b = r[191:144];
      logic [47:0]  c = r[143:96];
      logic [47:0]  d = r[95:48];
      if (kind === 8'hFF) break;
      if (kind !== 8'd5 && j > 0 && vectors[j - 1][255:248] === 8'd4) wait_ingress_idle();
      case (kind)
        8'd1: begin
          regs.kp = a[4:0];
          regs.ki = b[4:0];
          regs.jitter = c[4:0];
          regs.fill_base = d[7:0];
          write_loop();
        end
        8'd2: begin
          regs.mvid_nominal[s] = a[23:0];
          regs.nvid[s] = b[23:0];
          regs.latency[s] = c[31:0];
          write_stream_regs(s);
        end
        8'd3: snapshot();
        8'd4: send_clock_sync(s, a, b);
        8'd5: begin
          if (j > 0 && vectors[j - 1][255:248] === 8'd4) wait_ingress_idle();
          poll_reg(stream_reg(s, REG_MVID), {8'h0, a[23:0]}, 32'hFFFFFF, $sformatf("vector %0d: stream %0d MVID", j, s));
          poll_reg(stream_reg(s, REG_FILL), {8'h0, b[7:0], 16'h0}, 32'hFF0000,
                   $sformatf("vector %0d: stream %0d FILL_TARGET", j, s));
          checks++;
        end
        default: fail($sformatf("%s: record %0d has unknown kind %02x", path, j, kind));
      endcase
    end
    note($sformatf("%0d rate-loop results checked", checks));
    if (checks < 20) fail($sformatf("%s gave only %0d checks", path, checks));
    check_counters(0, 0, 0);
    pacing_across_rate_change();
  endtask

  // Specification 5 and 7.3: a snapshot sets MVID to min(MVID_NOMINAL, NVID)
  // and keeps the accumulator, and the pacing takes MVID and NVID from the
  // same snapshot. Stream 0 owns every slot and runs at 20000/20000, so its
  // accumulator is 20000 at the load of 950/1000, which it leaves with at
  // most 400 data words before a fill, plus the slots of the two cycles in
  // which the framer still has the old pair. A slot paced with the old MVID
  // and the new NVID raises the accumulator to 39000 and gives 781. Each
  // slot on the lanes FRAMER_LAG after the load was assembled after it, so
  // the data words from then to the first fill must number at most 402.
  localparam int PACING_PASSES    = 20;
  localparam int PACING_RUN_LIMIT = 402;

  task automatic pacing_across_rate_change();
    int base;
    int queued = 0;
    bit feed = 0;
    bit done = 0;
    int longest = 0;
    int unended = 0;
    wait_ingress_idle();
    regs.enable = 1;
    regs.stream_enable = 4'b0001;
    regs.fill_base = 8;
    for (int k = 0; k < SLOTS; k++) regs.slot_table[k] = (k < SLOTS - 1) ? 4'b1000 : 4'h0;
    write_ctrl();
    write_loop();
    write_slot_table();
    base = st.next[0];

    // Main-link packets of 16 words keep about 200 words ahead of the lanes
    fork
      while (!done) begin
        #(20.0);
        while (feed && queued - (st.next[0] - base) < 200) begin
          send_main(0, 16);
          queued += 16;
        end
      end
    join_none

    for (int pass = 0; pass < PACING_PASSES; pass++) begin
      regs.mvid_nominal[0] = 24'd20000;
      regs.nvid[0] = 24'd20000;
      write_stream_regs(0);
      snapshot();
      feed = 1;
      #(real'($urandom_range(300, 700)));
      regs.mvid_nominal[0] = 24'd950;
      regs.nvid[0] = 24'd1000;
      write_stream_regs(0);
      snapshot();
      st.run_from[0] = $realtime + FRAMER_LAG;
      st.run_data[0] = 0;
      st.run_ended[0] = 1'b0;
      st.run_watch[0] = 1'b1;
      #(4000.0);
      feed = 0;
      wait_sent(0);
      #(1000.0);
      st.run_watch[0] = 1'b0;
      if (!st.run_ended[0]) unended++;
      if (st.run_data[0] > longest) longest = st.run_data[0];
      if (st.run_data[0] > PACING_RUN_LIMIT) begin
        fail($sformatf("pass %0d: stream 0 sent %0d data words in a row after the load of MVID 950 and NVID 1000 with its accumulator at 20000, at most %0d allowed",
                       pass, st.run_data[0], PACING_RUN_LIMIT));
      end
    end
    done = 1;
    note($sformatf("pacing across a rate change: longest run of data words after a load %0d (at most %0d), %0d of %0d passes without a fill after the load",
                   longest, PACING_RUN_LIMIT, unended, PACING_PASSES));
    if (unended > 0) fail($sformatf("%0d passes showed no fill word after the load", unended));
    apb_write_reg(REG_IRQ_STATUS, 32'(1) << IRQ_UNDERRUN);
    check_counters(0, 0, 0);
  endtask

  // ==========================================================================
  // Run: scheduler
  // ==========================================================================

  task automatic run_sdp();
    int frame;
    int x [4];
    int y [3];
    int late [3];
    int waiting [$];
    int dropped;
    startup();
    default_config(1000, 16, 20);
    regs.stream_enable = 4'b0011;
    regs.fill_base = 4;
    write_config();
    snapshot();
    traffic_words = '{15, 15, 0, 0};
    traffic_duty = 0.12;
    traffic_on = 1;

    // Five SDPs due on line 14 in entries 0 to 4, arriving out of entry order
    wait_position(0, 1, 1, 3, frame);
    note($sformatf("collisions in frame %0d", frame));
    x[0] = send_sdp(0, frame, 8, 0);
    x[1] = send_sdp(0, frame, 8, 1);
    x[2] = send_sdp(0, frame, 14, 2);
    x[3] = send_sdp(0, frame, 14, 3);
    wait_started(x[0]);
    wait_started(x[1]);
    if (st.line[0] > 10) fail("testbench: stream 0 ran past line 10 before the second group");
    y[0] = send_sdp(0, frame, 14, 0);
    y[1] = send_sdp(0, frame, 14, 1);
    y[2] = send_sdp(0, frame, 14, 4);
    foreach (y[j]) wait_started(y[j]);
    wait_started(x[2]);
    wait_started(x[3]);

    // Late, two frames old and previous frame: all fire at once
    wait_position(0, 0, 16, 18, frame);
    late[0] = send_sdp(0, frame, 2, 0);
    late[1] = send_sdp(0, frame - 1, 18, 1);
    late[2] = send_sdp(0, frame + 2, 5, 2);
    foreach (late[j]) wait_started(late[j]);

    // Next frame: 32 SDPs wait, the 33rd meets a full queue
    wait_position(0, 1, 1, 3, frame);
    for (int j = 0; j < 32; j++) send_descriptor(0, 10 + j, {8'hD0, 8'(frame), 16'(j)}, 2'(frame + 1));
    for (int j = 0; j < 32; j++) waiting.push_back(send_sdp(0, frame + 1, (j < 16) ? 3 : 6, j, 0, 10 + j));
    dropped = send_sdp(0, frame + 1, 6, -1, 1);
    wait_accepted(dropped);
    poll_reg(REG_SDP_DROP, 32'h1, 32'hFFFF, "SDP_DROP_COUNT after a full queue");
    poll_reg(REG_IRQ_STATUS, 32'h2, 32'h2, "SDP_DROPPED interrupt");
    if (st.started[waiting[0]]) fail("an SDP for the next frame fired early");

    // The same descriptor indices written for the frame after land in the other bank
    wait_position(0, 1, 1, 2, frame);
    for (int j = 0; j < 32; j++) send_descriptor(0, 10 + j, {8'hE0, 8'(frame), 16'(j)}, 2'(frame + 1));
    foreach (waiting[j]) wait_started(waiting[j], 20000.0);

    // A frame start in mid-frame puts stream 0 at line 0 of the frame after
    // next, which the position check at the end shows
    wait_position(0, 0, 5, 8, frame);
    send_main(0, 15, 0, 1, (frame + 2) % 4);
    #(3000.0);
    traffic_on = 0;
    end_checks(0, 1, 0);

    // Streams 2 and 3 join, stream 3 with frames of 48 short lines
    regs.stream_enable = 4'hF;
    regs.words_per_line[3] = 4;
    regs.lines_per_frame[3] = 48;
    regs.mvid_nominal[2] = 5;
    write_config();
    apb_write_reg(REG_IRQ_ENABLE, 32'h08);
    snapshot();

    // Ring overflow on stream 2, whose count must match the words lost
    lossy[2] = 1;
    send_main(2, 300);
    expect_event(IRQ_OVERFLOW, stream_reg(2, REG_STREAM_COUNTS), -1, "stream 2 ring overflow");
    regs.mvid_nominal[2] = 1000;
    write_stream_regs(2);
    snapshot();

    // The mark must survive a pause between the header and the first word
    send_main(3, 12, 0, 1, 2, 5);
    traffic_words = '{0, 0, 0, 12};
    traffic_duty = 0.05;
    traffic_on = 1;
    wait_position(3, 1, 1, 3, frame);

    // A deadline beyond line 32 of the frame
    x[0] = send_sdp(3, 2'(frame), 16'd40);
    wait_started(x[0], 20000.0);
    if (st.line[3] < 40) fail($sformatf("stream 3: SDP due on line 40 sent on line %0d", st.line[3]));

    // Slot tables that give every slot a new owner, loaded with data in flight
    traffic_words = '{12, 12, 12, 12};
    traffic_duty = 0.3;
    for (int turn = 1; turn <= 3; turn++) begin
      #(1000.0);
      for (int k = 0; k < SLOTS - 1; k++) regs.slot_table[k] = {2'b10, 2'((k + turn) % 4)};
      write_slot_table();
      snapshot();
    end
    #(1000.0);
    traffic_on = 0;
    end_checks(0, 1, 0);
    note_sdp_cycles();

    sdps_of_inactive_stream(0);
    sdps_of_inactive_stream(1);
    sdp_cut_by_disable();
    sdp_behind_other_stream();
    sdp_streams_across_entries();
  endtask

  // Every domain reset, then streams 0 and 1 with frames of six lines of
  // eight words. The caller sets the slot table.
  task automatic reset_two_streams();
    traffic_on = 0;
    wait_ingress_idle();
    pulse_resets(1, 1, 1);
    settings::clear_snapshot();
    default_config(1000, 8, 6);
    regs.stream_enable = 4'b0011;
    regs.fill_base = 1;
  endtask

  // Thirty SDPs of stream 1 wait for line 1 of the next frame when the
  // stream goes inactive, by its enable bit or by a slot table that leaves
  // it out. The scheduler drops each of them and the framer sends none.
  task automatic sdps_of_inactive_stream(bit by_table);
    string what = by_table ? "by the slot table" : "by its enable bit";
    int    first;
    int    sent = 0;
    reset_two_streams();
    for (int k = 0; k < SLOTS - 1; k++) regs.slot_table[k] = {2'b10, 2'(k % 2)};
    write_config();
    snapshot();

    send_main(1, 48, 0, 1, 0);
    wait_sent(1);
    if (st.frame[1] != 1 || st.line[1] != 0) begin
      fail($sformatf("testbench: stream 1 stands at frame %0d line %0d, not frame 1 line 0", st.frame[1], st.line[1]));
    end
    first = sdps.size();
    for (int j = 0; j < 30; j++) void'(send_sdp(1, 2'd2, 16'd1));
    wait_ingress_idle();
    #(2000.0);

    if (by_table) begin
      for (int k = 0; k < SLOTS - 1; k++) regs.slot_table[k] = 4'b1000;
      write_slot_table();
    end else begin
      regs.stream_enable = 4'b0001;
      write_ctrl();
    end
    snapshot(0);
    lane_model::withdraw(1);
    #(3000.0);
    for (int j = first; j < first + 30; j++) sent += st.started[j];
    if (sent > 0) fail($sformatf("%0d of 30 waiting SDPs of stream 1 were sent after it went inactive %s", sent, what));
    poll_reg(REG_SDP_DROP, 32'd30, 32'hFFFF, $sformatf("SDP_DROP_COUNT after stream 1 went inactive %s", what));
    end_checks(0, 30, 0);
  endtask

  // The grant finds each SDP's fire slot by the stream held in its entry.
  // SDPs of stream 0 for its next frame wait in the lowest entries, so that
  // an SDP of stream 1, 2 or 3 in turn, due at once, is written into each of
  // entries 1 to 31 and must go out in its own stream's slots. The waiting
  // SDPs are dropped at the end by turning stream 0 off.
  localparam int ENTRY_SWEEP = 31;

  task automatic sdp_streams_across_entries();
    int first;
    int due;
    reset_two_streams();
    regs.stream_enable = 4'hF;
    for (int k = 0; k < SLOTS - 1; k++) regs.slot_table[k] = {2'b10, 2'(k % 4)};
    write_config();
    snapshot();
    #(TABLE_SETTLE + 500.0);

    first = sdps.size();
    for (int j = 0; j < ENTRY_SWEEP; j++) begin
      void'(send_sdp(0, 2'd1, 16'd1, j));
      due = send_sdp(1 + j % 3, 2'd3, 16'd0, j + 1);
      wait_started(due);
    end
    if (sdps.size() != first + 2 * ENTRY_SWEEP) fail("testbench: the entry sweep did not send its SDPs");

    regs.stream_enable = 4'hE;
    write_ctrl();
    snapshot(0);
    lane_model::withdraw(0);
    #(3000.0);
    poll_reg(REG_SDP_DROP, ENTRY_SWEEP, 32'hFFFF, "SDP_DROP_COUNT after the entry sweep's stream 0 went inactive");
    end_checks(0, ENTRY_SWEEP, 0);
  endtask

  // Stream 1 owns slot 5 alone, so each word of its SDP goes out one MTP
  // after the other. The disable is written first and taken by a snapshot
  // after the SDP's last beat, at the delays below until one reaches the
  // framer between the first word and the second. The slot then carries
  // fill, the other two words are never sent, not even once the stream is
  // enabled again, and the SDP is counted as a drop. An SDP that the
  // disable meets in the fire FIFO is a drop as well.
  task automatic sdp_cut_by_disable();
    realtime delays [4] = '{100.0, 200.0, 300.0, 400.0};
    int      drops = 0;
    bit      cut = 0;
    string   outcome;
    reset_two_streams();
    for (int k = 0; k < SLOTS - 1; k++) regs.slot_table[k] = (k == 5) ? 4'b1001 : 4'b1000;
    write_config();
    snapshot();

    // The lane model takes a table once a word or its settling time fixes
    // it, so the table above must be in force on the lanes before the next
    // snapshot, or the model would judge an MTP by neither
    #(TABLE_SETTLE + 500.0);

    foreach (delays[j]) begin
      int id;
      if (cut) break;
      regs.stream_enable = 4'b0001;
      write_ctrl();
      id = send_sdp(1, 2'd3, 16'd0);
      wait_accepted(id);
      #(delays[j]);
      snapshot(0);
      lane_model::withdraw(1);
      #(3000.0);
      regs.stream_enable = 4'b0011;
      write_ctrl();
      snapshot();
      #(3000.0);
      if (st.sdp_cut[1] == id) begin
        outcome = $sformatf("cut after %0d of its words", st.sdp_cut_words[1]);
        cut = st.sdp_cut_words[1] == 1;
        drops++;
      end else if (st.started[id]) begin
        outcome = "sent whole";
      end else begin
        outcome = "dropped";
        drops++;
      end
      note($sformatf("SDP %0d with the snapshot %0.0f ns after its last beat: %s", id, delays[j], outcome));
      poll_reg(REG_SDP_DROP, drops, 32'hFFFF, $sformatf("SDP_DROP_COUNT once SDP %0d was %s", id, outcome));
    end
    if (!cut) fail("testbench: no snapshot delay cut the SDP of stream 1 after its first word");
    end_checks(0, drops, 0);
  endtask

  // Four SDPs of stream 0, which owns slot 5 alone, fill the fire FIFO and
  // leave it one an MTP. SDP X of stream 1 falls due meanwhile. It must reach
  // the crossing buffer within 8 core cycles of its match, and the framer
  // assembles at most one slot a core cycle, so with stream 1 in every slot
  // but one X starts within SDP_DUE_SLOTS of stream 1's slots after the word
  // that made it due. An SDP alone starts one or two slots after that word.
  task automatic sdp_behind_other_stream();
    int x;
    reset_two_streams();
    for (int k = 0; k < SLOTS - 1; k++) regs.slot_table[k] = (k == 5) ? 4'b1000 : 4'b1001;
    write_config();
    snapshot();

    send_main(1, 48, 0, 1, 0);
    wait_sent(1);
    x = send_sdp(1, 2'd1, 16'd3);
    for (int j = 0; j < 4; j++) void'(send_sdp(0, 2'd3, 16'd0));
    #(200.0);
    send_main(1, 24);
    wait_started(x);
    if (st.start_id[1] != x || st.start_slots[1] < 0) begin
      fail($sformatf("testbench: SDP %0d was not timed from the word that made it due", x));
    end else if (st.start_slots[1] > SDP_DUE_SLOTS) begin
      fail($sformatf("stream 1: SDP %0d starts %0d of its stream's slots after the word that made it due, at most %0d",
                     x, st.start_slots[1], SDP_DUE_SLOTS));
    end else begin
      note($sformatf("SDP %0d of stream 1 starts %0d of its slots after the word that made it due",
                     x, st.start_slots[1]));
    end
    end_checks();
  endtask

  // ==========================================================================
  // Run: descriptors with two frame periods
  // ==========================================================================

  task automatic descriptor_stream(int s, realtime duration);
    realtime start = $realtime;
    int      last = -1;
    while ($realtime - start < duration) begin
      @(posedge lnk_clk);
      if (st.line[s] >= 1 && st.line[s] < 3 && int'(st.frame[s]) != last) begin
        bit [1:0] frame = st.frame[s];
        last = frame;
        for (int j = 0; j < 6; j++) begin
          int index = 8 * s + $urandom_range(0, 7);
          send_descriptor(s, index, {4'hD, 2'(s), 2'(frame), 8'(index), 16'($urandom)}, frame + 2'd1);
        end
        for (int j = 0; j < 4; j++) begin
          void'(send_sdp(s, frame + 1, 16'($urandom_range(2, 9)), -1, 0, 8 * s + $urandom_range(0, 7)));
        end
      end
    end
  endtask

  task automatic run_descriptors();
    startup();
    default_config(1000, 8, 16);
    regs.lines_per_frame[1] = 22;
    regs.stream_enable = 4'b0011;
    regs.fill_base = 4;
    write_config();
    snapshot();
    // Each stream owns 16 of 63 slots, about 0.077 words/ns, so the ingress
    // stays below that (0.048 words/ns a stream) and no ring fills
    traffic_words = '{16, 16, 0, 0};
    traffic_duty = 0.12;
    traffic_on = 1;
    fork
      descriptor_stream(0, 16000.0);
      descriptor_stream(1, 16000.0);
    join

    // Long enough for the last SDPs, due in the next frame of each stream
    #(6000.0);
    traffic_on = 0;
    end_checks();

    descriptor_flood(0);
    end_checks();
    note($sformatf("%0d SDPs sent with checked descriptors", st.sdp_fired));
    note_sdp_cycles();
  endtask

  // Descriptor writes to one bank in every cycle while an SDP reads that
  // bank. The read holds the write buffer's drain for a cycle, so the buffer
  // holds two writes, and every one must still land. The streams are idle,
  // so no other SDP reads a bank meanwhile.
  task automatic descriptor_flood(int s);
    bit [1:0] frame = st.frame[s];
    int       first = 40;
    int       count = 24;
    void'(send_sdp(s, frame, 16'd0, -1, 0, first - 1));
    for (int j = 0; j < count; j++) send_descriptor(s, first + j, {8'hF0, 8'(j), 16'($urandom)}, frame);
    wait_ingress_idle();

    // Each index read back by its own SDP
    for (int j = 0; j < count; j++) begin
      void'(send_sdp(s, frame, 16'd0, -1, 0, first + j));
      queue_gap(20);
    end
    wait_ingress_idle();
    #(2000.0);
  endtask

  // ==========================================================================
  // Run: resets
  // ==========================================================================

  task automatic check_after_reset(string what, bit core_was_reset);
    #(400.0);
    if (core_was_reset && ready_rise_delay < 0) begin
      fail($sformatf("%s: ing_ready was not checked after the release", what));
    end
    poll_reg(REG_SNAPSHOT, 32'h0, 32'h300, {what, ": snapshot busy"});
    for (int s = 0; s < 4; s++) begin
      logic [23:0] mvid = (cfg.mvid_nominal[s] < cfg.nvid[s]) ? cfg.mvid_nominal[s] : cfg.nvid[s];
      poll_reg(stream_reg(s, REG_FILL), {8'h0, cfg.fill_base, 16'h0}, 32'hFF0000, {what, ": fill target"});
      poll_reg(stream_reg(s, REG_MVID), {8'h0, mvid}, 32'hFFFFFF, {what, ": MVID"});
    end
    expect_reg(REG_IRQ_STATUS, 32'h0, 32'h6F, {what, ": no interrupt event from the reset"});
    clear_irq();
  endtask

  task automatic apb_access_across_reset(string what);
    logic [31:0] data;
    logic        slverr;
    fork
      begin
        #(25.0);
        pulse_resets(0, 0, 1, 60.0);
      end
      begin
        #(20.0);
        apb_access(0, REG_ID, '0, '0, data, slverr);
      end
    join
    if (data !== 32'h44504F41) fail($sformatf("%s: ID read across the reset gives %08x", what, data));
    // Where the domain enters reset one edge late (specification, section
    // 2.4), the access may still complete at the edge before the entry.
    if (!at_time(apb_done_time, apb_ready_time)
        && !(apb_fall_close && apb_done_time < apb_fall_time + 3.0 * pclk_period)) begin
      fail($sformatf("%s: APB access completes at %0.1f ns, not at the first edge out of reset (%0.1f ns)",
                     what, apb_done_time, apb_ready_time));
    end
  endtask

  task automatic run_resets();
    startup(1);
    default_config(1000);
    regs.fill_base = 12;
    write_config();
    apb_write_reg(REG_IRQ_ENABLE, 32'h6F);
    snapshot();
    traffic_words = '{24, 24, 24, 24};
    traffic_duty = 0.25;
    traffic_on = 1;
    #(2000.0);

    // Core reset alone after an odd and an even number of snapshots
    pulse_resets(1, 0, 0);
    check_after_reset("core reset after one snapshot", 1);
    regs.fill_base = 20;
    regs.mvid_nominal[3] = 950;
    write_config();
    snapshot();
    #(1000.0);
    pulse_resets(1, 0, 0);
    check_after_reset("core reset after two snapshots", 1);

    // Link reset alone
    #(1000.0);
    pulse_resets(0, 1, 0);
    check_after_reset("link reset after two snapshots", 0);
    regs.fill_base = 14;
    write_config();
    snapshot();
    #(1000.0);
    pulse_resets(0, 1, 0);
    check_after_reset("link reset after three snapshots", 0);

    // Reset of the pclk domain alone: traffic and slot table run on
    #(1000.0);
    apb_access_across_reset("pclk reset after three snapshots");
    expect_reg(REG_CTRL, 32'h0, '1, "CTRL after the pclk reset");
    expect_reg(REG_FILL_BASE, 32'h0, '1, "FILL_BASE after the pclk reset");
    expect_reg(REG_SLOT_TABLE, 32'h0, '1, "SLOT_TABLE0 after the pclk reset");
    expect_reg(REG_IRQ_ENABLE, 32'h0, '1, "IRQ_ENABLE after the pclk reset");
    check_irq_pin(0, "after the pclk reset");
    #(1500.0);
    expect_reg(REG_IRQ_STATUS, 32'h0, 32'h6F, "no interrupt event from the pclk reset");
    for (int s = 0; s < 4; s++) poll_reg(stream_reg(s, REG_FILL), {8'h0, cfg.fill_base, 16'h0}, 32'hFF0000, "fill target kept");
    settings::restore_registers();
    write_config();
    apb_write_reg(REG_IRQ_ENABLE, 32'h6F);
    regs.fill_base = 18;
    write_config();
    snapshot();
    #(1000.0);
    apb_access_across_reset("pclk reset after four snapshots");
    #(1000.0);
    expect_reg(REG_IRQ_STATUS, 32'h0, 32'h6F, "no interrupt event from the second pclk reset");
    settings::restore_registers();
    write_config();

    // All three together. The held snapshot words are reset with the pclk
    // domain, and the specification does not say which settings the core and
    // link take again, so the traffic stops and a snapshot follows the reset.
    begin
      traffic_on = 0;
      wait_ingress_idle();
      pulse_resets(1, 1, 1);
      settings::restore_registers();
      settings::clear_snapshot();
      write_config();
      apb_write_reg(REG_IRQ_ENABLE, 32'h6F);
      snapshot();
      traffic_on = 1;
      check_after_reset("all resets together", 1);
    end

    // Long resets make the domain state visible in STATUS
    fork
      pulse_resets(1, 0, 0, 600.0);
      begin
        #(300.0);
        expect_reg(REG_STATUS, 32'h1, 32'h3, "STATUS during a core reset");
      end
    join
    check_after_reset("long core reset", 1);
    expect_reg(REG_STATUS, 32'h0, 32'h3, "STATUS after the core reset");
    fork
      pulse_resets(0, 1, 0, 600.0);
      begin
        #(300.0);
        expect_reg(REG_STATUS, 32'h2, 32'h3, "STATUS during a link reset");
      end
    join
    check_after_reset("long link reset", 0);
    expect_reg(REG_STATUS, 32'h0, 32'h3, "STATUS after the link reset");

    traffic_on = 0;
    end_checks();
    status_transfer_sweep(0);
    status_transfer_sweep(1);
    core_reset_while_stopped();
  endtask

  // A core reset that comes while core_clk is stopped is captured at once
  // and reaches the core domain at one edge, the third after the clock
  // starts again (specification, sections 2.4 and 2.5). Stream 0 owns every
  // slot, and an SDP of it for frame 3 is due at once. For each k from 0 to
  // 23 the clock stops k core cycles after the SDP's last beat, so that the
  // reset meets the SDP in the queue, the grant, the fire slot, the launch or
  // the crossing buffer. The design's assertions are armed throughout; the
  // reset clears the SDP, which the lane model then takes as sent, cut or
  // lost.
  localparam int STOPPED_RESET_PASSES = 24;

  // The link runs dry while core_clk is stopped, so the underflow event may
  // be set; no other event may be.
  task automatic stopped_reset_done(string what);
    #(400.0);
    if (ready_rise_delay < 0) fail($sformatf("%s: ing_ready was not checked after the release", what));
    poll_reg(REG_SNAPSHOT, 32'h0, 32'h300, {what, ": snapshot busy"});
    expect_reg(REG_IRQ_STATUS, 32'h0, 32'h1F, {what, ": no stream or SDP event from the reset"});
    clear_irq();
  endtask

  task automatic core_reset_while_stopped();
    reset_two_streams();
    regs.stream_enable = 4'b0001;
    for (int k = 0; k < SLOTS - 1; k++) regs.slot_table[k] = 4'b1000;
    write_config();
    snapshot();
    #(TABLE_SETTLE + 500.0);
    for (int k = 0; k < STOPPED_RESET_PASSES; k++) begin
      int      id;
      realtime stop_for = $urandom_range(100, 300) * 1.0;
      realtime reset_for = $urandom_range(60, 150) * 1.0;
      realtime start_after = $urandom_range(20, 200) * 1.0;
      id = send_sdp(0, 2'd3, 16'd0);
      wait_accepted(id);
      repeat (k) @(posedge core_clk);
      #(0.2);
      core_hold = 1;
      #(stop_for);
      pulse_resets(1, 0, 0, reset_for);
      #(start_after);
      core_hold = 0;
      stopped_reset_done($sformatf("core reset with core_clk stopped %0d cycles after the SDP", k));
    end
    end_checks();
  endtask

  // ==========================================================================
  // Run: reset phase sweep over snapshot and status transfers
  // ==========================================================================

  task automatic run_reset_sweep();
    int      steps = 30;
    realtime step = 2.3;
    startup();
    default_config(1000);
    regs.stream_enable = 4'b0111;
    write_config();
    snapshot();
    // Below the 0.077 words/ns of a stream's 16 slots, so no ring fills over the sweep
    traffic_words = '{20, 20, 0, 0};
    traffic_duty = 0.15;
    traffic_on = 1;
    #(1000.0);

    for (int kind = 0; kind < 3; kind++) begin
      for (int i = 0; i < steps; i++) begin
        bit [7:0]  old_fill = cfg.fill_base;
        bit [23:0] old_mvid = cfg.mvid_nominal[2];
        logic [31:0] value;
        bit        use_old;
        bit [7:0]  new_fill = 8'(20 + 10 * (i % 2) + kind);
        bit [23:0] new_mvid = 24'(600 + 100 * (i % 2) + kind);
        regs.fill_base = new_fill;
        regs.mvid_nominal[2] = new_mvid;
        apb_write_reg(REG_FILL_BASE, {24'h0, regs.fill_base});
        apb_write_reg(stream_reg(2, REG_MVID_NOMINAL), {8'h0, regs.mvid_nominal[2]});
        fork
          apb_write_reg(REG_SNAPSHOT, 32'h1);
          begin
            @(posedge pclk);
            #(1.0 + step * i);
            pulse_resets(kind == 0, kind == 1, kind == 2);
          end
        join
        // A pclk reset in the sweep clears regs, so the requested values are kept apart
        cfg.fill_base = new_fill;
        cfg.mvid_nominal[2] = new_mvid;
        #(300.0);
        poll_reg(REG_SNAPSHOT, 32'h0, 32'h300, $sformatf("sweep %0d.%0d snapshot busy", kind, i));
        if (kind < 2) begin
          poll_reg(stream_reg(0, REG_FILL), {8'h0, new_fill, 16'h0}, 32'hFF0000,
                   $sformatf("sweep %0d.%0d fill target", kind, i));
          poll_reg(stream_reg(2, REG_MVID), {8'h0, new_mvid}, 32'hFFFFFF,
                   $sformatf("sweep %0d.%0d MVID", kind, i));
        end else begin
          // The request and the pclk reset race, so either snapshot may stand, but whole
          #(1000.0);
          apb_read_reg(stream_reg(0, REG_FILL), value);
          use_old = value[23:16] == old_fill;
          if (value[23:16] != old_fill && value[23:16] != new_fill) begin
            fail($sformatf("sweep %0d.%0d: fill target %0d is from neither snapshot", kind, i, value[23:16]));
          end
          poll_reg(stream_reg(2, REG_MVID), {8'h0, use_old ? old_mvid : new_mvid}, 32'hFFFFFF,
                   $sformatf("sweep %0d.%0d MVID from the same snapshot as the fill target", kind, i));
          // Underruns are real at this traffic, so bit 4 is left out
          expect_reg(REG_IRQ_STATUS, 32'h0, 32'h6F,
                     $sformatf("sweep %0d.%0d IRQ_STATUS after the pclk reset", kind, i));
          cfg.fill_base = use_old ? old_fill : new_fill;
          cfg.mvid_nominal[2] = use_old ? old_mvid : new_mvid;
          settings::restore_registers();
          write_config();
        end
        expect_reg(REG_IRQ_STATUS, 32'h0, 32'h2F, $sformatf("sweep %0d.%0d no spurious event", kind, i));
        clear_irq();
      end
    end
    traffic_on = 0;
    end_checks();
    config_transfer_sweep();
  endtask

  // ==========================================================================
  // Resets of one domain in each cycle of a handshake transfer
  // ==========================================================================

  localparam int      RESET_CORE      = 0;
  localparam int      RESET_LINK      = 1;
  localparam int      RESET_APB       = 2;
  localparam realtime CONFIG_WINDOW   = 52.0;
  localparam realtime STATUS_WINDOW   = 58.0;
  localparam realtime SCRAMBLE_SETTLE = 200.0;
  localparam realtime IDLE_QUIET      = 300.0;

  int          exchange_bad = 0;
  logic [31:0] exchange_irq_enable = '0;

  function automatic string reset_name(int kind);
    return (kind == RESET_CORE) ? "core" : (kind == RESET_LINK) ? "link" : "pclk";
  endfunction

  // No stream is enabled, so nothing underruns and every event comes from
  // the packets and clock holds of the run. The framer still fills the
  // crossing buffer, so the lanes carry data blocks of fill words.
  task automatic exchange_setup(logic [31:0] irq_enable);
    logic [31:0] value;
    traffic_on = 0;
    wait_ingress_idle();
    regs_reset();
    regs.enable = 1;
    regs.scramble = 1;
    regs.fill_base = 8'd40;
    regs.mvid_nominal[2] = 24'd400;
    regs.nvid[2] = 24'd1000;
    write_config();
    exchange_irq_enable = irq_enable;
    apb_write_reg(REG_IRQ_ENABLE, irq_enable);
    snapshot();
    clear_irq();
    apb_read_reg(REG_BAD_PACKET, value);
    exchange_bad = value[15:0];
  endtask

  // Registers and held words back to the last snapshot after a pclk reset
  task automatic exchange_restore();
    settings::restore_registers();
    write_ctrl();
    apb_write_reg(REG_FILL_BASE, {24'h0, regs.fill_base});
    apb_write_reg(stream_reg(2, REG_MVID_NOMINAL), {8'h0, regs.mvid_nominal[2]});
    apb_write_reg(stream_reg(2, REG_NVID), {8'h0, regs.nvid[2]});
    apb_write_reg(REG_IRQ_ENABLE, exchange_irq_enable);
    snapshot();
  endtask

  task automatic wait_irq(string what, realtime timeout = 4000.0);
    realtime start = $realtime;
    while (irq !== 1'b1) begin
      @(posedge irq or posedge pclk);
      if ($realtime - start > timeout) begin
        fail($sformatf("%s: irq never rose", what));
        return;
      end
    end
  endtask

  // LINK_IDLE_COUNT against the idle blocks on the lanes, read once no idle
  // block has started for a while, so that the count stands still. Without
  // the lanes, a hold of the core clock must raise the count and give a
  // LINK_UNDERFLOW event.
  task automatic link_status_after_reset(string what, bit lanes_valid);
    logic [31:0] count_before;
    logic [31:0] count_after;
    realtime     start = $realtime;
    if (lanes_valid) begin
      while ($realtime - st.last_idle_time < IDLE_QUIET) begin
        #(50.0);
        if ($realtime - start > 4000.0) begin
          fail($sformatf("%s: the lanes still show idle blocks", what));
          break;
        end
      end
      apb_read_reg(REG_LINK_IDLE, count_after);
      if (count_after[15:0] != 16'(st.idle_blocks)) begin
        fail($sformatf("%s: LINK_IDLE_COUNT reads %0d, the lanes showed %0d idle blocks", what, count_after[15:0],
                       st.idle_blocks));
      end
    end else begin
      apb_read_reg(REG_LINK_IDLE, count_before);
      core_hold = 1;
      #(800.0);
      core_hold = 0;
      poll_reg(REG_IRQ_STATUS, 32'h20, 32'h20, {what, ": LINK_UNDERFLOW after a core clock hold"});
      apb_read_reg(REG_LINK_IDLE, count_after);
      if (count_after[15:0] <= count_before[15:0]) begin
        fail($sformatf("%s: LINK_IDLE_COUNT reads %0d after a core clock hold, %0d before", what, count_after[15:0],
                       count_before[15:0]));
      end
      apb_write_reg(REG_IRQ_STATUS, 32'h20);
    end
  endtask

  // What a reset of one domain alone must leave once every clock runs: no
  // busy bit or reset state that stays set, both domains on their last
  // snapshot, no event from the reset, and status that counts again. A core
  // reset clears BAD_PACKET_COUNT. The marker bit is the event that placed
  // the reset, and is not judged here.
  task automatic reset_outcome(string what, int kind, logic [6:0] expected_irq, logic [6:0] marker_irq,
                               bit lanes_valid);
    int          packets = $urandom_range(1, 3);
    logic [23:0] mvid = (cfg.mvid_nominal[2] < cfg.nvid[2]) ? cfg.mvid_nominal[2] : cfg.nvid[2];
    if (kind == RESET_CORE) exchange_bad = 0;

    poll_reg(REG_SNAPSHOT, 32'h0, 32'h300, {what, ": snapshot busy"});
    poll_reg(REG_STATUS, 32'h0, 32'h3, {what, ": STATUS"});
    if (scramble_window_end > $realtime + SCRAMBLE_SETTLE) scramble_window_end = $realtime + SCRAMBLE_SETTLE;

    // Last snapshot in both domains
    poll_reg(stream_reg(0, REG_FILL), {8'h0, cfg.fill_base, 16'h0}, 32'hFF0000, {what, ": fill target"});
    expect_reg(stream_reg(2, REG_MVID), {8'h0, mvid}, 32'hFFFFFF, {what, ": MVID"});

    // No event from the reset
    expect_reg(REG_IRQ_STATUS, {25'h0, expected_irq}, {25'h0, ~marker_irq}, {what, ": IRQ_STATUS after the reset"});
    apb_write_reg(REG_IRQ_STATUS, {25'h0, expected_irq | marker_irq});

    // Status after the reset
    for (int j = 0; j < packets; j++) send_raw(1, 1, header_word(4'h7, j % 4));
    exchange_bad += packets;
    wait_ingress_idle();
    poll_reg(REG_BAD_PACKET, exchange_bad, 32'hFFFF, {what, ": BAD_PACKET_COUNT after new bad packets"});
    poll_reg(REG_IRQ_STATUS, 32'h1, 32'h1, {what, ": BAD_PACKET event after the reset"});
    link_status_after_reset(what, lanes_valid);

    // Each event reported once
    expect_reg(REG_IRQ_STATUS, 32'h1, 32'h7F, {what, ": IRQ_STATUS after the new events"});
    apb_write_reg(REG_IRQ_STATUS, 32'h1);
  endtask

  // Configuration transfer. The SNAPSHOT write completes at a pclk edge, the
  // request toggles one edge later and the acknowledge is taken two or three
  // edges after that, so the window from the write's edge covers the whole
  // transfer on both channels. The step is the core period, which is also
  // shorter than the link period. A pclk reset may cut the request or not,
  // so either snapshot may stand there, but whole.
  task automatic config_transfer_sweep();
    realtime step = core_period;
    exchange_setup(32'h0);
    for (int kind = 0; kind < 3; kind++) begin
      for (int i = 0; i * step < CONFIG_WINDOW; i++) begin
        string       what = $sformatf("%s reset %0.3f ns into a snapshot transfer", reset_name(kind), 0.3 + i * step);
        bit [7:0]    old_fill = cfg.fill_base;
        bit [23:0]   old_mvid = cfg.mvid_nominal[2];
        bit [7:0]    new_fill = 8'(40 + 10 * (i % 2) + kind);
        bit [23:0]   new_mvid = 24'(400 + 100 * (i % 2) + kind);
        bit          new_scramble = (kind == RESET_APB) ? 1'b1 : 1'(i % 2);
        logic [31:0] value;
        regs.fill_base = new_fill;
        regs.mvid_nominal[2] = new_mvid;
        regs.scramble = new_scramble;
        apb_write_reg(REG_FILL_BASE, {24'h0, new_fill});
        apb_write_reg(stream_reg(2, REG_MVID_NOMINAL), {8'h0, new_mvid});
        write_ctrl();
        if (new_scramble != cfg.scramble) begin
          scramble_window_end = $realtime + 1000.0;
          scramble_reset_mode = cfg.scramble;
        end
        cfg.scramble = new_scramble;
        fork
          apb_write_reg(REG_SNAPSHOT, 32'h1);
          begin
            wait (apb_sel === 1'b1 && apb_enable === 1'b1);
            @(posedge pclk);
            #(0.3 + i * step);
            pulse_resets(kind == RESET_CORE, kind == RESET_LINK, kind == RESET_APB);
          end
        join
        cfg.fill_base = new_fill;
        cfg.mvid_nominal[2] = new_mvid;
        #(200.0);

        if (kind == RESET_APB) begin
          realtime start = $realtime;
          forever begin
            apb_read_reg(stream_reg(0, REG_FILL), value);
            if (value[23:16] == old_fill || value[23:16] == new_fill) break;
            if ($realtime - start > 4000.0) begin
              fail($sformatf("%s: fill target %0d is from neither snapshot", what, value[23:16]));
              break;
            end
            #(50.0);
          end
          if (value[23:16] == old_fill) begin
            cfg.fill_base = old_fill;
            cfg.mvid_nominal[2] = old_mvid;
          end
          reset_outcome(what, kind, 7'h00, 7'h00, 1);
          exchange_restore();
        end else begin
          reset_outcome(what, kind, 7'h40, 7'h00, 1);
        end
      end
    end
  endtask

  // Status transfer. The transfers of one channel follow each other at a
  // pclk rate, so an event places them: irq rises one pclk edge after the
  // edge that took the event and acknowledged it. The next transfer is then
  // requested a few cycles later and acknowledged about three pclk cycles
  // after that, inside the window. A DISCARD event marks the core channel.
  // For the link channel a held core clock starves the link, whose
  // LINK_UNDERFLOW event marks it. The step is the faster clock of the pair.
  task automatic status_transfer_sweep(bit link);
    int      marker = link ? IRQ_LINK_UNDERFLOW : IRQ_DISCARD;
    realtime step = link ? lnk_period : core_period;
    exchange_setup(32'(1) << marker);
    for (int kind = 0; kind < 3; kind++) begin
      for (int i = 0; i * step < STATUS_WINDOW; i++) begin
        string what = $sformatf("%s reset %0.3f ns after a %s status transfer", reset_name(kind), 0.3 + i * step,
                                link ? "link" : "core");
        if (link) core_hold = 1;
        else send_raw(1, 1, header_word(4'h1, i % 4));
        wait_irq(what);
        core_hold = 0;
        #(0.3 + i * step);
        pulse_resets(kind == RESET_CORE, kind == RESET_LINK, kind == RESET_APB);
        #(200.0);
        reset_outcome(what, kind, 7'h00, 7'(32'(1) << marker), 1);
        if (kind == RESET_APB) exchange_restore();
      end
    end
  endtask

  // Resets through the test bypass. One domain is reset in capture mode,
  // where the pclk tree stands on the parked scan_clk and the other fast tree
  // gets no pulse. The reset either starts with every clock running or wholly
  // inside capture. pclk then stops for up to nine cycles from the exit, so
  // that its switch hands the tree back that late and the pclk side may have
  // seen none of the reset. The core and pclk domains are released in
  // capture, the core running on capture pulses after it as in the capture
  // test above. The link is released with functional clocks 20 ns after the
  // exit, so that the lane checker knows its first block, and its lanes stay
  // unchecked while they stand frozen in capture.
  task automatic fall_alone(int kind);
    if (kind == RESET_CORE) core_fall();
    else if (kind == RESET_LINK) lnk_rst_n = 0;
    else apb_fall();
  endtask

  // Four edges, so that the domain's synchronizer holds the reset at the
  // exit even where its first stage resolved late
  task automatic bypass_edges(int kind);
    if (kind == RESET_APB) begin
      scan_clock_pulses(4);
    end else begin
      repeat (2) begin
        arm_controllers();
        open_window();
      end
    end
  endtask

  task automatic bypass_reset(int kind, bit in_capture, int late);
    string what = $sformatf("%s reset %s capture mode, pclk handed back %0d cycles late", reset_name(kind),
                            in_capture ? "inside" : "into", late);

    // A snapshot first, so that a miss of the case before does not carry over
    snapshot();
    scan_core_pulses = (kind == RESET_CORE) ? 2'd2 : 2'd0;
    scan_lnk_pulses = (kind == RESET_LINK) ? 2'd2 : 2'd0;
    checker_on = kind == RESET_LINK && !in_capture;
    #(50.0);
    if (!in_capture) begin
      fall_alone(kind);
      #(60.0);
    end
    scan_mode = 1;
    #(200.0);
    if (in_capture) fall_alone(kind);
    bypass_edges(kind);
    if (kind == RESET_CORE) begin
      core_rst_n = 1;
      arm_controllers();
      open_window();
    end else if (kind == RESET_APB) begin
      apb_rise();
    end else begin
      checker_on = 1;
    end
    #(60.0);

    // Exit with pclk stopped
    pclk_hold = late > 0;
    #(pclk_period);
    scan_mode = 0;
    if (kind == RESET_LINK) begin
      #(20.0);
      link_rise();
    end
    #(late * pclk_period);
    pclk_hold = 0;
    #(300.0);
    if (kind == RESET_CORE) core_rise();

    // A core reset empties the crossing buffer under a link that last sent
    // data, but the link's idle blocks until the exchange ends are no underflow
    reset_outcome(what, kind, 7'h00, 7'h00, kind == RESET_LINK);
    if (kind == RESET_APB) exchange_restore();
  endtask

  // A core or link reset wholly inside capture has a run of its own
  task automatic bypass_resets();
    int late_cycles [6] = '{0, 1, 2, 3, 5, 9};
    exchange_setup(32'h0);
    foreach (late_cycles[j]) begin
      for (int kind = 0; kind < 3; kind++) bypass_reset(kind, 0, late_cycles[j]);
      bypass_reset(RESET_APB, 1, late_cycles[j]);
    end
  endtask

  // A reset of one or two edges of one fast domain, asserted and released
  // inside capture while the other tree gets no pulse. Two windows of two
  // pulses follow the release, so that the synchronizer is out of reset at
  // the exit and the domain sees no further reset. A second functional reset
  // of either domain can follow the exit while the exchange runs. The lanes
  // are only checked again from a link reset that the checker sees fall. The
  // core left reset at a capture pulse, so the edge count of ing_ready from
  // the pin does not apply.
  task automatic capture_reset(int kind, int edges, int late, int second, realtime delay);
    string what = $sformatf("%s reset of %s inside capture mode%s, pclk handed back %0d cycles late",
                            reset_name(kind), (edges == 1) ? "one edge" : "two edges",
                            (second < 0) ? "" : $sformatf(", %s reset %0.1f ns after the exit", reset_name(second),
                                                          delay),
                            late);

    snapshot();
    scan_core_pulses = (kind == RESET_CORE) ? 2'(edges) : 2'd0;
    scan_lnk_pulses = (kind == RESET_LINK) ? 2'(edges) : 2'd0;
    checker_on = 0;
    #(50.0);
    scan_mode = 1;
    #(200.0);

    // Reset edges
    fall_alone(kind);
    arm_controllers();
    open_window();
    if (kind == RESET_CORE) core_rst_n = 1;
    else lnk_rst_n = 1;

    // Edges after the release
    if (kind == RESET_CORE) scan_core_pulses = 2'd2;
    else scan_lnk_pulses = 2'd2;
    repeat (2) begin
      arm_controllers();
      open_window();
    end
    #(60.0);

    // Exit, then the second reset while the exchange runs
    pclk_hold = late > 0;
    #(pclk_period);
    scan_mode = 0;
    if (kind == RESET_CORE) begin
      core_rise();
      watch_ready_rise = 0;
    end else begin
      link_rise();
    end
    fork
      begin
        #(late * pclk_period);
        pclk_hold = 0;
      end
      if (second >= 0) begin
        #(delay);
        if (second == RESET_LINK) checker_on = 1;
        pulse_resets(second == RESET_CORE, second == RESET_LINK, 0);
      end
    join
    #(300.0);
    if (second == RESET_CORE) exchange_bad = 0;

    // The link sends idle blocks from the end of its block under way until
    // the exchange has ended, and these are no underflow
    reset_outcome(what, kind, 7'h00, 7'h00, checker_on);
    note(what);
  endtask

  // ==========================================================================
  // Run: core and link resets wholly inside capture mode
  // ==========================================================================

  // Bypass resets of one fast domain in capture, with no pulse on the other
  // tree and no reset after the exit. Each late pclk hand-back is taken with
  // the long core and link cases above, resets of one or two edges of either
  // domain, and a second reset of either domain 0 to 40 ns after the exit.
  task automatic run_bypass_inside_capture();
    int late_cycles [6] = '{0, 1, 2, 3, 5, 9};
    startup();
    exchange_setup(32'h0);
    foreach (late_cycles[j]) begin
      int      first = j % 2;
      int      second = (j / 2) % 2;
      realtime delay = real'($urandom_range(0, 400)) / 10.0;
      bypass_reset(RESET_CORE, 1, late_cycles[j]);
      bypass_reset(RESET_LINK, 1, late_cycles[j]);
      capture_reset(RESET_CORE, 1 + first, late_cycles[j], -1, 0.0);
      capture_reset(RESET_LINK, 1 + first, late_cycles[j], -1, 0.0);
      capture_reset(first ? RESET_LINK : RESET_CORE, 1, late_cycles[j], second ? RESET_LINK : RESET_CORE, delay);
    end
  endtask

  // ==========================================================================
  // Run: link underflow
  // ==========================================================================

  // SDPs due 14 lines ahead, one stream after the other every 150 ns, so
  // that each falls due alone
  task automatic sdps_ahead(realtime duration);
    realtime start = $realtime;
    int      s = 0;
    while ($realtime - start < duration) begin
      int       line = st.line[s] + 14;
      bit [1:0] frame = st.frame[s];
      if (line >= int'(cfg.lines_per_frame[s])) begin
        line -= int'(cfg.lines_per_frame[s]);
        frame++;
      end
      void'(send_sdp(s, frame, 16'(line)));
      s = (s + 1) % 4;
      #(150.0);
    end
  endtask

  function automatic void note_sdp_cycles();
    note($sformatf("%0d SDPs timed in core cycles from their slot, at most %0d",
                   st.cycles_checked, st.cycles_worst));
  endfunction

  // A stream runs once its fill level reaches the target, and not from
  // reset, so no slot before that is an underrun and a lone word waits
  task automatic running_from_reset();
    int sent;
    default_config(1000, 8, 6);
    regs.stream_enable = 4'b0001;
    regs.fill_base = 4;
    for (int k = 0; k < SLOTS - 1; k++) regs.slot_table[k] = 4'b1000;
    write_config();
    snapshot(1, 0);

    // No data since reset
    #(3000.0);
    expect_reg(stream_reg(0, REG_STREAM_COUNTS), 32'h0, 32'hFFFF0000, "stream 0 underrun count with no data since reset:");
    expect_reg(REG_IRQ_STATUS, 32'h40, 32'h7F, "IRQ_STATUS with no data since reset:");
    apb_write_reg(REG_IRQ_STATUS, 32'h40);

    // One word below the target
    sent = st.data_count[0];
    send_main(0, 1);
    #(3000.0);
    expect_reg(stream_reg(0, REG_FILL), 32'h1, 32'h1FF, "stream 0 fill level with one word below a target of 4:");
    if (st.data_count[0] != sent) fail("stream 0: a lone word was sent below a fill target of 4");

    // With the link held in reset the framer gives no slot, so the word meets
    // the stream ahead of its first slot after the snapshot
    core_fall();
    lnk_rst_n = 0;
    #(60.0);
    core_rise();
    #(300.0);
    regs.fill_base = 6;
    write_loop();
    core_request();
    poll_reg(REG_SNAPSHOT, 32'h0, 32'h100, "core snapshot busy");
    sent = st.data_count[0];
    send_main(0, 1);
    wait_ingress_idle();
    poll_reg(stream_reg(0, REG_FILL), 32'h1, 32'h1FF, "stream 0 fill level before its first slot");
    link_rise();
    poll_reg(REG_SNAPSHOT, 32'h0, 32'h300, "snapshot busy after the link leaves reset");
    #(3000.0);
    if (st.data_count[0] != sent) fail("stream 0: a word that came before its first slot was sent below a fill target of 6");
    expect_reg(stream_reg(0, REG_FILL), 32'h1, 32'h1FF, "stream 0 fill level with one word below a target of 6:");
    send_main(0, 5);
    end_checks();

    // The rest of the run starts from reset
    pulse_resets(1, 1, 1);
    settings::clear_snapshot();
  endtask

  task automatic run_underflow();
    int idle_before;
    int underflows_before;
    startup();
    running_from_reset();
    default_config(1000, 4, 16);
    write_config();
    apb_write_reg(REG_IRQ_ENABLE, 32'h20);
    snapshot();
    traffic_words = '{16, 16, 16, 16};
    traffic_duty = 0.15;
    traffic_on = 1;
    #(2000.0);
    expect_reg(REG_IRQ_STATUS, 32'h0, 32'h20, "no underflow at full core speed");
    idle_before = st.idle_blocks;

    // The framer cannot keep the crossing buffer filled at a 4 ns core clock.
    // With room in the buffer it writes a word in every core cycle that no
    // ring read holds up, so the SDPs that fall due meanwhile are timed in
    // core cycles. More traffic moves the lines faster.
    core_period = 4.0;
    traffic_duty = 0.6;
    fork
      sdps_ahead(3000.0);
    join_none
    #(4000.0);
    if (st.idle_blocks == idle_before) fail("no idle block with the core clock slowed");
    if (st.underflows == 0) fail("the lanes never went from data to idle");
    note($sformatf("%0d idle blocks, %0d underflows with the core clock slowed", st.idle_blocks - idle_before, st.underflows));
    poll_reg(REG_IRQ_STATUS, 32'h20, 32'h20, "LINK_UNDERFLOW interrupt");
    check_irq_pin(1, "LINK_UNDERFLOW enabled");

    core_period = 1.176;
    traffic_duty = 0.15;
    #(2000.0);
    idle_before = st.idle_blocks;
    underflows_before = st.underflows;
    check_idle_count();
    apb_write_reg(REG_IRQ_STATUS, 32'h20);
    #(2000.0);
    if (st.idle_blocks != idle_before) fail("idle blocks after the core clock is back to speed");
    expect_reg(REG_IRQ_STATUS, 32'h0, 32'h20, "LINK_UNDERFLOW stays clear");
    check_irq_pin(0, "LINK_UNDERFLOW cleared");
    traffic_on = 0;
    end_checks();
    note_sdp_cycles();
  endtask

  // ==========================================================================
  // Run: contention between ingress writes and framer reads
  // ==========================================================================

  task automatic run_contention();
    int idle_before;
    startup();
    default_config(1000);
    write_config();
    apb_write_reg(REG_IRQ_ENABLE, 32'h28);
    snapshot();
    #(1000.0);
    idle_before = st.idle_blocks;
    traffic_words = '{199, 199, 199, 199};
    traffic_duty = (64.0 / lnk_period * 128.0 / 132.0 * 63.0 / 64.0) / (128.0 / core_period);
    traffic_on = 1;
    #(12000.0);
    traffic_on = 0;
    wait_ingress_idle();
    if (st.idle_blocks != idle_before) fail($sformatf("%0d idle blocks during active video", st.idle_blocks - idle_before));
    note($sformatf("ing_ready was low in %0d cycles", ready_low_cycles));
    expect_reg(REG_IRQ_STATUS, 32'h0, 32'h28, "no link underflow or ring overflow");
    end_checks();
  endtask

  // ==========================================================================
  // Run: discards
  // ==========================================================================

  // A count below 0 asks only for a count above 0
  task automatic expect_event(int irq_bit, logic [11:0] counter, int count, string what);
    wait_ingress_idle();
    if (count >= 0) poll_reg(counter, count, 32'hFFFF, what);
    else poll_nonzero(counter, 32'hFFFF, what);
    poll_reg(REG_IRQ_STATUS, 32'(1) << irq_bit, 32'(1) << irq_bit, {what, " interrupt"});
    check_irq_pin(1, what);
    apb_write_reg(REG_IRQ_STATUS, 32'(1) << irq_bit);
    check_irq_pin(0, {what, " cleared"});
  endtask

  task automatic run_discards();
    int bad = 0;
    int discard = 0;
    int waiting [$];
    logic [127:0] header;
    startup();
    default_config(1000, 8, 4);
    regs.stream_enable = 4'b0111;
    for (int k = 0; k < SLOTS - 1; k++) regs.slot_table[k] = {2'b10, (k % 3 == 2) ? 2'd3 : 2'(k % 3)};
    regs.fill_base = 8;
    write_config();
    apb_write_reg(REG_IRQ_ENABLE, 32'h0F);
    snapshot();
    ready_must_stay = 1;

    // Full deadline queue: 32 SDPs for the next frame wait, the 33rd is dropped
    for (int j = 0; j < 32; j++) waiting.push_back(send_sdp(0, 1, 0, j));
    void'(send_sdp(0, 1, 0, -1, 1));
    expect_event(IRQ_SDP_DROPPED, REG_SDP_DROP, 1, "SDP_DROP_COUNT");

    // Unknown types, wrong lengths and a stray beat
    send_raw(1, 1, header_word(4'h0, 0));
    send_raw(1, 1, header_word(4'h5, 1));
    send_raw(1, 0, header_word(4'hF, 0));
    send_raw(0, 0, random_word());
    send_raw(0, 1, random_word());
    bad += 3;
    expect_event(IRQ_BAD_PACKET, REG_BAD_PACKET, bad, "unknown packet types");
    header = header_word(4'h2, 0);
    send_raw(1, 0, header);
    send_raw(0, 0, random_word());
    send_raw(0, 1, random_word());
    send_raw(1, 0, header);
    for (int j = 0; j < 3; j++) send_raw(0, 0, random_word());
    send_raw(0, 1, random_word());
    bad += 2;
    expect_event(IRQ_BAD_PACKET, REG_BAD_PACKET, bad, "SDPs of 3 and 5 beats");
    send_raw(1, 0, header_word(4'h3, 1));
    send_raw(0, 1, random_word());
    send_raw(1, 0, header_word(4'h4, 1));
    send_raw(0, 1, random_word());
    bad += 2;
    expect_event(IRQ_BAD_PACKET, REG_BAD_PACKET, bad, "clock-sync and descriptor of 2 beats");
    send_raw(0, 1, random_word());
    bad += 1;
    expect_event(IRQ_BAD_PACKET, REG_BAD_PACKET, bad, "beat outside a packet");

    // A main-link packet cut by a new header keeps its words; stream 0 then
    // reaches frame 1 and the 32 waiting SDPs fire in entry order
    send_main(0, 5, 0, 0);
    send_main(0, 40);
    bad += 1;
    expect_event(IRQ_BAD_PACKET, REG_BAD_PACKET, bad, "main-link packet cut short");
    foreach (waiting[j]) wait_started(waiting[j]);

    // Inactive streams: disabled (3) and without slots (2)
    send_main(3, 4);
    send_main(2, 4);
    void'(send_sdp(3, 0, 5));
    send_clock_sync(2, 48'h0, 48'h10);
    send_descriptor(3, 1, 32'h1234, 2'd0);
    discard += 5;
    expect_event(IRQ_DISCARD, REG_DISCARD, discard, "packets for inactive streams");

    ring_depth(1);
    ready_must_stay = 0;
    end_checks(bad, 1, discard);
  endtask

  // Ring depth. With an MVID of 0 the stream sends at most the one word that
  // a full credit allows, so its ring fills to exactly 256 words and every
  // later word is lost. The framer's read-ahead takes a few words out of the
  // ring, and the first burst measures it from the fill level. The lost
  // words are then known, so the lanes must show exactly the others.
  task automatic ring_depth(int s);
    int          base = st.next[s];
    int          first = 100;
    int          total = 330;
    int          sent;
    int          ahead;
    int          lost;
    logic [31:0] value;
    poll_reg(stream_reg(s, REG_FILL), 32'h0, 32'h1FF, $sformatf("stream %0d ring empty", s));
    if (expected_data[s].size() != base) fail($sformatf("testbench: stream %0d has words in flight", s));
    regs.mvid_nominal[s] = 0;
    write_stream_regs(s);
    snapshot();

    send_main(s, first);
    wait_ingress_idle();
    #(1500.0);
    apb_read_reg(stream_reg(s, REG_FILL), value);
    sent = st.next[s] - base;
    ahead = first - sent - int'(value[8:0]);
    note($sformatf("stream %0d: %0d of %0d words in the ring, %0d sent, %0d read ahead",
                   s, value[8:0], first, sent, ahead));
    if (ahead < 0 || sent > 1) begin
      fail($sformatf("stream %0d: ring holds %0d of %0d words with %0d sent", s, value[8:0], first, sent));
    end

    send_main(s, total - first);
    wait_ingress_idle();
    #(1500.0);
    sent = st.next[s] - base;
    lost = total - 256 - ahead - sent;
    repeat (lost) begin
      void'(expected_data[s].pop_back());
      void'(expected_mark[s].pop_back());
      void'(expected_time[s].pop_back());
    end
    st.lost[s] += lost;
    poll_reg(stream_reg(s, REG_FILL), 32'd256, 32'h1FF, $sformatf("stream %0d full ring", s));
    expect_event(IRQ_OVERFLOW, stream_reg(s, REG_STREAM_COUNTS), st.lost[s],
                 $sformatf("stream %0d ring overflow", s));

    // Drain at 7 words in 10 slots, a pacing with fill words between data
    // words while the ring is full
    regs.mvid_nominal[s] = 700;
    write_stream_regs(s);
    snapshot();
    mvid_expect(s, 24'd700, FRAMER_LAG);
  endtask

  // ==========================================================================
  // Run: capture pulses of the clock controllers
  // ==========================================================================

  function automatic logic [15:0] idle_lane_word(int lane, int cycle);
    logic [15:0] word;
    for (int k = 0; k < 16; k++) begin
      int position = 16 * cycle + k;
      int block = position / 132;
      int offset = position % 132;
      if (offset < 4) word[k] = (offset < 2);
      else word[k] = scrambler_vector[lane][block][offset - 4];
    end
    return word;
  endfunction

  function automatic bit lanes_match(int cycle);
    logic [15:0] now [4];
    now[0] = phy_lane0;
    now[1] = phy_lane1;
    now[2] = phy_lane2;
    now[3] = phy_lane3;
    for (int lane = 0; lane < 4; lane++) if (now[lane] !== idle_lane_word(lane, cycle)) return 0;
    return 1;
  endfunction

  function automatic bit lanes_zero();
    return (phy_lane0 | phy_lane1 | phy_lane2 | phy_lane3) === 16'h0;
  endfunction

  task automatic scan_clock_pulses(int count);
    scan_run = 1;
    repeat (count) @(posedge scan_clk);
    scan_run = 0;
    @(negedge scan_clk);
    #(1.0);
  endtask

  // The counts load on the pclk tree, here at scan_clk edges with scan_en
  // low, so that no chain moves before the window
  task automatic load_pulse_counts(int core, int link);
    scan_core_pulses = 2'(core);
    scan_lnk_pulses = 2'(link);
    scan_clock_pulses(4);
  endtask

  // Each controller arms while scan_en is high and opens its window after
  // scan_en falls. scan_clk stays parked while scan_en is high.
  task automatic arm_controllers();
    scan_en = 1;
    #(150.0);
  endtask

  task automatic open_window();
    scan_en = 0;
    #(150.0);
  endtask

  // Enough passes for a shift edge to meet a trailer in flight at seed 1
  int test_mode_passes = 12;

  task automatic run_capture();
    int           cycle;
    int           found;
    logic [255:0] r;
    string        path = {cases_dir, "/capture.hex"};
    startup();
    for (int j = 0; j < 4096; j++) vectors[j] = {8'hFF, 248'h0};
    $readmemh(path, vectors);
    regs.enable = 1;
    regs.scramble = 1;
    regs.stream_enable = 4'b0001;
    for (int k = 0; k < SLOTS - 1; k++) regs.slot_table[k] = 4'b1000;
    r = vectors[0];
    regs.kp = r[196:192];
    regs.ki = r[148:144];
    regs.jitter = r[100:96];
    regs.fill_base = r[55:48];
    r = vectors[1];
    regs.mvid_nominal[0] = r[215:192];
    regs.nvid[0] = r[167:144];
    regs.latency[0] = r[127:96];
    regs.words_per_line[0] = 16;
    regs.lines_per_frame[0] = 16;
    write_config();
    snapshot();

    // Link path
    // The core is held in reset, so the link sends scrambled idle blocks
    // that start at its own reset and follow the scrambler vectors.
    core_fall();
    #(100.0);
    pulse_resets(0, 1, 0);
    #(1000.0);
    checker_on = 0;
    scan_mode = 1;
    #(200.0);
    found = -1;
    for (int c = 0; c < 4000 && found < 0; c++) if (lanes_match(c)) found = c;
    if (found < 0) fail("the lanes do not show the scrambled idle pattern when capture mode is entered");
    else note($sformatf("capture mode entered at link cycle %0d after the link reset", found));
    cycle = found;

    for (int n = 0; n < 4 && found >= 0; n++) begin
      int pulses = (n == 3) ? 3 : n;
      int taken = (pulses == 3) ? 2 : pulses;
      load_pulse_counts(pulses, pulses);
      arm_controllers();
      if (!lanes_match(cycle)) fail($sformatf("the link moved while its controller armed for %0d pulses", pulses));
      open_window();
      if (!lanes_match(cycle + taken)) begin
        fail($sformatf("the link moved by other than %0d cycles in a capture of %0d pulses", taken, pulses));
        for (int d = -2; d <= 4; d++) if (lanes_match(cycle + d)) note($sformatf("the link moved by %0d cycles", d));
      end else begin
        note($sformatf("capture of %0d pulses: the link moved by %0d cycles", pulses, taken));
      end
      cycle += taken;
    end

    // Shift, then a reset in test mode
    // Shift edges load the chains, so the ports carry scan data and nothing
    // is judged. The reset pins act through the synchronizer bypass, so the
    // window's two pulses reset the core and link, and scan_clk edges with
    // scan_en low reset the pclk domain.
    scan_core_pulses = 2'd2;
    scan_lnk_pulses = 2'd2;
    scan_en = 1;
    #(150.0);
    scan_clock_pulses(8);
    lnk_rst_n = 0;
    open_window();
    if (!lanes_zero()) fail("PHY lanes are not zero after a capture with lnk_rst_n low");
    if (ing_ready !== 1'b0) fail("ing_ready is not low after a capture with core_rst_n low");
    apb_rst_n = 0;
    scan_clock_pulses(4);
    if (apb_ready !== 1'b0) fail("apb_ready is not low after scan_clk edges in capture with apb_rst_n low");

    // Back to functional clocks, where every domain is reset again and the
    // settings are written and taken by a snapshot
    scan_mode = 0;
    #(200.0);
    pulse_resets(1, 1, 1);
    settings::restore_registers();
    settings::clear_snapshot();
    write_config();
    #(500.0);
    snapshot();

    // Core path
    // Each pulse takes one clock-sync packet into the rate loop, and MVID
    // shows how many were taken once functional clocks run again.
    for (int j = 2; j < 4096; j++) begin
      int pulses;
      r = vectors[j];
      if (r[255:248] === 8'hFF) break;
      pulses = r[239:192];

      scan_mode = 1;
      #(200.0);
      load_pulse_counts(pulses, pulses);
      arm_controllers();

      // Capture window, with the ingress pins held by this run
      ingress_manual = 1;
      ing_data = header_word(4'h3, 0);
      ing_data[119:72] = r[191:144];
      ing_tsync = r[143:96];
      ing_sop = 1;
      ing_eop = 1;
      ing_valid = 1;
      open_window();
      ing_valid = 0;
      ing_sop = 0;
      ing_eop = 0;
      ingress_manual = 0;

      // A rising scan_en after the window must add no pulse
      arm_controllers();
      scan_mode = 0;
      scan_en = 0;
      #(200.0);
      poll_reg(stream_reg(0, REG_MVID), {8'h0, r[71:48]}, 32'hFFFFFF,
               $sformatf("MVID after a capture of %0d pulses", pulses));
    end

    test_modes_in_traffic(test_mode_passes);
  endtask

  // Stream 0 alone in every slot, with the other streams' registers at reset
  task automatic write_stream_zero();
    write_ctrl();
    write_loop();
    write_stream_regs(0);
    write_slot_table();
  endtask

  // Shift and a capture of two pulses entered in mid-traffic, then every
  // domain reset in func. No design assertion may fail, in the test modes or
  // on the edges before the resets take hold, and the traffic after each
  // reset passes the usual checks.
  task automatic test_modes_in_traffic(int passes);
    traffic_on = 0;
    wait_ingress_idle();
    checker_on = 1;
    pulse_resets(1, 1, 1);
    settings::clear_snapshot();
    default_config(1000, 8, 6);
    regs.stream_enable = 4'b0001;
    regs.fill_base = 4;
    for (int k = 0; k < SLOTS - 1; k++) regs.slot_table[k] = 4'b1000;
    for (int s = 1; s < 4; s++) begin
      regs.mvid_nominal[s] = '0;
      regs.nvid[s] = '0;
      regs.latency[s] = '0;
      regs.words_per_line[s] = '0;
      regs.lines_per_frame[s] = '0;
    end
    write_stream_zero();
    snapshot();
    traffic_words = '{16, 0, 0, 0};
    traffic_duty = 0.3;
    scan_core_pulses = 2'd2;
    scan_lnk_pulses = 2'd2;

    // The lanes run about two MTPs behind the framer. A pass that starts 22
    // to 31 ns after the lanes show slot 56 freezes the framer within a few
    // words of its trailer, so that the shift edges launch it. The start
    // steps by 1.5 ns from pass to pass and the shift takes five pulses down
    // to one. The odd fraction of a nanosecond keeps every pin change of the
    // pass off the clock edges.
    for (int pass = 0; pass < passes; pass++) begin
      int pulses = 5 - pass % 5;
      traffic_on = 1;
      #(500.0);
      do @(posedge lnk_clk); while (st.slot < 56 || st.slot >= 60);
      #(22.37 + 1.5 * (pass % 7));
      traffic_on = 0;

      // Shift and capture, with the lanes unjudged. Beats offered while the
      // core tree stands look accepted at the port, and the core reset
      // below discards them with the rest of that epoch.
      checker_on = 0;
      scan_mode = 1;
      #(60.0);
      scan_en = 1;
      #(60.0);
      scan_clock_pulses(pulses);
      #(10.0);
      scan_en = 0;
      #(40.0);
      scan_en = 1;
      #(20.0);
      scan_mode = 0;
      scan_en = 0;
      mode_exit_time = $realtime;

      // Every domain reset in func, once the clock switches have handed
      // back, which a late first stage can delay past the lane and ready
      // checks' allowance. The domains run on the shifted state until then.
      #(50.0);
      checker_on = 1;
      pulse_resets(1, 1, 1, 150.0);
      settings::restore_registers();
      settings::clear_snapshot();
      write_stream_zero();
      snapshot();
    end
    traffic_on = 1;
    #(1000.0);
    traffic_on = 0;
    end_checks();
  endtask

  // ==========================================================================
  // Run: event counters at their limit
  // ==========================================================================

  // Every count of this run comes from events at the ports, and the lane
  // checker follows the whole run. Every stream is lossy, since nearly all
  // of its main-link words meet a full ring.

  localparam logic [23:0] DRY_RATE     = 24'd1000;
  localparam logic [23:0] HELD_NVID    = 24'h800000;
  localparam int          HELD_WORDS   = 256 + READ_AHEAD;
  localparam int          EXACT_MARGIN = 1000;
  localparam int          STOP_WORDS   = 250;

  int expected_bad = 0;
  int expected_discard = 0;
  int expected_drop = 0;
  int expected_overflow [4] = '{0, 0, 0, 0};

  // Packets
  function automatic void main_packet(int stream, int words, bit close);
    send_main(stream, words, 0, close);
  endfunction

  function automatic void raw_sdp(int stream, bit [1:0] frame, bit [15:0] line);
    logic [127:0] header = header_word(4'h2, stream);
    header[121:120] = frame;
    header[119:104] = line;
    send_raw(1, 0, header);
    send_raw(0, 0, random_word());
    send_raw(0, 0, random_word());
    send_raw(0, 1, random_word());
  endfunction

  function automatic void raw_discard(int stream);
    send_raw(1, 1, header_word(4'h1, stream));
  endfunction

  function automatic void raw_stray();
    send_raw(0, 0, random_word());
  endfunction

  // Ingress queue kept short
  task automatic ingress_room();
    while (ingress_queue.size() > 512) @(posedge core_clk);
  endtask

  // A dry stream has MVID equal to NVID and never gets a word, so with a
  // fill target of 0 each of its slots is an underrun. A held stream has an
  // MVID of 0, so its ring fills and stays full. Its NVID stands far above
  // any credit, because the framer may take a new NVID a slot before the new
  // MVID, and twice the dry rate could leave the credit at NVID. Streams 2
  // and 3 share slots 2 to 62 while 0 and 1 run dry, and the other way round.
  function automatic void saturation_config(bit [3:0] dry, bit [3:0] enabled, bit low_dry);
    regs.enable = 1;
    regs.scramble = 1;
    regs.stream_enable = enabled;
    regs.kp = 8;
    regs.ki = 12;
    regs.jitter = 10;
    regs.fill_base = 0;
    for (int k = 0; k < SLOTS - 1; k++) begin
      int owner = (k < 2) ? k : 2 + k % 2;
      if (low_dry) owner = owner ^ 2;
      regs.slot_table[k] = {2'b10, 2'(owner)};
    end
    regs.slot_table[SLOTS - 1] = 4'h0;
    for (int s = 0; s < 4; s++) begin
      regs.mvid_nominal[s] = dry[s] ? DRY_RATE : 24'd0;
      regs.nvid[s] = dry[s] ? DRY_RATE : HELD_NVID;
      regs.latency[s] = 32'd64;
      regs.words_per_line[s] = 16'hFFFF;
      regs.lines_per_frame[s] = 16'd16;
    end
  endfunction

  task automatic saturation_snapshot(bit [3:0] dry, bit [3:0] enabled, bit low_dry);
    saturation_config(dry, enabled, low_dry);
    write_config();
    snapshot();
  endtask

  // Snapshot taken by the core alone, with the link held in reset
  task automatic core_snapshot(bit [3:0] dry, bit [3:0] enabled, bit low_dry);
    saturation_config(dry, enabled, low_dry);
    write_config();
    core_request();
    poll_reg(REG_SNAPSHOT, 32'h0, 32'h100, "core snapshot busy");
  endtask

  // Snapshot request without a wait
  task automatic core_request();
    apb_write_reg(REG_SNAPSHOT, 32'h1);
    settings::take_snapshot();
    for (int s = 0; s < 4; s++) mvid_expect(s, (regs.mvid_nominal[s] < regs.nvid[s]) ? regs.mvid_nominal[s] : regs.nvid[s]);
  endtask

  // New MVID of some streams, NVID unchanged
  task automatic streams_rate(bit [3:0] streams, logic [23:0] mvid);
    for (int s = 0; s < 4; s++) begin
      if (!streams[s]) continue;
      regs.mvid_nominal[s] = mvid;
      apb_write_reg(stream_reg(s, REG_MVID_NOMINAL), {8'h0, mvid});
    end
    snapshot();
  endtask

  // Read once the status words are certainly newer than the last event
  task automatic expect_settled(logic [11:0] addr, logic [31:0] value, logic [31:0] mask, string what);
    #(2000.0);
    expect_reg(addr, value, mask, what);
  endtask

  // Event bit clear after W1C, with its events stopped. Only that bit is
  // enabled, so irq follows it.
  task automatic event_cleared(int irq_bit, string what);
    logic [31:0] value;
    apb_write_reg(REG_IRQ_ENABLE, 32'(1) << irq_bit);
    #(1000.0);
    apb_read_reg(REG_IRQ_STATUS, value);
    check_irq_pin(value[irq_bit], {what, ": irq with the event bit as read"});
    apb_write_reg(REG_IRQ_STATUS, 32'(1) << irq_bit);
    #(1000.0);
    expect_reg(REG_IRQ_STATUS, 32'h0, 32'(1) << irq_bit, {what, ": event bit after W1C with no event"});
    check_irq_pin(0, {what, ": irq after W1C with no event"});
  endtask

  // Event bit and irq set again by an event at the limit
  task automatic event_at_limit(int irq_bit, logic [11:0] addr, int shift, string what);
    apb_write_reg(REG_IRQ_ENABLE, 32'(1) << irq_bit);
    poll_reg(REG_IRQ_STATUS, 32'(1) << irq_bit, 32'(1) << irq_bit, {what, ": event bit set by an event at the limit"});
    check_irq_pin(1, {what, ": irq with the event bit set"});
    expect_settled(addr, 32'hFFFF << shift, 32'hFFFF << shift, {what, " after an event at the limit"});
  endtask

  // A held stream takes 256 words into its ring and two into the framer's
  // read-ahead, and every later word meets the full ring
  task automatic fill_held(int stream);
    string what = $sformatf("stream %0d overflow count", stream);
    main_packet(stream, 300, 1);
    wait_ingress_idle();
    expected_overflow[stream] = 300 - HELD_WORDS;
    poll_reg(stream_reg(stream, REG_FILL), 32'd256, 32'h1FF, $sformatf("stream %0d full ring", stream));
    poll_reg(stream_reg(stream, REG_STREAM_COUNTS), expected_overflow[stream], 32'hFFFF, {what, " after 300 words"});
  endtask

  // Held stream words and queue-full SDPs
  task automatic flood_held(int stream, int words, int drop_stream, int drops);
    int packets = (words + 1023) / 1024;
    for (int p = 0; p < packets; p++) begin
      int size = (words - 1024 * p > 1024) ? 1024 : words - 1024 * p;
      int share = drops / (packets - p);
      ingress_room();
      main_packet(stream, size, 1);
      expected_overflow[stream] += size;
      for (int j = 0; j < share; j++) begin
        if (j % 128 == 0) ingress_room();
        raw_sdp(drop_stream, 2'd1, 16'd0);
      end
      drops -= share;
      expected_drop += share;
    end
  endtask

  // A held stream's packet cut short by a packet for a stream that is off
  // counts one bad packet, one discard and the words lost to the full ring.
  task automatic flood_groups(int stream, int off, int groups, int words, int drop_stream, int drops);
    for (int g = 0; g < groups; g++) begin
      int left = groups - g;
      int size = (words + left - 1) / left;
      int share = drops / left;
      if (g % 64 == 0) ingress_room();
      main_packet(stream, size, 0);
      raw_discard(off);
      for (int j = 0; j < share; j++) raw_sdp(drop_stream, 2'd1, 16'd0);
      words -= size;
      drops -= share;
      expected_overflow[stream] += size;
      expected_drop += share;
      expected_bad++;
      expected_discard++;
    end
  endtask

  // Overflow count at its limit
  task automatic overflow_at_limit(int stream);
    logic [11:0] counts = stream_reg(stream, REG_STREAM_COUNTS);
    string       what = $sformatf("stream %0d overflow count", stream);
    wait_ingress_idle();
    poll_reg(counts, 32'hFFFE, 32'hFFFF, {what, " one below the limit"});
    main_packet(stream, 1, 1);
    wait_ingress_idle();
    poll_reg(counts, 32'hFFFF, 32'hFFFF, {what, " at the limit"});
    event_cleared(IRQ_OVERFLOW, what);
    main_packet(stream, 1, 1);
    event_at_limit(IRQ_OVERFLOW, counts, 0, what);
    main_packet(stream, 400, 1);
    wait_ingress_idle();
    expect_settled(counts, 32'hFFFF, 32'hFFFF, {what, " after 400 more words"});
  endtask

  // Underrun count read at an exact value below the limit. Each underrun of
  // a dry stream is a fill word in one of its slots, so the lanes give the
  // count as the fills since the stream's last data word. Words sent to the
  // stream end its underruns, and an MVID of 0 then keeps most of them in
  // the ring while the count is read. The first of them on the lanes closes
  // the run of fills.
  task automatic underruns_exact(int stream, realtime timeout);
    logic [11:0] counts = stream_reg(stream, REG_STREAM_COUNTS);
    string       what = $sformatf("stream %0d underrun count", stream);
    int          first = expected_data[stream].size();
    realtime     start = $realtime;
    int          count;
    while (st.fills_since_data[stream] < 16'hFFFF - EXACT_MARGIN) begin
      #(1000.0);
      if ($realtime - start > timeout) begin
        fail($sformatf("%s: %0d fills on the lanes after %0.0f ns", what, st.fills_since_data[stream], timeout));
        return;
      end
    end
    main_packet(stream, STOP_WORDS, 1);
    wait_ingress_idle();
    streams_rate(4'b0001 << stream, 24'd0);
    while (st.next[stream] <= first) begin
      @(posedge lnk_clk);
      if ($realtime - start > timeout) begin
        fail($sformatf("%s: the words sent to end the underruns never reached the lanes", what));
        return;
      end
    end
    count = st.fills_before_data[stream];
    note($sformatf("%s: %0d underruns on the lanes", what, count));
    if (count >= 16'hFFFF) fail($sformatf("testbench: %s read at %0d, not below the limit", what, count));
    expect_settled(counts, {16'(count), 16'h0}, 32'hFFFF0000, {what, " at the fills seen on the lanes"});
  endtask

  // Underrun counts up to the limit, never stepping back
  task automatic wait_underruns(bit [3:0] streams, realtime timeout);
    logic [15:0] last [4] = '{0, 0, 0, 0};
    realtime     start = $realtime;
    forever begin
      bit done = 1;
      for (int s = 0; s < 4; s++) begin
        logic [31:0] value;
        if (!streams[s]) continue;
        apb_read_reg(stream_reg(s, REG_STREAM_COUNTS), value);
        if (value[31:16] < last[s]) begin
          fail($sformatf("stream %0d underrun count went down from %04x to %04x", s, last[s], value[31:16]));
        end
        last[s] = value[31:16];
        if (value[31:16] != 16'hFFFF) done = 0;
      end
      if (done) break;
      if ($realtime - start > timeout) begin
        fail($sformatf("underrun counts %04x %04x %04x %04x not at the limit after %0.0f ns",
                       last[0], last[1], last[2], last[3], timeout));
        break;
      end
      #(10000.0);
    end
    note($sformatf("underrun counts of streams %b at the limit", streams));
  endtask

  // Underrun event of each dry stream alone at the limit
  task automatic underruns_at_limit(bit [3:0] dry, bit [3:0] enabled, bit low_dry);
    saturation_snapshot(4'b0000, enabled, low_dry);
    for (int s = 0; s < 4; s++) begin
      logic [11:0] counts = stream_reg(s, REG_STREAM_COUNTS);
      string       what = $sformatf("stream %0d underrun count", s);
      if (!dry[s]) continue;
      event_cleared(IRQ_UNDERRUN, what);
      saturation_snapshot(4'b0001 << s, enabled, low_dry);
      event_at_limit(IRQ_UNDERRUN, counts, 16, what);
      expect_settled(counts, 32'hFFFF0000, 32'hFFFF0000, {what, " after more underruns"});
      saturation_snapshot(4'b0000, enabled, low_dry);
    end
    saturation_snapshot(dry, enabled, low_dry);
  endtask

  // BAD_PACKET_COUNT and DISCARD_COUNT at their limit. A header of an
  // unknown type that cuts a main-link packet short counts two bad packets
  // in one cycle.
  task automatic bad_discard_at_limit(int stream, int off);
    wait_ingress_idle();
    poll_reg(REG_BAD_PACKET, 32'hFFFE, 32'hFFFF, "BAD_PACKET_COUNT one step of 2 below the limit");
    poll_reg(REG_DISCARD, 32'hFFFD, 32'hFFFF, "DISCARD_COUNT two below the limit");
    send_raw(1, 0, header_word(4'h1, stream));
    send_raw(1, 1, header_word(4'h7, stream));
    wait_ingress_idle();
    poll_reg(REG_BAD_PACKET, 32'hFFFF, 32'hFFFF, "BAD_PACKET_COUNT after a step of 2 from 0xFFFE");
    expect_reg(REG_DISCARD, 32'hFFFD, 32'hFFFF, "DISCARD_COUNT after a bad packet");
    raw_discard(off);
    raw_discard(off);
    wait_ingress_idle();
    poll_reg(REG_DISCARD, 32'hFFFF, 32'hFFFF, "DISCARD_COUNT at the limit");
    event_cleared(IRQ_BAD_PACKET, "BAD_PACKET_COUNT");
    event_cleared(IRQ_DISCARD, "DISCARD_COUNT");
    raw_stray();
    event_at_limit(IRQ_BAD_PACKET, REG_BAD_PACKET, 0, "BAD_PACKET_COUNT");
    raw_discard(off);
    event_at_limit(IRQ_DISCARD, REG_DISCARD, 0, "DISCARD_COUNT");
    for (int j = 0; j < 20; j++) begin
      send_raw(1, 0, header_word(4'h1, stream));
      send_raw(1, 1, header_word(4'h7, stream));
      raw_discard(off);
    end
    wait_ingress_idle();
    expect_settled(REG_BAD_PACKET, 32'hFFFF, 32'hFFFF, "BAD_PACKET_COUNT after 40 more");
    expect_reg(REG_DISCARD, 32'hFFFF, 32'hFFFF, "DISCARD_COUNT after 20 more");
  endtask

  // SDP_DROP_COUNT steps by 2 from 0xFFFE when both ready SDPs of the fire
  // FIFO belong to a stream that goes off. The link is held in reset, so the
  // framer takes neither, and the waiting SDPs of stream 0 leave as drops
  // that the bench can count.
  task automatic sdp_drop_at_limit();
    lnk_rst_n = 0;
    #(200.0);
    core_snapshot(4'b0011, 4'b1010, 1);
    expected_drop += 32;
    if (expected_drop != 32'hFFFE) fail($sformatf("testbench: %0d SDP drops planned, not 65534", expected_drop));
    poll_reg(REG_SDP_DROP, 32'hFFFE, 32'hFFFF, "SDP_DROP_COUNT one step of 2 below the limit");

    // Four SDPs of stream 1 due at once, two of them ready in the fire FIFO
    for (int j = 0; j < 4; j++) raw_sdp(1, 2'd0, 16'd0);
    wait_ingress_idle();
    expect_settled(REG_SDP_DROP, 32'hFFFE, 32'hFFFF, "SDP_DROP_COUNT with four SDPs due");
    core_snapshot(4'b0011, 4'b1000, 1);
    poll_reg(REG_SDP_DROP, 32'hFFFF, 32'hFFFF, "SDP_DROP_COUNT after a step of 2 from 0xFFFE");
    expect_settled(REG_SDP_DROP, 32'hFFFF, 32'hFFFF, "SDP_DROP_COUNT after the last SDPs of stream 1");
    core_snapshot(4'b0011, 4'b1011, 1);
    link_rise();
    poll_reg(REG_SNAPSHOT, 32'h0, 32'h300, "snapshot busy after the link leaves reset");
    apb_write_reg(REG_IRQ_STATUS, 32'h40);

    // Queue full again
    for (int j = 0; j < 32; j++) raw_sdp(0, 2'd1, 16'd0);
    wait_ingress_idle();
    expect_settled(REG_SDP_DROP, 32'hFFFF, 32'hFFFF, "SDP_DROP_COUNT with 32 SDPs waiting");
    event_cleared(IRQ_SDP_DROPPED, "SDP_DROP_COUNT");
    raw_sdp(0, 2'd1, 16'd0);
    event_at_limit(IRQ_SDP_DROPPED, REG_SDP_DROP, 0, "SDP_DROP_COUNT");
    for (int j = 0; j < 20; j++) raw_sdp(0, 2'd1, 16'd0);
    wait_ingress_idle();
    expect_settled(REG_SDP_DROP, 32'hFFFF, 32'hFFFF, "SDP_DROP_COUNT after 20 more");
  endtask

  // SDP_DROP_COUNT steps by 34 from 0xFFFD when an SDP meets the full queue
  // in the cycle in which the 32 waiting SDPs of a stream are cleared and
  // its ready SDP leaves its fire slot, all as drops. That cycle follows
  // from the core edge that takes the snapshot turning their stream off. The core clock is held while the request crosses, so
  // the core takes it at a fixed edge once the clock runs again, and the
  // SDP's last beat is placed on the edge of the removal.
  task automatic sdp_drop_step_three(int counted);
    int queue_full_drops = 32'hFFFD - 32 - counted;
    for (int j = 0; j < queue_full_drops; j++) begin
      if (j % 128 == 0) ingress_room();
      raw_sdp(0, 2'd1, 16'd0);
    end
    wait_ingress_idle();
    lnk_rst_n = 0;
    #(200.0);
    core_snapshot(4'b0011, 4'b1010, 1);
    poll_reg(REG_SDP_DROP, 32'hFFFD, 32'hFFFF, "SDP_DROP_COUNT three below the limit");

    // One SDP of stream 1 ready in its fire slot. Three more due behind it
    // and 29 for its next frame fill the queue.
    for (int j = 0; j < 4; j++) raw_sdp(1, 2'd0, 16'd0);
    wait_ingress_idle();
    for (int j = 0; j < 29; j++) raw_sdp(1, 2'd1, 16'd0);
    wait_ingress_idle();
    expect_settled(REG_SDP_DROP, 32'hFFFD, 32'hFFFF, "SDP_DROP_COUNT with the queue full");

    // Stream 1 off, with the core clock held while the request crosses.
    // The SDP's header is taken before the clock stops, which puts its last
    // beat in the cycle of the removal.
    saturation_config(4'b0011, 4'b1000, 1);
    write_ctrl();
    @(posedge core_clk);
    raw_sdp(3, 2'd1, 16'd0);
    @(posedge core_clk);
    #(0.2);
    core_hold = 1;
    core_request();
    #(100.0);
    core_hold = 0;
    poll_reg(REG_SNAPSHOT, 32'h0, 32'h100, "core snapshot busy");
    poll_reg(REG_SDP_DROP, 32'hFFFF, 32'hFFFF, "SDP_DROP_COUNT after a step of 34 from 0xFFFD");
    expect_settled(REG_SDP_DROP, 32'hFFFF, 32'hFFFF, "SDP_DROP_COUNT after the last SDPs of stream 1");
    core_snapshot(4'b0011, 4'b1011, 1);
    link_rise();
    poll_reg(REG_SNAPSHOT, 32'h0, 32'h300, "snapshot busy after the link leaves reset");
    apb_write_reg(REG_IRQ_STATUS, 32'h40);
  endtask

  // Core reset in mid-traffic
  task automatic core_reset_counts();
    logic [31:0] first [4];
    logic [31:0] value;
    for (int j = 0; j < 3000; j++) raw_stray();
    #(1000.0);
    pulse_resets(1, 0, 0);
    ingress_queue.delete();
    #(1500.0);
    expect_reg(REG_BAD_PACKET, 32'h0, '1, "BAD_PACKET_COUNT after a core reset");
    expect_reg(REG_SDP_DROP, 32'h0, '1, "SDP_DROP_COUNT after a core reset");
    expect_reg(REG_DISCARD, 32'h0, '1, "DISCARD_COUNT after a core reset");
    for (int s = 0; s < 4; s++) begin
      apb_read_reg(stream_reg(s, REG_STREAM_COUNTS), first[s]);
      if (first[s][15:0] != 16'h0) fail($sformatf("stream %0d overflow count %04x after a core reset", s, first[s][15:0]));
      if (s >= 2 && first[s][31:16] != 16'h0) fail($sformatf("stream %0d underrun count %04x after a core reset", s, first[s][31:16]));
      if (s < 2 && first[s][31:16] >= 16'h8000) fail($sformatf("stream %0d underrun count %04x after a core reset", s, first[s][31:16]));
    end

    for (int j = 0; j < 3; j++) raw_stray();
    raw_discard(2);
    raw_discard(2);
    for (int j = 0; j < 33; j++) raw_sdp(0, 2'd1, 16'd0);
    wait_ingress_idle();
    poll_reg(REG_BAD_PACKET, 32'd3, '1, "BAD_PACKET_COUNT counting again after a core reset");
    poll_reg(REG_DISCARD, 32'd2, '1, "DISCARD_COUNT counting again after a core reset");
    poll_reg(REG_SDP_DROP, 32'd1, '1, "SDP_DROP_COUNT counting again after a core reset");
    fill_held(3);
    for (int s = 0; s < 2; s++) begin
      apb_read_reg(stream_reg(s, REG_STREAM_COUNTS), value);
      if (value[31:16] <= first[s][31:16] || value[31:16] >= 16'h8000) begin
        fail($sformatf("stream %0d underrun count %04x, %04x before, after a core reset", s, value[31:16], first[s][31:16]));
      end
    end
  endtask

  // LINK_IDLE_COUNT at its limit. With the core clock stopped the link sends
  // only idle blocks. Shortly before the limit the core clock runs again, so
  // that the count stands still and must equal the idle blocks that the
  // lanes showed since the link's release.
  task automatic idle_at_limit(realtime timeout);
    logic [15:0] last = 0;
    logic [31:0] value;
    realtime     start = $realtime;
    wait_ingress_idle();
    core_hold = 1;
    while (st.idle_blocks < 16'hFFFF - EXACT_MARGIN) begin
      #(20000.0);
      apb_read_reg(REG_LINK_IDLE, value);
      if (value[15:0] < last) fail($sformatf("LINK_IDLE_COUNT went down from %04x to %04x", last, value[15:0]));
      last = value[15:0];
      if ($realtime - start > timeout) begin
        fail($sformatf("LINK_IDLE_COUNT reads %04x after %0.0f ns of idle blocks", last, timeout));
        return;
      end
    end
    core_hold = 0;
    #(3000.0);
    apb_read_reg(REG_LINK_IDLE, value);
    note($sformatf("LINK_IDLE_COUNT reads %0d with %0d idle blocks on the lanes", value[15:0], st.idle_blocks));
    if (st.idle_blocks >= 16'hFFFF) fail($sformatf("testbench: LINK_IDLE_COUNT read at %0d, not below the limit", st.idle_blocks));
    if (value[15:0] != 16'(st.idle_blocks)) begin
      fail($sformatf("LINK_IDLE_COUNT reads %0d, the lanes showed %0d idle blocks", value[15:0], st.idle_blocks));
    end
    last = value[15:0];
    core_hold = 1;
    forever begin
      #(20000.0);
      apb_read_reg(REG_LINK_IDLE, value);
      if (value[15:0] < last) fail($sformatf("LINK_IDLE_COUNT went down from %04x to %04x", last, value[15:0]));
      last = value[15:0];
      if (last == 16'hFFFF) break;
      if ($realtime - start > timeout) begin
        fail($sformatf("LINK_IDLE_COUNT reads %04x after %0.0f ns of idle blocks", last, timeout));
        break;
      end
    end
    note("LINK_IDLE_COUNT at the limit");
    expect_settled(REG_LINK_IDLE, 32'hFFFF, '1, "LINK_IDLE_COUNT after more idle blocks");

    // Data blocks, then an underflow at the limit
    event_cleared(IRQ_LINK_UNDERFLOW, "LINK_IDLE_COUNT");
    core_hold = 0;
    #(1000.0);
    core_hold = 1;
    event_at_limit(IRQ_LINK_UNDERFLOW, REG_LINK_IDLE, 0, "LINK_IDLE_COUNT");
    core_hold = 0;
  endtask

  // Link reset in mid-traffic
  task automatic link_reset_count();
    realtime     released;
    logic [31:0] early;
    logic [31:0] later;
    real         block_ns = 8.25 * lnk_period;
    #(1000.0);
    pulse_resets(0, 1, 0);
    released = $realtime;
    #(1000.0);
    apb_read_reg(REG_LINK_IDLE, early);
    if (early[15:0] > int'(($realtime - released) / block_ns) + 2) begin
      fail($sformatf("LINK_IDLE_COUNT reads %0d 1 us after a link reset", early[15:0]));
    end
    core_hold = 1;
    #(3000.0);
    apb_read_reg(REG_LINK_IDLE, later);
    core_hold = 0;
    if (later[15:0] < early[15:0] + 100 || later[15:0] > int'(($realtime - released) / block_ns) + 2) begin
      fail($sformatf("LINK_IDLE_COUNT reads %0d after 3 us of idle blocks, %0d before", later[15:0], early[15:0]));
    end
    poll_reg(REG_SNAPSHOT, 32'h0, 32'h300, "snapshot busy after the link reset");
  endtask

  task automatic run_saturation();
    for (int s = 0; s < 4; s++) lossy[s] = 1;
    startup();
    expect_reg(REG_VERSION, 32'h00020020, '1, "VERSION");

    // Streams 2 and 3 run dry, 0 and 1 are held and overflow in turn. The
    // deadline queue is full of SDPs for the next frame of stream 0, whose
    // position never moves. Streams 2 and 3 first hold two words each, so
    // that the lanes show where their underruns begin.
    saturation_snapshot(4'b0000, 4'b1111, 0);
    main_packet(2, 2, 1);
    main_packet(3, 2, 1);
    wait_ingress_idle();
    saturation_snapshot(4'b1100, 4'b1111, 0);
    for (int j = 0; j < 32; j++) raw_sdp(0, 2'd1, 16'd0);
    raw_stray();
    expected_bad++;
    fill_held(0);
    flood_held(0, 32'hFFFE - expected_overflow[0], 0, 25000);
    overflow_at_limit(0);
    fill_held(1);
    flood_held(1, 32'hFFFE - expected_overflow[1], 0, 25000);
    overflow_at_limit(1);
    expect_reg(REG_SDP_DROP, expected_drop, 32'hFFFF, "SDP_DROP_COUNT after the first floods");
    expect_reg(REG_BAD_PACKET, expected_bad, 32'hFFFF, "BAD_PACKET_COUNT after the first floods");
    underruns_exact(2, 300000.0);
    underruns_exact(3, 300000.0);
    streams_rate(4'b1100, DRY_RATE);
    wait_underruns(4'b1100, 300000.0);
    underruns_at_limit(4'b1100, 4'b1111, 0);

    // Streams 0 and 1 run dry, 2 and 3 are held in turn while the other is
    // off and takes the discards. The groups of the two halves add up to
    // 0xFFFD discards and, with the stray beat, 0xFFFE bad packets. The
    // floods leave SDP_DROP_COUNT 32 below 0xFFFE, the SDPs that wait.
    saturation_snapshot(4'b0011, 4'b0111, 1);
    fill_held(2);
    flood_groups(2, 3, 32767, 32'hFFFE - expected_overflow[2], 0, (32'hFFFE - 32 - expected_drop) / 2);
    overflow_at_limit(2);
    expect_reg(REG_DISCARD, expected_discard, 32'hFFFF, "DISCARD_COUNT after the groups with stream 2");
    saturation_snapshot(4'b0011, 4'b1011, 1);
    fill_held(3);
    flood_groups(3, 2, 32'hFFFD - expected_discard, 32'hFFFE - expected_overflow[3], 0, 32'hFFFE - 32 - expected_drop);
    overflow_at_limit(3);
    bad_discard_at_limit(3, 2);
    underruns_exact(0, 300000.0);
    underruns_exact(1, 300000.0);
    streams_rate(4'b0011, DRY_RATE);
    wait_underruns(4'b0011, 300000.0);
    underruns_at_limit(4'b0011, 4'b1011, 1);
    sdp_drop_at_limit();

    core_reset_counts();
    sdp_drop_step_three(1);
    idle_at_limit(1200000.0);
    link_reset_count();
    note($sformatf("saturation run: %0d core cycles in %0.1f us", core_edge, $realtime / 1000.0));
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    if ($value$plusargs("test=%s", test_name)) ;
    if ($value$plusargs("period_ns=%f", core_period)) ;
    if ($value$plusargs("cases=%s", cases_dir)) ;
    if ($value$plusargs("seed=%d", seed)) ;
    if ($value$plusargs("errors=%d", max_printed)) ;
    if ($value$plusargs("passes=%d", test_mode_passes)) ;
    // The design's assertions stay off until startup has held every reset
    // for its minimum length. From a random start a domain may run out of
    // reset for a few edges before its synchronized reset arrives.
    $assertoff;
    void'($urandom(seed));
    for (int lane = 0; lane < 4; lane++) begin
      string path;
      logic [127:0] lane_vector [SCR_BLOCKS];
      path = $sformatf("%s/scrambler_lane%0d.hex", cases_dir, lane);
      for (int j = 0; j < SCR_BLOCKS; j++) lane_vector[j] = 'x;
      $readmemh(path, lane_vector);
      for (int j = 0; j < SCR_BLOCKS; j++) scrambler_vector[lane][j] = lane_vector[j];
      if ($isunknown(lane_vector[SCR_BLOCKS - 1])) fail($sformatf("cannot read %s", path));
    end
    list_rw_regs();
    note($sformatf("run %s, core_clk %0.3f ns, seed %0d", test_name, core_period, seed));

    if (!(test_name inside {"workload",
                          "registers",
                          "rate_loop",
                          "sdp",
                          "descriptors",
                          "resets",
                          "reset_sweep",
                          "underflow",
                          "contention",
                          "discards",
                          "capture",
                          "saturation",
                          "bypass_inside_capture"})) begin
      fail($sformatf("unknown run %s", test_name));
      finish_run();
    end
    if (test_name == "saturation") watchdog_ns = 3000000.0;
    if (test_name inside {"registers", "resets", "reset_sweep", "bypass_inside_capture"}) watchdog_ns = 1500000.0;
    run_ready = 1;
  end

  // Each run sits in its own initial block. Verilator turns one initial
  // block and every task it calls into a single C++ function, and a block
  // holding all runs took 13 minutes to compile.
  initial begin
    wait (run_ready);
    if (test_name == "workload") begin
      void'($urandom(seed));
      run_workload();
      finish_run();
    end
  end

  initial begin
    wait (run_ready);
    if (test_name == "registers") begin
      void'($urandom(seed));
      run_registers();
      finish_run();
    end
  end

  initial begin
    wait (run_ready);
    if (test_name == "rate_loop") begin
      void'($urandom(seed));
      run_rate_loop();
      finish_run();
    end
  end

  initial begin
    wait (run_ready);
    if (test_name == "sdp") begin
      void'($urandom(seed));
      run_sdp();
      finish_run();
    end
  end

  initial begin
    wait (run_ready);
    if (test_name == "descriptors") begin
      void'($urandom(seed));
      run_descriptors();
      finish_run();
    end
  end

  initial begin
    wait (run_ready);
    if (test_name == "resets") begin
      void'($urandom(seed));
      run_resets();
      finish_run();
    end
  end

  initial begin
    wait (run_ready);
    if (test_name == "reset_sweep") begin
      void'($urandom(seed));
      run_reset_sweep();
      finish_run();
    end
  end

  initial begin
    wait (run_ready);
    if (test_name == "underflow") begin
      void'($urandom(seed));
      run_underflow();
      finish_run();
    end
  end

  initial begin
    wait (run_ready);
    if (test_name == "contention") begin
      void'($urandom(seed));
      run_contention();
      finish_run();
    end
  end

  initial begin
    wait (run_ready);
    if (test_name == "discards") begin
      void'($urandom(seed));
      run_discards();
      finish_run();
    end
  end

  initial begin
    wait (run_ready);
    if (test_name == "capture") begin
      void'($urandom(seed));
      run_capture();
      finish_run();
    end
  end

  initial begin
    wait (run_ready);
    if (test_name == "saturation") begin
      void'($urandom(seed));
      run_saturation();
      finish_run();
    end
  end

  initial begin
    wait (run_ready);
    if (test_name == "bypass_inside_capture") begin
      void'($urandom(seed));
      run_bypass_inside_capture();
      finish_run();
    end
  end

endmodule

