# ============================================================================
# mic_tile_slices.tcl  Fixes lane registers in their bit-sliced columns
# ============================================================================
#
# Each row of flow/mic_tile/slice_map.tsv names one register bit as written
# in the RTL, its lane, its column (um from the west edge of the lane) and
# its order (row from the north row of the core). The register is placed
# on the first free site of that row at or east of its column, inside its
# lane, and fixed there before the rest of the tile is placed.

set slice_block [ord::get_db_block]
set slice_dbu   [$slice_block getDbUnitsPerMicron]

# Registers by their RTL name: escapes and the cell-type suffix dropped
set slice_registers {}
foreach inst [$slice_block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  regsub {\$.*$} $name {} name
  dict lappend slice_registers $name $inst
}

# Rows from north to south, and what already sits in each
set slice_rows [lsort -integer -decreasing -index 1 [lmap row [$slice_block getRows] {
  list $row [lindex [$row getOrigin] 1]
}]]
set slice_taken {}
foreach inst [$slice_block getInsts] {
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
  set box [$inst getBBox]
  dict lappend slice_taken [$box yMin] [list [$box xMin] [$box xMax]]
}

set core        [$slice_block getCoreArea]
set lane_width  [expr {[$core dx] / 8}]
set site_width  [[[lindex $slice_rows 0 0] getSite] getWidth]

set map [open flow/mic_tile/slice_map.tsv]
set placed {}
while {[gets $map line] >= 0} {
  if {[string match "#*" $line] || $line eq ""} continue
  lassign [split $line \t] register lane column order

  if {![dict exists $slice_registers $register]} {
    error "slice map: no register $register in the netlist"
  }
  set insts [dict get $slice_registers $register]
  if {[llength $insts] != 1} {
    error "slice map: $register names [llength $insts] instances"
  }
  set inst [lindex $insts 0]
  if {$order >= [llength $slice_rows]} {
    error "slice map: $register on row $order, past the core's [llength $slice_rows] rows"
  }

  # Lane, column and row
  set row        [lindex $slice_rows $order 0]
  set row_x      [lindex [$row getOrigin] 0]
  set row_y      [lindex [$row getOrigin] 1]
  set lane_left  [expr {[$core xMin] + $lane * $lane_width}]
  set lane_right [expr {[$core xMin] + ($lane + 1) * $lane_width}]
  set width      [[$inst getMaster] getWidth]
  set x [expr {$row_x + int(ceil(($lane_left + round($column * $slice_dbu) - $row_x) / double($site_width))) * $site_width}]

  # First free site
  set free 0
  while {$x + $width <= $lane_right} {
    set free 1
    if {[dict exists $slice_taken $row_y]} {
      foreach span [dict get $slice_taken $row_y] {
        if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
          set free 0
          set x [expr {$row_x + int(ceil(([lindex $span 1] - $row_x) / double($site_width))) * $site_width}]
          break
        }
      }
    }
    if {$free} break
  }
  if {!$free} {
    error "slice map: no free site for $register in lane $lane on row $order"
  }

  $inst setOrient [$row getOrient]
  $inst setLocation $x $row_y
  $inst setPlacementStatus PLACED
  dict lappend slice_taken $row_y [list $x [expr {$x + $width}]]
  lappend placed $inst
}
close $map

# FIRM is the database's name for FIXED in DEF
foreach inst $placed {
  $inst setPlacementStatus FIRM
}
puts "Slices: [llength $placed] registers fixed in their lane columns"
