diff --git a/rtl/dpoa_framer.sv b/rtl/dpoa_framer.sv
index a21457a..c657d28 100644
--- a/rtl/dpoa_framer.sv
+++ b/rtl/dpoa_framer.sv
@@ -703,7 +703,7 @@ module dpoa_framer
       if (!rst_n) begin
         count_q <= '0;
       end else begin
-        count_q <= count_q + 16'd1;
+        count_q <= saturating_add(count_q, 3'd1);
       end
     end
 
diff --git a/rtl/dpoa_ingress.sv b/rtl/dpoa_ingress.sv
index 1dff562..b0a56e1 100644
--- a/rtl/dpoa_ingress.sv
+++ b/rtl/dpoa_ingress.sv
@@ -386,8 +386,8 @@ module dpoa_ingress (
       ev_bad_packet    <= advance & (bad_cut | bad_beat);
       ev_discard       <= advance & discard;
       bad_second       <= advance & bad_cut & bad_beat;
-      bad_packet_count <= bad_packet_count + {14'd0, bad_second, ev_bad_packet & !bad_second};
-      discard_count    <= discard_count + {15'd0, ev_discard};
+      bad_packet_count <= saturating_add(bad_packet_count, {1'b0, bad_second, ev_bad_packet & !bad_second});
+      discard_count    <= saturating_add(discard_count, {2'd0, ev_discard});
     end
   end
 
diff --git a/rtl/dpoa_link.sv b/rtl/dpoa_link.sv
index 1dfa5d7..ca2bae6 100644
--- a/rtl/dpoa_link.sv
+++ b/rtl/dpoa_link.sv
@@ -246,7 +246,7 @@ module dpoa_link (
       if (gear_header) begin
         last_block_data <= gear_data;
         if (!gear_data) begin
-          idle_count <= idle_count + 16'd1;
+          idle_count <= dpoa_pkg::saturating_add(idle_count, 3'd1);
         end
       end
     end
diff --git a/rtl/dpoa_pkg.sv b/rtl/dpoa_pkg.sv
index 0c60fc5..a5ce148 100644
--- a/rtl/dpoa_pkg.sv
+++ b/rtl/dpoa_pkg.sv
@@ -84,4 +84,12 @@ package dpoa_pkg;
     logic underrun;
   } core_events_t;
 
+  // Event counters stop at all ones instead of wrapping (release 1.2). A step
+  // that would pass 0xFFFF leaves 0xFFFF.
+  function automatic logic [15:0] saturating_add(logic [15:0] count, logic [2:0] step);
+    logic [16:0] sum;
+    sum = {1'b0, count} + {14'd0, step};
+    return sum[16] ? 16'hFFFF : sum[15:0];
+  endfunction
+
 endpackage
diff --git a/rtl/dpoa_registers.sv b/rtl/dpoa_registers.sv
index b256fbd..3d0eced 100644
--- a/rtl/dpoa_registers.sv
+++ b/rtl/dpoa_registers.sv
@@ -79,6 +79,7 @@ module dpoa_registers
 
   localparam logic [31:0] ID_VALUE      = 32'h4450_4F41;
   localparam logic [15:0] VERSION_MAJOR = 16'h0001;
+  localparam logic [7:0]  VERSION_REVISION = 8'h01;  // release 1.2
 
   // ==========================================================================
   // Declarations
@@ -241,6 +242,7 @@ module dpoa_registers
         end
         ADDR_VERSION[11:2]: begin
           read_value[31:16] = VERSION_MAJOR;
+          read_value[15:8]  = VERSION_REVISION;
           read_value[7:0]   = 8'(SCHED_ENTRIES);
         end
         ADDR_CTRL[11:2]: begin
diff --git a/rtl/dpoa_replay_scheduler.sv b/rtl/dpoa_replay_scheduler.sv
index 2be1c0e..3ffa7b6 100644
--- a/rtl/dpoa_replay_scheduler.sv
+++ b/rtl/dpoa_replay_scheduler.sv
@@ -601,7 +601,7 @@ module dpoa_replay_scheduler
       ev_sdp_dropped   <= 1'b0;
     end else begin
       drop_increment_q <= drop_increment;
-      sdp_drop_count   <= sdp_drop_count + 16'(drop_increment_q);
+      sdp_drop_count   <= saturating_add(sdp_drop_count, drop_increment_q);
       ev_sdp_dropped   <= drop_increment_q != 3'd0;
     end
   end
diff --git a/rtl/dpoa_stream_buffer.sv b/rtl/dpoa_stream_buffer.sv
index 41a2925..11d1112 100644
--- a/rtl/dpoa_stream_buffer.sv
+++ b/rtl/dpoa_stream_buffer.sv
@@ -312,7 +312,7 @@ module dpoa_stream_buffer (
       ev_overflow <= write_dropped;
       for (int stream = 0; stream < STREAMS; stream++) begin
         if (ev_overflow && overflow_stream == stream[1:0]) begin
-          overflow_count[stream] <= overflow_count[stream] + 16'd1;
+          overflow_count[stream] <= saturating_add(overflow_count[stream], 3'd1);
         end
       end
     end
