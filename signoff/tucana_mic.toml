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

# APB bus bits that no register uses
[[allow]]
what   = "constant_output"
names  = ["prdata[16]", "prdata[17]", "prdata[18]", "prdata[19]", "prdata[20]", "prdata[21]", "prdata[22]", "prdata[23]", "prdata[24]", "prdata[25]", "prdata[26]", "prdata[27]", "prdata[28]", "prdata[29]", "prdata[30]", "prdata[31]"]
reason = "read data is 32 bits wide and no register is wider than 16 bits, so the upper half reads zero (interface specification, sections 3 and 4)"

[[allow]]
what   = "unread_input"
names  = ["paddr[0]", "paddr[1]", "pwdata[12]", "pwdata[13]", "pwdata[14]", "pwdata[15]", "pwdata[16]", "pwdata[17]", "pwdata[18]", "pwdata[19]", "pwdata[20]", "pwdata[21]", "pwdata[22]", "pwdata[23]", "pwdata[24]", "pwdata[25]", "pwdata[26]", "pwdata[27]", "pwdata[28]", "pwdata[29]", "pwdata[30]", "pwdata[31]"]
reason = "registers are word aligned and at most 12 bits wide when written, so the byte address bits and the upper write data are ignored (interface specification, sections 3 and 4)"

# Clock domain crossings
[[crossing]]
scheme = "synchroniser"
from   = ["u_apb.commit_request", "u_apb.snapshot_request", "u_config.commit_ack", "u_config.snapshot_ack"]
reason = "toggle handshakes of the commit and the snapshot, through mic_sync"

# HOLD is a field of the staging set and crosses with it
[[crossing]]
scheme = "qualified"
from   = ["u_apb.enable_register", "u_apb.hold_register", "u_apb.gain_rate", "u_apb.gain_value", "u_apb.level*", "u_apb.threshold*"]
reason = "staging set, HOLD included, loaded into the core's next-set register only under the synchronized commit toggle, while pready holds the bus"

[[crossing]]
scheme = "qualified"
from   = ["u_config.snapshot"]
to     = ["u_apb.estimate*"]
reason = "snapshot, loaded into the ESTIMATE registers only under the synchronized snapshot acknowledge"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_reset.u_reset_sync.stage1", "u_reset.u_reset_sync.stage2"]
reason = "core reset, asserted asynchronously and released through its synchronizer"

[[crossing]]
scheme = "reset"
from   = ["presetn"]
to     = ["u_apb.u_reset_sync.stage1", "u_apb.u_reset_sync.stage2"]
reason = "APB reset, asserted asynchronously and released through its synchronizer"

[[crossing]]
scheme = "reset"
from   = ["u_apb.u_reset_sync.stage2", "u_reset.u_reset_sync.stage2"]
reason = "each domain's synchronized reset, carried into the other domain through mic_sync"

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
