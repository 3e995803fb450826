# ============================================================================
# check_channels.tcl  Channel widths between tiles and SRAM columns
# ============================================================================
#
# openroad -exit -no_init scripts/check_channels.tcl, with CHECK_DB the top
# database. Widths are measured between instance outlines along the band.
# The specification holds tile to tile channels to the limit. A channel
# beside an SRAM column is the column's pin channel (the one east of column
# 1 also holds the estimator) and is reported, not held.

# Target of the specification
set limit_um 12.0

if {![info exists ::env(CHECK_DB)] || ![file exists $::env(CHECK_DB)]} {
  puts "channels: no database '[expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : {}}]'"
  puts "FAIL channels"
  exit 1
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

# ----------------------------------------------------------------------------
# Tiles and SRAM columns
# ----------------------------------------------------------------------------
# The two SRAMs of a column share its x range
set items   {}
set columns {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set box  [$inst getBBox]
  if {[regexp {^u_tile(\d+)$} $name -> tile]} {
    lappend items [list [$box xMin] [$box xMax] "u_tile$tile"]
  } elseif {[regexp {^u_delay\.u_bank(\d)_col(\d)\.u_ram$} $name -> bank column]} {
    dict lappend columns $column [list [$box xMin] [$box xMax] $name]
  }
}

set failed 0
dict for {column rams} $columns {
  set low  [tcl::mathfunc::min {*}[lmap ram $rams {lindex $ram 0}]]
  set high [tcl::mathfunc::max {*}[lmap ram $rams {lindex $ram 1}]]
  foreach ram $rams {
    if {[lindex $ram 0] != $low || [lindex $ram 1] != $high} {
      puts "channels: [lindex $ram 2] is not aligned with its column"
      set failed 1
    }
  }
  lappend items [list $low $high "SRAM column $column"]
}

set tiles [llength [lsearch -all -glob [lmap item $items {lindex $item 2}] u_tile*]]
if {$tiles != 8 || [dict size $columns] != 3} {
  puts "channels: found $tiles tiles and [dict size $columns] SRAM columns, expected 8 and 3"
  puts "FAIL channels"
  exit 1
}

# ----------------------------------------------------------------------------
# Channels from west to east
# ----------------------------------------------------------------------------
set items [lsort -integer -index 0 $items]
set widest_plain 0.0
for {set index 1} {$index < [llength $items]} {incr index} {
  lassign [lindex $items [expr {$index - 1}]] -> west_edge west
  lassign [lindex $items $index] east_edge -> east
  set width [microns [expr {$east_edge - $west_edge}]]
  if {$width < 0} {
    puts [format "channels: %-15s to %-15s overlap by %.3f um" $west $east [expr {-$width}]]
    set failed 1
    continue
  }
  if {[string match "SRAM*" $west] || [string match "SRAM*" $east]} {
    puts [format "channels: %-15s to %-15s %7.3f um  SRAM column channel, not held to %.0f um" $west $east $width $limit_um]
    continue
  }
  set widest_plain [expr {max($widest_plain, $width)}]
  set verdict [expr {$width <= $limit_um ? "within" : "over"}]
  puts [format "channels: %-15s to %-15s %7.3f um  limit %.0f um, %s" $west $east $width $limit_um $verdict]
  if {$width > $limit_um} {
    set failed 1
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
puts [format "channels: widest tile to tile channel %.3f um" $widest_plain]
if {$failed} {
  puts "FAIL channels"
  exit 1
}
puts "PASS channels"
