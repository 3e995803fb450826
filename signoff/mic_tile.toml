# ============================================================================
# mic_tile.toml  Sign-off configuration of the tile
# ============================================================================

include = "signoff/mic_tile.limits.toml"
design  = "designs/mic_tile.json"

[files]
synth = "build/mic_tile/results/asap7/mic_tile/base/1_2_yosys.v"
odb   = "build/mic_tile/results/asap7/mic_tile/base/6_final.odb"
gds   = "build/mic_tile/results/asap7/mic_tile/base/6_final.gds"

# Delay-buffer SRAM of the top, which the tile's bench runs
[[macro]]
name  = "fakeram7_64x256"
model = ["tb/fakeram7_64x256.v"]

# Scan ports
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after synthesis, and the RTL ties the scan outputs low"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/mic_tile_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/mic_tile_shift.sdc"]

# Port budgets, derived in flow/mic_tile/ports.tcl
[[timing.port]]
name     = ["raw_*", "dly_*"]
modes    = ["func", "shift"]
input_ns = [0.0, 0.150]

[[timing.port]]
name     = ["cfg_*", "est_*", "rst_n", "tile_index*"]
modes    = ["func", "shift"]
input_ns = [0.0, 0.300]

[[timing.port]]
name      = ["acc_*"]
modes     = ["func", "shift"]
output_ns = [-0.060, 0.120]

[[timing.port]]
name      = ["out_*"]
modes     = ["func", "shift"]
output_ns = [-0.060, 0.100]

[[timing.port]]
name       = ["scan_*"]
modes      = ["func", "shift"]
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name    = ["*"]
modes   = ["func", "shift"]
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 4.0
