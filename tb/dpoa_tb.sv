// ----------------------------------------------------------------------------
// dpoa_tb.sv
// Self-checking top-level testbench of the adapter
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module dpoa_tb;

  import dpoa_tb_pkg::*;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real core_period = 1.176;
  real lnk_period  = 1.6;
  real pclk_period = 10.0;
  real scan_period = 10.0;
  bit  core_hold   = 0;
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

  initial begin
    #(2.17);
    forever #(pclk_period / 2.0) pclk = ~pclk;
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

  logic         core_rst_n = 0;
  logic         lnk_rst_n = 0;
  logic         apb_rst_n = 0;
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

  initial begin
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
  localparam realtime CLOSE_NS = 0.02;

  function automatic bit in_reset_sampled(longint sample_edge, longint fall_edge, longint rise_edge, bit low,
                                          bit fall_close, bit rise_close);
    longint enter = fall_edge + 2 + fall_close;
    longint leave = rise_edge + 3 + rise_close;
    if (fall_edge < 0 || sample_edge - 1 < enter) return 0;
    return low || sample_edge - 1 < leave;
  endfunction

  function automatic bit core_in_reset_sampled();
    return in_reset_sampled(core_edge, core_fall_edge, core_rise_edge, core_low, core_fall_close, core_rise_close);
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
    core_edge_time = $realtime;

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
    pclk_edge_time = $realtime;
    if (!scan_mode && apb_ready === 1'b1
        && in_reset_sampled(pclk_edge, apb_fall_edge, apb_rise_edge, apb_low, apb_fall_close, apb_rise_close)) begin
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
  endfunction

  function automatic void core_rise();
    core_rst_n = 1;
    core_low = 0;
    core_rise_time = $realtime;
    core_rise_edge = core_edge;
    core_rise_close = $realtime - core_edge_time < CLOSE_NS;
    flush_open_packet();
    for (int s = 0; s < 4; s++) epoch_floor[s] = expected_data[s].size();
    foreach (sdps[j]) if (sdps[j].accepted) sdps[j].cancelled = 1'b1;
    core_epoch_pending = 1;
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
    end else begin
      core_fall();
      apb_fall();
      #(100.0);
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
      if (!sdps[j].accepted || sdps[j].cancelled) continue;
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
    expect_reg(REG_VERSION, 32'h00010020, '1, "VERSION");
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
    if (!at_time(apb_done_time, apb_ready_time)) begin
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

  task automatic run_underflow();
    int idle_before;
    int underflows_before;
    startup();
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

  logic [15:0] lane_sample [4];

  function automatic logic [15:0] idle_lane_word(int lane, int cycle, bit scrambled);
    logic [15:0] word;
    for (int k = 0; k < 16; k++) begin
      int position = 16 * cycle + k;
      int block = position / 132;
      int offset = position % 132;
      if (offset < 4) word[k] = (offset < 2);
      else word[k] = scrambled ? scrambler_vector[lane][block][offset - 4] : 1'b0;
    end
    return word;
  endfunction

  function automatic bit lanes_match(int cycle, bit scrambled);
    logic [15:0] now [4];
    now[0] = phy_lane0;
    now[1] = phy_lane1;
    now[2] = phy_lane2;
    now[3] = phy_lane3;
    for (int lane = 0; lane < 4; lane++) if (now[lane] !== idle_lane_word(lane, cycle, scrambled)) return 0;
    return 1;
  endfunction

  // The cycle in which the snapshot turns scrambling on may carry plain bits
  // below some bit and scrambled bits from it on
  function automatic bit lanes_switch(int cycle);
    logic [15:0] now [4];
    now[0] = phy_lane0;
    now[1] = phy_lane1;
    now[2] = phy_lane2;
    now[3] = phy_lane3;
    for (int split = 1; split < 16; split++) begin
      logic [15:0] upper = 16'hFFFF << split;
      bit          ok = 1;
      for (int lane = 0; lane < 4; lane++) begin
        logic [15:0] want = (idle_lane_word(lane, cycle, 0) & ~upper) | (idle_lane_word(lane, cycle, 1) & upper);
        if (now[lane] !== want) ok = 0;
      end
      if (ok) return 1;
    end
    return 0;
  endfunction

  task automatic shift_pulses(int count);
    scan_run = 1;
    repeat (count) @(posedge scan_clk);
    scan_run = 0;
    @(negedge scan_clk);
    #(1.0);
  endtask

  task automatic capture(int pulses);
    scan_core_pulses = 2'(pulses);
    scan_lnk_pulses = 2'(pulses);
    shift_pulses(4);
    scan_en = 0;
    #(150.0);
    scan_en = 1;
    #(150.0);
  endtask

  task automatic run_capture();
    int          cycle;
    bit          scrambled = 0;
    logic [255:0] r;
    string       path = {cases_dir, "/capture.hex"};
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
    #(500.0);

    // Shift: link and core in reset from their ports, scan_clk parked low
    checker_on = 0;
    scan_mode = 1;
    scan_en = 1;
    #(100.0);
    core_rst_n = 0;
    lnk_rst_n = 0;
    shift_pulses(4);

    // The link alone runs on scan_clk and sends idle blocks
    lnk_rst_n = 1;
    cycle = -1;
    for (int j = 0; j < 40 && cycle < 0; j++) begin
      shift_pulses(1);
      if ((phy_lane0 | phy_lane1 | phy_lane2 | phy_lane3) != 0) cycle = 0;
    end
    if (cycle < 0) fail("no link output on scan_clk after the link reset");
    repeat (60) begin
      shift_pulses(1);
      cycle++;
      if (lanes_match(cycle, 1)) scrambled = 1;
      else if (scrambled || (!lanes_match(cycle, 0) && !lanes_switch(cycle))) begin
        fail($sformatf("link cycle %0d on scan_clk is not the idle pattern", cycle));
      end
    end
    if (!lanes_match(cycle, 1)) fail("link does not scramble after its snapshot on scan_clk");

    for (int n = 0; n < 4; n++) begin
      int pulses = (n == 3) ? 3 : n;
      int taken = (pulses == 3) ? 2 : pulses;
      capture(pulses);
      cycle += 4;
      if (!lanes_match(cycle + taken, 1)) begin
        fail($sformatf("link moved by other than %0d cycles in a capture of %0d pulses", taken, pulses));
        for (int d = -2; d <= 4; d++) if (lanes_match(cycle + d, 1)) note($sformatf("link moved by %0d cycles", d));
      end
      cycle += taken;
      repeat (4) begin
        shift_pulses(1);
        cycle++;
        if (!lanes_match(cycle, 1)) fail($sformatf("link out of step after the capture of %0d pulses", pulses));
      end
    end

    // Core side: each pulse takes one clock-sync packet into the rate loop.
    // Every clock gate opens in shift, so the gated settings and held words
    // have loaded the APB bus by now. They are written again on functional
    // clocks, and from here scan_clk pulses only while scan_en is low.
    scan_mode = 0;
    scan_en = 0;
    #(200.0);
    write_config();
    core_rst_n = 1;
    #(500.0);
    snapshot();
    for (int j = 2; j < 4096; j++) begin
      int pulses;
      r = vectors[j];
      if (r[255:248] === 8'hFF) break;
      pulses = r[239:192];

      // Pulse counts loaded on the pclk tree, then scan_en raised with scan_clk parked
      scan_core_pulses = 2'(pulses);
      scan_lnk_pulses = 2'(pulses);
      scan_mode = 1;
      #(200.0);
      shift_pulses(4);
      scan_en = 1;
      #(150.0);

      // Capture window, with the ingress pins held by this run
      ingress_manual = 1;
      ing_data = header_word(4'h3, 0);
      ing_data[119:72] = r[191:144];
      ing_tsync = r[143:96];
      ing_sop = 1;
      ing_eop = 1;
      ing_valid = 1;
      scan_en = 0;
      #(150.0);
      ing_valid = 0;
      ing_sop = 0;
      ing_eop = 0;
      ingress_manual = 0;
      scan_en = 1;
      #(150.0);

      // Back to functional clocks to read the result
      scan_mode = 0;
      scan_en = 0;
      #(200.0);
      poll_reg(stream_reg(0, REG_MVID), {8'h0, r[71:48]}, 32'hFFFFFF,
               $sformatf("MVID after a capture of %0d pulses", pulses));
    end
    scan_mode = 0;
    scan_en = 0;
    #(200.0);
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
                          "capture"})) begin
      fail($sformatf("unknown run %s", test_name));
      finish_run();
    end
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

endmodule
