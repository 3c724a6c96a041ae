// ----------------------------------------------------------------------------
// dpoa_crossing_buffer.sv
// Two-clock buffer from framer to link
// ----------------------------------------------------------------------------

module dpoa_crossing_buffer (
  input  logic         wr_clk,
  input  logic         wr_rst_n,
  input  logic         wr_checks_on,
  input  logic         wr_valid,
  input  logic [127:0] wr_data,
  output logic [7:0]   wr_level,
  output logic         link_in_reset,

  input  logic         rd_clk,
  input  logic         rd_rst_n,
  input  logic         rd_checks_on,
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
  logic       write_reset_state;
  logic       write_reset_echo;
  logic       read_reset_state;
  logic       read_reset_echo;
  logic [7:0] wr_gray;
  logic [7:0] rd_gray;

  // ==========================================================================
  // Write side, core_clk
  // ==========================================================================

  logic       link_seen_in_reset;
  logic       write_clear;
  logic       write_send_allowed;
  logic       write_allowed;
  logic       write_answer;
  logic [7:0] rd_gray_seen;
  logic [7:0] rd_gray_last;
  logic [7:0] wr_pointer;
  logic [7:0] wr_pointer_step;
  logic       wr_accept;
  logic [7:0] read_steps;
  logic [7:0] level_base;
  logic [7:0] level_base_up;

  // Reset exchange with the link
  dpoa_registers_exchange #(
    .ANSWER_WAIT      (1'b1)
  ) u_write_exchange (
    .clk              (wr_clk),
    .rst_n            (wr_rst_n),
    .checks_on        (wr_checks_on),
    .reset_state      (write_reset_state),
    .reset_echo       (write_reset_echo),
    .peer_reset_state (read_reset_state),
    .peer_reset_echo  (read_reset_echo),
    .answer_done      (write_answer),
    .peer_in_reset    (link_seen_in_reset),
    .clear            (write_clear),
    .masked           (),
    .send_allowed     (write_send_allowed)
  );

  always_ff @(posedge wr_clk) begin
    write_allowed <= write_send_allowed;
  end

  assign link_in_reset = !write_allowed;
  assign write_answer  = link_seen_in_reset && !write_allowed;

  // Read pointer. The copies are not reset, so that a core reset alone never
  // shows a cleared read pointer. The exchange masks them until a clear has
  // settled.
  dpoa_sync #(.WIDTH(8)) u_rd_pointer_sync (
    .clk      (wr_clk),
    .reset_n  (1'b1),
    .data_in  (rd_gray),
    .data_out (rd_gray_seen)
  );

  always_ff @(posedge wr_clk) begin
    rd_gray_last <= rd_gray_seen;
  end

  // Write pointer
  assign wr_accept       = wr_valid && write_allowed && wr_rst_n && !wr_level[7];
  assign wr_pointer_step = wr_pointer + 8'd1;

  // A core reset never clears the pointer itself. The exchange clears it once
  // the link has answered, and a link reset clears it as the answer, so the
  // Gray value jumps only while the link masks it.
  always_ff @(posedge wr_clk) begin
    if (write_clear || write_answer) begin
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
    if (!write_allowed) begin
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

  logic       core_seen_in_reset;
  logic       read_clear;
  logic       read_send_allowed;
  logic       read_allowed;
  logic       read_answer;
  logic [7:0] wr_gray_seen;
  logic [7:0] wr_pointer_seen;
  logic [7:0] rd_pointer;
  logic       rd_step;
  logic [7:0] rd_pointer_step;
  logic [7:0] rd_pointer_next;

  // Reset exchange with the core
  dpoa_registers_exchange #(
    .ANSWER_WAIT      (1'b1)
  ) u_read_exchange (
    .clk              (rd_clk),
    .rst_n            (rd_rst_n),
    .checks_on        (rd_checks_on),
    .reset_state      (read_reset_state),
    .reset_echo       (read_reset_echo),
    .peer_reset_state (write_reset_state),
    .peer_reset_echo  (write_reset_echo),
    .answer_done      (read_answer),
    .peer_in_reset    (core_seen_in_reset),
    .clear            (read_clear),
    .masked           (),
    .send_allowed     (read_send_allowed)
  );

  always_ff @(posedge rd_clk) begin
    read_allowed <= read_send_allowed;
  end

  // The answer waits for the last read of a block under way, whose four
  // words were present when it began
  assign core_in_reset = !read_allowed;
  assign read_answer   = core_seen_in_reset && !read_allowed && !rd_enable;

  // Write pointer
  dpoa_sync #(.WIDTH(8)) u_wr_pointer_sync (
    .clk      (rd_clk),
    .reset_n  (1'b1),
    .data_in  (wr_gray),
    .data_out (wr_gray_seen)
  );

  always_ff @(posedge rd_clk) begin
    wr_pointer_seen <= from_gray(wr_gray_seen);
  end

  // Read pointer
  assign rd_address      = rd_pointer[6:0];
  assign rd_step         = rd_enable && rd_high && rd_rst_n;
  assign rd_pointer_step = rd_pointer + 8'd1;
  assign rd_pointer_next = rd_step ? rd_pointer_step : rd_pointer;

  always_ff @(posedge rd_clk) begin
    if (read_clear || read_answer) begin
      rd_pointer <= '0;
      rd_gray    <= '0;
    end else if (rd_step) begin
      rd_pointer <= rd_pointer_step;
      rd_gray    <= to_gray(rd_pointer_step);
    end
  end

  // Level seen by the link
  always_ff @(posedge rd_clk) begin
    if (!read_allowed) begin
      rd_level <= '0;
    end else begin
      rd_level <= wr_pointer_seen - rd_pointer_next;
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  // The levels come from the other side's pointer copy, so their checks need
  // both sides armed

  // Write side
  assert property (@(posedge wr_clk)
    disable iff (wr_rst_n !== 1'b1 || $sampled(wr_checks_on) !== 1'b1 || $sampled(rd_checks_on) !== 1'b1)
    !link_in_reset |-> wr_level == wr_pointer - from_gray(rd_gray_last));

  assert property (@(posedge wr_clk)
    disable iff (wr_rst_n !== 1'b1 || $sampled(wr_checks_on) !== 1'b1 || $sampled(rd_checks_on) !== 1'b1)
    wr_level <= 8'(CB_DEPTH));

  assert property (@(posedge wr_clk)
    disable iff (wr_rst_n !== 1'b1 || $sampled(wr_checks_on) !== 1'b1 || $sampled(rd_checks_on) !== 1'b1)
    wr_valid && !link_in_reset |-> wr_level < 8'(CB_DEPTH));

  // Read side
  assert property (@(posedge rd_clk)
    disable iff (rd_rst_n !== 1'b1 || $sampled(wr_checks_on) !== 1'b1 || $sampled(rd_checks_on) !== 1'b1)
    rd_level <= 8'(CB_DEPTH));

  assert property (@(posedge rd_clk)
    disable iff (rd_rst_n !== 1'b1 || $sampled(wr_checks_on) !== 1'b1 || $sampled(rd_checks_on) !== 1'b1)
    rd_enable && !core_in_reset |-> rd_level != 8'd0);

  // Never a clear under a block's reads
  read_clear_between_blocks : assert property (@(posedge rd_clk)
    disable iff ($sampled(rd_checks_on) !== 1'b1)
    (read_clear || read_answer) === 1'b1 |-> rd_enable === 1'b0);

  // Pointer copies in use. Each pointer counts up from 0 after its clear, so
  // a copy that a permitted side uses must not exceed the source's pointer,
  // until the source has wrapped. A copy from before the last clear, or one
  // still settling from it, fails this. The wrap flags feed nothing else.
  logic wr_wrapped;
  logic rd_wrapped;

  always_ff @(posedge wr_clk) begin
    if (write_clear || write_answer) begin
      wr_wrapped <= 1'b0;
    end else if (wr_accept && wr_pointer == 8'hFF) begin
      wr_wrapped <= 1'b1;
    end
  end

  always_ff @(posedge rd_clk) begin
    if (read_clear || read_answer) begin
      rd_wrapped <= 1'b0;
    end else if (rd_step && rd_pointer == 8'hFF) begin
      rd_wrapped <= 1'b1;
    end
  end

  write_pointer_copy_current : assert property (@(posedge rd_clk)
    disable iff ($sampled(wr_checks_on) !== 1'b1 || $sampled(rd_checks_on) !== 1'b1)
    read_allowed === 1'b1 |-> wr_wrapped || wr_pointer_seen <= wr_pointer);

  read_pointer_copy_current : assert property (@(posedge wr_clk)
    disable iff ($sampled(wr_checks_on) !== 1'b1 || $sampled(rd_checks_on) !== 1'b1)
    write_allowed === 1'b1 |-> rd_wrapped || (from_gray(rd_gray_seen) <= rd_pointer && from_gray(rd_gray_last) <= rd_pointer));

endmodule
