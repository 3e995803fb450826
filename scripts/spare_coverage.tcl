# ============================================================================
# spare_coverage.tcl  Flops and gated clock leaves within reach of the spares
# ============================================================================
#
# openroad -exit -no_init scripts/spare_coverage.tcl, with CHECK_DB the
# database, CHECK_SPARE_MAP its spare map and CHECK_SPARE_REACH the reach in
# um (40 at the top, 25 in the tile). The kit's Liberty gives the registers
# (PLATFORM_DIR, ASAP7_USE_VT). Distances are Manhattan, between the centres
# of the cells' outlines.
#
# - Flops: every edge-triggered register that the map does not name lies
#   within reach of a spare flop (role flop).
# - Gated leaf nets: a net that drives the clock pin of such a register, and
#   whose driver chain up through buffers and inverters reaches the output
#   of a clock gate (ICG) that the map does not name, is a leaf net of that
#   gate. Before the tree is built it is the gate's own output net. It is
#   covered when a cell on it, its driver or a load, lies within reach of a
#   spare leaf buffer (role leaf_buffer), which a metal-only change hangs
#   on the net.
#
# The check fails on a missing or unparsed input, an empty map, a name the
# map holds twice, a map cell that the database lacks or holds at another
# master, place or orientation, a level without flops or gated leaf nets,
# and any flop or leaf net beyond reach. Every uncovered item is listed.

set roles {flop clock_gate leaf_buffer nand2 nor2 and2 or2 inverter aoi22 oai22 xor2 repeater hold_delay
  tie_high tie_low}

proc fail {message} {
  puts "spare coverage: $message"
  puts "FAIL spare_coverage"
  exit 1
}

