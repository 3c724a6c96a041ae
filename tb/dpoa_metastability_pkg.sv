// ----------------------------------------------------------------------------
// dpoa_metastability_pkg.sv
// Settings and counts of the late-resolution model
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

package dpoa_metastability_pkg;

  import dpoa_tb_pkg::fail;

  // Static methods, as in the scoreboard, to keep the C++ functions small
  class metastability;

    static bit          configured = 0;
    static bit          enabled = 1;
    static bit          trace = 0;
    static string       only = "";
    static int unsigned seed = 1;

    // Bound stages and late resolutions by group
    static int          data_stages = 0;
    static int          switch_stages = 0;
    static int          reset_stages = 0;
    static longint      data_late = 0;
    static longint      switch_late = 0;
    static longint      reset_late = 0;

    // Last pin change seen by each reset synchronizer
    static realtime     pin_time [string];
    static bit          pin_late [string];

    // Plusargs
    static function automatic void configure();
      int value;
      if (configured) return;
      configured = 1;
      if ($value$plusargs("metastability=%d", value)) enabled = value != 0;
      if ($value$plusargs("metastability_seed=%d", value)) seed = value;
      if ($value$plusargs("metastability_trace=%d", value)) trace = value != 0;
      if ($value$plusargs("metastability_only=%s", only)) ;
    endfunction

    // Stage filter, for tracing a finding to one synchronizer
    static function automatic bit acts(string name);
      if (!enabled) return 0;
      if (only == "") return 1;
      for (int i = 0; i + only.len() <= name.len(); i++) begin
        if (name.substr(i, i + only.len() - 1) == only) return 1;
      end
      return 0;
    endfunction

    // Each stage draws from its own generator, seeded from its path, so that
    // a change elsewhere in the design does not move its draws.
    static function automatic int unsigned stage_seed(string path);
      int unsigned hash = 32'h811C9DC5 ^ seed;
      for (int i = 0; i < path.len(); i++) hash = (hash ^ path[i]) * 32'h01000193;
      return (hash == 0) ? 32'h1 : hash;
    endfunction

    // Xorshift draw, late at one half
    static function automatic bit draw(inout int unsigned state);
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state[31];
    endfunction

    // Synchronizer path below dut
    static function automatic string parent_path(string path);
      int last = path.len();
      int first = 0;
      int dots = 0;
      for (int i = 0; i < path.len(); i++) begin
        if (path[i] != ".") continue;
        dots++;
        if (dots == 2) first = i + 1;
      end
      for (int i = path.len() - 1; i >= 0; i--) begin
        if (path[i] == ".") begin
          last = i;
          break;
        end
      end
      return path.substr(first, last - 1);
    endfunction

    // Reset pin records
    static function automatic void note_pin(string name, bit late);
      pin_time[name] = $realtime;
      pin_late[name] = late;
    endfunction

    // A draw taken back, with the pin's time kept
    static function automatic void note_pin_late(string name, bit late);
      pin_late[name] = late;
    endfunction
    // The testbench takes a late resolution as a pin change close to an edge
    static function automatic bit late_at(string name, realtime when);
      if (!pin_time.exists(name)) return 0;
      if (pin_time[name] - when > 0.0005 || when - pin_time[name] > 0.0005) return 0;
      return pin_late[name];
    endfunction

    // Summary
    static function automatic void finish();
      int     stages = data_stages + switch_stages + reset_stages;
      longint late = data_late + switch_late + reset_late;
      if (!enabled) begin
        $display("METASTABILITY off");
      end else if (stages == 0) begin
        $display("METASTABILITY no stage bound in this build");
      end else begin
        $display("METASTABILITY seed %0d, %0d late resolutions on %0d stages: data %0d on %0d, clock switch %0d on %0d, reset %0d on %0d",
                 seed, late, stages, data_late, data_stages, switch_late, switch_stages, reset_late, reset_stages);
        if (late == 0) fail("metastability model on, but no stage resolved late");
      end
    endfunction

  endclass

endpackage
