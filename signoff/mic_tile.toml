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
