# ============================================================================
# route_image.tcl  Instance table and picture of the routed top
# ============================================================================
#
# Reads TOP_IMAGE_ODB and draws TOP_IMAGE_PNG through route_image.py. The
# table lists the die, the tiles and SRAMs, every logic cell of the top (no
# fill, decap or tap), the spare cells of TOP_IMAGE_SPARE_MAP by group, and
# the signal nets between the logic cells.

foreach name {TOP_IMAGE_ODB TOP_IMAGE_PNG TOP_IMAGE_SPARE_MAP PYTHON_EXE} {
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

# Spare cells by name, from the map's group and name columns
set spare_group [dict create]
set map [open $::env(TOP_IMAGE_SPARE_MAP)]
set header 0
while {[gets $map line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} continue
  set fields [split $line "\t"]
  if {!$header} {
    if {[lrange $fields 0 1] ne {group name}} {
      error "route_image: $::env(TOP_IMAGE_SPARE_MAP) has no header line"
    }
    set header 1
    continue
  }
  if {[llength $fields] != 7} {
    error "route_image: unparsed spare map line '$line'"
  }
  dict set spare_group [lindex $fields 1] [lindex $fields 0]
}
close $map
if {[dict size $spare_group] == 0} {
  error "route_image: no spare cell in $::env(TOP_IMAGE_SPARE_MAP)"
}

file mkdir [file dirname $picture]
set handle [open $table w]
puts $handle "die [microns [$block getDieArea]]"

# Instances
set counts [dict create block 0 cell 0 spare 0 net 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type   [$master getType]
  if {[dict exists $spare_group [$inst getName]]} {
    puts $handle "spare [dict get $spare_group [$inst getName]] [$master getName] [microns [$inst getBBox]]"
    dict incr counts spare
    continue
  } elseif {[$master isBlock]} {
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
if {[dict get $counts spare] != [dict size $spare_group]} {
  error "route_image: [dict size $spare_group] spare cells in the map,\
    [dict get $counts spare] of them in the database"
}
puts "route_image: [dict get $counts block] blocks, [dict get $counts cell] cells,\
  [dict get $counts spare] spare cells, [dict get $counts net] nets in $table"

exec $::env(PYTHON_EXE) [file dirname [info script]]/route_image.py $table $picture >@ stdout 2>@ stderr
puts "route_image: wrote $picture"
