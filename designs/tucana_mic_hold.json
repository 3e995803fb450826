{
  "top": "tucana_mic",
  "files": [
    "build/eco/estimate_hold/rtl/mic_apb.v",
    "build/eco/estimate_hold/rtl/mic_broadcast.v",
    "build/eco/estimate_hold/rtl/mic_clock_gate.v",
    "build/eco/estimate_hold/rtl/mic_config.v",
    "build/eco/estimate_hold/rtl/mic_delay_buffer.v",
    "build/eco/estimate_hold/rtl/mic_digit_multiplier.v",
    "build/eco/estimate_hold/rtl/mic_egress.v",
    "build/eco/estimate_hold/rtl/mic_ingress.v",
    "build/eco/estimate_hold/rtl/mic_kalman.v",
    "build/eco/estimate_hold/rtl/mic_kalman_divide.v",
    "build/eco/estimate_hold/rtl/mic_prefix_adder.v",
    "build/eco/estimate_hold/rtl/mic_reduce.v",
    "build/eco/estimate_hold/rtl/mic_reset_pipe.v",
    "build/eco/estimate_hold/rtl/mic_reset_sync.v",
    "build/eco/estimate_hold/rtl/mic_sram.v",
    "build/eco/estimate_hold/rtl/mic_sync.v",
    "build/eco/estimate_hold/rtl/mic_tile.v",
    "build/eco/estimate_hold/rtl/mic_tile_interpolate.v",
    "build/eco/estimate_hold/rtl/mic_tile_slicer.v",
    "build/eco/estimate_hold/rtl/mic_tile_window.v",
    "build/eco/estimate_hold/rtl/tucana_mic.v"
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
    "files": ["build/eco/estimate_hold/tb/tucana_mic_tb.sv"],
    "inc": [],
    "data": ["build/eco/estimate_hold/tests/cases"],
    "seconds": 40,
    "timescale": "1ps/1ps",
    "plusargs": [
      "+test=workload +cases=build/eco/estimate_hold/tests/cases",
      "+test=pattern +cases=build/eco/estimate_hold/tests/cases",
      "+test=commit +cases=build/eco/estimate_hold/tests/cases",
      "+test=levels +cases=build/eco/estimate_hold/tests/cases",
      "+test=core_reset +cases=build/eco/estimate_hold/tests/cases",
      "+test=apb_reset +cases=build/eco/estimate_hold/tests/cases",
      "+test=both_reset +cases=build/eco/estimate_hold/tests/cases +verilator+rand+reset+2 +verilator+seed+7",
      "+test=hold_phase +cases=build/eco/estimate_hold/tests/cases +held_pairs=4",
      "+test=hold_long +cases=build/eco/estimate_hold/tests/cases +held_pairs=14",
      "+test=hold_register +cases=build/eco/estimate_hold/tests/cases +held_pairs=1 +disabled_snapshots=2",
      "+test=enable_all +cases=build/eco/estimate_hold/tests/cases +disabled_snapshots=1",
      "+test=hold_resets +cases=build/eco/estimate_hold/tests/cases +held_pairs=3 +disabled_snapshots=3 +verilator+rand+reset+2 +verilator+seed+11"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/eco/estimate_hold/model/tucana_mic.py",
  "macros": ["fakeram7_64x256", "mic_tile"],
  "platform": "asap7",
  "flow": {
    "config": "flow/tucana_mic/config.mk",
    "sdc": ["constraints/tucana_mic_func.sdc"]
  },
  "goal": {"figure": "area", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
