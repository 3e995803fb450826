# ============================================================================
# spares.tcl  Spare cell groups of mic_tile
# ============================================================================
#
# After placement, with the scan chains stitched. The groups lie in the
# control logic and between the slice columns, never inside a slice column:
# the slice map's registers keep their places, and each column's rows, with
# a keep-out around them, take no group.

set build   $::env(TILE_BUILD)
set reports $build/reports
file mkdir $reports
read_db $build/5_place.odb

set liberty_corner SS
source flow/common/read_liberty.tcl
source flow/common/spares.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set lane_width [expr {[$core dx] / 8.0 / $dbu}]

# ----------------------------------------------------------------------------
# Slice columns
# ----------------------------------------------------------------------------
# Each run of consecutive rows of one lane and column of the slice map is
# one column, over the outlines of its registers
set registers {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  regsub {\$.*$} $name {} name
  dict lappend registers $name $inst
}
set columns [dict create]
set map [open flow/mic_tile/slice_map.tsv]
while {[gets $map line] >= 0} {
  if {[string match "#*" $line] || $line eq ""} continue
  lassign [split $line \t] register lane column order
  if {![dict exists $registers $register] || [llength [dict get $registers $register]] != 1} {
    error "spares: slice register $register not found once"
  }
  set box [[dict get $registers $register] getBBox]
  set key [list $lane $column]
  set outline [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[dict exists $columns $key] && [dict get $columns $key last] == $order - 1} {
    lassign [dict get $columns $key outline] x0 y0 x1 y1
    set outline [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
                   [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
  } elseif {[dict exists $columns $key]} {
    dict lappend finished $key [dict get $columns $key outline]
  }
  dict set columns $key outline $outline
  dict set columns $key last $order
}
close $map
dict for {key entry} $columns {
  dict lappend finished $key [dict get $entry outline]
}

# Keep-outs: each column with a group's half width and two rows around it
set keepouts {}
set slice_columns {}
dict for {key outlines} $finished {
  foreach outline $outlines {
    lassign [lmap value $outline {expr {$value / double($dbu)}}] x0 y0 x1 y1
    lappend slice_columns [list "lane [lindex $key 0]" $x0 $y0 $x1 $y1]
    lappend keepouts [list column [expr {$x0 - 2.0}] [expr {$y0 - 0.54}] [expr {$x1 + 2.0}] [expr {$y1 + 0.54}]]
  }
}
puts "Spares: [llength $slice_columns] slice columns"

# ----------------------------------------------------------------------------
# Places
# ----------------------------------------------------------------------------
# The core less the slice columns, every fourth row and every um
set regions [list [list control \
  [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
  [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]]]
set candidates [spare_candidates $regions $keepouts 4 1.0 2.0]
set flops [spare_level_flops]
set places [spare_cover $flops $candidates $::env(TILE_SPARE_GROUPS)]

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

# No spare inside a slice column
foreach inst $spares {
  set box [$inst getBBox]
  foreach column $slice_columns {
    lassign $column lane x0 y0 x1 y1
    if {[$box xMax] > $x0 * $dbu && [$box xMin] < $x1 * $dbu
        && [$box yMax] > $y0 * $dbu && [$box yMin] < $y1 * $dbu} {
      error "spares: [$inst getName] lies in the slice column of $lane"
    }
  }
}

set flop_reach [spare_flop_reach $flops $spares]
puts [format "Spares: farthest flop %.2f um from a spare flop (%s)" {*}$flop_reach]
if {[lindex $flop_reach 0] > $::env(TILE_SPARE_REACH)} {
  error "spares: a flop lies beyond $::env(TILE_SPARE_REACH) um of every spare flop"
}

write_db $build/5_spares.odb
spare_write_map $build/5_spares_map.tsv $build/5_spares.odb $spares flow/mic_tile/spares.tcl
spare_write_report $reports/5_spares.txt $spares $places $::env(TILE_SPARE_REACH) $flop_reach
