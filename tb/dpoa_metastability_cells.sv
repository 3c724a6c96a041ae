// ----------------------------------------------------------------------------
// dpoa_metastability_cells.sv
// Late-resolving first stages in gate-level netlists
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

// The model is bound into every flop cell of the kit and acts only on the
// instances whose names are synchronizer first stages. Bits of one
// synchronizer form a group that draws from one generator, seeded from the
// RTL model's path, so that the RTL and the netlists draw alike wherever
// their candidate edges agree.

// ============================================================================
// Groups
// ============================================================================

package dpoa_metastability_cells_pkg;

  import dpoa_metastability_pkg::*;

  typedef enum int {NONE, DATA, SWITCH, RESET_CAPTURED, RESET_FIRST} stage_kind;

  class stage_group;

    string       name;
    int unsigned state;
    realtime     decided = -1.0;
    realtime     edge_before = -1.0;
    bit          started = 0;

    // Data and switch bits
    realtime     changed [int];
    realtime     changed_before [int];
    logic        captured [int];
    logic        captured_before [int];
    bit          late [int];
    bit          late_before [int];
    logic        shown [int];

    // Reset synchronizer
    bit          entry_armed = 0;
    bit          entry_late = 0;
    bit          exit_armed = 0;
    bit          exit_late = 0;
    logic        cleared_value;
    logic        cleared_before;
    realtime     cleared_time = -1.0;

    function new(string name, string path);
      this.name = name;
      state = metastability::stage_seed(path);
    endfunction

    // Last input change strictly before the edge at when
    function automatic realtime change_at(int bit_index, realtime when);
      return (changed[bit_index] < when) ? changed[bit_index] : changed_before[bit_index];
    endfunction

    // captured_n as the edge at when found it
    function automatic logic cleared_at(realtime when);
      return (cleared_time < when) ? cleared_value : cleared_before;
    endfunction

    // Draws for every bit of the group, once per edge. A data bit whose
    // input last moved on an edge of its own clock is skipped, because that
    // change is the synchronous reset and not a crossing.
    function automatic void decide(stage_kind kind, realtime when);
      realtime last = -1.0;
      if (decided == $realtime) return;
      decided = $realtime;
      foreach (captured[i]) begin
        if (change_at(i, when) > last) last = change_at(i, when);
      end
      foreach (captured[i]) begin
        bit moved;
        bit local_change;
        moved = captured[i] !== captured_before[i];
        local_change = kind == DATA && change_at(i, when) == edge_before;
        late[i] = 0;
        if (metastability::acts(name) && started && moved && !local_change && !late_before[i] &&
            (kind == SWITCH || change_at(i, when) == last)) begin
          late[i] = metastability::draw(state);
        end
        shown[i] = late[i] ? captured_before[i] : captured[i];
      end
      foreach (captured[i]) begin
        captured_before[i] = captured[i];
        late_before[i] = late[i];
      end
      started = 1;
      edge_before = when;
    endfunction

  endclass

  stage_group groups [string];

  // Kind of stage from the instance name, which keeps the RTL register's
  // name and an appended cell suffix such as $_DFF_P_
  function automatic stage_kind kind_of(string register);
    string last = register;
    for (int i = register.len() - 1; i >= 0; i--) begin
      if (register[i] == ".") begin
        last = register.substr(i + 1, register.len() - 1);
        break;
      end
    end
    if (last == "first_stage" || (last.len() > 12 && last.substr(0, 11) == "first_stage[")) return DATA;
    if (last == "functional_first") return SWITCH;
    if (last == "captured_n") return RESET_CAPTURED;
    if (last == "first_n") return RESET_FIRST;
    return NONE;
  endfunction

endpackage

// ============================================================================
// Model per cell
// ============================================================================

