{
  "top": "rae",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_512x32.sv",
    "rtl/lane_rx.sv",
    "rtl/lane_align.sv",
    "rtl/interp_coefficients.sv",
    "rtl/chan_state.sv",
    "rtl/xtalk_cancel.sv",
    "rtl/interp_engine.sv",
    "rtl/tap_store.sv",
    "rtl/servo_dec.sv",
    "rtl/reg_port.sv",
    "rtl/bm_pass.sv",
    "rtl/rae.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 12.5, "target_ns": 12.5},
    {"port": "rx_clk0", "period_ns": 25.0, "target_ns": 25.0},
    {"port": "rx_clk1", "period_ns": 25.0, "target_ns": 25.0},
    {"port": "rx_clk2", "period_ns": 25.0, "target_ns": 25.0},
    {"port": "rx_clk3", "period_ns": 25.0, "target_ns": 25.0},
    {"port": "buf_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "buf_rst_n", "active": "low", "sync": false},
    {"port": "rx_rst_n0", "active": "low", "sync": false},
    {"port": "rx_rst_n1", "active": "low", "sync": false},
    {"port": "rx_rst_n2", "active": "low", "sync": false},
    {"port": "rx_rst_n3", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "rae_tb",
    "files": ["tb/rae_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=core_reset",
      "+test=buf_reset",
      "+test=rx_reset",
      "+test=registers",
      "+test=servo",
      "+test=start_phases",
      "+test=rate_offset",
      "+test=clock_offset",
      "+test=afe_off",
      "+test=lane_restart",
      "+test=slot_arrival"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/generate.py",
  "macros": ["sky130_sram_1kbyte_1rw1r_32x256_8", "sky130_sram_2kbyte_1rw1r_32x512_8"],
  "platform": "sky130hd",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_samples_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
