# ============================================================================
# scan.tcl  Scan flops of mic_tile
# ============================================================================

set build $::env(TILE_BUILD)
read_db $build/3_pdn.odb

# The clock gates already take scan_en as their test enable in the RTL
set scan_enable_port scan_en
source flow/common/scan_replace.tcl

# No plain flop may stay
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^DFF} [[$inst getMaster] getName]]} {
    error "flop [$inst getName] has no scan twin"
  }
}

global_connect

write_db $build/4_scan.odb