module dpoa_metastability_cell #(
  parameter string CELL = ""
) (
  input wire clk,
  input wire d,
  input wire state_n,
  input wire reset_n
);

  import dpoa_metastability_pkg::*;
  import dpoa_metastability_cells_pkg::*;

  string      path;
  string      register;
  string      group_name;
  string      prefix;
  int         bit_index = 0;
  stage_kind  kind = NONE;
  stage_group group;
  logic       held_n;

  // Forcing hooks
  // QN is forced and not the cell's state, so the state keeps what the cell
  // captured and shows it as soon as the force is released.
  if (CELL == "DFFHQNx1") begin : access
    task automatic hold(logic value_n); held_n = value_n; force DFFHQNx1_ASAP7_75t_R.QN = held_n; endtask
    task automatic unhold(); release DFFHQNx1_ASAP7_75t_R.QN; endtask
  end else if (CELL == "DFFHQNx2") begin : access
    task automatic hold(logic value_n); held_n = value_n; force DFFHQNx2_ASAP7_75t_R.QN = held_n; endtask
    task automatic unhold(); release DFFHQNx2_ASAP7_75t_R.QN; endtask
  end else if (CELL == "DFFHQNx3") begin : access
    task automatic hold(logic value_n); held_n = value_n; force DFFHQNx3_ASAP7_75t_R.QN = held_n; endtask
    task automatic unhold(); release DFFHQNx3_ASAP7_75t_R.QN; endtask
  end else if (CELL == "SDFHx1") begin : access
    task automatic hold(logic value_n); held_n = value_n; force SDFHx1_ASAP7_75t_R.QN = held_n; endtask
    task automatic unhold(); release SDFHx1_ASAP7_75t_R.QN; endtask
  end else if (CELL == "SDFHx2") begin : access
    task automatic hold(logic value_n); held_n = value_n; force SDFHx2_ASAP7_75t_R.QN = held_n; endtask
    task automatic unhold(); release SDFHx2_ASAP7_75t_R.QN; endtask
  end else if (CELL == "SDFHx3") begin : access
    task automatic hold(logic value_n); held_n = value_n; force SDFHx3_ASAP7_75t_R.QN = held_n; endtask
    task automatic unhold(); release SDFHx3_ASAP7_75t_R.QN; endtask
  end else if (CELL == "SDFHx4") begin : access
    task automatic hold(logic value_n); held_n = value_n; force SDFHx4_ASAP7_75t_R.QN = held_n; endtask
    task automatic unhold(); release SDFHx4_ASAP7_75t_R.QN; endtask
  end else begin : access
    task automatic hold(logic value_n); held_n = value_n; force DFFASRHQNx1_ASAP7_75t_R.QN = held_n; endtask
    task automatic unhold(); release DFFASRHQNx1_ASAP7_75t_R.QN; endtask
  end

  // Names
  // %m ends in the cell instance and this instance. Some simulators escape
  // the cell's name, others print it plain, as in
  // dpoa_tb.dut.u_core_occ.u_mode_sync.first_stage$_DFF_P_.u_metastability,
  // so a plain one is taken to start below the bench's dut, as the RTL
  // model takes it.
  function automatic void split_names();
    string scope;
    int    cut;
    int    start = -1;
    int    finish;
    int    dots = 0;
    string own = ".u_metastability";
    scope = path.substr(0, path.len() - own.len() - 1);
    for (int i = scope.len() - 1; i >= 0; i--) begin
      if (scope[i] == "\\") begin
        start = i;
        break;
      end
    end
    if (start < 0) begin
      for (int i = 0; i < scope.len(); i++) begin
        if (scope[i] != ".") continue;
        dots++;
        if (dots == 2) begin
          start = i;
          break;
        end
      end
    end
    if (start < 0) return;
    finish = scope.len() - 1;
    while (finish > start && scope[finish] == " ") finish--;
    register = scope.substr(start + 1, finish);
    prefix = scope.substr(0, start);
    if (scope[start] == "\\") prefix = scope.substr(0, start - 1);
    for (int i = 0; i < register.len(); i++) begin
      if (register[i] == "$") begin
        register = register.substr(0, i - 1);
        break;
      end
    end
    kind = kind_of(register);
    if (kind == NONE) return;

    // Synchronizer path and bit
    cut = register.len();
    for (int i = register.len() - 1; i >= 0; i--) begin
      if (register[i] == ".") begin
        cut = i;
        break;
      end
    end
    group_name = register.substr(0, cut - 1);
    if (register[register.len() - 1] == "]") begin
      for (int i = register.len() - 1; i > cut; i--) begin
        if (register[i] == "[") begin
          bit_index = register.substr(i + 1, register.len() - 2).atoi();
          break;
        end
      end
    end

    // The RTL model's instance path, for the same seed
    if (!groups.exists(group_name)) begin
      groups[group_name] = new(group_name, {prefix, group_name, ".u_metastability"});
    end
    group = groups[group_name];
  endfunction

  initial begin
    path = $sformatf("%m");
    split_names();
    if (kind != NONE) start();
  end

  task automatic start();
    metastability::configure();
    case (kind)
      DATA:           metastability::data_stages += 1;
      SWITCH:         metastability::switch_stages += 1;
      default:        metastability::reset_stages += 1;
    endcase
    if (kind == DATA || kind == SWITCH) begin
      group.changed[bit_index] = -1.0;
      group.changed_before[bit_index] = -1.0;
      group.captured_before[bit_index] = 1'bx;
      group.late_before[bit_index] = 0;
      fork
        watch_input();
        resolve_data();
      join_none
    end else if (kind == RESET_CAPTURED) begin
      fork
        watch_edges();
        watch_cleared();
        watch_pin();
        resolve_exit();
      join_none
    end else begin
      fork
        resolve_entry();
      join_none
    end
  endtask

  // ==========================================================================
  // Data synchronizers and clock switches
  // ==========================================================================

  task automatic watch_input();
    forever begin
      @(d);
      if (group.changed[bit_index] != $realtime) begin
        group.changed_before[bit_index] = group.changed[bit_index];
        group.changed[bit_index] = $realtime;
      end
    end
  endtask

  // Every bit reports what its cell captured 1 ps after the edge, the group
  // draws at 2 ps, and a late bit shows its old value until 1 ps after the
  // next edge, once the second stage has sampled it.
  task automatic resolve_data();
    bit holding = 0;
    forever begin
      realtime when;
      @(posedge clk);
      when = $realtime;
      #(0.001);
      if (holding) access.unhold();
      holding = 0;
      group.captured[bit_index] = !state_n;
      #(0.001);
      group.decide(kind, when);
      if (group.late[bit_index]) begin
        holding = 1;
        if (kind == DATA) metastability::data_late++;
        else metastability::switch_late++;
        if (metastability::trace) begin
          $display("%0.3f ns: %s takes %0b, shows %0b", when, register, group.captured[bit_index],
                   group.shown[bit_index]);
        end
        access.hold(!group.shown[bit_index]);
      end
    end
  endtask

  // ==========================================================================
  // Reset synchronizers
  // ==========================================================================

  // captured_n, kept with the time of its last change for the first stage
  task automatic watch_cleared();
    forever begin
      if (group.cleared_time != $realtime) group.cleared_before = group.cleared_value;
      group.cleared_value = !state_n;
      group.cleared_time = $realtime;
      @(state_n);
    end
  endtask

  // Edge times of the synchronizer's clock, for its period and for a clock
  // that stopped
  realtime last_edge = -1.0;
  realtime period = 0.0;

  task automatic watch_edges();
    forever begin
      @(posedge clk);
      if (last_edge >= 0.0) period = $realtime - last_edge;
      last_edge = $realtime;
    end
  endtask

  // A stage can resolve late only where the pin moved close to the edge
  // that samples it, as in the RTL model: a late draw is taken back where no
  // edge follows the move within one and a half periods.
  task automatic take_back_if_stopped(bit entry);
    realtime moved = $realtime;
    if (period <= 0.0) return;
    #(1.5 * period);
    if (last_edge >= moved) return;
    if (entry) group.entry_late = 0;
    else group.exit_late = 0;
    if (metastability::pin_time[group.name] == moved) metastability::note_pin_late(group.name, 0);
    if (metastability::trace) $display("%0.3f ns: %s clock stopped, no late resolution", $realtime, group.name);
  endtask

  // Draws at the pin, in the RTL model's order
  task automatic watch_pin();
    forever begin
      @(reset_n);
      if (reset_n === 1'b0) begin
        group.entry_late = metastability::acts(group.name) && metastability::draw(group.state);
        group.entry_armed = 1;
        metastability::note_pin(group.name, group.entry_late);
        if (metastability::trace && group.entry_late) $display("%0.3f ns: %s pin falls, first_n to resolve late", $realtime, group.name);
        if (group.entry_late) fork take_back_if_stopped(1); join_none
      end else if (reset_n === 1'b1) begin
        group.exit_late = metastability::acts(group.name) && metastability::draw(group.state);
        group.exit_armed = 1;
        metastability::note_pin(group.name, group.exit_late);
        if (metastability::trace && group.exit_late) $display("%0.3f ns: %s pin rises, captured_n to resolve late", $realtime, group.name);
        if (group.exit_late) fork take_back_if_stopped(0); join_none
      end
    end
  endtask

  // captured_n stays low for one more cycle after the release
  task automatic resolve_exit();
    forever begin
      bit hold_captured;
      realtime when;
      @(posedge clk);
      when = $realtime;
      hold_captured = 0;
      if (group.exit_armed) begin
        hold_captured = group.exit_late && group.cleared_at(when) === 1'b0 && reset_n === 1'b1;
        group.exit_armed = 0;
      end
      if (hold_captured) begin
        metastability::reset_late++;
        #(0.001);
        if (metastability::trace) $display("%0.3f ns: %s.captured_n takes 1, shows 0", when, group.name);
        access.hold(1'b1);
        @(posedge clk);
        #(0.001);
        access.unhold();
      end
    end
  endtask

  // first_n stays high for one more cycle after the assertion
  task automatic resolve_entry();
    logic shown_n = 1'bx;
    forever begin
      bit hold_first;
      realtime when;
      @(posedge clk);
      when = $realtime;
      hold_first = 0;
      if (group.entry_armed) begin
        hold_first = group.entry_late && shown_n === 1'b1 && group.cleared_at(when) === 1'b0;
        group.entry_armed = 0;
      end
      #(0.001);
      shown_n = !state_n;
      if (hold_first) begin
        metastability::reset_late++;
        if (metastability::trace) $display("%0.3f ns: %s.first_n takes 0, shows 1", when, group.name);
        access.hold(1'b0);
        shown_n = 1'b1;
        @(posedge clk);
        #(0.001);
        access.unhold();
        shown_n = !state_n;
      end
    end
  endtask

endmodule

// ============================================================================
// Binding
// ============================================================================

`define DPOA_METASTABILITY_BIND(cell) \
  bind cell``_ASAP7_75t_R dpoa_metastability_cell #(.CELL(`"cell`")) u_metastability ( \
    .clk (CLK), .d (D), .state_n (int_fwire_IQN), .reset_n (1'b1));

`DPOA_METASTABILITY_BIND(DFFHQNx1)
`DPOA_METASTABILITY_BIND(DFFHQNx2)
`DPOA_METASTABILITY_BIND(DFFHQNx3)
`DPOA_METASTABILITY_BIND(SDFHx1)
`DPOA_METASTABILITY_BIND(SDFHx2)
`DPOA_METASTABILITY_BIND(SDFHx3)
`DPOA_METASTABILITY_BIND(SDFHx4)

bind DFFASRHQNx1_ASAP7_75t_R dpoa_metastability_cell #(.CELL("DFFASRHQNx1")) u_metastability (
  .clk     (CLK),
  .d       (D),
  .state_n (int_fwire_IQN),
  .reset_n (RESETN)
);

`undef DPOA_METASTABILITY_BIND
