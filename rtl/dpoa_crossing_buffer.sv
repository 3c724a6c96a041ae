// ----------------------------------------------------------------------------
// dpoa_crossing_buffer.sv
// Two-clock buffer from framer to link
// ----------------------------------------------------------------------------

module dpoa_crossing_buffer (
  input  logic         wr_clk,
  input  logic         wr_rst_n,
  input  logic         wr_valid,
  input  logic [127:0] wr_data,
  output logic [7:0]   wr_level,
  output logic         link_in_reset,

  input  logic         rd_clk,
  input  logic         rd_rst_n,
  input  logic         rd_enable,
  input  logic         rd_high,
  output logic [63:0]  rd_data,
  output logic [7:0]   rd_level,
  output logic         core_in_reset
);

  import dpoa_pkg::*;

  function automatic logic [7:0] to_gray(input logic [7:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  function automatic logic [7:0] from_gray(input logic [7:0] gray);
    logic [7:0] binary;
    binary[7] = gray[7];
    for (int index = 6; index >= 0; index--) begin
      binary[index] = binary[index + 1] ^ gray[index];
    end
    return binary;
  endfunction

  // Signals that cross
  logic       core_active;
  logic       link_active;
  logic [7:0] wr_gray;
  logic [7:0] rd_gray;

  // ==========================================================================
  // Write side, core_clk
  // ==========================================================================

  logic [2:0] wr_reset_age;
  logic       link_active_seen;
  logic [7:0] rd_gray_seen;
  logic [7:0] rd_gray_last;
  logic [7:0] wr_pointer;
  logic [7:0] wr_pointer_step;
  logic       wr_accept;
  logic [7:0] read_steps;
  logic [7:0] level_base;
  logic [7:0] level_base_up;

  // Reset state toward the link
  always_ff @(posedge wr_clk) begin
    if (!wr_rst_n) begin
      core_active <= 1'b0;
    end else begin
      core_active <= 1'b1;
    end
  end

  always_ff @(posedge wr_clk) begin
    if (wr_rst_n) begin
      wr_reset_age <= '0;
    end else begin
      wr_reset_age <= {wr_reset_age[1:0], 1'b1};
    end
  end

  // Link state and read pointer
  dpoa_sync #(.WIDTH(1)) u_link_active_sync (
    .clk      (wr_clk),
    .reset_n  (wr_rst_n),
    .data_in  (link_active),
    .data_out (link_active_seen)
  );

  dpoa_sync #(.WIDTH(8)) u_rd_pointer_sync (
    .clk      (wr_clk),
    .reset_n  (wr_rst_n),
    .data_in  (rd_gray),
    .data_out (rd_gray_seen)
  );

  assign link_in_reset = !link_active_seen;


  always_ff @(posedge wr_clk) begin
    if (!wr_rst_n) begin
      rd_gray_last <= '0;
    end else begin
      rd_gray_last <= rd_gray_seen;
    end
  end

  // Write pointer
  assign wr_accept       = wr_valid && !link_in_reset && !wr_level[7];
  assign wr_pointer_step = wr_pointer + 8'd1;

  // The published pointer holds for the first three cycles of a core reset
  // and only then returns to 0. The reset state, launched at the first reset
  // edge, thus reaches the link before any pointer bit jumps, and the link
  // never takes a half-cleared Gray value as a level.
  always_ff @(posedge wr_clk) begin
    if (!wr_rst_n) begin
      if (wr_reset_age[2]) begin
        wr_pointer <= '0;
        wr_gray    <= '0;
      end
    end else if (link_in_reset) begin
      wr_pointer <= '0;
      wr_gray    <= '0;
    end else if (wr_accept) begin
      wr_pointer <= wr_pointer_step;
      wr_gray    <= to_gray(wr_pointer_step);
    end
  end

  // Level seen by the framer
  // Both candidate levels come from registers, so the late write request only
  // selects between them. The link may read several entries between two core
  // edges when core_clk runs slow or stops, so the read side counts by the
  // pointer difference and not by single steps.
  assign read_steps    = from_gray(rd_gray_seen) - from_gray(rd_gray_last);
  assign level_base    = wr_level - read_steps;
  assign level_base_up = wr_level + 8'd1 - read_steps;

  always_ff @(posedge wr_clk) begin
    if (!wr_rst_n || link_in_reset) begin
      wr_level <= 8'd0;
    end else if (wr_accept) begin
      wr_level <= level_base_up;
    end else begin
      wr_level <= level_base;
    end
  end

  // ==========================================================================
  // Memories
  // ==========================================================================

  logic [6:0]  rd_address;
  logic [63:0] ram_lo_data;
  logic [63:0] ram_hi_data;
  logic        rd_high_q;

  dpoa_sram_2clk_128x64 u_ram_lo (
    .write_clk     (wr_clk),
    .write_enable  (wr_accept),
    .write_address (wr_pointer[6:0]),
    .write_data    (wr_data[63:0]),
    .read_clk      (rd_clk),
    .read_enable   (rd_enable && !rd_high),
    .read_address  (rd_address),
    .read_data     (ram_lo_data)
  );

  dpoa_sram_2clk_128x64 u_ram_hi (
    .write_clk     (wr_clk),
    .write_enable  (wr_accept),
    .write_address (wr_pointer[6:0]),
    .write_data    (wr_data[127:64]),
    .read_clk      (rd_clk),
    .read_enable   (rd_enable && rd_high),
    .read_address  (rd_address),
    .read_data     (ram_hi_data)
  );

  always_ff @(posedge rd_clk) begin
    if (rd_enable) begin
      rd_high_q <= rd_high;
    end
  end

  assign rd_data = rd_high_q ? ram_hi_data : ram_lo_data;

  // ==========================================================================
  // Read side, lnk_clk
  // ==========================================================================

  logic [2:0] rd_reset_age;
  logic       core_active_seen;
  logic [7:0] wr_gray_seen;
  logic [7:0] wr_pointer_seen;
  logic [7:0] rd_pointer;
  logic       rd_step;
  logic [7:0] rd_pointer_step;
  logic [7:0] rd_pointer_next;

  // Reset state toward the core
  always_ff @(posedge rd_clk) begin
    if (!rd_rst_n) begin
      link_active <= 1'b0;
    end else begin
      link_active <= 1'b1;
    end
  end

  always_ff @(posedge rd_clk) begin
    if (rd_rst_n) begin
      rd_reset_age <= '0;
    end else begin
      rd_reset_age <= {rd_reset_age[1:0], 1'b1};
    end
  end

  // Core state and write pointer
  dpoa_sync #(.WIDTH(1)) u_core_active_sync (
    .clk      (rd_clk),
    .reset_n  (rd_rst_n),
    .data_in  (core_active),
    .data_out (core_active_seen)
  );

  dpoa_sync #(.WIDTH(8)) u_wr_pointer_sync (
    .clk      (rd_clk),
    .reset_n  (rd_rst_n),
    .data_in  (wr_gray),
    .data_out (wr_gray_seen)
  );

  assign core_in_reset = !core_active_seen;

  always_ff @(posedge rd_clk) begin
    if (!rd_rst_n) begin
      wr_pointer_seen <= '0;
    end else begin
      wr_pointer_seen <= from_gray(wr_gray_seen);
    end
  end

  // Read pointer
  assign rd_address      = rd_pointer[6:0];
  assign rd_step         = rd_enable && rd_high;
  assign rd_pointer_step = rd_pointer + 8'd1;
  assign rd_pointer_next = rd_step ? rd_pointer_step : rd_pointer;

  // Held for three cycles of a link reset, as on the write side. On a core
  // reset the reads of a block already under way go on, because its four
  // words were present when it began, and the pointer clears after them.
  always_ff @(posedge rd_clk) begin
    if (!rd_rst_n) begin
      if (rd_reset_age[2]) begin
        rd_pointer <= '0;
        rd_gray    <= '0;
      end
    end else if (core_in_reset && !rd_enable) begin
      rd_pointer <= '0;
      rd_gray    <= '0;
    end else if (rd_step) begin
      rd_pointer <= rd_pointer_step;
      rd_gray    <= to_gray(rd_pointer_step);
    end
  end

  // Level seen by the link
  always_ff @(posedge rd_clk) begin
    if (!rd_rst_n || core_in_reset) begin
      rd_level <= '0;
    end else begin
      rd_level <= wr_pointer_seen - rd_pointer_next;
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  // Write side
  assert property (@(posedge wr_clk) disable iff (wr_rst_n !== 1'b1)
    !link_in_reset |-> wr_level == wr_pointer - from_gray(rd_gray_last));

  assert property (@(posedge wr_clk) disable iff (wr_rst_n !== 1'b1)
    wr_level <= 8'(CB_DEPTH));

  assert property (@(posedge wr_clk) disable iff (wr_rst_n !== 1'b1)
    wr_valid && !link_in_reset |-> wr_level < 8'(CB_DEPTH));

  // Read side
  assert property (@(posedge rd_clk) disable iff (rd_rst_n !== 1'b1)
    rd_level <= 8'(CB_DEPTH));

  assert property (@(posedge rd_clk) disable iff (rd_rst_n !== 1'b1)
    rd_enable && !core_in_reset |-> rd_level != 8'd0);

endmodule
