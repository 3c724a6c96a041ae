// ----------------------------------------------------------------------------
// dpoa_link.sv
// Lane striping, scrambling and 132:128 gearbox
// ----------------------------------------------------------------------------

module dpoa_link (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        checks_on,
  input  logic        scramble_enable,
  input  logic        core_in_reset,
  input  logic [7:0]  rd_level,
  output logic        rd_enable,
  output logic        rd_high,
  input  logic [63:0] rd_data,
  output logic [15:0] phy_lane0,
  output logic [15:0] phy_lane1,
  output logic [15:0] phy_lane2,
  output logic [15:0] phy_lane3,
  output logic [15:0] idle_count,
  output logic        ev_underflow
);

  localparam int         LANES       = 4;
  localparam logic [5:0] LAST_PHASE  = 6'd32;
  localparam logic [3:0] HEADER_DATA = 4'b1100;
  localparam logic [3:0] HEADER_IDLE = 4'b0011;

  // Scrambler, one payload bit per step
  function automatic logic [22:0] scramble_step(input logic [22:0] state);
    return {state[21:0], state[22] ^ state[20] ^ state[15] ^ state[7] ^ state[4] ^ state[1]};
  endfunction

  function automatic logic [15:0] scramble_key(input logic [22:0] state);
    logic [22:0] running;
    logic [15:0] key;
    running = state;
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      key[bit_index] = running[22];
      running        = scramble_step(running);
    end
    return key;
  endfunction

  function automatic logic [22:0] scramble_advance(input logic [22:0] state);
    logic [22:0] running;
    running = state;
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      running = scramble_step(running);
    end
    return running;
  endfunction

  // The scrambler is linear, so 16 steps reduce to one XOR tree per bit.
  // Bit i of a row marks the state bits that feed output bit i, found by
  // stepping each single-bit state. Synthesis otherwise keeps the 16-step
  // chain, which is several hundred ps longer.
  function automatic logic [22:0][22:0] advance_rows();
    logic [22:0][22:0] rows;
    for (int column = 0; column < 23; column++) begin
      logic [22:0] image;
      image = scramble_advance(23'd1 << column);
      for (int row = 0; row < 23; row++) begin
        rows[row][column] = image[row];
      end
    end
    return rows;
  endfunction

  function automatic logic [15:0][22:0] key_rows();
    logic [15:0][22:0] rows;
    for (int column = 0; column < 23; column++) begin
      logic [15:0] image;
      image = scramble_key(23'd1 << column);
      for (int row = 0; row < 16; row++) begin
        rows[row][column] = image[row];
      end
    end
    return rows;
  endfunction

  localparam logic [22:0][22:0] ADVANCE_ROWS = advance_rows();
  localparam logic [15:0][22:0] KEY_ROWS     = key_rows();

  // ==========================================================================
  // Stage 0: read slots and block decision
  // ==========================================================================

  // The phase counts the 33 cycles of a group. Slots 0 to 31 each take one
  // 64-bit read, eight to a block, and phase 32 reads nothing. Out of reset
  // the read phase stands two ahead of the gearbox phase, so the first lane
  // word after a link reset is the start of an idle block.
  logic [5:0] read_phase;
  logic       read_slot;
  logic       block_start;
  logic       block_ready;
  logic       block_starved;
  logic       reading;

  assign read_slot     = !read_phase[5];
  assign block_start   = read_slot && read_phase[2:0] == 3'd0;
  assign block_ready   = !core_in_reset && rd_level >= 8'd4;
  assign block_starved = block_start && !core_in_reset && !block_ready;

  assign rd_enable = block_start ? block_ready : reading && read_slot;
  assign rd_high   = read_phase[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_phase <= 6'd2;
      reading    <= 1'b0;
    end else begin
      read_phase <= read_phase == LAST_PHASE ? 6'd0 : read_phase + 6'd1;
      reading    <= rd_enable;
    end
  end

  // ==========================================================================
  // Stage 1: striping and scrambling
  // ==========================================================================

  logic [5:0]             scramble_phase;
  logic                   scramble_data;
  logic                   scramble_starved;
  logic [LANES-1:0][22:0] scramble_state;
  logic [LANES-1:0][15:0] payload;
  logic [LANES-1:0][15:0] payload_previous;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scramble_phase   <= 6'd1;
      scramble_data    <= 1'b0;
      scramble_starved <= 1'b0;
    end else begin
      scramble_phase   <= read_phase;
      scramble_data    <= rd_enable;
      scramble_starved <= block_starved;
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_scramble
    // During reset the first idle chunk already stands in the payload
    // register, so the reset state is the seed moved on by 16 steps.
    localparam logic [22:0] SEED        = 23'h7FFFFF - 23'(lane);
    localparam logic [15:0] FIRST_KEY   = scramble_key(SEED);
    localparam logic [22:0] RESET_STATE = scramble_advance(SEED);

    logic [15:0] chunk;
    logic [15:0] key;
    logic [22:0] state_next;

    assign chunk = scramble_data ? rd_data[16*lane +: 16] : 16'd0;

    for (genvar row = 0; row < 16; row++) begin : g_key
      assign key[row] = ^(scramble_state[lane] & KEY_ROWS[row]);
    end

    for (genvar row = 0; row < 23; row++) begin : g_state
      assign state_next[row] = ^(scramble_state[lane] & ADVANCE_ROWS[row]);
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        scramble_state[lane] <= RESET_STATE;
        payload[lane]        <= scramble_enable ? FIRST_KEY : 16'd0;
      end else begin
        if (!scramble_phase[5]) begin
          scramble_state[lane] <= state_next;
        end
        payload[lane] <= scramble_enable ? chunk ^ key : chunk;
      end
    end

    always_ff @(posedge clk) begin
      payload_previous[lane] <= payload[lane];
    end
  end

  // ==========================================================================
  // Stage 2: gearbox and lane registers
  // ==========================================================================

  logic [2:0]             layout_index;
  logic [7:0]             gear_layout;
  logic                   gear_data;
  logic                   gear_starved;
  logic                   gear_header;
  logic [3:0]             header;
  logic                   last_block_data;
  logic [LANES-1:0][15:0] lane_word;
  logic [LANES-1:0][15:0] lane_q;

  // Lane word layout, one-hot by block and header: the header cuts into the
  // word 4 bits later in each block, so the previous chunk leaves 4, 8, 12
  // and then 16 bits behind. Phase 32 sends the last 16 bits alone.
  assign layout_index = scramble_phase[5] ? 3'b110 : {scramble_phase[4:3], scramble_phase[2:0] == 3'd0};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gear_layout  <= 8'b0000_0010;
      gear_data    <= 1'b0;
      gear_starved <= 1'b0;
    end else begin
      gear_layout  <= 8'd1 << layout_index;
      gear_data    <= scramble_data;
      gear_starved <= scramble_starved;
    end
  end

  assign gear_header = gear_layout[1] || gear_layout[3] || gear_layout[5] || gear_layout[7];
  assign header      = gear_data ? HEADER_DATA : HEADER_IDLE;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_word[lane] = ({16{gear_layout[1]}} & {payload[lane][11:0], header})
                      | ({16{gear_layout[0]}} & {payload[lane][11:0], payload_previous[lane][15:12]})
                      | ({16{gear_layout[3]}} & {payload[lane][7:0], header, payload_previous[lane][15:12]})
                      | ({16{gear_layout[2]}} & {payload[lane][7:0], payload_previous[lane][15:8]})
                      | ({16{gear_layout[5]}} & {payload[lane][3:0], header, payload_previous[lane][15:8]})
                      | ({16{gear_layout[4]}} & {payload[lane][3:0], payload_previous[lane][15:4]})
                      | ({16{gear_layout[7]}} & {header, payload_previous[lane][15:4]})
                      | ({16{gear_layout[6]}} & payload_previous[lane]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_q <= '0;
    end else begin
      lane_q <= lane_word;
    end
  end

  assign phy_lane0 = lane_q[0];
  assign phy_lane1 = lane_q[1];
  assign phy_lane2 = lane_q[2];
  assign phy_lane3 = lane_q[3];

  // Idle count and underflow, as each header goes out
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle_count      <= '0;
      ev_underflow    <= 1'b0;
      last_block_data <= 1'b0;
    end else begin
      ev_underflow <= gear_header && gear_starved && last_block_data;
      if (gear_header) begin
        last_block_data <= gear_data;
        if (!gear_data) begin
          idle_count <= dpoa_pkg::saturating_add(idle_count, 6'd1);
        end
      end
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  // One idle read phase in every 33 cycles
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || $sampled(checks_on) !== 1'b1)
    read_phase <= LAST_PHASE);

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || $sampled(checks_on) !== 1'b1)
    rst_n && $past(rst_n) && $past(read_phase == LAST_PHASE) |-> read_phase == 6'd0);

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || $sampled(checks_on) !== 1'b1)
    rst_n && $past(rst_n) && $past(read_phase != LAST_PHASE) |-> read_phase == $past(read_phase) + 6'd1);

  // No read in the idle phase, and a block reads eight halves or none
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || $sampled(checks_on) !== 1'b1)
    read_phase == LAST_PHASE |-> !rd_enable);

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || $sampled(checks_on) !== 1'b1)
    rst_n && $past(rst_n) && read_slot && !block_start |-> rd_enable == $past(rd_enable));

  // Halves alternate, low first
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || $sampled(checks_on) !== 1'b1)
    rst_n && $past(rst_n) && $past(rd_enable && !rd_high) |-> rd_enable && rd_high);

  // A data block starts only on four whole words
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || $sampled(checks_on) !== 1'b1)
    block_start && rd_enable |-> rd_level >= 8'd4 && !core_in_reset);

  // The gearbox runs two phases behind the reads
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || $sampled(checks_on) !== 1'b1)
    $onehot(gear_layout));

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || $sampled(checks_on) !== 1'b1)
    gear_header == (!read_phase[5] && read_phase[2:0] == 3'd2));

endmodule
