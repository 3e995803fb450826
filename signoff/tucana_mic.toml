# ============================================================================
# tucana_mic.toml  Sign-off configuration of the top level
# ============================================================================

include = "signoff/tucana_mic.limits.toml"
design  = "design.json"

[files]
synth = "build/tucana_mic/results/asap7/tucana_mic/base/1_2_yosys.v"
odb   = "build/tucana_mic/results/asap7/tucana_mic/base/6_final.odb"
gds   = "build/tucana_mic/results/asap7/tucana_mic/base/6_final.gds"

# Delay-buffer SRAM
[[macro]]
name  = "fakeram7_64x256"
model = ["tb/fakeram7_64x256.v"]

# Scan ports
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after synthesis, and the RTL ties the scan outputs low"

# Hardened tile, by the views that its own flow wrote. CI points tile_views
# at the provisional views with -D.
[vars]
tile_views = "build/mic_tile/results/asap7/mic_tile/base"

[[macro]]
name = "mic_tile"
lef  = "$tile_views/mic_tile.lef"
gds  = "$tile_views/6_final.gds"
lib  = { slow = "$tile_views/mic_tile_slow.lib", typical = "$tile_views/mic_tile_typical.lib", fast = "$tile_views/mic_tile_fast.lib" }

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/tucana_mic_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tucana_mic_shift.sdc"]
