diff --git a/tb/dpoa_tb.sv b/tb/dpoa_tb.sv
index e1db10d..d72db53 100644
--- a/tb/dpoa_tb.sv
+++ b/tb/dpoa_tb.sv
@@ -164,7 +164,9 @@ module dpoa_tb;
     $display("%0.1f ns: %s", $realtime, message);
   endfunction
 
+  // Armed once the run is known, which may set a longer limit
   initial begin
+    wait (run_ready);
     #(watchdog_ns);
     if (!finished) begin
       fail($sformatf("watchdog: run %s still going at %0.0f ns", test_name, watchdog_ns));
@@ -1244,7 +1246,7 @@ module dpoa_tb;
 
     // Reset values
     expect_reg(REG_ID, 32'h44504F41, '1, "ID");
-    expect_reg(REG_VERSION, 32'h00010020, '1, "VERSION");
+    expect_reg(REG_VERSION, 32'h00010120, '1, "VERSION");
     expect_reg(REG_SNAPSHOT, 32'h0, 32'h300, "SNAPSHOT");
     expect_reg(REG_IRQ_STATUS, 32'h0, '1, "IRQ_STATUS");
     expect_reg(REG_STATUS, 32'h0, 32'h3, "STATUS");
@@ -2352,6 +2354,573 @@ module dpoa_tb;
     end
   endtask
 
