// ----------------------------------------------------------------------------
// dpoa_ingress.sv
// Router ingress skid buffer, packet decode and steering
// ----------------------------------------------------------------------------

module dpoa_ingress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rst_next_n,
  input  logic         checks_on,

  input  logic         ing_valid,
  output logic         ing_ready,
  input  logic         ing_sop,
  input  logic         ing_eop,
  input  logic [127:0] ing_data,
  input  logic [47:0]  ing_tsync,
  input  logic [3:0]   stream_active,

  output logic         wr_valid,
  input  logic         wr_ready,
  output logic [1:0]   wr_stream,
  output logic [127:0] wr_data,
  output logic         wr_frame_start,
  output logic [1:0]   wr_frame,

  output logic         sdp_valid,
  output logic [1:0]   sdp_stream,
  output logic [1:0]   sdp_frame,
  output logic [15:0]  sdp_line,
  output logic [3:0]   sdp_kind,
  output logic [5:0]   sdp_index,
  output logic [287:0] sdp_payload,

  output logic         desc_valid,
  output logic [1:0]   desc_stream,
  output logic [1:0]   desc_frame,
  output logic [5:0]   desc_index,
  output logic [31:0]  desc_data,

  output logic         cs_valid,
  output logic [1:0]   cs_stream,
  output logic [47:0]  cs_timestamp,
  output logic [47:0]  cs_tsync,

  output logic [15:0]  bad_packet_count,
  output logic [15:0]  discard_count,
  output logic         ev_bad_packet,
  output logic         ev_discard
);

  import dpoa_pkg::*;

  // ==========================================================================
  // Stage 1: input registers and skid buffer
  // ==========================================================================

  logic [1:0]        skid_valid;
  logic              skid_write_ptr;
  logic              skid_read_ptr;
  logic              skid_read_select;
  logic [1:0]        skid_sop;
  logic [1:0]        skid_eop;
  logic [1:0][127:0] skid_data;
  logic [1:0][47:0]  skid_tsync;
  logic              ready_q;
  logic              push;
  logic              pop;
  logic              stall;
  logic [1:0]        skid_valid_next;

  // ing_ready is a register that loads 0 whenever the reset will be asserted
  // at the next edge, so it falls at the edge that starts the reset and the
  // port never follows the reset pin through logic, in the test bypass too.
  assign ing_ready = ready_q;

  assign push = ing_valid & ing_ready;
  assign pop  = skid_valid[skid_read_ptr] & !stall;

  always_comb begin
    skid_valid_next = skid_valid;
    if (pop) begin
      skid_valid_next[skid_read_ptr] = 1'b0;
    end
    if (push) begin
      skid_valid_next[skid_write_ptr] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid       <= '0;
      skid_write_ptr   <= 1'b0;
      skid_read_ptr    <= 1'b0;
      skid_read_select <= 1'b0;
    end else begin
      skid_valid       <= skid_valid_next;
      skid_write_ptr   <= skid_write_ptr ^ push;
      skid_read_ptr    <= skid_read_ptr ^ pop;
      skid_read_select <= skid_read_ptr ^ pop;
    end
  end

  // Ready register
  always_ff @(posedge clk) begin
    if (!rst_next_n) begin
      ready_q <= 1'b0;
    end else if (!rst_n) begin
      ready_q <= 1'b1;
    end else begin
      ready_q <= !(skid_valid_next[0] & skid_valid_next[1]);
    end
  end

  // While ready_q is high the entry at the write pointer is free, so it
  // loads the bus every cycle and ing_valid only sets its valid bit.
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 2; entry++) begin
      if (ready_q && skid_write_ptr == entry[0]) begin
        skid_sop[entry]   <= ing_sop;
        skid_eop[entry]   <= ing_eop;
        skid_data[entry]  <= ing_data;
        skid_tsync[entry] <= ing_tsync;
      end
    end
  end

  // ==========================================================================
  // Head of the skid buffer
  // ==========================================================================

  logic         beat_valid;
  logic         beat_sop;
  logic         beat_eop;
  logic [127:0] beat_data;
  logic [47:0]  beat_tsync;
  logic [3:0]   active_q;

  assign beat_valid = skid_valid[skid_read_ptr];
  assign beat_sop   = skid_sop[skid_read_ptr];
  assign beat_eop   = skid_eop[skid_read_ptr];

  // The wide data mux has its own copy of the read pointer, so that its
  // buffer tree stays off the decode path.
  assign beat_data  = skid_data[skid_read_select];
  assign beat_tsync = skid_tsync[skid_read_select];

  // Stream activity
  always_ff @(posedge clk) begin
    active_q <= stream_active;
  end

  // ==========================================================================
  // Packet decode
  // ==========================================================================

  logic       advance;
  logic [3:0] header_type;
  logic [1:0] header_stream;
  logic       header_active;
  logic       header_sdp;

  // A live packet is open, active and not yet found bad. sdp_expect is
  // one-hot on the SDP body beat that comes next.
  logic       packet_open;
  logic       main_live;
  logic [2:0] sdp_expect;
  logic [1:0] packet_stream;
  logic       packet_mark;
  logic [1:0] packet_frame;
  logic       packet_open_next;
  logic       main_live_next;
  logic [2:0] sdp_expect_next;

  logic       bad_cut;
  logic       bad_beat;
  logic       discard;
  logic       write_word;
  logic       sdp_done;
  logic       cs_done;
  logic       desc_done;

  assign advance       = beat_valid & !stall;
  assign header_type   = skid_data[skid_read_ptr][127:124];
  assign header_stream = skid_data[skid_read_ptr][123:122];
  assign header_active = active_q[header_stream];
  assign header_sdp    = header_type == TYPE_SDP;

  always_comb begin
    packet_open_next = packet_open;
    main_live_next   = main_live;
    sdp_expect_next  = sdp_expect;
    bad_cut          = 1'b0;
    bad_beat         = 1'b0;
    discard          = 1'b0;
    write_word       = 1'b0;
    sdp_done         = 1'b0;
    cs_done          = 1'b0;
    desc_done        = 1'b0;

    if (beat_valid && beat_sop) begin
      // Header, cutting short any live packet
      bad_cut          = main_live | (|sdp_expect);
      packet_open_next = !beat_eop;
      main_live_next   = 1'b0;
      sdp_expect_next  = 3'b000;

      case (header_type)
        TYPE_MAIN: begin
          if (!header_active) begin
            discard = 1'b1;
          end else if (beat_eop) begin
            bad_beat = 1'b1;
          end else begin
            main_live_next = 1'b1;
          end
        end
        TYPE_SDP: begin
          if (!header_active) begin
            discard = 1'b1;
          end else if (beat_eop) begin
            bad_beat = 1'b1;
          end else begin
            sdp_expect_next = 3'b001;
          end
        end
        TYPE_CLOCK_SYNC: begin
          if (!header_active) begin
            discard = 1'b1;
          end else if (beat_eop) begin
            cs_done = 1'b1;
          end else begin
            bad_beat = 1'b1;
          end
        end
        TYPE_DESCRIPTOR: begin
          if (!header_active) begin
            discard = 1'b1;
          end else if (beat_eop) begin
            desc_done = 1'b1;
          end else begin
            bad_beat = 1'b1;
          end
        end
        default: begin
          bad_beat = 1'b1;
        end
      endcase

    end else if (beat_valid && !packet_open) begin
      // Beat outside a packet
      bad_beat = 1'b1;

    end else if (beat_valid) begin
      // Body beat
      packet_open_next = !beat_eop;
      write_word       = main_live;
      sdp_done         = sdp_expect[2] & beat_eop;
      bad_beat         = (sdp_expect[0] | sdp_expect[1]) & beat_eop
                       | sdp_expect[2] & !beat_eop;
      main_live_next   = main_live & !beat_eop;
      sdp_expect_next  = {sdp_expect[1:0], 1'b0} & {3{!beat_eop}};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packet_open <= 1'b0;
      main_live   <= 1'b0;
      sdp_expect  <= 3'b000;
    end else if (advance) begin
      packet_open <= packet_open_next;
      main_live   <= main_live_next;
      sdp_expect  <= sdp_expect_next;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && beat_sop) begin
      packet_stream <= header_stream;
      packet_frame  <= beat_data[120:119];
    end
  end

  // Frame start travels with the first body beat only
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packet_mark <= 1'b0;
    end else if (advance) begin
      packet_mark <= beat_sop & beat_data[121];
    end
  end

  // ==========================================================================
  // Stage 2: steering registers
  // ==========================================================================

  logic [1:0]   out_stream;
  logic [127:0] out_data;
  logic         out_mark;
  logic [1:0]   out_frame;
  logic [27:0]  sdp_header;
  logic [255:0] payload;

  assign stall = wr_valid & !wr_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_valid   <= 1'b0;
      sdp_valid  <= 1'b0;
      cs_valid   <= 1'b0;
      desc_valid <= 1'b0;
    end else if (!stall) begin
      wr_valid   <= advance & write_word;
      sdp_valid  <= advance & sdp_done;
      cs_valid   <= advance & cs_done;
      desc_valid <= advance & desc_done;
    end
  end

  always_ff @(posedge clk) begin
    if (!stall) begin
      out_stream <= beat_sop ? header_stream : packet_stream;
      out_data   <= beat_data;
      out_mark   <= write_word & packet_mark;
      out_frame  <= packet_frame;
    end
  end

  // These loads repeat unchanged while the head waits, and the payload
  // halves may take stale head entries until their beat arrives, so none of
  // them needs the stall or the valid bit on its enable.
  always_ff @(posedge clk) begin
    if (beat_valid && beat_sop && header_sdp) begin
      sdp_header <= beat_data[121:94];
    end
    if (!beat_sop && sdp_expect[0]) begin
      payload[127:0] <= beat_data;
    end
    if (!beat_sop && sdp_expect[1]) begin
      payload[255:128] <= beat_data;
    end
  end

  // Arrival time of every beat, read with the clock-sync pulse
  always_ff @(posedge clk) begin
    cs_tsync <= beat_tsync;
  end

  // Outputs
  assign wr_stream      = out_stream;
  assign wr_data        = out_data;
  assign wr_frame_start = out_mark;
  assign wr_frame       = out_frame;

  assign sdp_stream   = out_stream;
  assign sdp_frame    = sdp_header[27:26];
  assign sdp_line     = sdp_header[25:10];
  assign sdp_kind     = sdp_header[9:6];
  assign sdp_index    = sdp_header[5:0];
  assign sdp_payload  = {out_data[31:0], payload};

  assign desc_stream  = out_stream;
  assign desc_frame   = out_data[121:120];
  assign desc_index   = out_data[99:94];
  assign desc_data    = out_data[31:0];

  assign cs_stream    = out_stream;
  assign cs_timestamp = out_data[119:72];

  // ==========================================================================
  // Counters and events
  // ==========================================================================

  // Events are registered first and counted a cycle later, which keeps the
  // counter carry out of the decode path.
  logic bad_second;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_bad_packet    <= 1'b0;
      ev_discard       <= 1'b0;
      bad_second       <= 1'b0;
      bad_packet_count <= '0;
      discard_count    <= '0;
    end else begin
      ev_bad_packet    <= advance & (bad_cut | bad_beat);
      ev_discard       <= advance & discard;
      bad_second       <= advance & bad_cut & bad_beat;
      bad_packet_count <= saturating_add(bad_packet_count, {4'd0, bad_second, ev_bad_packet & !bad_second});
      discard_count    <= saturating_add(discard_count, {5'd0, ev_discard});
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  skid_overrun: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1 || $sampled(checks_on) !== 1'b1)
    ready_q |-> !skid_valid[skid_write_ptr]
  );

  read_select_copy: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1 || $sampled(checks_on) !== 1'b1)
    skid_read_select == skid_read_ptr
  );

  pulse_in_stall: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1 || $sampled(checks_on) !== 1'b1)
    stall |-> !(sdp_valid || cs_valid || desc_valid)
  );

endmodule
