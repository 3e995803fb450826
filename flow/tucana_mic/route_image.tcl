# ============================================================================
# route_image.tcl  Instance table and picture of the routed top
# ============================================================================
#
# Reads TOP_IMAGE_ODB and draws TOP_IMAGE_PNG through route_image.py. The
# table lists the die, the tiles and SRAMs, every logic cell of the top (no
# fill, decap or tap) and the signal nets between them.

foreach name {TOP_IMAGE_ODB TOP_IMAGE_PNG PYTHON_EXE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "route_image: $name is not set"
  }
}
set picture $::env(TOP_IMAGE_PNG)
set table   [file rootname $picture]_instances.txt

read_db $::env(TOP_IMAGE_ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc microns {box} {
  return [format "%.3f %.3f %.3f %.3f" \
    [expr {[$box xMin] / double($::dbu)}] [expr {[$box yMin] / double($::dbu)}] \
    [expr {[$box xMax] / double($::dbu)}] [expr {[$box yMax] / double($::dbu)}]]
}

file mkdir [file dirname $picture]
set handle [open $table w]
puts $handle "die [microns [$block getDieArea]]"

# Instances
set counts [dict create block 0 cell 0 net 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type   [$master getType]
  if {[$master isBlock]} {
    set kind block
  } elseif {$type in {CORE_SPACER CORE_WELLTAP} || [$master isFiller]} {
    continue
  } else {
    set kind cell
  }
  puts $handle "$kind [$inst getName] [$master getName] [microns [$inst getBBox]]"
  dict incr counts $kind
}

# Signal nets between the top's cells, by instance. Clock pins and nets of
# more than 16 pins (resets, scan enable, tree roots) are left out.
set net_pins 16
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set iterms [$net getITerms]
  if {[llength $iterms] > $net_pins} continue
  set names {}
  foreach iterm $iterms {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} continue
    lappend names [[$iterm getInst] getName]
  }
  if {[llength $names] < 2} continue
  puts $handle "net [join $names]"
  dict incr counts net
}
close $handle

dict for {kind count} $counts {
  if {$count == 0} {
    error "route_image: no $kind in [$block getName]"
  }
}
puts "route_image: [dict get $counts block] blocks, [dict get $counts cell] cells,\
  [dict get $counts net] nets in $table"

exec $::env(PYTHON_EXE) [file dirname [info script]]/route_image.py $table $picture >@ stdout 2>@ stderr
puts "route_image: wrote $picture"