foreach name {CHECK_DB CHECK_SPARE_MAP CHECK_SPARE_REACH PLATFORM_DIR ASAP7_USE_VT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach name {CHECK_DB CHECK_SPARE_MAP} {
  if {![file isfile $::env($name)]} {
    fail "no file '$::env($name)'"
  }
}
set reach $::env(CHECK_SPARE_REACH)
if {![string is double -strict $reach] || $reach <= 0} {
  fail "reach '$reach' is not a distance"
}

# ----------------------------------------------------------------------------
# Map
# ----------------------------------------------------------------------------
set map [dict create]
set header 0
set stream [open $::env(CHECK_SPARE_MAP)]
set number 0
while {[gets $stream line] >= 0} {
  incr number
  if {[string match "#*" $line]} continue
  set fields [split $line \t]
  if {!$header} {
    if {$fields ne {group name master role x y orient}} {
      fail "map line $number: expected the header line, read '$line'"
    }
    set header 1
    continue
  }
  lassign $fields group name master role x y orient
  if {[llength $fields] != 7 || ![regexp {^spare_\d\d$} $group] || $role ni $roles
      || ![regexp "^${group}_${role}(_\\d+)?\$" $name]
      || ![string is double -strict $x] || ![string is double -strict $y]
      || $orient ni {R0 R90 R180 R270 MX MY MXR90 MYR90}} {
    fail "map line $number: unparsed line '$line'"
  }
  if {[dict exists $map $name]} {
    fail "map line $number: $name named twice"
  }
  dict set map $name [list $group $master $role $x $y $orient]
}
close $stream
if {!$header || [dict size $map] == 0} {
  fail "map $::env(CHECK_SPARE_MAP) holds no spare cell"
}

# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------
if {[catch {read_db $::env(CHECK_DB)} message]} {
  fail "database $::env(CHECK_DB) unread: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "database $::env(CHECK_DB) holds no block"
}
set dbu [$block getDbUnitsPerMicron]
set liberty_corner SS
if {[catch {source flow/common/read_liberty.tcl} message]} {
  fail "Liberty unread: $message"
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] \
               [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# Map cells in the database, at their master, place and orientation
set spare_flops {}
set leaf_buffers {}
set groups [dict create]
dict for {name entry} $map {
  lassign $entry group master role x y orient
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    fail "map cell $name is not in the database"
  }
  set box [$inst getBBox]
  set place [list [format %.3f [expr {[$box xMin] / double($dbu)}]] [format %.3f [expr {[$box yMin] / double($dbu)}]]]
  if {[[$inst getMaster] getName] ne $master || $place ne [list [format %.3f $x] [format %.3f $y]]
      || [$inst getOrient] ne $orient} {
    fail "map cell $name is $master at $x $y $orient in the map, [[$inst getMaster] getName] at $place\
      [$inst getOrient] in the database"
  }
  dict set groups $group 1
  if {$role eq "flop"} {
    lappend spare_flops [centre $inst]
  } elseif {$role eq "leaf_buffer"} {
    lappend leaf_buffers [centre $inst]
  }
}
if {![llength $spare_flops] || ![llength $leaf_buffers]} {
  fail "the map names [llength $spare_flops] spare flops and [llength $leaf_buffers] spare leaf buffers"
}
puts "spare coverage: [dict size $map] spare cells in [dict size $groups] groups set aside by name,\
  [llength $spare_flops] spare flops, [llength $leaf_buffers] spare leaf buffers"

# Distance from a point to the nearest of the points
proc nearest {points x y} {
  set best -1
  foreach point $points {
    set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
    if {$best < 0 || $distance < $best} {
      set best $distance
    }
  }
  return $best
}

# ----------------------------------------------------------------------------
# Flops
# ----------------------------------------------------------------------------
set flops {}
foreach cell [all_registers -edge_triggered -cells] {
  set inst [sta::sta_to_db_inst $cell]
  if {[dict exists $map [$inst getName]]} continue
  lappend flops $inst
}
set flops [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $flops]
if {![llength $flops]} {
  fail "no flop in the database"
}
set failed 0
set worst 0.0
set worst_name ""
set uncovered 0
foreach inst $flops {
  set distance [nearest $spare_flops {*}[centre $inst]]
  if {$distance > $worst} {
    set worst $distance
    set worst_name [$inst getName]
  }
  if {$distance > $reach} {
    puts [format "spare coverage: flop %s %.2f um from a spare flop" [$inst getName] $distance]
    incr uncovered
  }
}
puts [format "spare coverage: flops %d of %d within %s um of a spare flop, worst %.2f um (%s)" \
  [expr {[llength $flops] - $uncovered}] [llength $flops] $reach $worst $worst_name]
if {$uncovered} {
  set failed 1
}

# ----------------------------------------------------------------------------
# Gated leaf nets
# ----------------------------------------------------------------------------
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Clock gate above a net through buffers and inverters, or nothing
proc gate_above {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq "" || [dict exists $::map [$driver getName]]} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return $driver
    }
    if {![regexp {^(BUF|INV|HB|CKINV)} $master]} {
      return ""
    }
    set input [$driver findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

set leaf_nets [dict create]
foreach inst $flops {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
  set net [$clock getNet]
  if {[dict exists $leaf_nets [$net getName]]} continue
  set gate [gate_above $net]
  if {$gate ne ""} {
    dict set leaf_nets [$net getName] [list $net [$gate getName]]
  }
}
set gates [lsort -unique [lmap entry [dict values $leaf_nets] {lindex $entry 1}]]
set worst 0.0
set worst_name ""
set uncovered 0
foreach name [lsort [dict keys $leaf_nets]] {
  lassign [dict get $leaf_nets $name] net gate
  set best -1
  foreach iterm [$net getITerms] {
    set distance [nearest $leaf_buffers {*}[centre [$iterm getInst]]]
    if {$best < 0 || $distance < $best} {
      set best $distance
    }
  }
  if {$best > $worst} {
    set worst $best
    set worst_name $name
  }
  if {$best > $reach} {
    puts [format "spare coverage: leaf net %s of gate %s %.2f um from a spare leaf buffer" $name $gate $best]
    incr uncovered
  }
}
if {![dict size $leaf_nets]} {
  puts "spare coverage: no gated leaf net in the database"
  set failed 1
}
puts [format "spare coverage: gated leaf nets %d of %d, of %d clock gates, within %s um of a spare leaf buffer, worst %.2f um (%s)" \
  [expr {[dict size $leaf_nets] - $uncovered}] [dict size $leaf_nets] [llength $gates] $reach $worst $worst_name]
if {$uncovered} {
  set failed 1
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
if {$failed} {
  puts "FAIL spare_coverage"
  exit 1
}
puts "PASS spare_coverage"
