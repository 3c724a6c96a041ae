{
  "top": "dpoa",
  "files": [
    "rtl/dpoa_pkg.sv",
    "rtl/dpoa_sync.sv",
    "rtl/dpoa_reset_sync.sv",
    "rtl/dpoa_clock_gate.sv",
    "rtl/dpoa_clock_mux.sv",
    "rtl/dpoa_occ.sv",
    "rtl/dpoa_sram_256x64.sv",
    "rtl/dpoa_sram_256x32.sv",
    "rtl/dpoa_sram_2clk_128x64.sv",
    "rtl/dpoa_ingress.sv",
    "rtl/dpoa_stream_buffer.sv",
    "rtl/dpoa_rate_loop.sv",
    "rtl/dpoa_replay_scheduler.sv",
    "rtl/dpoa_framer.sv",
    "rtl/dpoa_crossing_buffer.sv",
    "rtl/dpoa_link.sv",
    "rtl/dpoa_registers_exchange.sv",
    "rtl/dpoa_registers_agent.sv",
    "rtl/dpoa_registers_channel.sv",
    "rtl/dpoa_registers.sv",
    "rtl/dpoa.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.176, "target_ns": 1.176},
    {"port": "lnk_clk", "period_ns": 1.6, "target_ns": 1.6},
    {"port": "pclk", "period_ns": 10.0, "target_ns": 10.0},
    {"port": "scan_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "lnk_rst_n", "active": "low", "sync": false},
    {"port": "apb_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "dpoa_tb",
    "files": ["tb/dpoa_tb_pkg.sv", "tb/dpoa_metastability_pkg.sv", "tb/dpoa_lane_checker.sv", "tb/dpoa_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=registers",
      "+test=sdp",
      "+test=descriptors",
      "+test=resets +verilator+rand+reset+2 +verilator+seed+13",
      "+test=reset_sweep +verilator+rand+reset+2 +verilator+seed+16",
      "+test=underflow",
      "+test=contention",
      "+test=discards",
      "+test=capture",
      "+test=rate_loop",
      "+test=saturation"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dpoa_model.py",
  "macros": ["fakeram_256x64", "fakeram7_256x32", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/dpoa_func.sdc"]},
  "goal": {"figure": "bench_ingress_gbps", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
