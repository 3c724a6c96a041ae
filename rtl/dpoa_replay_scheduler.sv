// ----------------------------------------------------------------------------
// dpoa_replay_scheduler.sv
// SDP deadline queue, descriptor banks and fire FIFO
// ----------------------------------------------------------------------------

module dpoa_replay_scheduler
  import dpoa_pkg::*;
#(
  parameter int ENTRIES = SCHED_ENTRIES
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     checks_on,
  input  logic [3:0]               stream_active,
  input  logic [3:0]               mtp_active,

  // SDPs and descriptors from the ingress
  input  logic                     sdp_valid,
  input  logic [1:0]               sdp_stream,
  input  logic [1:0]               sdp_frame,
  input  logic [15:0]              sdp_line,
  input  logic [3:0]               sdp_kind,
  input  logic [5:0]               sdp_index,
  input  logic [SDP_BITS-1:0]      sdp_payload,
  input  logic                     desc_valid,
  input  logic [1:0]               desc_stream,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]               desc_frame,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [5:0]               desc_index,
  input  logic [31:0]              desc_data,

  // Framer positions
  input  logic [3:0]               line_strobe,
  input  logic [3:0]               frame_strobe,
  input  logic [3:0][1:0]          frame_number,

  // Fire slots, one per stream, each held until its SDP's last word
  output logic [3:0]               fire_valid,
  input  logic [3:0]               fire_ready,
  input  logic [3:0]               fire_done,
  output logic [3:0][1:0]          fire_frame,
  output logic [3:0][15:0]         fire_line,
  output logic [3:0][3:0]          fire_kind,
  output logic [3:0][SDP_BITS-1:0] fire_payload,
  output logic [3:0][31:0]         fire_descriptor,

  // Drops
  input  logic [3:0]               sdp_release,
  input  logic [3:0]               sdp_cut,
  output logic [15:0]              sdp_drop_count,
  output logic                     ev_sdp_dropped
);

  // ==========================================================================
  // Records
  // ==========================================================================

  typedef struct packed {
    logic [1:0]          stream;
    logic [1:0]          frame;
    logic [15:0]         line;
    logic [3:0]          kind;
    logic [SDP_BITS-1:0] payload;
  } sdp_t;

  typedef struct packed {
    logic [1:0] stream;
    logic [5:0] index;
    logic       bank;
  } lookup_t;

  typedef struct packed {
    logic [7:0]  address;
    logic [31:0] data;
  } write_t;

  // Lowest set bit. The OR of the lower requests is a log-depth prefix, to
  // keep the grant loop shallow.
  function automatic logic [ENTRIES-1:0] lowest_one(input logic [ENTRIES-1:0] request);
    logic [ENTRIES-1:0] below;
    below = request << 1;
    for (int span = 1; span < ENTRIES; span = span * 2) begin
      below = below | (below << span);
    end
    return request & ~below;
  endfunction

  // ==========================================================================
  // Stream positions
  // ==========================================================================

  // Each line copy is held plus one, which keeps the adder off the paths
  // from the strobes. It cannot wrap, because the framer gives a frame
  // strobe before its line passes 65534.
  logic [3:0]       config_active_q;
  logic [3:0]       held;
  logic [3:0][15:0] line_plus_q;
  logic [3:0][1:0]  frame_q;
  logic [3:0][1:0]  frame_next;
  logic [15:0]      strobe_line;

  // Copies of the framer's positions
  always_comb begin
    for (int stream = 0; stream < STREAMS; stream++) begin
      frame_next[stream] = frame_strobe[stream] ? frame_number[stream] : frame_q[stream];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      config_active_q <= '0;
      line_plus_q     <= {4{16'd1}};
      frame_q         <= '0;
    end else begin
      config_active_q <= stream_active;
      frame_q         <= frame_next;
      for (int stream = 0; stream < STREAMS; stream++) begin
        if (frame_strobe[stream]) begin
          line_plus_q[stream] <= 16'd1;
        end else if (line_strobe[stream]) begin
          line_plus_q[stream] <= line_plus_q[stream] + 16'd1;
        end
      end
    end
  end

  // A stream is held while the ingress's copy of the activity or the
  // framer's copy for the current MTP has it active. Its SDPs are dropped
  // only when neither has, so the framer never serves a stream whose SDPs
  // are being dropped, and an SDP accepted ahead of the framer's boundary
  // waits for its frame.
  assign held = config_active_q | mtp_active;

  // The framer sends one word a cycle, so at most one stream strobes in a
  // cycle and its next line is broadcast to every entry.
  always_comb begin
    strobe_line = '0;
    for (int stream = 0; stream < STREAMS; stream++) begin
      strobe_line = strobe_line | (line_plus_q[stream] & {16{line_strobe[stream]}});
    end
  end

  // ==========================================================================
  // Deadline queue
  // ==========================================================================

  logic [ENTRIES-1:0] entry_valid;
  logic [ENTRIES-1:0] entry_due;
  logic [ENTRIES-1:0] entry_reached;
  sdp_t               entry [ENTRIES];
  logic [5:0]         entry_index [ENTRIES];
  logic [ENTRIES-1:0] entry_free;
  logic [ENTRIES-1:0] allocate;
  logic               queue_full;
  logic [ENTRIES-1:0] entry_held;
  logic [ENTRIES-1:0] entry_room;
  logic [ENTRIES-1:0] flush;
  logic [ENTRIES-1:0] candidate;
  logic [ENTRIES-1:0] grant;
  logic               grant_any;
  logic [3:0]         grant_stream;
  logic [ENTRIES-1:0] reached_next;
  logic [ENTRIES-1:0] due_next;
  logic               sdp_reached;
  logic [ENTRIES-1:0] grant_q;
  logic               grant_valid_q;
  logic [3:0]         grant_stream_q;
  logic [3:0]         room;

  // Allocation skips the entry granted in the previous cycle, whose payload
  // is copied in this one.
  assign entry_free = ~entry_valid & ~grant_q;
  assign allocate   = sdp_valid ? lowest_one(entry_free) : '0;
  assign queue_full = sdp_valid && entry_free == '0;

  // Each entry looks up its stream's activity and fire-slot room. An entry
  // of a stream that is not held is cleared and counted, all in one cycle.
  always_comb begin
    for (int entry_number = 0; entry_number < ENTRIES; entry_number++) begin
      entry_held[entry_number] = held[entry[entry_number].stream];
      entry_room[entry_number] = room[entry[entry_number].stream];
    end
  end

  assign flush = entry_valid & ~entry_held;

  // Fire and clear
  assign candidate = entry_valid & entry_due & entry_held & entry_room;
  assign grant     = lowest_one(candidate);
  assign grant_any = candidate != '0;

  always_comb begin
    grant_stream = '0;
    for (int entry_number = 0; entry_number < ENTRIES; entry_number++) begin
      grant_stream[entry[entry_number].stream] = grant_stream[entry[entry_number].stream]
                                                 | grant[entry_number];
    end
  end

  // Line reached, kept per entry. A line copy only steps by one or returns
  // to 0 on a frame strobe, so an entry reaches its line exactly when a line
  // strobe moves the copy onto it. This takes the magnitude comparators off
  // the strobe paths.
  always_comb begin
    for (int entry_number = 0; entry_number < ENTRIES; entry_number++) begin
      logic [1:0] stream;
      logic [1:0] distance;
      stream = entry[entry_number].stream;
      reached_next[entry_number] = entry_reached[entry_number];
      if (frame_strobe[stream]) begin
        reached_next[entry_number] = entry[entry_number].line == 16'd0;
      end else if (line_strobe[stream] && entry[entry_number].line == strobe_line) begin
        reached_next[entry_number] = 1'b1;
      end

      // Due rule, one cycle ahead
      distance = entry[entry_number].frame - frame_next[stream];
      due_next[entry_number] = entry_valid[entry_number]
                               && (distance[1] || distance == 2'd0 && reached_next[entry_number]);
    end
  end

  // Line reached for a new entry. Every stream is compared and the result
  // picked by stream last, to keep sdp_stream off the comparators.
  always_comb begin
    logic [3:0] below;
    logic       at_step;
    for (int stream = 0; stream < STREAMS; stream++) begin
      below[stream] = sdp_line < line_plus_q[stream];
    end
    at_step = sdp_line == strobe_line;
    if (frame_strobe[sdp_stream]) begin
      sdp_reached = sdp_line == 16'd0;
    end else begin
      sdp_reached = below[sdp_stream] || line_strobe[sdp_stream] && at_step;
    end
  end

  // Queue state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid   <= '0;
      entry_due     <= '0;
      grant_q        <= '0;
      grant_valid_q  <= 1'b0;
      grant_stream_q <= '0;
    end else begin
      entry_valid    <= (entry_valid & ~grant & ~flush) | allocate;
      entry_due      <= due_next;
      grant_q        <= grant;
      grant_valid_q  <= grant_any;
      grant_stream_q <= grant_stream;
    end
  end

  always_ff @(posedge clk) begin
    for (int entry_number = 0; entry_number < ENTRIES; entry_number++) begin
      entry_reached[entry_number] <= allocate[entry_number] ? sdp_reached : reached_next[entry_number];
    end
  end

  // Entry storage, one gate per entry. The gate opens in reset as well, so
  // that the stream is cleared: it selects each entry's activity and
  // fire-slot room in the grant, also for an empty entry.
  logic [ENTRIES-1:0] entry_clk;

  for (genvar entry_number = 0; entry_number < ENTRIES; entry_number++) begin : g_entry
    dpoa_clock_gate u_gate (
      .clk         (clk),
      .enable      (!rst_n || allocate[entry_number]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[entry_number])
    );

    sdp_t       sdp_q;
    logic [5:0] index_q;

    always_ff @(posedge entry_clk[entry_number]) begin
      sdp_q   <= '{stream:  rst_n ? sdp_stream : 2'd0,
                   frame:   sdp_frame,
                   line:    sdp_line,
                   kind:    sdp_kind,
                   payload: sdp_payload};
      index_q <= sdp_index;
    end

    assign entry[entry_number]       = sdp_q;
    assign entry_index[entry_number] = index_q;
  end

  // ==========================================================================
  // Payload copy
  // ==========================================================================

  // The granted entry is copied straight into its fire FIFO slot, where it
  // waits for its descriptor, so only the descriptor address is registered
  // here for the read in the next cycle.
  sdp_t    selected;
  lookup_t selected_lookup;
  lookup_t lookup_q;
  logic    lookup_valid_q;

  always_comb begin
    selected        = '0;
    selected_lookup = '0;
    for (int entry_number = 0; entry_number < ENTRIES; entry_number++) begin
      selected        = selected | (entry[entry_number] & {$bits(sdp_t){grant_q[entry_number]}});
      selected_lookup = selected_lookup
                        | ({entry[entry_number].stream, entry_index[entry_number],
                            entry[entry_number].frame[0]}
                           & {$bits(lookup_t){grant_q[entry_number]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid_q <= 1'b0;
    end else begin
      lookup_valid_q <= grant_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (grant_valid_q) begin
      lookup_q <= selected_lookup;
    end
  end

  // ==========================================================================
  // Descriptor banks
  // ==========================================================================

  // Bank A holds even frames and bank B odd ones, so bit 1 of desc_frame is
  // not read.
  logic [7:0]  read_address;
  write_t      write_in;
  write_t      buffer [2][2];
  logic [1:0]  buffer_count [2];
  logic [1:0]  bank_read;
  logic [1:0]  drain;
  logic [1:0]  accept;
  logic [1:0]  fill_left [2];
  logic [1:0]  buffer_load [2];
  logic [1:0]  buffer_clk [2];
  write_t      buffer_in [2][2];
  logic        desc_drop;
  logic [1:0]  bank_enable;
  logic [7:0]  bank_address [2];
  logic [31:0] bank_read_data [2];

  assign read_address = {lookup_q.stream, lookup_q.index};
  assign write_in     = '{address: {desc_stream, desc_index}, data: desc_data};

  // Reads win at each macro and the buffer drains in any other cycle. A
  // write is taken when the buffer has a free entry or drains in that cycle.
  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      bank_read[bank]    = lookup_valid_q && lookup_q.bank == 1'(bank);
      drain[bank]        = buffer_count[bank] != 2'd0 && !bank_read[bank];
      accept[bank]       = desc_valid && desc_frame[0] == 1'(bank)
                           && (buffer_count[bank] != 2'd2 || drain[bank]);
      fill_left[bank]    = buffer_count[bank] - {1'b0, drain[bank]};
      buffer_load[bank]  = {accept[bank] && fill_left[bank] == 2'd1,
                            accept[bank] && fill_left[bank] == 2'd0 || drain[bank]};
      buffer_in[bank][0] = accept[bank] && fill_left[bank] == 2'd0 ? write_in : buffer[bank][1];
      buffer_in[bank][1] = write_in;
      bank_enable[bank]  = bank_read[bank] || drain[bank];
      bank_address[bank] = bank_read[bank] ? read_address : buffer[bank][0].address;
    end
  end

  assign desc_drop = desc_valid && !accept[desc_frame[0]];

  // Write buffers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_count[0] <= '0;
      buffer_count[1] <= '0;
    end else begin
      for (int bank = 0; bank < 2; bank++) begin
        buffer_count[bank] <= fill_left[bank] + {1'b0, accept[bank]};
      end
    end
  end

  // Buffer slots, one gate each
  for (genvar bank = 0; bank < 2; bank++) begin : g_buffer
    for (genvar slot = 0; slot < 2; slot++) begin : g_slot
      write_t write_q;

      dpoa_clock_gate u_gate (
        .clk         (clk),
        .enable      (buffer_load[bank][slot]),
        .test_enable (scan_en),
        .gated_clk   (buffer_clk[bank][slot])
      );

      always_ff @(posedge buffer_clk[bank][slot]) begin
        write_q <= buffer_in[bank][slot];
      end

      assign buffer[bank][slot] = write_q;
    end
  end

  // Descriptor macros
  dpoa_sram_256x32 u_desc_bank_a (
    .clk          (clk),
    .enable       (bank_enable[0]),
    .write_enable (drain[0]),
    .address      (bank_address[0]),
    .write_data   (buffer[0][0].data),
    .read_data    (bank_read_data[0])
  );

  dpoa_sram_256x32 u_desc_bank_b (
    .clk          (clk),
    .enable       (bank_enable[1]),
    .write_enable (drain[1]),
    .address      (bank_address[1]),
    .write_data   (buffer[1][0].data),
    .read_data    (bank_read_data[1])
  );

  // A read of an address whose write still waits in the buffer takes the
  // newest such write, so the macro never returns a descriptor older than
  // the last one accepted.
  logic [1:0]  hit;
  logic        forward;
  logic [31:0] forward_data;
  logic        read_valid_q;
  logic        read_bank_q;
  logic [1:0]  read_stream_q;
  logic        forward_q;
  logic [31:0] forward_data_q;
  logic        read_clk;
  logic [31:0] descriptor;

  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      hit[slot] = buffer_count[lookup_q.bank] > 2'(slot)
                  && buffer[lookup_q.bank][slot].address == read_address;
    end
    forward      = hit != 2'b00;
    forward_data = hit[1] ? buffer[lookup_q.bank][1].data : buffer[lookup_q.bank][0].data;
  end

  // Read stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid_q <= 1'b0;
    end else begin
      read_valid_q <= lookup_valid_q;
    end
  end

  dpoa_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (lookup_valid_q),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_bank_q    <= lookup_q.bank;
    read_stream_q  <= lookup_q.stream;
    forward_q      <= forward;
    forward_data_q <= forward_data;
  end

  always_comb begin
    if (forward_q) begin
      descriptor = forward_data_q;
    end else if (read_bank_q) begin
      descriptor = bank_read_data[1];
    end else begin
      descriptor = bank_read_data[0];
    end
  end

  // ==========================================================================
  // Fire slots
  // ==========================================================================

  // Slot s holds at most one SDP of stream s, from the payload copy until
  // the framer has decided its last word or given it up, so no stream's
  // waiting SDP holds back another stream's. The framer reads each word
  // from the slot at launch. It is offered the SDP from the cycle in which
  // the descriptor is read, since the descriptor is first needed by the
  // third word.
  sdp_t        slot_sdp [4];
  logic [31:0] slot_descriptor [4];
  logic [3:0]  slot_used;
  logic [3:0]  slot_ready;
  logic [3:0]  offer_q;
  logic [3:0]  arrive;
  logic [3:0]  lookup_stream;
  logic [3:0]  complete;
  logic [3:0]  remove;
  logic [3:0]  leave;
  logic [3:0]  keep;
  logic [3:0]  used_next;
  logic [3:0]  ready_next;
  logic [3:0]  offer_next;
  logic [3:0]  sdp_clk;
  logic [3:0]  descriptor_clk;

  // A ready SDP of a stream that is no longer held leaves as a drop. The
  // framer uses SDPs only of streams in its own copy, which are held, so
  // its words and a removal never meet. An SDP that the framer cut is
  // counted by its cut alone.
  always_comb begin
    for (int stream = 0; stream < STREAMS; stream++) begin
      arrive[stream]        = grant_stream_q[stream];
      lookup_stream[stream] = lookup_valid_q && lookup_q.stream == 2'(stream);
      complete[stream]      = read_valid_q && read_stream_q == 2'(stream);
      remove[stream]        = slot_ready[stream] && !held[stream] && !sdp_release[stream];
      leave[stream]         = fire_done[stream] || sdp_release[stream] || remove[stream];
      keep[stream]          = slot_used[stream] && !leave[stream];
      used_next[stream]     = keep[stream] || arrive[stream];
      ready_next[stream]    = keep[stream] && (slot_ready[stream] || complete[stream]);
      offer_next[stream]    = keep[stream] && (slot_ready[stream] || complete[stream] || lookup_stream[stream]);

      // Room for a grant in this cycle: the slot is free or its SDP leaves
      // now, and no grant of the stream is on its way to it
      room[stream] = (!slot_used[stream] || leave[stream]) && !arrive[stream];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_used  <= '0;
      slot_ready <= '0;
      offer_q    <= '0;
    end else begin
      slot_used  <= used_next;
      slot_ready <= ready_next;
      offer_q    <= offer_next;
    end
  end

  // Slot data, loaded from registered enables
  for (genvar stream = 0; stream < STREAMS; stream++) begin : g_fire_slot
    sdp_t        sdp_q;
    logic [31:0] descriptor_q;

    dpoa_clock_gate u_sdp_gate (
      .clk         (clk),
      .enable      (arrive[stream]),
      .test_enable (scan_en),
      .gated_clk   (sdp_clk[stream])
    );

    dpoa_clock_gate u_descriptor_gate (
      .clk         (clk),
      .enable      (complete[stream]),
      .test_enable (scan_en),
      .gated_clk   (descriptor_clk[stream])
    );

    always_ff @(posedge sdp_clk[stream]) begin
      sdp_q <= selected;
    end

    always_ff @(posedge descriptor_clk[stream]) begin
      descriptor_q <= descriptor;
    end

    assign slot_sdp[stream]        = sdp_q;
    assign slot_descriptor[stream] = descriptor_q;
  end

  // Outputs
  always_comb begin
    for (int stream = 0; stream < STREAMS; stream++) begin
      fire_valid[stream]      = offer_q[stream];
      fire_frame[stream]      = slot_sdp[stream].frame;
      fire_line[stream]       = slot_sdp[stream].line;
      fire_kind[stream]       = slot_sdp[stream].kind;
      fire_payload[stream]    = slot_sdp[stream].payload;
      fire_descriptor[stream] = slot_descriptor[stream];
    end
  end

  // ==========================================================================
  // Drop count
  // ==========================================================================

  // Every drop of a cycle is counted at once: a full queue or a full
  // descriptor buffer, the entries cleared, the slots emptied and the SDPs
  // that the framer cut. The sum is registered before the count.
  logic [5:0] drop_increment;
  logic [5:0] drop_increment_q;

  always_comb begin
    drop_increment = 6'(queue_full) + 6'(desc_drop);
    for (int entry_number = 0; entry_number < ENTRIES; entry_number++) begin
      drop_increment = drop_increment + 6'(flush[entry_number]);
    end
    for (int stream = 0; stream < STREAMS; stream++) begin
      drop_increment = drop_increment + 6'(remove[stream]) + 6'(sdp_cut[stream]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_increment_q <= '0;
      sdp_drop_count   <= '0;
      ev_sdp_dropped   <= 1'b0;
    end else begin
      drop_increment_q <= drop_increment;
      sdp_drop_count   <= saturating_add(sdp_drop_count, drop_increment_q);
      ev_sdp_dropped   <= drop_increment_q != 6'd0;
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // Tokens. Each allocation of an entry takes a 3-bit generation and sets
  // its bit in the entry's outstanding mask. The tag {entry, generation}
  // travels with the SDP, and a take, a removal or a clear must find its
  // bit set and clears it, so an SDP leaves the unit at most once. At most
  // three generations of one entry are alive at a time, so the mask never
  // aliases.
  localparam int ENTRY_BITS = $clog2(ENTRIES);
  localparam int TAG_BITS   = ENTRY_BITS + 3;

  logic [ENTRIES-1:0][7:0] check_outstanding_q;
  logic [ENTRIES-1:0][2:0] check_generation_q;
  logic [TAG_BITS-1:0]     check_entry_tag_q [ENTRIES];
  logic [TAG_BITS-1:0]     check_grant_tag_q;
  logic [TAG_BITS-1:0]     check_slot_tag_q [4];
  logic [ENTRIES-1:0][7:0] check_leave;
  logic [ENTRIES-1:0]      check_due;
  logic [3:0]              check_alive;

  always_comb begin
    check_leave = '0;
    for (int stream = 0; stream < STREAMS; stream++) begin
      if (slot_used[stream] && leave[stream]) begin
        check_leave[check_slot_tag_q[stream][TAG_BITS-1:3]][check_slot_tag_q[stream][2:0]] = 1'b1;
      end
    end
    for (int entry_number = 0; entry_number < ENTRIES; entry_number++) begin
      if (flush[entry_number]) begin
        check_leave[entry_number][check_entry_tag_q[entry_number][2:0]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_outstanding_q <= '0;
      check_generation_q  <= '0;
    end else begin
      for (int entry_number = 0; entry_number < ENTRIES; entry_number++) begin
        check_outstanding_q[entry_number] <= check_outstanding_q[entry_number] & ~check_leave[entry_number];
        if (allocate[entry_number]) begin
          check_generation_q[entry_number] <= check_generation_q[entry_number] + 3'd1;
          check_outstanding_q[entry_number][check_generation_q[entry_number]] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int entry_number = 0; entry_number < ENTRIES; entry_number++) begin
      if (allocate[entry_number]) begin
        check_entry_tag_q[entry_number] <= {ENTRY_BITS'(entry_number), check_generation_q[entry_number]};
      end
      if (grant[entry_number]) begin
        check_grant_tag_q <= check_entry_tag_q[entry_number];
      end
    end
    for (int stream = 0; stream < STREAMS; stream++) begin
      if (arrive[stream]) begin
        check_slot_tag_q[stream] <= check_grant_tag_q;
      end
    end
  end

  // Reference due rule from the current copies
  always_comb begin
    for (int entry_number = 0; entry_number < ENTRIES; entry_number++) begin
      logic [1:0] stream;
      logic [1:0] distance;
      stream   = entry[entry_number].stream;
      distance = entry[entry_number].frame - frame_q[stream];
      check_due[entry_number] = distance == 2'd2 || distance == 2'd3
                                || distance == 2'd0 && entry[entry_number].line < line_plus_q[stream];
    end
  end

  // SDPs of each stream between the grant and the framer's take
  always_comb begin
    for (int stream = 0; stream < STREAMS; stream++) begin
      check_alive[stream] = 2'(keep[stream]) + 2'(arrive[stream]) + 2'(grant_stream[stream]) > 2'd1;
    end
  end

  generate
    for (genvar stream = 0; stream < STREAMS; stream++) begin : g_slot_checks
      sdp_once: assert property (
        @(posedge clk) disable iff (rst_n !== 1'b1 || $sampled(checks_on) !== 1'b1)
        slot_used[stream] && leave[stream]
        |-> check_outstanding_q[check_slot_tag_q[stream][TAG_BITS-1:3]][check_slot_tag_q[stream][2:0]]
      );

      one_per_stream: assert property (
        @(posedge clk) disable iff (rst_n !== 1'b1 || $sampled(checks_on) !== 1'b1)
        !check_alive[stream]
      );

      slot_states: assert property (
        @(posedge clk) disable iff (rst_n !== 1'b1 || $sampled(checks_on) !== 1'b1)
        (!slot_ready[stream] || slot_used[stream]) && (!offer_q[stream] || slot_used[stream])
        && (!slot_ready[stream] || offer_q[stream])
      );

      complete_waiting: assert property (
        @(posedge clk) disable iff (rst_n !== 1'b1 || $sampled(checks_on) !== 1'b1)
        complete[stream] |-> slot_used[stream] && !slot_ready[stream] && offer_q[stream]
      );

      take_offered: assert property (
        @(posedge clk) disable iff (rst_n !== 1'b1 || $sampled(checks_on) !== 1'b1)
        fire_ready[stream] || fire_done[stream] |-> offer_q[stream] && held[stream]
      );

      offer_on_time: assert property (
        @(posedge clk) disable iff (rst_n !== 1'b1 || $sampled(checks_on) !== 1'b1)
        rst_n && $past(rst_n) && $past(rst_n, 2) && $past(rst_n, 3) && $past(grant_stream[stream], 3)
        |-> offer_q[stream]
      );

      release_used: assert property (
        @(posedge clk) disable iff (rst_n !== 1'b1 || $sampled(checks_on) !== 1'b1)
        sdp_release[stream] |-> slot_used[stream] && !fire_done[stream] && !fire_ready[stream]
      );
    end

    for (genvar entry_number = 0; entry_number < ENTRIES; entry_number++) begin : g_entry_checks
      generation_free: assert property (
        @(posedge clk) disable iff (rst_n !== 1'b1 || $sampled(checks_on) !== 1'b1)
        allocate[entry_number] |-> !check_outstanding_q[entry_number][check_generation_q[entry_number]]
      );

      grant_due: assert property (
        @(posedge clk) disable iff (rst_n !== 1'b1 || $sampled(checks_on) !== 1'b1)
        grant[entry_number] |-> entry_valid[entry_number] && check_due[entry_number]
                                && entry_held[entry_number] && entry_room[entry_number]
      );

      due_exact: assert property (
        @(posedge clk) disable iff (rst_n !== 1'b1 || $sampled(checks_on) !== 1'b1)
        rst_n && $past(rst_n) && entry_valid[entry_number] && $past(entry_valid[entry_number])
        |-> entry_due[entry_number] == check_due[entry_number]
      );

      grant_lowest: assert property (
        @(posedge clk) disable iff (rst_n !== 1'b1 || $sampled(checks_on) !== 1'b1)
        grant[entry_number] |-> (candidate & ((ENTRIES'(1) << entry_number) - ENTRIES'(1))) == '0
      );
    end
  endgenerate

  grant_one: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1 || $sampled(checks_on) !== 1'b1)
    $onehot0(grant) && (grant != '0) == (candidate != '0) && $onehot0(grant_stream_q)
  );

  no_reallocation: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1 || $sampled(checks_on) !== 1'b1)
    (allocate & grant_q) == '0
  );

  no_hold_while_dropped: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1 || $sampled(checks_on) !== 1'b1)
    (flush & grant) == '0 && (remove & (fire_ready | fire_done)) == 4'b0000
  );

  pop_one: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1 || $sampled(checks_on) !== 1'b1)
    $onehot0(fire_ready | fire_done)
  );

  one_strobe: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1 || $sampled(checks_on) !== 1'b1)
    $onehot0(line_strobe)
  );

endmodule
