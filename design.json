{
  "top": "tucana_mic",
  "files": [
    "rtl/mic_apb.v",
    "rtl/mic_broadcast.v",
    "rtl/mic_clock_gate.v",
    "rtl/mic_config.v",
    "rtl/mic_delay_buffer.v",
    "rtl/mic_digit_multiplier.v",
    "rtl/mic_egress.v",
    "rtl/mic_ingress.v",
    "rtl/mic_kalman.v",
    "rtl/mic_kalman_divide.v",
    "rtl/mic_prefix_adder.v",
    "rtl/mic_reduce.v",
    "rtl/mic_reset_pipe.v",
    "rtl/mic_reset_sync.v",
    "rtl/mic_sram.v",
    "rtl/mic_sync.v",
    "rtl/mic_tile.v",
    "rtl/mic_tile_interpolate.v",
    "rtl/mic_tile_slicer.v",
    "rtl/mic_tile_window.v",
    "rtl/tucana_mic.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.941176, "target_ns": 0.941176},
    {"port": "pclk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "presetn", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "tucana_mic_tb",
    "files": ["tb/tucana_mic_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ps/1ps",
    "plusargs": [
      "+test=workload",
      "+test=pattern",
      "+test=commit",
      "+test=levels",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=both_reset +verilator+rand+reset+2 +verilator+seed+7",
      "+test=hold_phase +held_pairs=4",
      "+test=hold_long +held_pairs=14",
      "+test=hold_register +held_pairs=1 +disabled_snapshots=2",
      "+test=enable_all +disabled_snapshots=1",
      "+test=hold_resets +held_pairs=3 +disabled_snapshots=4 +verilator+rand+reset+2 +verilator+seed+11"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/tucana_mic.py",
  "macros": ["fakeram7_64x256", "mic_tile"],
  "platform": "asap7",
  "flow": {
    "config": "flow/tucana_mic/config.mk",
    "sdc": ["constraints/tucana_mic_func.sdc"]
  },
  "goal": {"figure": "area", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