+  // ==========================================================================
+  // Run: event counters at their limit
+  // ==========================================================================
+
+  // Every count of this run comes from events at the ports, and the lane
+  // checker follows the whole run. Every stream is lossy, since nearly all
+  // of its main-link words meet a full ring.
+
+  localparam logic [23:0] DRY_RATE     = 24'd1000;
+  localparam logic [23:0] HELD_NVID    = 24'h800000;
+  localparam int          HELD_WORDS   = 256 + READ_AHEAD;
+  localparam int          EXACT_MARGIN = 1000;
+  localparam int          STOP_WORDS   = 250;
+
+  int expected_bad = 0;
+  int expected_discard = 0;
+  int expected_drop = 0;
+  int expected_overflow [4] = '{0, 0, 0, 0};
+
+  // Packets
+  function automatic void main_packet(int stream, int words, bit close);
+    send_main(stream, words, 0, close);
+  endfunction
+
+  function automatic void raw_sdp(int stream, bit [1:0] frame, bit [15:0] line);
+    logic [127:0] header = header_word(4'h2, stream);
+    header[121:120] = frame;
+    header[119:104] = line;
+    send_raw(1, 0, header);
+    send_raw(0, 0, random_word());
+    send_raw(0, 0, random_word());
+    send_raw(0, 1, random_word());
+  endfunction
+
+  function automatic void raw_discard(int stream);
+    send_raw(1, 1, header_word(4'h1, stream));
+  endfunction
+
+  function automatic void raw_stray();
+    send_raw(0, 0, random_word());
+  endfunction
+
+  // Ingress queue kept short
+  task automatic ingress_room();
+    while (ingress_queue.size() > 512) @(posedge core_clk);
+  endtask
+
+  // A dry stream has MVID equal to NVID and never gets a word, so with a
+  // fill target of 0 each of its slots is an underrun. A held stream has an
+  // MVID of 0, so its ring fills and stays full. Its NVID stands far above
+  // any credit, because the framer may take a new NVID a slot before the new
+  // MVID, and twice the dry rate could leave the credit at NVID. Streams 2
+  // and 3 share slots 2 to 62 while 0 and 1 run dry, and the other way round.
+  function automatic void saturation_config(bit [3:0] dry, bit [3:0] enabled, bit low_dry);
+    regs.enable = 1;
+    regs.scramble = 1;
+    regs.stream_enable = enabled;
+    regs.kp = 8;
+    regs.ki = 12;
+    regs.jitter = 10;
+    regs.fill_base = 0;
+    for (int k = 0; k < SLOTS - 1; k++) begin
+      int owner = (k < 2) ? k : 2 + k % 2;
+      if (low_dry) owner = owner ^ 2;
+      regs.slot_table[k] = {2'b10, 2'(owner)};
+    end
+    regs.slot_table[SLOTS - 1] = 4'h0;
+    for (int s = 0; s < 4; s++) begin
+      regs.mvid_nominal[s] = dry[s] ? DRY_RATE : 24'd0;
+      regs.nvid[s] = dry[s] ? DRY_RATE : HELD_NVID;
+      regs.latency[s] = 32'd64;
+      regs.words_per_line[s] = 16'hFFFF;
+      regs.lines_per_frame[s] = 16'd16;
+    end
+  endfunction
+
+  task automatic saturation_snapshot(bit [3:0] dry, bit [3:0] enabled, bit low_dry);
+    saturation_config(dry, enabled, low_dry);
+    write_config();
+    snapshot();
+  endtask
+
+  // Snapshot taken by the core alone, with the link held in reset
+  task automatic core_snapshot(bit [3:0] dry, bit [3:0] enabled, bit low_dry);
+    saturation_config(dry, enabled, low_dry);
+    write_config();
+    core_request();
+    poll_reg(REG_SNAPSHOT, 32'h0, 32'h100, "core snapshot busy");
+  endtask
+
+  // Snapshot request without a wait
+  task automatic core_request();
+    apb_write_reg(REG_SNAPSHOT, 32'h1);
+    settings::take_snapshot();
+    for (int s = 0; s < 4; s++) mvid_expect(s, (regs.mvid_nominal[s] < regs.nvid[s]) ? regs.mvid_nominal[s] : regs.nvid[s]);
+  endtask
+
+  // New MVID of some streams, NVID unchanged
+  task automatic streams_rate(bit [3:0] streams, logic [23:0] mvid);
+    for (int s = 0; s < 4; s++) begin
+      if (!streams[s]) continue;
+      regs.mvid_nominal[s] = mvid;
+      apb_write_reg(stream_reg(s, REG_MVID_NOMINAL), {8'h0, mvid});
+    end
+    snapshot();
+  endtask
+
+  // Read once the status words are certainly newer than the last event
+  task automatic expect_settled(logic [11:0] addr, logic [31:0] value, logic [31:0] mask, string what);
+    #(2000.0);
+    expect_reg(addr, value, mask, what);
+  endtask
+
+  // Event bit clear after W1C, with its events stopped. Only that bit is
+  // enabled, so irq follows it.
+  task automatic event_cleared(int irq_bit, string what);
+    logic [31:0] value;
+    apb_write_reg(REG_IRQ_ENABLE, 32'(1) << irq_bit);
+    #(1000.0);
+    apb_read_reg(REG_IRQ_STATUS, value);
+    check_irq_pin(value[irq_bit], {what, ": irq with the event bit as read"});
+    apb_write_reg(REG_IRQ_STATUS, 32'(1) << irq_bit);
+    #(1000.0);
+    expect_reg(REG_IRQ_STATUS, 32'h0, 32'(1) << irq_bit, {what, ": event bit after W1C with no event"});
+    check_irq_pin(0, {what, ": irq after W1C with no event"});
+  endtask
+
+  // Event bit and irq set again by an event at the limit
+  task automatic event_at_limit(int irq_bit, logic [11:0] addr, int shift, string what);
+    apb_write_reg(REG_IRQ_ENABLE, 32'(1) << irq_bit);
+    poll_reg(REG_IRQ_STATUS, 32'(1) << irq_bit, 32'(1) << irq_bit, {what, ": event bit set by an event at the limit"});
+    check_irq_pin(1, {what, ": irq with the event bit set"});
+    expect_settled(addr, 32'hFFFF << shift, 32'hFFFF << shift, {what, " after an event at the limit"});
+  endtask
+
+  // A held stream takes 256 words into its ring and two into the framer's
+  // read-ahead, and every later word meets the full ring
+  task automatic fill_held(int stream);
+    string what = $sformatf("stream %0d overflow count", stream);
+    main_packet(stream, 300, 1);
+    wait_ingress_idle();
+    expected_overflow[stream] = 300 - HELD_WORDS;
+    poll_reg(stream_reg(stream, REG_FILL), 32'd256, 32'h1FF, $sformatf("stream %0d full ring", stream));
+    poll_reg(stream_reg(stream, REG_STREAM_COUNTS), expected_overflow[stream], 32'hFFFF, {what, " after 300 words"});
+  endtask
+
+  // Held stream words and queue-full SDPs
+  task automatic flood_held(int stream, int words, int drop_stream, int drops);
+    int packets = (words + 1023) / 1024;
+    for (int p = 0; p < packets; p++) begin
+      int size = (words - 1024 * p > 1024) ? 1024 : words - 1024 * p;
+      int share = drops / (packets - p);
+      ingress_room();
+      main_packet(stream, size, 1);
+      expected_overflow[stream] += size;
+      for (int j = 0; j < share; j++) begin
+        if (j % 128 == 0) ingress_room();
+        raw_sdp(drop_stream, 2'd1, 16'd0);
+      end
+      drops -= share;
+      expected_drop += share;
+    end
+  endtask
+
+  // A held stream's packet cut short by a packet for a stream that is off
+  // counts one bad packet, one discard and the words lost to the full ring.
+  task automatic flood_groups(int stream, int off, int groups, int words, int drop_stream, int drops);
+    for (int g = 0; g < groups; g++) begin
+      int left = groups - g;
+      int size = (words + left - 1) / left;
+      int share = drops / left;
+      if (g % 64 == 0) ingress_room();
+      main_packet(stream, size, 0);
+      raw_discard(off);
+      for (int j = 0; j < share; j++) raw_sdp(drop_stream, 2'd1, 16'd0);
+      words -= size;
+      drops -= share;
+      expected_overflow[stream] += size;
+      expected_drop += share;
+      expected_bad++;
+      expected_discard++;
+    end
+  endtask
+
+  // Overflow count at its limit
+  task automatic overflow_at_limit(int stream);
+    logic [11:0] counts = stream_reg(stream, REG_STREAM_COUNTS);
+    string       what = $sformatf("stream %0d overflow count", stream);
+    wait_ingress_idle();
+    poll_reg(counts, 32'hFFFE, 32'hFFFF, {what, " one below the limit"});
+    main_packet(stream, 1, 1);
+    wait_ingress_idle();
+    poll_reg(counts, 32'hFFFF, 32'hFFFF, {what, " at the limit"});
+    event_cleared(IRQ_OVERFLOW, what);
+    main_packet(stream, 1, 1);
+    event_at_limit(IRQ_OVERFLOW, counts, 0, what);
+    main_packet(stream, 400, 1);
+    wait_ingress_idle();
+    expect_settled(counts, 32'hFFFF, 32'hFFFF, {what, " after 400 more words"});
+  endtask
+
+  // Underrun count read at an exact value below the limit. Each underrun of
+  // a dry stream is a fill word in one of its slots, so the lanes give the
+  // count as the fills since the stream's last data word. Words sent to the
+  // stream end its underruns, and an MVID of 0 then keeps most of them in
+  // the ring while the count is read. The first of them on the lanes closes
+  // the run of fills.
+  task automatic underruns_exact(int stream, realtime timeout);
+    logic [11:0] counts = stream_reg(stream, REG_STREAM_COUNTS);
+    string       what = $sformatf("stream %0d underrun count", stream);
+    int          first = expected_data[stream].size();
+    realtime     start = $realtime;
+    int          count;
+    while (st.fills_since_data[stream] < 16'hFFFF - EXACT_MARGIN) begin
+      #(1000.0);
+      if ($realtime - start > timeout) begin
+        fail($sformatf("%s: %0d fills on the lanes after %0.0f ns", what, st.fills_since_data[stream], timeout));
+        return;
+      end
+    end
+    main_packet(stream, STOP_WORDS, 1);
+    wait_ingress_idle();
+    streams_rate(4'b0001 << stream, 24'd0);
+    while (st.next[stream] <= first) begin
+      @(posedge lnk_clk);
+      if ($realtime - start > timeout) begin
+        fail($sformatf("%s: the words sent to end the underruns never reached the lanes", what));
+        return;
+      end
+    end
+    count = st.fills_before_data[stream];
+    note($sformatf("%s: %0d underruns on the lanes", what, count));
+    if (count >= 16'hFFFF) fail($sformatf("testbench: %s read at %0d, not below the limit", what, count));
+    expect_settled(counts, {16'(count), 16'h0}, 32'hFFFF0000, {what, " at the fills seen on the lanes"});
+  endtask
+
+  // Underrun counts up to the limit, never stepping back
+  task automatic wait_underruns(bit [3:0] streams, realtime timeout);
+    logic [15:0] last [4] = '{0, 0, 0, 0};
+    realtime     start = $realtime;
+    forever begin
+      bit done = 1;
+      for (int s = 0; s < 4; s++) begin
+        logic [31:0] value;
+        if (!streams[s]) continue;
+        apb_read_reg(stream_reg(s, REG_STREAM_COUNTS), value);
+        if (value[31:16] < last[s]) begin
+          fail($sformatf("stream %0d underrun count went down from %04x to %04x", s, last[s], value[31:16]));
+        end
+        last[s] = value[31:16];
+        if (value[31:16] != 16'hFFFF) done = 0;
+      end
+      if (done) break;
+      if ($realtime - start > timeout) begin
+        fail($sformatf("underrun counts %04x %04x %04x %04x not at the limit after %0.0f ns",
+                       last[0], last[1], last[2], last[3], timeout));
+        break;
+      end
+      #(10000.0);
+    end
+    note($sformatf("underrun counts of streams %b at the limit", streams));
+  endtask
+
+  // Underrun event of each dry stream alone at the limit
+  task automatic underruns_at_limit(bit [3:0] dry, bit [3:0] enabled, bit low_dry);
+    saturation_snapshot(4'b0000, enabled, low_dry);
+    for (int s = 0; s < 4; s++) begin
+      logic [11:0] counts = stream_reg(s, REG_STREAM_COUNTS);
+      string       what = $sformatf("stream %0d underrun count", s);
+      if (!dry[s]) continue;
+      event_cleared(IRQ_UNDERRUN, what);
+      saturation_snapshot(4'b0001 << s, enabled, low_dry);
+      event_at_limit(IRQ_UNDERRUN, counts, 16, what);
+      expect_settled(counts, 32'hFFFF0000, 32'hFFFF0000, {what, " after more underruns"});
+      saturation_snapshot(4'b0000, enabled, low_dry);
+    end
+    saturation_snapshot(dry, enabled, low_dry);
+  endtask
+
+  // BAD_PACKET_COUNT and DISCARD_COUNT at their limit. A header of an
+  // unknown type that cuts a main-link packet short counts two bad packets
+  // in one cycle.
+  task automatic bad_discard_at_limit(int stream, int off);
+    wait_ingress_idle();
+    poll_reg(REG_BAD_PACKET, 32'hFFFE, 32'hFFFF, "BAD_PACKET_COUNT one step of 2 below the limit");
+    poll_reg(REG_DISCARD, 32'hFFFD, 32'hFFFF, "DISCARD_COUNT two below the limit");
+    send_raw(1, 0, header_word(4'h1, stream));
+    send_raw(1, 1, header_word(4'h7, stream));
+    wait_ingress_idle();
+    poll_reg(REG_BAD_PACKET, 32'hFFFF, 32'hFFFF, "BAD_PACKET_COUNT after a step of 2 from 0xFFFE");
+    expect_reg(REG_DISCARD, 32'hFFFD, 32'hFFFF, "DISCARD_COUNT after a bad packet");
+    raw_discard(off);
+    raw_discard(off);
+    wait_ingress_idle();
+    poll_reg(REG_DISCARD, 32'hFFFF, 32'hFFFF, "DISCARD_COUNT at the limit");
+    event_cleared(IRQ_BAD_PACKET, "BAD_PACKET_COUNT");
+    event_cleared(IRQ_DISCARD, "DISCARD_COUNT");
+    raw_stray();
+    event_at_limit(IRQ_BAD_PACKET, REG_BAD_PACKET, 0, "BAD_PACKET_COUNT");
+    raw_discard(off);
+    event_at_limit(IRQ_DISCARD, REG_DISCARD, 0, "DISCARD_COUNT");
+    for (int j = 0; j < 20; j++) begin
+      send_raw(1, 0, header_word(4'h1, stream));
+      send_raw(1, 1, header_word(4'h7, stream));
+      raw_discard(off);
+    end
+    wait_ingress_idle();
+    expect_settled(REG_BAD_PACKET, 32'hFFFF, 32'hFFFF, "BAD_PACKET_COUNT after 40 more");
+    expect_reg(REG_DISCARD, 32'hFFFF, 32'hFFFF, "DISCARD_COUNT after 20 more");
+  endtask
+
+  // SDP_DROP_COUNT steps by 2 from 0xFFFE when both ready SDPs of the fire
+  // FIFO belong to a stream that goes off. The link is held in reset, so the
+  // framer takes neither, and the waiting SDPs of stream 0 leave as drops
+  // that the bench can count.
+  task automatic sdp_drop_at_limit();
+    lnk_rst_n = 0;
+    #(200.0);
+    core_snapshot(4'b0011, 4'b1010, 1);
+    expected_drop += 32;
+    if (expected_drop != 32'hFFFE) fail($sformatf("testbench: %0d SDP drops planned, not 65534", expected_drop));
+    poll_reg(REG_SDP_DROP, 32'hFFFE, 32'hFFFF, "SDP_DROP_COUNT one step of 2 below the limit");
+
+    // Four SDPs of stream 1 due at once, two of them ready in the fire FIFO
+    for (int j = 0; j < 4; j++) raw_sdp(1, 2'd0, 16'd0);
+    wait_ingress_idle();
+    expect_settled(REG_SDP_DROP, 32'hFFFE, 32'hFFFF, "SDP_DROP_COUNT with four SDPs due");
+    core_snapshot(4'b0011, 4'b1000, 1);
+    poll_reg(REG_SDP_DROP, 32'hFFFF, 32'hFFFF, "SDP_DROP_COUNT after a step of 2 from 0xFFFE");
+    expect_settled(REG_SDP_DROP, 32'hFFFF, 32'hFFFF, "SDP_DROP_COUNT after the last SDPs of stream 1");
+    core_snapshot(4'b0011, 4'b1011, 1);
+    link_rise();
+    poll_reg(REG_SNAPSHOT, 32'h0, 32'h300, "snapshot busy after the link leaves reset");
+    apb_write_reg(REG_IRQ_STATUS, 32'h40);
+
+    // Queue full again
+    for (int j = 0; j < 32; j++) raw_sdp(0, 2'd1, 16'd0);
+    wait_ingress_idle();
+    expect_settled(REG_SDP_DROP, 32'hFFFF, 32'hFFFF, "SDP_DROP_COUNT with 32 SDPs waiting");
+    event_cleared(IRQ_SDP_DROPPED, "SDP_DROP_COUNT");
+    raw_sdp(0, 2'd1, 16'd0);
+    event_at_limit(IRQ_SDP_DROPPED, REG_SDP_DROP, 0, "SDP_DROP_COUNT");
+    for (int j = 0; j < 20; j++) raw_sdp(0, 2'd1, 16'd0);
+    wait_ingress_idle();
+    expect_settled(REG_SDP_DROP, 32'hFFFF, 32'hFFFF, "SDP_DROP_COUNT after 20 more");
+  endtask
+
+  // SDP_DROP_COUNT steps by 3 from 0xFFFD when an SDP meets the full queue
+  // in the cycle in which both ready SDPs of the fire FIFO leave as drops.
+  // That cycle follows from the core edge that takes the snapshot turning
+  // their stream off. The core clock is held while the request crosses, so
+  // the core takes it at a fixed edge once the clock runs again, and the
+  // SDP's last beat is placed on the edge of the removal.
+  task automatic sdp_drop_step_three(int counted);
+    int queue_full_drops = 32'hFFFD - 32 - counted;
+    for (int j = 0; j < queue_full_drops; j++) begin
+      if (j % 128 == 0) ingress_room();
+      raw_sdp(0, 2'd1, 16'd0);
+    end
+    wait_ingress_idle();
+    lnk_rst_n = 0;
+    #(200.0);
+    core_snapshot(4'b0011, 4'b1010, 1);
+    poll_reg(REG_SDP_DROP, 32'hFFFD, 32'hFFFF, "SDP_DROP_COUNT one step of 3 below the limit");
+
+    // Two SDPs of stream 1 ready in the fire FIFO. Two more due behind them
+    // and 30 for its next frame fill the queue.
+    for (int j = 0; j < 4; j++) raw_sdp(1, 2'd0, 16'd0);
+    wait_ingress_idle();
+    for (int j = 0; j < 30; j++) raw_sdp(1, 2'd1, 16'd0);
+    wait_ingress_idle();
+    expect_settled(REG_SDP_DROP, 32'hFFFD, 32'hFFFF, "SDP_DROP_COUNT with the queue full");
+
+    // Stream 1 off, with the core clock held while the request crosses.
+    // The SDP's header is taken before the clock stops, which puts its last
+    // beat in the cycle of the removal.
+    saturation_config(4'b0011, 4'b1000, 1);
+    write_ctrl();
+    @(posedge core_clk);
+    raw_sdp(3, 2'd1, 16'd0);
+    @(posedge core_clk);
+    #(0.2);
+    core_hold = 1;
+    core_request();
+    #(100.0);
+    core_hold = 0;
+    poll_reg(REG_SNAPSHOT, 32'h0, 32'h100, "core snapshot busy");
+    poll_reg(REG_SDP_DROP, 32'hFFFF, 32'hFFFF, "SDP_DROP_COUNT after a step of 3 from 0xFFFD");
+    expect_settled(REG_SDP_DROP, 32'hFFFF, 32'hFFFF, "SDP_DROP_COUNT after the last SDPs of stream 1");
+    core_snapshot(4'b0011, 4'b1011, 1);
+    link_rise();
+    poll_reg(REG_SNAPSHOT, 32'h0, 32'h300, "snapshot busy after the link leaves reset");
+    apb_write_reg(REG_IRQ_STATUS, 32'h40);
+  endtask
+
+  // Core reset in mid-traffic
+  task automatic core_reset_counts();
+    logic [31:0] first [4];
+    logic [31:0] value;
+    for (int j = 0; j < 3000; j++) raw_stray();
+    #(1000.0);
+    pulse_resets(1, 0, 0);
+    ingress_queue.delete();
+    #(1500.0);
+    expect_reg(REG_BAD_PACKET, 32'h0, '1, "BAD_PACKET_COUNT after a core reset");
+    expect_reg(REG_SDP_DROP, 32'h0, '1, "SDP_DROP_COUNT after a core reset");
+    expect_reg(REG_DISCARD, 32'h0, '1, "DISCARD_COUNT after a core reset");
+    for (int s = 0; s < 4; s++) begin
+      apb_read_reg(stream_reg(s, REG_STREAM_COUNTS), first[s]);
+      if (first[s][15:0] != 16'h0) fail($sformatf("stream %0d overflow count %04x after a core reset", s, first[s][15:0]));
+      if (s >= 2 && first[s][31:16] != 16'h0) fail($sformatf("stream %0d underrun count %04x after a core reset", s, first[s][31:16]));
+      if (s < 2 && first[s][31:16] >= 16'h8000) fail($sformatf("stream %0d underrun count %04x after a core reset", s, first[s][31:16]));
+    end
+
+    for (int j = 0; j < 3; j++) raw_stray();
+    raw_discard(2);
+    raw_discard(2);
+    for (int j = 0; j < 33; j++) raw_sdp(0, 2'd1, 16'd0);
+    wait_ingress_idle();
+    poll_reg(REG_BAD_PACKET, 32'd3, '1, "BAD_PACKET_COUNT counting again after a core reset");
+    poll_reg(REG_DISCARD, 32'd2, '1, "DISCARD_COUNT counting again after a core reset");
+    poll_reg(REG_SDP_DROP, 32'd1, '1, "SDP_DROP_COUNT counting again after a core reset");
+    fill_held(3);
+    for (int s = 0; s < 2; s++) begin
+      apb_read_reg(stream_reg(s, REG_STREAM_COUNTS), value);
+      if (value[31:16] <= first[s][31:16] || value[31:16] >= 16'h8000) begin
+        fail($sformatf("stream %0d underrun count %04x, %04x before, after a core reset", s, value[31:16], first[s][31:16]));
+      end
+    end
+  endtask
+
+  // LINK_IDLE_COUNT at its limit. With the core clock stopped the link sends
+  // only idle blocks. Shortly before the limit the core clock runs again, so
+  // that the count stands still and must equal the idle blocks that the
+  // lanes showed since the link's release.
+  task automatic idle_at_limit(realtime timeout);
+    logic [15:0] last = 0;
+    logic [31:0] value;
+    realtime     start = $realtime;
+    wait_ingress_idle();
+    core_hold = 1;
+    while (st.idle_blocks < 16'hFFFF - EXACT_MARGIN) begin
+      #(20000.0);
+      apb_read_reg(REG_LINK_IDLE, value);
+      if (value[15:0] < last) fail($sformatf("LINK_IDLE_COUNT went down from %04x to %04x", last, value[15:0]));
+      last = value[15:0];
+      if ($realtime - start > timeout) begin
+        fail($sformatf("LINK_IDLE_COUNT reads %04x after %0.0f ns of idle blocks", last, timeout));
+        return;
+      end
+    end
+    core_hold = 0;
+    #(3000.0);
+    apb_read_reg(REG_LINK_IDLE, value);
+    note($sformatf("LINK_IDLE_COUNT reads %0d with %0d idle blocks on the lanes", value[15:0], st.idle_blocks));
+    if (st.idle_blocks >= 16'hFFFF) fail($sformatf("testbench: LINK_IDLE_COUNT read at %0d, not below the limit", st.idle_blocks));
+    if (value[15:0] != 16'(st.idle_blocks)) begin
+      fail($sformatf("LINK_IDLE_COUNT reads %0d, the lanes showed %0d idle blocks", value[15:0], st.idle_blocks));
+    end
+    last = value[15:0];
+    core_hold = 1;
+    forever begin
+      #(20000.0);
+      apb_read_reg(REG_LINK_IDLE, value);
+      if (value[15:0] < last) fail($sformatf("LINK_IDLE_COUNT went down from %04x to %04x", last, value[15:0]));
+      last = value[15:0];
+      if (last == 16'hFFFF) break;
+      if ($realtime - start > timeout) begin
+        fail($sformatf("LINK_IDLE_COUNT reads %04x after %0.0f ns of idle blocks", last, timeout));
+        break;
+      end
+    end
+    note("LINK_IDLE_COUNT at the limit");
+    expect_settled(REG_LINK_IDLE, 32'hFFFF, '1, "LINK_IDLE_COUNT after more idle blocks");
+
+    // Data blocks, then an underflow at the limit
+    event_cleared(IRQ_LINK_UNDERFLOW, "LINK_IDLE_COUNT");
+    core_hold = 0;
+    #(1000.0);
+    core_hold = 1;
+    event_at_limit(IRQ_LINK_UNDERFLOW, REG_LINK_IDLE, 0, "LINK_IDLE_COUNT");
+    core_hold = 0;
+  endtask
+
+  // Link reset in mid-traffic
+  task automatic link_reset_count();
+    realtime     released;
+    logic [31:0] early;
+    logic [31:0] later;
+    real         block_ns = 8.25 * lnk_period;
+    #(1000.0);
+    pulse_resets(0, 1, 0);
+    released = $realtime;
+    #(1000.0);
+    apb_read_reg(REG_LINK_IDLE, early);
+    if (early[15:0] > int'(($realtime - released) / block_ns) + 2) begin
+      fail($sformatf("LINK_IDLE_COUNT reads %0d 1 us after a link reset", early[15:0]));
+    end
+    core_hold = 1;
+    #(3000.0);
+    apb_read_reg(REG_LINK_IDLE, later);
+    core_hold = 0;
+    if (later[15:0] < early[15:0] + 100 || later[15:0] > int'(($realtime - released) / block_ns) + 2) begin
+      fail($sformatf("LINK_IDLE_COUNT reads %0d after 3 us of idle blocks, %0d before", later[15:0], early[15:0]));
+    end
+    poll_reg(REG_SNAPSHOT, 32'h0, 32'h300, "snapshot busy after the link reset");
+  endtask
+
+  task automatic run_saturation();
+    for (int s = 0; s < 4; s++) lossy[s] = 1;
+    startup();
+    expect_reg(REG_VERSION, 32'h00010120, '1, "VERSION");
+
+    // Streams 2 and 3 run dry, 0 and 1 are held and overflow in turn. The
+    // deadline queue is full of SDPs for the next frame of stream 0, whose
+    // position never moves. Streams 2 and 3 first hold two words each, so
+    // that the lanes show where their underruns begin.
+    saturation_snapshot(4'b0000, 4'b1111, 0);
+    main_packet(2, 2, 1);
+    main_packet(3, 2, 1);
+    wait_ingress_idle();
+    saturation_snapshot(4'b1100, 4'b1111, 0);
+    for (int j = 0; j < 32; j++) raw_sdp(0, 2'd1, 16'd0);
+    raw_stray();
+    expected_bad++;
+    fill_held(0);
+    flood_held(0, 32'hFFFE - expected_overflow[0], 0, 25000);
+    overflow_at_limit(0);
+    fill_held(1);
+    flood_held(1, 32'hFFFE - expected_overflow[1], 0, 25000);
+    overflow_at_limit(1);
+    expect_reg(REG_SDP_DROP, expected_drop, 32'hFFFF, "SDP_DROP_COUNT after the first floods");
+    expect_reg(REG_BAD_PACKET, expected_bad, 32'hFFFF, "BAD_PACKET_COUNT after the first floods");
+    underruns_exact(2, 300000.0);
+    underruns_exact(3, 300000.0);
+    streams_rate(4'b1100, DRY_RATE);
+    wait_underruns(4'b1100, 300000.0);
+    underruns_at_limit(4'b1100, 4'b1111, 0);
+
+    // Streams 0 and 1 run dry, 2 and 3 are held in turn while the other is
+    // off and takes the discards. The groups of the two halves add up to
+    // 0xFFFD discards and, with the stray beat, 0xFFFE bad packets. The
+    // floods leave SDP_DROP_COUNT 32 below 0xFFFE, the SDPs that wait.
+    saturation_snapshot(4'b0011, 4'b0111, 1);
+    fill_held(2);
+    flood_groups(2, 3, 32767, 32'hFFFE - expected_overflow[2], 0, (32'hFFFE - 32 - expected_drop) / 2);
+    overflow_at_limit(2);
+    expect_reg(REG_DISCARD, expected_discard, 32'hFFFF, "DISCARD_COUNT after the groups with stream 2");
+    saturation_snapshot(4'b0011, 4'b1011, 1);
+    fill_held(3);
+    flood_groups(3, 2, 32'hFFFD - expected_discard, 32'hFFFE - expected_overflow[3], 0, 32'hFFFE - 32 - expected_drop);
+    overflow_at_limit(3);
+    bad_discard_at_limit(3, 2);
+    underruns_exact(0, 300000.0);
+    underruns_exact(1, 300000.0);
+    streams_rate(4'b0011, DRY_RATE);
+    wait_underruns(4'b0011, 300000.0);
+    underruns_at_limit(4'b0011, 4'b1011, 1);
+    sdp_drop_at_limit();
+
+    core_reset_counts();
+    sdp_drop_step_three(1);
+    idle_at_limit(1200000.0);
+    link_reset_count();
+    note($sformatf("saturation run: %0d core cycles in %0.1f us", core_edge, $realtime / 1000.0));
+  endtask
+
   // ==========================================================================
   // Main
   // ==========================================================================
@@ -2389,10 +2958,12 @@ module dpoa_tb;
                           "underflow",
                           "contention",
                           "discards",
-                          "capture"})) begin
+                          "capture",
+                          "saturation"})) begin
       fail($sformatf("unknown run %s", test_name));
       finish_run();
     end
+    if (test_name == "saturation") watchdog_ns = 3000000.0;
     run_ready = 1;
   end
 
@@ -2498,4 +3069,13 @@ module dpoa_tb;
     end
   end
 
+  initial begin
+    wait (run_ready);
+    if (test_name == "saturation") begin
+      void'($urandom(seed));
+      run_saturation();
+      finish_run();
+    end
+  end
+
 endmodule
diff --git a/tb/dpoa_tb_pkg.sv b/tb/dpoa_tb_pkg.sv
index 521a829..f098199 100644
--- a/tb/dpoa_tb_pkg.sv
+++ b/tb/dpoa_tb_pkg.sv
@@ -263,6 +263,8 @@ package dpoa_tb_pkg;
     longint      acc_high [4];
     int          data_count [4];
     int          fill_count [4];
+    int          fills_since_data [4];   // fill words since the last data word
+    int          fills_before_data [4];  // last run of fills that a data word ended
     bit [7:0]    target_max;
 
     // SDPs
@@ -645,6 +647,7 @@ package dpoa_tb_pkg;
         if (report) check_starved(stream);
         pace(stream, 1'b0, report);
         st.fill_count[stream]++;
+        st.fills_since_data[stream]++;
         return 1'b1;
       end
 
@@ -679,6 +682,8 @@ package dpoa_tb_pkg;
 
       st.types[slot] = 2'd1;
       st.resync[stream] = 1'b0;
+      if (st.fills_since_data[stream] > 0) st.fills_before_data[stream] = st.fills_since_data[stream];
+      st.fills_since_data[stream] = 0;
       check_late(stream, report);
       pace(stream, 1'b1, report);
       st.next[stream] = at + 1;
