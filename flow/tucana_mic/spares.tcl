# ============================================================================
# spares.tcl  Spare cell groups of the top
# ============================================================================
#
# After placement, with the scan chains stitched. The groups follow the top's
# logic: both port strips along their length, the APB block at the west end,
# the scan ports at the east end, each SRAM column with its delay buffer
# logic beside it (column 1 also holds the configuration and the estimator),
# and the reduction and broadcast at mid-height in the tile to tile
# channels. Regions are found from the tiles and SRAMs as placed.

set build   $::env(TOP_BUILD)
set reports $build/reports
file mkdir $reports
read_db $build/5_place.odb

set liberty_corner SS
source flow/common/read_liberty.tcl
source flow/common/spares.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------
set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]
set keepouts {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set box  [$inst getBBox]
  if {[regexp {^u_tile(\d+)$} $name -> tile]} {
    set tile_x0($tile) [microns [$box xMin]]
    set tile_x1($tile) [microns [$box xMax]]
    set band_y0 [microns [$box yMin]]
    set band_y1 [microns [$box yMax]]
  } elseif {[regexp {^u_delay\.u_bank\d_col(\d)\.u_ram$} $name -> column]} {
    set column_x0($column) [microns [$box xMin]]
  } else {
    continue
  }
  lappend keepouts [list macro [expr {[microns [$box xMin]] - 1.5}] [expr {[microns [$box yMin]] - 1.5}] \
                      [expr {[microns [$box xMax]] + 1.5}] [expr {[microns [$box yMax]] + 1.5}]]
}
if {[array size tile_x0] != 8 || [array size column_x0] != 3} {
  error "spares: found [array size tile_x0] tiles and [array size column_x0] SRAM columns, expected 8 and 3"
}

set middle_y0 [expr {$band_y0 + ($band_y1 - $band_y0) / 3.0}]
set middle_y1 [expr {$band_y1 - ($band_y1 - $band_y0) / 3.0}]
set regions [list \
  [list north_strip $core_x0 $band_y1 $core_x1 $core_y1] \
  [list south_strip $core_x0 $core_y0 $core_x1 $band_y0] \
  [list apb $core_x0 $band_y0 $tile_x0(0) $band_y1] \
  [list scan $tile_x1(7) $band_y0 $core_x1 $band_y1] \
  [list column_0 $column_x0(0) $band_y0 $tile_x0(1) $band_y1] \
  [list column_1 $column_x0(1) $band_y0 $tile_x0(4) $band_y1] \
  [list column_2 $column_x0(2) $band_y0 $tile_x0(7) $band_y1]]
foreach {west east} {1 2 2 3 4 5 5 6} {
  lappend regions [list channel_$west$east $tile_x1($west) $middle_y0 $tile_x0($east) $middle_y1]
}

# ----------------------------------------------------------------------------
# Places
# ----------------------------------------------------------------------------
# Every eighth row and every um
set candidates [spare_candidates $regions $keepouts 8 1.0 1.0]
set flops [spare_level_flops]
set places [spare_cover $flops $candidates $::env(TOP_SPARE_GROUPS)]

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------
set spares {}
set index 0
foreach place $places {
  lappend spares {*}[spare_create_group $index {*}[lrange $place 0 1]]
  incr index
}
global_connect
spare_legalize $spares
spare_dont_touch $spares
check_placement -verbose

set flop_reach [spare_flop_reach $flops $spares]
puts [format "Spares: farthest flop %.2f um from a spare flop (%s)" {*}$flop_reach]
if {[lindex $flop_reach 0] > $::env(TOP_SPARE_REACH)} {
  error "spares: a flop lies beyond $::env(TOP_SPARE_REACH) um of every spare flop"
}

write_db $build/5_spares.odb
spare_write_map $build/5_spares_map.tsv $build/5_spares.odb $spares flow/tucana_mic/spares.tcl
spare_write_report $reports/5_spares.txt $spares $places $::env(TOP_SPARE_REACH) $flop_reach
