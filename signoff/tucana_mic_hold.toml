# ============================================================================
# tucana_mic_hold.toml  Sign-off configuration of the estimate hold ECO
# ============================================================================

include = "signoff/tucana_mic.limits.toml"

# The patched copy that make writes (hold-copy). Its bench runs the seven
# released runs and the patched model's five HOLD runs (hold_phase,
# hold_long, hold_register, enable_all, hold_resets), each on the copy's
# vectors: twelve runs, the most that a bench may have.
design = "designs/tucana_mic_hold.json"

# The resynthesized patched RTL (hold-synth) and the ECO database
[files]
synth = "build/tucana_mic_hold/1_synth.v"
odb   = "build/tucana_mic_hold/results/asap7/tucana_mic/base/6_final.odb"
gds   = "build/tucana_mic_hold/results/asap7/tucana_mic/base/6_final.gds"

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

# Release 1.1's hardened tile, unchanged by the ECO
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

# ----------------------------------------------------------------------------
# Frozen layout
# ----------------------------------------------------------------------------
# Release 1.1's routed top is the start. Logic, netlist and wiring change
# with the patch. Every start cell keeps its place.
#
# The ECO takes fillers (FILLER_*, fill and decap cells) out of the rows
# that receive new cells and inserts fill again after routing. The frozen
# check counts no filler as moved, removed or added, and an exception
# that matches no change fails it, so the fillers have no entry here (seen
# on a trial database of release 1.1's top with six fillers removed, one
# filler added under a new name and one cell moved).
#
# Exceptions, each an added clock sink with its reason:
#   u_apb.u_gate_hold.u_icg           the HOLD register's own staging
#                                     clock gate, on pclk
#   u_apb.hold_register$_SDFF_PN0_    staging HOLD, behind u_gate_hold
#   u_config.next_hold$_DFF_P_        next-set HOLD, on the next-set gate
#   u_config.cfg_hold$_SDFF_PN0_      applied HOLD, on the applied set's
#                                     gate
#   u_kalman.pending_hold_q$_DFF_P_   pending HOLD, on the pending gate
#   u_kalman.active_hold_q$_DFF_P_    active HOLD, on the active gate
# The names are those that the ECO stage gives, after the group registers
# of the release 1.1 netlist.
[frozen]
start  = "build/tucana_mic/results/asap7/tucana_mic/base/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_apb.u_gate_hold.u_icg", "u_apb.hold_register$_SDFF_PN0_", "u_config.next_hold$_DFF_P_",
          "u_config.cfg_hold$_SDFF_PN0_", "u_kalman.pending_hold_q$_DFF_P_", "u_kalman.active_hold_q$_DFF_P_"]
reason = "the HOLD register's own staging clock gate and the five HOLD registers are added clock sinks, each clocked from the gate of its register group"

# ----------------------------------------------------------------------------
# Goals of the ECO
# ----------------------------------------------------------------------------
# No start cell moves. The figure counts every moved cell, listed ones too,
# and no filler.
[[goal]]
figure = "cells_moved"
max    = 0

# Added cells, from the patch:
#   6   five flops and one clock gate. Resynthesis of the patched RTL gives
#       DFFHQNx1 5,614 against release 1.1's 5,609 and ICGx1 31 against 30.
#   24  logic. Whole, the flat resynthesis holds 21,997 cells against
#       21,909 (+88), but spread as +263 and -175 over 56 cell types, since
#       ABC maps the flat netlist anew. Each changed module synthesized
#       alone to generic gates gives mic_apb 3 gates more (net of decode,
#       read data, clock gate enable and reset), mic_config none and
#       mic_kalman 20 more for its one-term change of the state write. One
#       more AND serves the applied HOLD's synchronous reset, as for every
#       such register.
#   8   repeaters on the staging HOLD, about 300 um from mic_apb at the
#       west end to mic_config and mic_kalman in column C1. In release
#       1.1's final netlist the staging ENABLE over the same span carries
#       seven buffers and inverters.
#   18  hold buffers, at most three for each new flop and for the new
#       gate's enable.
#   5   one scan chain hookup for each new flop.
# Fillers are not counted.
[[goal]]
figure = "cells_added"
max    = 61
