// ----------------------------------------------------------------------------
// dpoa_tb_pkg.sv
// Testbench scoreboard and lane checker state
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

package dpoa_tb_pkg;

  // ==========================================================================
  // Sizes and codes
  // ==========================================================================

  localparam int           SLOTS        = 64;
  localparam int           SDP_MAX      = 512;
  localparam int           OPEN_MAX     = 48;
  localparam int           SCR_BLOCKS   = 512;
  localparam logic [3:0]   HEADER_DATA  = 4'hC;
  localparam logic [3:0]   HEADER_IDLE  = 4'h3;
  localparam int           SDP_LATENCY  = 12;      // words after the due point
  localparam realtime      SDP_TIMEOUT  = 3000.0;  // ns from due or acceptance
  localparam realtime      CORE_IDLE_AFTER = 30.0; // ns from core_rst_n falling
  localparam realtime      FRAMER_LAG   = 600.0;   // ns from a slot's assembly to its block on the lanes
  localparam realtime      TABLE_SETTLE = 2000.0;  // ns from a snapshot to its slot table on the lanes
  localparam int           READ_AHEAD   = 2;       // words the framer holds outside the ring
  localparam int           SDP_CYCLES   = 8;       // core cycles from the slot opening to the crossing buffer
  localparam int           SDP_WRITE    = 2;       // core cycles from slot assembly to the macro write
  localparam int           SDP_DUE_SLOTS = 8;      // stream slots from the due word to the SDP's first word

  // Register offsets
  localparam logic [11:0] REG_ID              = 12'h000;
  localparam logic [11:0] REG_VERSION         = 12'h004;
  localparam logic [11:0] REG_CTRL            = 12'h008;
  localparam logic [11:0] REG_SNAPSHOT        = 12'h00C;
  localparam logic [11:0] REG_IRQ_STATUS      = 12'h010;
  localparam logic [11:0] REG_IRQ_ENABLE      = 12'h014;
  localparam logic [11:0] REG_LOOP            = 12'h018;
  localparam logic [11:0] REG_FILL_BASE       = 12'h01C;
  localparam logic [11:0] REG_STATUS          = 12'h020;
  localparam logic [11:0] REG_BAD_PACKET      = 12'h040;
  localparam logic [11:0] REG_SDP_DROP        = 12'h044;
  localparam logic [11:0] REG_DISCARD         = 12'h048;
  localparam logic [11:0] REG_LINK_IDLE       = 12'h04C;
  localparam logic [11:0] REG_MVID_NOMINAL    = 12'h100;
  localparam logic [11:0] REG_NVID            = 12'h104;
  localparam logic [11:0] REG_LATENCY         = 12'h108;
  localparam logic [11:0] REG_WORDS_PER_LINE  = 12'h10C;
  localparam logic [11:0] REG_LINES_PER_FRAME = 12'h110;
  localparam logic [11:0] REG_MVID            = 12'h120;
  localparam logic [11:0] REG_FILL            = 12'h124;
  localparam logic [11:0] REG_POSITION        = 12'h128;
  localparam logic [11:0] REG_STREAM_COUNTS   = 12'h12C;
  localparam logic [11:0] REG_SLOT_TABLE      = 12'h200;

  // Interrupt bits
  localparam int IRQ_BAD_PACKET     = 0;
  localparam int IRQ_SDP_DROPPED    = 1;
  localparam int IRQ_DISCARD        = 2;
  localparam int IRQ_OVERFLOW       = 3;
  localparam int IRQ_UNDERRUN       = 4;
  localparam int IRQ_LINK_UNDERFLOW = 5;
  localparam int IRQ_SNAPSHOT_DONE  = 6;

  function automatic logic [11:0] stream_reg(int stream, logic [11:0] offset);
    return offset + 12'(stream * 'h40);
  endfunction

  // ==========================================================================
  // Error reporting
  // ==========================================================================

  int errors = 0;
  string first_error = "";
  int    max_printed = 25;

  function automatic void fail(string message);
    errors++;
    if (errors == 1) first_error = message;
    if (errors <= max_printed) $display("BENCH ERROR %0.1f ns: %s", $realtime, message);
  endfunction

  // ==========================================================================
  // Configuration mirror
  // ==========================================================================

  typedef struct {
    bit          enable;
    bit          scramble;
    bit [3:0]    stream_enable;
    bit [4:0]    kp;
    bit [4:0]    ki;
    bit [4:0]    jitter;
    bit [7:0]    fill_base;
    bit [3:0]    slot_table [SLOTS];
    bit [23:0]   mvid_nominal [4];
    bit [23:0]   nvid [4];
    bit [31:0]   latency [4];
    bit [15:0]   words_per_line [4];
    bit [15:0]   lines_per_frame [4];
  } config_t;

  config_t regs;   // register contents on the pclk side
  config_t cfg;    // last snapshot taken by the core and link
  realtime cfg_time = 0.0;

  // Static methods, so that Verilator does not copy the structure at every caller
  class settings;

    static function automatic bit [3:0] active_streams();
      bit [3:0] owned = '0;
      for (int k = 0; k < SLOTS - 1; k++) begin
        if (cfg.slot_table[k][3]) owned[cfg.slot_table[k][1:0]] = 1'b1;
      end
      return cfg.enable ? (owned & cfg.stream_enable) : 4'b0;
    endfunction

    static function automatic int slots_of(int stream);
      int count = 0;
      for (int k = 0; k < SLOTS - 1; k++) begin
        if (cfg.slot_table[k][3] && cfg.slot_table[k][1:0] == stream) count++;
      end
      return count;
    endfunction

    static function automatic void take_snapshot();
      cfg = regs;
      cfg_time = $realtime;
    endfunction

    static function automatic void restore_registers();
      regs = cfg;
    endfunction

    static function automatic void clear_registers();
      config_t empty;
      regs = empty;
    endfunction

    static function automatic void clear_snapshot();
      config_t empty;
      cfg = empty;
    endfunction

  endclass

  function automatic int frame_words(int stream);
    return int'(cfg.words_per_line[stream]) * int'(cfg.lines_per_frame[stream]);
  endfunction

  // Link words of a stream that can sit between the framer and the lanes
  function automatic int lag_words(int stream);
    return (136 * settings::slots_of(stream) + 62) / 63 + 8;
  endfunction

  // ==========================================================================
  // Expected traffic
  // ==========================================================================

  logic [127:0] expected_data [4][$];
  bit [2:0]     expected_mark [4][$];  // per word: frame start, frame number
  realtime      expected_time [4][$];  // per word: acceptance at the ingress
  int           epoch_floor [4];     // first index of the current core epoch
  bit           lossy [4];           // ring overflow may drop words

  typedef struct {
    bit [1:0]   stream;
    bit [1:0]   frame;
    bit [15:0]  line;
    bit [3:0]   kind;
    bit [5:0]   index;
    bit [287:0] payload;
    bit         accepted;
    realtime    accept_time;
    int         entry;        // deadline queue entry, -1 when not predictable
    bit         expect_drop;  // meets a full queue
    bit         cancelled;    // lost in a core reset
    bit         withdrawn;    // its stream went inactive while it waited
    bit         may_drop;     // its stream went inactive once it was due
    bit         desc_either;  // its descriptor was rewritten while it waited
    bit [31:0]  desc_old;
    bit         desc_old_known;
  } sdp_t;

  sdp_t sdps [$];

  function automatic logic [31:0] sdp_tag(sdp_t r);
    return {r.kind, 2'b00, r.stream, r.frame, 6'b0, r.line};
  endfunction

  // Descriptor banks per stream, indexed by frame number bit 0
  bit [31:0] desc_value [4][2][64];
  bit        desc_known [4][2][64];

  // Possible MVID values per stream while a change is in flight
  bit [23:0] mvid_low [4];
  bit [23:0] mvid_high [4];
  bit [23:0] mvid_final [4];
  realtime   mvid_settle [4];

  function automatic void mvid_expect(int stream, bit [23:0] value, realtime settle = 3000.0);
    if (value < mvid_low[stream]) mvid_low[stream] = value;
    if (value > mvid_high[stream]) mvid_high[stream] = value;
    mvid_final[stream] = value;
    mvid_settle[stream] = $realtime + settle;
  endfunction

  function automatic void mvid_unknown(int stream, realtime settle);
    mvid_low[stream] = '0;
    mvid_high[stream] = 24'hFFFFFF;
    mvid_settle[stream] = $realtime + settle;
  endfunction

  function automatic void mvid_range(int stream, output longint low, output longint high);
    if ($realtime > mvid_settle[stream]) begin
      mvid_low[stream] = mvid_final[stream];
      mvid_high[stream] = mvid_final[stream];
    end
    low = mvid_low[stream];
    high = mvid_high[stream];
  endfunction

  // Scrambler output per lane and block after a link reset, from the model
  logic [127:0] scrambler_vector [4][SCR_BLOCKS];

  // Reset events seen at the ports
  realtime mode_exit_time = -1.0e9;
  realtime core_fall_time = -1.0e9;
  realtime core_rise_time = -1.0e9;
  bit      core_epoch_pending = 0;
  bit      core_low = 0;

  // The core reset as the link side sees it. While core_clk runs these are
  // the pin's times. A fall with core_clk stopped is seen from the first edge
  // after the clock starts again, since the synchronized assertion reaches
  // the domain only then (specification, section 2.5); the link side then
  // counts the reset as ended CORE_IDLE_AFTER plus 5 ns after that edge.
  realtime core_seen_fall_time = -1.0e9;
  realtime core_seen_rise_time = -1.0e9;
  bit      core_seen_low = 0;
  realtime scramble_window_end = 0.0;
  bit      scramble_reset_mode = 0;

  // ==========================================================================
  // Lane checker state
  // ==========================================================================

  typedef struct {
    // Blocks
    int unsigned block;
    bit          scramble;
    bit [22:0]   lfsr [4];
    int          idle_blocks;
    int          data_blocks;
    int          underflows;
    bit          last_data;
    realtime     last_idle_time;

    // MTP
    int          slot;
    bit [1:0]    count;
    bit [1:0]    types [SLOTS - 1];
    bit [3:0]    table_now [SLOTS];
    bit [3:0]    active_now;
    bit [3:0]    table_next [SLOTS];
    bit [3:0]    active_next;
    bit          table_open;
    int          mtps;
    longint      pos;

    // Streams
    int          next [4];
    bit          resync [4];
    int          lost [4];
    int          flushed [4];
    int          words [4];
    int          line [4];
    bit [1:0]    frame [4];
    longint      acc_low [4];
    longint      acc_high [4];
    int          data_count [4];
    int          fill_count [4];
    int          fills_since_data [4];   // fill words since the last data word
    int          fills_before_data [4];  // last run of fills that a data word ended
    bit [7:0]    target_max;
    bit          run_watch [4];          // data words counted from run_from on
    realtime     run_from [4];
    int          run_data [4];           // data words on the lanes from run_from to the first fill
    bit          run_ended [4];          // a fill on the lanes at or after run_from ended that count

    // SDPs
    int          sdp_current [4];
    int          sdp_word [4];
    int          sdp_cut [4];        // last SDP left unfinished by its stream going inactive
    int          sdp_cut_words [4];  // words of it that were sent
    int          start_id [4];       // last SDP started from the open list
    int          start_slots [4];    // slots of its stream from the word that made it due
    bit          sdp_any_descriptor [4];
    int          sdp_seen;
    bit [SDP_MAX-1:0] started;
    bit [SDP_MAX-1:0] timed_out;
    int          open_count;
    int          open_id [OPEN_MAX];
    longint      open_due_pos [OPEN_MAX];
    realtime     open_due_time [OPEN_MAX];
    bit          open_latency [OPEN_MAX];
    bit          open_cycles [OPEN_MAX];
    int          open_due_slot [OPEN_MAX];
    int          open_table [OPEN_MAX];
    int          sdp_fired;
    int          table_serial;
    int          cycles_checked;
    int          cycles_worst;
  } checker_t;

  checker_t st;

  // Start time of the block under check
  realtime  lane_time = 0.0;

  // ==========================================================================
  // Lane model
  // ==========================================================================

  // The checks are static methods of a class rather than package functions,
  // because Verilator inlines every function into its caller and the lane
  // checker then becomes one C++ function that takes minutes to compile.
  class lane_model;

    // ------------------------------------------------------------------------
    // Scrambler
    // ------------------------------------------------------------------------

    static function automatic bit [22:0] lfsr_step(bit [22:0] s);
      return {s[21:0], s[22] ^ s[20] ^ s[15] ^ s[7] ^ s[4] ^ s[1]};
    endfunction

    // State at the start of the block after the vector's last block
    static function automatic bit [22:0] lfsr_after_vector(int lane);
      bit [22:0]    s;
      logic [127:0] bits = scrambler_vector[lane][SCR_BLOCKS - 1];
      for (int k = 0; k < 23; k++) s[22 - k] = bits[105 + k];
      for (int k = 0; k < 23; k++) s = lfsr_step(s);
      return s;
    endfunction

    static function automatic logic [127:0] scrambler_bits(int lane);
      logic [127:0] bits;
      if (st.block < SCR_BLOCKS) return scrambler_vector[lane][st.block];
      for (int k = 0; k < 128; k++) begin
        bits[k] = st.lfsr[lane][22];
        st.lfsr[lane] = lfsr_step(st.lfsr[lane]);
      end
      return bits;
    endfunction

    // ------------------------------------------------------------------------
    // Position, pacing and due rule
    // ------------------------------------------------------------------------

    static function automatic bit is_due(bit [1:0] entry_frame, bit [15:0] entry_line, bit [1:0] frame, int line);
      bit [1:0] distance = entry_frame - frame;
      if (distance == 0) return int'(entry_line) <= line;
      return distance >= 2;
    endfunction

    static function automatic int words_into_frame(int stream);
      return st.line[stream] * int'(cfg.words_per_line[stream]) + st.words[stream];
    endfunction

    static function automatic void pace(int stream, bit data, bit report);
      longint low;
      longint high;
      longint nvid = cfg.nvid[stream];
      mvid_range(stream, low, high);
      if (data) begin
        if (st.acc_high[stream] + high < nvid && report) begin
          fail($sformatf("stream %0d: data word although pacing forbids it (credit at most %0d + %0d < NVID %0d)",
                         stream, st.acc_high[stream], high, nvid));
        end
        st.acc_low[stream] = ((st.acc_low[stream] + low > nvid) ? st.acc_low[stream] + low : nvid) - nvid;
        st.acc_high[stream] = st.acc_high[stream] + high - nvid;
        if (st.acc_high[stream] < st.acc_low[stream]) st.acc_high[stream] = st.acc_low[stream];
      end else begin
        st.acc_low[stream] = (st.acc_low[stream] + low < nvid) ? st.acc_low[stream] + low : nvid;
        st.acc_high[stream] = (st.acc_high[stream] + high < nvid) ? st.acc_high[stream] + high : nvid;
      end
    endfunction

    // Words of the stream that were certainly in the ring or the framer's
    // read-ahead when the framer built the slot now on the lanes, up to need
    static function automatic int words_waiting(int stream, int need);
      int count = 0;
      for (int j = st.next[stream]; j < expected_data[stream].size() && count < need; j++) begin
        if (expected_time[stream][j] > lane_time - FRAMER_LAG) break;
        count++;
      end
      return count;
    endfunction

    // A fill word where the credit certainly allows a data word and the ring
    // held enough words for the stream to be running: too few data words
    static function automatic void check_starved(int stream);
      longint low;
      longint high;
      int     need;
      if (cfg.fill_base > st.target_max) st.target_max = cfg.fill_base;
      if (lossy[stream] || st.resync[stream] || core_low || core_seen_low || core_epoch_pending) return;
      mvid_range(stream, low, high);
      if (st.acc_low[stream] + low < longint'(cfg.nvid[stream])) return;
      need = int'(st.target_max) + READ_AHEAD + 1;
      if (words_waiting(stream, need) < need) return;
      fail($sformatf("stream %0d: fill word although the credit is at least %0d + %0d of NVID %0d and %0d words wait",
                     stream, st.acc_low[stream], low, cfg.nvid[stream], need));
    endfunction

    static function automatic void open_remove(int slot);
      for (int j = slot; j < st.open_count - 1; j++) begin
        st.open_id[j] = st.open_id[j + 1];
        st.open_due_pos[j] = st.open_due_pos[j + 1];
        st.open_due_time[j] = st.open_due_time[j + 1];
        st.open_latency[j] = st.open_latency[j + 1];
        st.open_cycles[j] = st.open_cycles[j + 1];
        st.open_due_slot[j] = st.open_due_slot[j + 1];
        st.open_table[j] = st.open_table[j + 1];
      end
      st.open_count--;
    endfunction

    static function automatic void update_due(int stream);
      for (int j = 0; j < st.open_count; j++) begin
        sdp_t r = sdps[st.open_id[j]];
        if (r.stream != stream || st.open_due_pos[j] >= 0) continue;
        if (is_due(r.frame, r.line, st.frame[stream], st.line[stream])) begin
          st.open_due_pos[j] = st.pos;
          st.open_due_time[j] = $realtime;
          st.open_due_slot[j] = st.slot;
          st.open_table[j] = st.table_serial;
          st.open_cycles[j] = st.open_latency[j] && st.sdp_current[stream] < 0 && !st.table_open;
        end
      end
      mark_contention();
    endfunction

    // The latency bound holds for an SDP alone, so one due while another
    // waits is left out of the cycle count, and so is the other
    static function automatic void mark_contention();
      int due = 0;
      for (int j = 0; j < st.open_count; j++) if (st.open_due_pos[j] >= 0) due++;
      if (due < 2) return;
      for (int j = 0; j < st.open_count; j++) if (st.open_due_pos[j] >= 0) st.open_cycles[j] = 1'b0;
    endfunction

    // Position of the first slot of the stream after the word at position
    // and slot, in the assembly order of the current table
    static function automatic longint next_slot(int stream, int slot, longint position);
      int k = slot;
      for (int step = 1; step <= SLOTS; step++) begin
        k = (k + 1) % SLOTS;
        if (k != SLOTS - 1 && owner_of(st.table_now, st.active_now, k) == stream) return position + step;
      end
      return position;
    endfunction

    // Slots of the stream after the word at position and slot, up to and
    // including the word under check
    static function automatic int slots_since(int stream, int slot, longint position);
      int count = 0;
      for (longint p = position + 1; p <= st.pos; p++) begin
        int k = int'((longint'(slot) + p - position) % SLOTS);
        if (k != SLOTS - 1 && owner_of(st.table_now, st.active_now, k) == stream) count++;
      end
      return count;
    endfunction

    // The framer writes at most one word a core cycle, so the words from the
    // opening of the stream's next slot to the SDP's slot, plus the write
    // pipeline, are a lower bound on the core cycles to the crossing buffer.
    // They equal them while the crossing buffer has room and no read stalls.
    static function automatic void check_cycles(int stream, int slot, bit report);
      longint opened = next_slot(stream, st.open_due_slot[slot], st.open_due_pos[slot]);
      int     cycles = int'(st.pos - opened) + SDP_WRITE;
      st.cycles_checked++;
      if (cycles > st.cycles_worst) st.cycles_worst = cycles;
      if (cycles > SDP_CYCLES && report) begin
        fail($sformatf("stream %0d: SDP %0d reaches the crossing buffer %0d core cycles after its slot opened, at most %0d",
                       stream, st.open_id[slot], cycles, SDP_CYCLES));
      end
    endfunction

    // One data word sent by the framer
    static function automatic void advance_position(int stream);
      st.data_count[stream]++;
      st.words[stream]++;
      if (st.words[stream] < int'(cfg.words_per_line[stream])) return;
      st.words[stream] = 0;
      if (st.line[stream] + 1 >= int'(cfg.lines_per_frame[stream])) begin
        st.line[stream] = 0;
        st.frame[stream]++;
      end else begin
        st.line[stream]++;
      end
      update_due(stream);
    endfunction

    // A word with a frame-start mark puts the stream at its first word of line 0
    static function automatic void align_position(int stream, bit [1:0] frame);
      st.data_count[stream]++;
      st.words[stream] = 1;
      st.line[stream] = 0;
      st.frame[stream] = frame;
      update_due(stream);
    endfunction

    // New SDPs taken by the ingress since the last block
    static function automatic void register_sdps();
      while (st.sdp_seen < sdps.size() && sdps[st.sdp_seen].accepted) begin
        sdp_t r = sdps[st.sdp_seen];
        int   id = st.sdp_seen;
        st.sdp_seen++;
        if (r.expect_drop || r.cancelled || r.withdrawn || r.may_drop) continue;
        if (st.open_count == OPEN_MAX) begin
          fail("testbench: too many SDPs pending");
          continue;
        end
        st.open_id[st.open_count] = id;
        st.open_due_time[st.open_count] = $realtime;
        st.open_cycles[st.open_count] = 1'b0;
        if (is_due(r.frame, r.line, st.frame[r.stream], st.line[r.stream])) begin
          st.open_due_pos[st.open_count] = st.pos;
          st.open_latency[st.open_count] = 1'b0;
        end else begin
          int distance;
          int into = words_into_frame(r.stream);
          if (r.frame == st.frame[r.stream]) distance = int'(r.line) * int'(cfg.words_per_line[r.stream]) - into;
          else distance = frame_words(r.stream) - into + int'(r.line) * int'(cfg.words_per_line[r.stream]);
          st.open_due_pos[st.open_count] = -1;
          st.open_latency[st.open_count] = distance >= lag_words(r.stream) + 8;
        end
        st.open_count++;
        mark_contention();
      end
    endfunction

    // SDPs of a stream that goes inactive leave the scheduler as drops. One
    // that was not yet due must never reach the lanes. One that the lanes
    // already show due may have fired before the change, so it may be sent.
    // The caller makes sure that none is due at the framer but not yet on the
    // lanes.
    static function automatic void withdraw(int stream);
      for (int j = 0; j < sdps.size(); j++) begin
        sdp_t r = sdps[j];
        bit   due = 1'b0;
        if (r.stream != stream || !r.accepted || r.cancelled || r.expect_drop || r.withdrawn || r.may_drop) continue;
        if (st.started[j]) continue;
        if (j >= st.sdp_seen) due = is_due(r.frame, r.line, st.frame[stream], st.line[stream]);
        for (int k = 0; k < st.open_count; k++) if (st.open_id[k] == j) due = st.open_due_pos[k] >= 0;
        if (due) sdps[j].may_drop = 1'b1;
        else sdps[j].withdrawn = 1'b1;
      end
      for (int k = st.open_count - 1; k >= 0; k--) begin
        if (sdps[st.open_id[k]].withdrawn || sdps[st.open_id[k]].may_drop) open_remove(k);
      end
    endfunction

    // A non-SDP word in a slot of the stream: no due SDP of it may be waiting
    static function automatic void check_late(int stream, bit report);
      bit other_waiting = 1'b0;
      for (int j = 0; j < st.open_count; j++) begin
        if (st.open_due_pos[j] >= 0 && sdps[st.open_id[j]].stream != stream) other_waiting = 1'b1;
      end
      if (other_waiting) return;
      for (int j = 0; j < st.open_count; j++) begin
        if (sdps[st.open_id[j]].stream != stream || st.open_due_pos[j] < 0 || !st.open_latency[j]) continue;
        if (st.pos >= st.open_due_pos[j] + SDP_LATENCY && report) begin
          fail($sformatf("stream %0d: SDP %0d due at link word %0d still not sent at word %0d",
                         stream, st.open_id[j], st.open_due_pos[j], st.pos));
          st.open_latency[j] = 1'b0;
        end
      end
    endfunction

    // ------------------------------------------------------------------------
    // Word checks
    // ------------------------------------------------------------------------

    static function automatic int find_word(int stream, logic [127:0] word, int from, int to);
      if (to > expected_data[stream].size()) to = expected_data[stream].size();
      for (int j = (from < 0 ? 0 : from); j < to; j++) begin
        if (expected_data[stream][j] == word) return j;
      end
      return -1;
    endfunction

    static function automatic string describe_word(int stream, logic [127:0] word);
      int at;
      for (int other = 0; other < 4; other++) begin
        if (other == stream) continue;
        at = find_word(other, word, st.next[other] - 4, st.next[other] + 300);
        if (at >= 0) return $sformatf("word %0d of stream %0d", at, other);
      end
      at = find_word(stream, word, 0, st.next[stream]);
      if (at >= 0) return $sformatf("a repeat of word %0d of this stream", at);
      at = find_word(stream, word, st.next[stream], st.next[stream] + 4096);
      if (at >= 0) return $sformatf("word %0d, so %0d words were lost", at, at - st.next[stream]);
      return "not a word the bench sent";
    endfunction

    static function automatic bit start_sdp(int stream, logic [127:0] word, bit report);
      int slot = -1;
      int id;
      for (int j = 0; j < st.open_count; j++) begin
        sdp_t r = sdps[st.open_id[j]];
        if (r.stream == stream && {sdp_tag(r), r.payload[287:192]} == word) slot = j;
      end
      if (slot < 0) begin
        // An SDP fired before a core reset can still leave the crossing buffer
        for (int j = 0; j < sdps.size(); j++) begin
          if (sdps[j].cancelled && !st.started[j] && sdps[j].stream == stream
              && {sdp_tag(sdps[j]), sdps[j].payload[287:192]} == word) begin
            st.started[j] = 1'b1;
            st.sdp_current[stream] = j;
            st.sdp_word[stream] = 1;
            st.sdp_any_descriptor[stream] = 1'b1;
            return 1'b1;
          end
        end
        for (int j = 0; j < sdps.size(); j++) begin
          if (!(sdps[j].withdrawn || sdps[j].may_drop) || st.started[j] || sdps[j].stream != stream
              || {sdp_tag(sdps[j]), sdps[j].payload[287:192]} != word) continue;
          if (sdps[j].withdrawn) begin
            if (!report) return 1'b0;
            fail($sformatf("stream %0d: SDP %0d (frame %0d line %0d) is sent although its stream went inactive while it waited",
                           stream, j, sdps[j].frame, sdps[j].line));
          end
          st.started[j] = 1'b1;
          st.sdp_current[stream] = j;
          st.sdp_word[stream] = 1;
          st.sdp_any_descriptor[stream] = 1'b0;
          return 1'b1;
        end
        return 1'b0;
      end

      id = st.open_id[slot];
      if (!is_due(sdps[id].frame, sdps[id].line, st.frame[stream], st.line[stream]) && report) begin
        fail($sformatf("stream %0d: SDP %0d (frame %0d line %0d) sent at frame %0d line %0d, before it is due",
                       stream, id, sdps[id].frame, sdps[id].line, st.frame[stream], st.line[stream]));
      end
      for (int j = 0; j < st.open_count; j++) begin
        int other = st.open_id[j];
        if (j == slot || sdps[other].stream != stream) continue;
        if (st.open_due_pos[j] >= 0 && st.open_due_pos[j] == st.open_due_pos[slot]
            && sdps[other].entry >= 0 && sdps[id].entry >= 0 && sdps[other].entry < sdps[id].entry && report) begin
          fail($sformatf("stream %0d: SDP in entry %0d sent before SDP in entry %0d, both due on one line",
                         stream, sdps[id].entry, sdps[other].entry));
        end
      end

      if (st.open_cycles[slot] && st.open_table[slot] == st.table_serial && !st.table_open) begin
        check_cycles(stream, slot, report);
      end

      st.start_id[stream] = id;
      st.start_slots[stream] = -1;
      if (st.open_due_pos[slot] >= 0 && st.open_table[slot] == st.table_serial) begin
        st.start_slots[stream] = slots_since(stream, st.open_due_slot[slot], st.open_due_pos[slot]);
      end

      st.sdp_any_descriptor[stream] = 1'b0;
      st.started[id] = 1'b1;
      st.sdp_fired++;
      st.sdp_current[stream] = id;
      st.sdp_word[stream] = 1;
      open_remove(slot);
      return 1'b1;
    endfunction

    // The SDP reads the bank of its own frame number
    static function automatic bit descriptor_ok(int stream, int id, bit [31:0] value);
      sdp_t r = sdps[id];
      int   bank = r.frame[0];
      if (st.sdp_any_descriptor[stream] || !desc_known[stream][bank][r.index]) return 1'b1;
      if (desc_value[stream][bank][r.index] == value) return 1'b1;
      return r.desc_either && (!r.desc_old_known || r.desc_old == value);
    endfunction

    static function automatic bit continue_sdp(int stream, logic [127:0] word, bit report);
      int       id = st.sdp_current[stream];
      sdp_t     r = sdps[id];
      bit       ok = 1'b1;
      if (st.sdp_word[stream] == 1) begin
        ok = word == r.payload[191:64];
      end else begin
        ok = word[127:64] == r.payload[63:0] && word[31:0] == 32'd0;
        if (ok && !descriptor_ok(stream, id, word[63:32])) begin
          if (report) begin
            int b = r.frame[0];
            fail($sformatf("stream %0d: SDP %0d carries descriptor %08x, expected %08x from bank %0d index %0d",
                           stream, id, word[63:32], desc_value[stream][b][r.index], b, r.index));
          end
          ok = 1'b0;
        end
      end
      if (!ok && report) begin
        fail($sformatf("stream %0d: word %0d of SDP %0d is %032x", stream, st.sdp_word[stream], id, word));
      end
      st.sdp_word[stream]++;
      if (st.sdp_word[stream] == 3) st.sdp_current[stream] = -1;
      return ok;
    endfunction

    static function automatic bit stream_word(int stream, int slot, logic [127:0] word, bit report);
      int at;

      if (st.sdp_current[stream] >= 0) begin
        st.types[slot] = 2'd2;
        return continue_sdp(stream, word, report);
      end

      if (word == '0) begin
        st.types[slot] = 2'd0;
        if (st.run_watch[stream] && lane_time >= st.run_from[stream]) st.run_ended[stream] = 1'b1;
        check_late(stream, report);
        if (report) check_starved(stream);
        pace(stream, 1'b0, report);
        st.fill_count[stream]++;
        st.fills_since_data[stream]++;
        return 1'b1;
      end

      at = -1;
      if (st.next[stream] < expected_data[stream].size() && expected_data[stream][st.next[stream]] == word) begin
        at = st.next[stream];
      end else if (start_sdp(stream, word, report)) begin
        st.types[slot] = 2'd2;
        return 1'b1;
      end else if (st.resync[stream] || lossy[stream]) begin
        at = find_word(stream, word, st.next[stream] + 1, expected_data[stream].size());
        if (at >= 0) begin
          int skipped = at - st.next[stream];
          if (st.resync[stream]) begin
            st.flushed[stream] += skipped;
            for (int j = 0; j < skipped; j++) advance_position(stream);
          end else begin
            st.lost[stream] += skipped;
          end
          st.next[stream] = at;
        end
      end

      if (at < 0) begin
        if (report) begin
          fail($sformatf("stream %0d slot %0d: word %032x is %s (expected word %0d)",
                         stream, slot, word, describe_word(stream, word), st.next[stream]));
        end
        st.types[slot] = 2'd1;
        return 1'b0;
      end

      st.types[slot] = 2'd1;
      st.resync[stream] = 1'b0;
      if (st.fills_since_data[stream] > 0) st.fills_before_data[stream] = st.fills_since_data[stream];
      st.fills_since_data[stream] = 0;
      check_late(stream, report);
      pace(stream, 1'b1, report);
      if (st.run_watch[stream] && !st.run_ended[stream] && lane_time >= st.run_from[stream]) st.run_data[stream]++;
      st.next[stream] = at + 1;
      if (expected_mark[stream][at][2]) align_position(stream, expected_mark[stream][at][1:0]);
      else advance_position(stream);
      return 1'b1;
    endfunction

    static function automatic bit trailer_word(logic [127:0] word, bit report);
      if (word[127:126] != st.count) begin
        if (report) fail($sformatf("MTP trailer count %0d, expected %0d", word[127:126], st.count));
        return 1'b0;
      end
      for (int k = 0; k < SLOTS - 1; k++) begin
        if (word[2 * k +: 2] != st.types[k]) begin
          if (report) fail($sformatf("MTP %0d trailer gives slot %0d type %0d, the slot carried type %0d",
                                     st.mtps, k, word[2 * k +: 2], st.types[k]));
          return 1'b0;
        end
      end
      return 1'b1;
    endfunction

    static function automatic int owner_of(bit [3:0] slot_table [SLOTS], bit [3:0] active, int k);
      bit [3:0] entry = slot_table[k];
      return (entry[3] && active[entry[1:0]]) ? int'(entry[1:0]) : -1;
    endfunction

    static function automatic bit slot_word(int owner, int k, logic [127:0] word, bit report);
      if (owner >= 0) return stream_word(owner, k, word, report);
      st.types[k] = 2'd0;
      if (word != '0) begin
        if (report) fail($sformatf("slot %0d has no active owner but carries %032x", k, word));
        return 1'b0;
      end
      return 1'b1;
    endfunction

    // A fill word that may belong to the stream or to no owner: only the
    // upper pacing bound moves
    static function automatic void maybe_fill(int stream);
      longint low;
      longint high;
      longint nvid;
      if (stream < 0) return;
      nvid = cfg.nvid[stream];
      mvid_range(stream, low, high);
      st.acc_high[stream] = (st.acc_high[stream] + high < nvid) ? st.acc_high[stream] + high : nvid;
    endfunction

    // The new table is in force from this slot on. An SDP under way of a
    // stream that it leaves inactive is cut, and its other words must never
    // be sent.
    static function automatic void adopt_table();
      st.table_now = st.table_next;
      st.active_now = st.active_next;
      st.table_serial++;
      for (int s = 0; s < 4; s++) begin
        if (st.sdp_current[s] >= 0 && !st.active_now[s]) begin
          st.sdp_cut[s] = st.sdp_current[s];
          st.sdp_cut_words[s] = st.sdp_word[s];
          st.sdp_current[s] = -1;
        end
      end
    endfunction

    // Word 1 or 2 of a cut SDP, or 0
    static function automatic int cut_word(logic [127:0] word, output int id);
      id = -1;
      for (int s = 0; s < 4; s++) begin
        sdp_t r;
        if (st.sdp_cut[s] < 0) continue;
        id = st.sdp_cut[s];
        r = sdps[id];
        if (word == r.payload[191:64]) return 1;
        if (word[127:64] == r.payload[63:0] && word[31:0] == 32'd0) return 2;
      end
      return 0;
    endfunction

    // A new slot table reaches the core domain some cycles after the
    // snapshot write, so the bench cannot tell at which MTP boundary it takes
    // effect. Until a word is seen that only the new table explains, each MTP
    // may use the old table or the new one. A zero word fits both, and the
    // first word that fits only one of them fixes the table of that MTP. A
    // fill word where the old table has an SDP under way fixes the new one,
    // and so does an MTP that starts long enough after the snapshot.
    static function automatic bit process_word(logic [127:0] word, bit report);
      bit ok = 1'b1;
      int k = st.slot;
      int cut_id = -1;
      int cut = 0;
      if (word != '0) cut = cut_word(word, cut_id);
      if (k == 0) begin
        st.table_next = cfg.slot_table;
        st.active_next = settings::active_streams();
        st.table_open = st.table_next != st.table_now || st.active_next != st.active_now;
        if (st.table_open && lane_time > cfg_time + TABLE_SETTLE) begin
          adopt_table();
          st.table_open = 1'b0;
        end
      end
      if (k == SLOTS - 1) begin
        ok = trailer_word(word, report);
        st.count++;
        st.mtps++;
        st.slot = 0;
      end else begin
        int old_owner = owner_of(st.table_now, st.active_now, k);
        int new_owner = st.table_open ? owner_of(st.table_next, st.active_next, k) : old_owner;
        if (cut > 0) begin
          if (report) fail($sformatf("stream %0d: slot %0d carries word %0d of SDP %0d, which its stream going inactive cut",
                                     sdps[cut_id].stream, k, cut, cut_id));
          st.types[k] = 2'd2;
          ok = 1'b0;
        end else if (old_owner == new_owner) begin
          ok = slot_word(old_owner, k, word, report);
        end else if (word == '0 && old_owner >= 0 && st.sdp_current[old_owner] >= 0) begin
          adopt_table();
          st.table_open = 1'b0;
          ok = slot_word(new_owner, k, word, report);
        end else if (word == '0) begin
          st.types[k] = 2'd0;
          maybe_fill(old_owner);
          maybe_fill(new_owner);
        end else begin
          checker_t saved = st;
          if (slot_word(new_owner, k, word, 1'b0)) begin
            adopt_table();
          end else begin
            st = saved;
            ok = slot_word(old_owner, k, word, report);
          end
          st.table_open = 1'b0;
        end
        st.slot++;
      end
      st.pos++;
      return ok;
    endfunction

    // ------------------------------------------------------------------------
    // Block checks
    // ------------------------------------------------------------------------

    static function automatic bit check_block(logic [131:0] blocks [4], logic [127:0] apply, bit report, realtime start);
      bit           ok = 1'b1;
      logic [3:0]   header = blocks[0][3:0];
      logic [127:0] payload [4];
      logic [127:0] word;

      lane_time = start;
      register_sdps();

      for (int lane = 0; lane < 4; lane++) begin
        payload[lane] = blocks[lane][131:4] ^ (scrambler_bits(lane) & apply);
        if (blocks[lane][3:0] != header) begin
          if (report) fail($sformatf("block %0d: lane %0d header %b differs from lane 0 header %b",
                                     st.block, lane, blocks[lane][3:0], header));
          ok = 1'b0;
        end
      end
      if (st.block == SCR_BLOCKS - 1) begin
        for (int lane = 0; lane < 4; lane++) st.lfsr[lane] = lfsr_after_vector(lane);
      end
      st.block++;

      if (header == HEADER_IDLE) begin
        for (int lane = 0; lane < 4; lane++) begin
          if (payload[lane] != '0) begin
            if (report) fail($sformatf("idle block %0d on lane %0d descrambles to %032x (scrambling %0b, raw %032x)", st.block - 1, lane, payload[lane], apply[0], blocks[lane][131:4]));
            ok = 1'b0;
          end
        end
        st.idle_blocks++;
        if (st.last_data && !core_seen_low && start - core_seen_fall_time > 200.0) begin
          st.underflows++;
        end
        st.last_idle_time = start;
        st.last_data = 1'b0;
        return ok;
      end

      if (header != HEADER_DATA) begin
        if (report) fail($sformatf("block %0d: sync header %b is neither data nor idle", st.block - 1, header));
        return 1'b0;
      end

      if (start > core_seen_fall_time + CORE_IDLE_AFTER && (core_seen_low || start < core_seen_rise_time)) begin
        if (report) fail("data block while the core domain is in reset");
        ok = 1'b0;
      end
      st.data_blocks++;
      st.last_data = 1'b1;
      for (int j = 0; j < 4; j++) begin
        for (int m = 0; m < 2; m++) begin
          for (int lane = 0; lane < 4; lane++) begin
            word[64 * m + 16 * lane +: 16] = payload[lane][16 * (2 * j + m) +: 16];
          end
        end
        ok = process_word(word, report) && ok;
      end
      return ok;
    endfunction

    // ------------------------------------------------------------------------
    // Resynchronization
    // ------------------------------------------------------------------------

    static function automatic void new_mtp();
      st.slot = 0;
      st.count = 0;
      for (int k = 0; k < SLOTS - 1; k++) st.types[k] = 2'd0;
      for (int s = 0; s < 4; s++) st.sdp_current[s] = -1;
    endfunction

    // First cycle after a link reset
    static function automatic void link_restart();
      st.block = 0;
      st.scramble = scramble_reset_mode;
      st.idle_blocks = 0;
      st.last_data = 1'b0;
      new_mtp();
      for (int j = 0; j < st.open_count; j++) st.open_cycles[j] = 1'b0;
      for (int s = 0; s < 4; s++) begin
        st.resync[s] = 1'b1;
        st.acc_low[s] = 0;
        st.acc_high[s] = cfg.nvid[s];
      end
    endfunction

    // First block after a core reset ends
    static function automatic void core_restart();
      new_mtp();
      for (int s = 0; s < 4; s++) begin
        st.next[s] = epoch_floor[s];
        st.resync[s] = 1'b0;
        st.words[s] = 0;
        st.line[s] = 0;
        st.frame[s] = 0;
        st.acc_low[s] = 0;
        st.acc_high[s] = 0;
      end
      st.open_count = 0;
      st.sdp_seen = sdps.size();
      while (st.sdp_seen > 0 && !sdps[st.sdp_seen - 1].accepted) st.sdp_seen--;
    endfunction

    static function automatic void checker_init();
      st = '{default: 0};
      st.slot = 0;
      st.last_idle_time = 0.0;
      for (int s = 0; s < 4; s++) begin
        st.sdp_current[s] = -1;
        st.sdp_cut[s] = -1;
        st.start_id[s] = -1;
        st.acc_low[s] = 0;
        st.acc_high[s] = 0;
      end
      st.open_count = 0;
    endfunction

  endclass

endpackage
