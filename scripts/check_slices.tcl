# ============================================================================
# check_slices.tcl  Lane registers fixed in their slices, routed tile
# ============================================================================
#
# openroad -exit -no_init scripts/check_slices.tcl, with CHECK_DB the routed
# tile and CHECK_SLICE_MAP the slice map (flow/mic_tile/slice_map.tsv if
# unset). A slice is the lane's eighth of the core width.

set map_file [expr {[info exists ::env(CHECK_SLICE_MAP)] ? $::env(CHECK_SLICE_MAP) : "flow/mic_tile/slice_map.tsv"}]
foreach file [list $map_file [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : ""}]] {
  if {$file eq "" || ![file exists $file]} {
    puts "slices: no file '$file'"
    puts "FAIL slices"
    exit 1
  }
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set lanes 8
set lane_width [expr {[$core dx] / double($lanes)}]

# Registers by their RTL name, as the slice script finds them
set registers {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  regsub {\$.*$} $name {} name
  dict lappend registers $name $inst
}

# ----------------------------------------------------------------------------
# Registers of the map
# ----------------------------------------------------------------------------
set failed  0
set checked 0
set file [open $map_file]
while {[gets $file line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} continue
  set fields [split $line \t]
  lassign $fields register lane column order
  if {[llength $fields] != 4 || ![string is integer -strict $lane] || $lane < 0 || $lane >= $lanes
      || ![string is double -strict $column] || ![string is integer -strict $order]} {
    puts "slices: unparsed map line '$line'"
    set failed 1
    continue
  }
  incr checked
  if {![dict exists $registers $register]} {
    puts "slices: $register missing"
    set failed 1
    continue
  }
  set insts [dict get $registers $register]
  if {[llength $insts] != 1} {
    puts "slices: $register names [llength $insts] instances"
    set failed 1
    continue
  }
  set inst   [lindex $insts 0]
  set box    [$inst getBBox]
  set status [$inst getPlacementStatus]
  set low    [expr {[$core xMin] + $lane * $lane_width}]
  set high   [expr {$low + $lane_width}]
  set inside [expr {[$box xMin] >= $low && [$box xMax] <= $high}]
  set fixed  [expr {$status in {FIRM LOCKED}}]
  set faults {}
  if {!$fixed} {
    lappend faults "not fixed"
  }
  if {!$inside} {
    lappend faults "outside its slice"
  }
  if {[llength $faults]} {
    set failed 1
  } else {
    set faults ok
  }
  puts [format "slices: %-36s lane %d  x %8.3f to %8.3f  slice %8.3f to %8.3f  %-6s %s" \
    $register $lane [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] \
    [expr {$low / double($dbu)}] [expr {$high / double($dbu)}] $status [join $faults ", "]]
}
close $file

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
puts "slices: $checked registers in the map"
if {$checked == 0 || $failed} {
  puts "FAIL slices"
  exit 1
}
puts "PASS slices"
