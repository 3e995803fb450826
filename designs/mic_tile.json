{
  "top": "mic_tile",
  "files": [
    "rtl/mic_clock_gate.v",
    "rtl/mic_tile.v",
    "rtl/mic_tile_interpolate.v",
    "rtl/mic_tile_slicer.v",
    "rtl/mic_tile_window.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.941176, "target_ns": 0.941176}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "tucana_mic_tb",
    "files": [
      "rtl/mic_apb.v",
      "rtl/mic_broadcast.v",
      "rtl/mic_config.v",
      "rtl/mic_delay_buffer.v",
      "rtl/mic_egress.v",
      "rtl/mic_ingress.v",
      "rtl/mic_kalman.v",
      "rtl/mic_kalman_divide.v",
      "rtl/mic_reduce.v",
      "rtl/mic_reset_pipe.v",
      "rtl/mic_reset_sync.v",
      "rtl/mic_sram.v",
      "rtl/mic_sync.v",
      "rtl/tucana_mic.v",
      "tb/tucana_mic_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_tile0",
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
      "+test=tile_inputs",
      "+test=tile_resets"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/tucana_mic.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/mic_tile/config.mk",
    "sdc": ["constraints/mic_tile_func.sdc"]
  },
  "goal": {"figure": "area", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
