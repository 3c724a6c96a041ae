// ----------------------------------------------------------------------------
// dpoa_stream_buffer.sv
// Four stream rings with write and read arbitration
// ----------------------------------------------------------------------------

module dpoa_stream_buffer (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             checks_on,

  input  logic             wr_valid,
  output logic             wr_ready,
  input  logic [1:0]       wr_stream,
  input  logic [127:0]     wr_data,
  input  logic             wr_frame_start,
  input  logic [1:0]       wr_frame,

  input  logic             rd_request,
  input  logic [1:0]       rd_stream,
  output logic             rd_grant,
  output logic             rd_data_valid,
  output logic [127:0]     rd_data,
  output logic             rd_frame_start,
  output logic [1:0]       rd_frame,

  input  logic             cb_low,

  output logic [3:0][8:0]  fill_level,
  output logic [3:0][15:0] overflow_count,
  output logic             ev_overflow
);

  import dpoa_pkg::*;

  // ==========================================================================
  // Arbitration
  // ==========================================================================

  logic [3:0]      empty;
  logic [3:0]      full;
  logic [3:0]      write_target;
  logic [3:0]      write_wanted;
  logic [3:0]      read_wanted;
  logic [3:0]      write_select;
  logic [3:0]      read_select;
  logic            write_dropped;

  // The selects are formed per stream, so that the late framer request
  // passes only a few gates before the pointer, level and macro enables.
  always_comb begin
    for (int stream = 0; stream < STREAMS; stream++) begin
      write_target[stream] = wr_stream == stream[1:0];
      write_wanted[stream] = wr_valid & write_target[stream];
      read_wanted[stream]  = rd_request & (rd_stream == stream[1:0]) & !empty[stream];
      write_select[stream] = write_wanted[stream] & !full[stream] & !(read_wanted[stream] & cb_low);
      read_select[stream]  = read_wanted[stream] & !(write_wanted[stream] & !full[stream] & !cb_low);
    end
  end

  // Handshakes
  assign wr_ready      = !(cb_low && (read_wanted & write_target) != 4'b0000);
  assign rd_grant      = |read_select;
  assign write_dropped = wr_valid & wr_ready & full[wr_stream];

  // ==========================================================================
  // Pointers and fill levels
  // ==========================================================================

  logic [3:0][7:0] write_ptr;
  logic [3:0][7:0] read_ptr;
  logic [3:0][8:0] level;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      level     <= '0;
      empty     <= '1;
      full      <= '0;
    end else begin
      for (int stream = 0; stream < STREAMS; stream++) begin
        if (write_select[stream]) begin
          write_ptr[stream] <= write_ptr[stream] + 8'd1;
          level[stream]     <= level[stream] + 9'd1;
          empty[stream]     <= 1'b0;
          full[stream]      <= level[stream] == 9'(RING_DEPTH - 1);
        end
        if (read_select[stream]) begin
          read_ptr[stream] <= read_ptr[stream] + 8'd1;
          level[stream]    <= level[stream] - 9'd1;
          empty[stream]    <= level[stream] == 9'd1;
          full[stream]     <= 1'b0;
        end
      end
    end
  end

  assign fill_level = level;

  // ==========================================================================
  // Frame-start marks
  // ==========================================================================

  // The old entry is the next mark to be read. A push into a full queue
  // overwrites the new entry, so the oldest mark is kept and the newest
  // replaced.
  logic [3:0]      mark_valid_old;
  logic [3:0]      mark_valid_new;
  logic [3:0][7:0] mark_address_old;
  logic [3:0][7:0] mark_address_new;
  logic [3:0][1:0] mark_frame_old;
  logic [3:0][1:0] mark_frame_new;
  logic [3:0]      mark_hit;
  logic [3:0]      mark_push;
  logic [3:0]      mark_pop;

  // The hit is formed from registers only, so the late grant meets it in a
  // single gate.
  always_comb begin
    for (int stream = 0; stream < STREAMS; stream++) begin
      mark_hit[stream]  = mark_valid_old[stream] & (read_ptr[stream] == mark_address_old[stream]);
      mark_push[stream] = write_select[stream] & wr_frame_start;
      mark_pop[stream]  = read_select[stream] & mark_hit[stream];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mark_valid_old <= '0;
      mark_valid_new <= '0;
    end else begin
      for (int stream = 0; stream < STREAMS; stream++) begin
        if (mark_pop[stream]) begin
          mark_valid_old[stream] <= mark_valid_new[stream];
          mark_valid_new[stream] <= 1'b0;
        end else if (mark_push[stream] && !mark_valid_old[stream]) begin
          mark_valid_old[stream] <= 1'b1;
        end else if (mark_push[stream]) begin
          mark_valid_new[stream] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int stream = 0; stream < STREAMS; stream++) begin
      if (mark_pop[stream]) begin
        mark_address_old[stream] <= mark_address_new[stream];
        mark_frame_old[stream]   <= mark_frame_new[stream];
      end else if (mark_push[stream] && !mark_valid_old[stream]) begin
        mark_address_old[stream] <= write_ptr[stream];
        mark_frame_old[stream]   <= wr_frame;
      end else if (mark_push[stream]) begin
        mark_address_new[stream] <= write_ptr[stream];
        mark_frame_new[stream]   <= wr_frame;
      end
    end
  end

  // ==========================================================================
  // Ring memories
  // ==========================================================================

  logic [3:0]       ram_enable;
  logic [3:0][7:0]  ram_address;
  logic [3:0][63:0] ram_read_low;
  logic [3:0][63:0] ram_read_high;

  always_comb begin
    for (int stream = 0; stream < STREAMS; stream++) begin
      ram_enable[stream]  = write_select[stream] | read_select[stream];
      ram_address[stream] = write_select[stream] ? write_ptr[stream] : read_ptr[stream];
    end
  end

  dpoa_sram_256x64 u_ram_s0_lo (
    .clk          (clk),
    .enable       (ram_enable[0]),
    .write_enable (write_select[0]),
    .address      (ram_address[0]),
    .write_data   (wr_data[63:0]),
    .read_data    (ram_read_low[0])
  );

  dpoa_sram_256x64 u_ram_s0_hi (
    .clk          (clk),
    .enable       (ram_enable[0]),
    .write_enable (write_select[0]),
    .address      (ram_address[0]),
    .write_data   (wr_data[127:64]),
    .read_data    (ram_read_high[0])
  );

  dpoa_sram_256x64 u_ram_s1_lo (
    .clk          (clk),
    .enable       (ram_enable[1]),
    .write_enable (write_select[1]),
    .address      (ram_address[1]),
    .write_data   (wr_data[63:0]),
    .read_data    (ram_read_low[1])
  );

  dpoa_sram_256x64 u_ram_s1_hi (
    .clk          (clk),
    .enable       (ram_enable[1]),
    .write_enable (write_select[1]),
    .address      (ram_address[1]),
    .write_data   (wr_data[127:64]),
    .read_data    (ram_read_high[1])
  );

  dpoa_sram_256x64 u_ram_s2_lo (
    .clk          (clk),
    .enable       (ram_enable[2]),
    .write_enable (write_select[2]),
    .address      (ram_address[2]),
    .write_data   (wr_data[63:0]),
    .read_data    (ram_read_low[2])
  );

  dpoa_sram_256x64 u_ram_s2_hi (
    .clk          (clk),
    .enable       (ram_enable[2]),
    .write_enable (write_select[2]),
    .address      (ram_address[2]),
    .write_data   (wr_data[127:64]),
    .read_data    (ram_read_high[2])
  );

  dpoa_sram_256x64 u_ram_s3_lo (
    .clk          (clk),
    .enable       (ram_enable[3]),
    .write_enable (write_select[3]),
    .address      (ram_address[3]),
    .write_data   (wr_data[63:0]),
    .read_data    (ram_read_low[3])
  );

  dpoa_sram_256x64 u_ram_s3_hi (
    .clk          (clk),
    .enable       (ram_enable[3]),
    .write_enable (write_select[3]),
    .address      (ram_address[3]),
    .write_data   (wr_data[127:64]),
    .read_data    (ram_read_high[3])
  );

  // ==========================================================================
  // Read data
  // ==========================================================================

  logic       read_pending;
  logic [3:0] read_source;
  logic       mark_pending;
  logic [1:0] mark_pending_frame;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending   <= 1'b0;
      rd_data_valid  <= 1'b0;
      mark_pending   <= 1'b0;
      rd_frame_start <= 1'b0;
    end else begin
      read_pending   <= rd_grant;
      rd_data_valid  <= read_pending;
      mark_pending   <= |mark_pop;
      rd_frame_start <= mark_pending;
    end
  end

  // Mark beside the read data
  always_ff @(posedge clk) begin
    mark_pending_frame <= ({2{read_select[0]}} & mark_frame_old[0])
                        | ({2{read_select[1]}} & mark_frame_old[1])
                        | ({2{read_select[2]}} & mark_frame_old[2])
                        | ({2{read_select[3]}} & mark_frame_old[3]);
    rd_frame           <= mark_pending_frame;
  end

  // The source stays on the last stream read, so the held macro output
  // keeps rd_data still between reads and no load enable is needed.
  always_ff @(posedge clk) begin
    if (rd_grant) begin
      read_source <= read_select;
    end
  end

  // Read mux and read register
  always_ff @(posedge clk) begin
    rd_data <= ({128{read_source[0]}} & {ram_read_high[0], ram_read_low[0]})
             | ({128{read_source[1]}} & {ram_read_high[1], ram_read_low[1]})
             | ({128{read_source[2]}} & {ram_read_high[2], ram_read_low[2]})
             | ({128{read_source[3]}} & {ram_read_high[3], ram_read_low[3]});
  end

  // ==========================================================================
  // Overflow
  // ==========================================================================

  // The count follows the registered event a cycle later, which keeps the
  // carry chain off the late grant path.
  logic [1:0] overflow_stream;

  always_ff @(posedge clk) begin
    overflow_stream <= wr_stream;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      overflow_count <= '0;
      ev_overflow    <= 1'b0;
    end else begin
      ev_overflow <= write_dropped;
      for (int stream = 0; stream < STREAMS; stream++) begin
        if (ev_overflow && overflow_stream == stream[1:0]) begin
          overflow_count[stream] <= saturating_add(overflow_count[stream], 6'd1);
        end
      end
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  grant_of_empty: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1 || $sampled(checks_on) !== 1'b1)
    rd_grant |-> !empty[rd_stream]
  );

  // Level range
  logic [3:0] level_over;

  always_comb begin
    for (int stream = 0; stream < STREAMS; stream++) begin
      level_over[stream] = level[stream] > 9'(RING_DEPTH);
    end
  end

  level_range: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1 || $sampled(checks_on) !== 1'b1)
    level_over == 4'b0000
  );

  one_access_per_ring: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1 || $sampled(checks_on) !== 1'b1)
    (write_select & read_select) == 4'b0000
  );

  mark_with_data: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1 || $sampled(checks_on) !== 1'b1)
    rd_frame_start |-> rd_data_valid
  );

  mark_order: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1 || $sampled(checks_on) !== 1'b1)
    (mark_valid_new & ~mark_valid_old) == 4'b0000
  );

endmodule
