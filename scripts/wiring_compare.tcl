# ============================================================================
# wiring_compare.tcl  Nets whose wiring differs between two databases
# ============================================================================
#
# openroad -exit -no_init scripts/wiring_compare.tcl, with CHECK_START_DB the
# database before a change, CHECK_DB the one after it and CHECK_TOUCHED_NETS
# the nets that the change may rewire, one a line, '#' lines aside.
# CHECK_WIRING_REPORT may name a file for one row a differing net.
#
# A net's wiring is its wire and its special wires. The wire is compared
# twice: as shapes (each segment with its extensions and each via, by
# layer or via and box) and as encoded, item by item, with layers, vias and
# pins by name, since the shapes that the database's path reader gives
# leave out the router's patches. Each special box is compared by layer or
# via, box, shape type and its wire's type. A net differs when any of
# these does, and every net of either database is compared; a net that
# only one of them holds differs.
#
# The check lists every differing net and fails when one lies outside the
# touched set. It also fails on a missing or unread input, a database
# without a block, two blocks of different names and a touched net that
# neither database holds.

proc fail {message} {
  puts "wiring compare: $message"
  puts "FAIL wiring_compare"
  exit 1
}

foreach name {CHECK_START_DB CHECK_DB CHECK_TOUCHED_NETS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  if {![file isfile $::env($name)]} {
    fail "no file '$::env($name)'"
  }
}
set begin [clock milliseconds]

# ----------------------------------------------------------------------------
# Touched nets
# ----------------------------------------------------------------------------
set stream [open $::env(CHECK_TOUCHED_NETS)]
set touched [dict create]
foreach line [split [read $stream] \n] {
  set name [string trim $line]
  if {$name eq "" || [string match "#*" $name]} continue
  dict set touched $name 1
}
close $stream

# ----------------------------------------------------------------------------
# Wiring of every net
# ----------------------------------------------------------------------------
# Name of the via of a wire shape (dbShape) or special box (dbSBox)
proc via_name {shape block_via} {
  set via [$shape getTechVia]
  if {$via eq "NULL"} {
    set via [$shape $block_via]
  }
  return [$via getName]
}

# Wire items whose operand numbers an object, and the object's kind
array set numbered {0 layer 7 via 8 tech_via 9 iterm 10 bterm}

# Name of a numbered object, looked up once a database
proc object_name {kind number} {
  global object_names block tech
  if {[info exists object_names($kind,$number)]} {
    return $object_names($kind,$number)
  }
  switch $kind {
    layer    { set name [[odb::dbTechLayer_getTechLayer $tech $number] getName] }
    via      { set name [[odb::dbVia_getVia $block $number] getName] }
    tech_via { set name [[odb::dbTechVia_getTechVia $tech $number] getName] }
    iterm    {
      set iterm [odb::dbITerm_getITerm $block $number]
      set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    bterm    { set name [[odb::dbBTerm_getBTerm $block $number] getName] }
  }
  set object_names($kind,$number) $name
  return $name
}

# Sorted shapes of a net's wire and special wires, and the wire's items
proc net_wiring {net} {
  global numbered
  set shapes {}
  set items {}
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set iterator [odb::dbWirePathItr]
    $iterator begin $wire
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    while {[$iterator getNextPath $path]} {
      while {[$iterator getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set kind "via [via_name $shape getVia]"
        } else {
          set kind [[$shape getTechLayer] getName]
        }
        lappend shapes [list $kind [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
    set length [$wire length]
    for {set index 0} {$index < $length} {incr index} {
      set opcode [$wire getOpcode $index]
      set operand [$wire getData $index]
      set code [expr {$opcode & 31}]
      if {[info exists numbered($code)]} {
        set operand [object_name $numbered($code) $operand]
      }
      lappend items $opcode $operand
    }
  }
  foreach special [$net getSWires] {
    set type [$special getWireType]
    foreach box [$special getWires] {
      if {[$box isVia]} {
        set kind "via [via_name $box getBlockVia]"
      } else {
        set kind [[$box getTechLayer] getName]
      }
      lappend shapes [list special $type $kind [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [$box getWireShapeType]]
    }
  }
  return [list [lsort $shapes] $items]
}

# {net {shapes items}} of every net of a database
proc read_wiring {path} {
  global object_names block tech
  array unset object_names
  set database [odb::dbDatabase_create]
  if {[catch {odb::read_db $database $path} message]} {
    fail "database $path unread: $message"
  }
  set chip [$database getChip]
  if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
    fail "database $path holds no block"
  }
  set block [$chip getBlock]
  set tech [$database getTech]
  set wiring [dict create]
  foreach net [$block getNets] {
    dict set wiring [$net getName] [net_wiring $net]
  }
  set result [list [$block getName] $wiring]
  odb::dbDatabase_destroy $database
  return $result
}

lassign [read_wiring $::env(CHECK_START_DB)] start_block start
lassign [read_wiring $::env(CHECK_DB)] changed_block changed
if {$start_block ne $changed_block} {
  fail "blocks differ: $start_block in $::env(CHECK_START_DB), $changed_block in $::env(CHECK_DB)"
}
puts "wiring compare: block $start_block, start $::env(CHECK_START_DB), changed $::env(CHECK_DB)"

set unknown {}
foreach name [dict keys $touched] {
  if {![dict exists $start $name] && ![dict exists $changed $name]} {
    lappend unknown $name
  }
}
if {[llength $unknown]} {
  fail "touched nets in neither database: [join [lsort $unknown] {, }]"
}

# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------
# Shapes of the first list that the second lacks, counted with repeats
proc missing_from {first second} {
  set counts [dict create]
  foreach shape $second {
    dict incr counts $shape
  }
  set missing 0
  foreach shape $first {
    if {[dict exists $counts $shape] && [dict get $counts $shape] > 0} {
      dict incr counts $shape -1
    } else {
      incr missing
    }
  }
  return $missing
}

set names [lsort -unique [concat [dict keys $start] [dict keys $changed]]]
set start_shapes 0
set changed_shapes 0
set rows {}
set touched_differing 0
set untouched_differing 0
foreach name $names {
  lassign {{} {}} before before_items
  lassign {{} {}} after after_items
  if {[dict exists $start $name]} {
    lassign [dict get $start $name] before before_items
  }
  if {[dict exists $changed $name]} {
    lassign [dict get $changed $name] after after_items
  }
  incr start_shapes [llength $before]
  incr changed_shapes [llength $after]
  set present [expr {![dict exists $start $name] ? "changed only" :
    (![dict exists $changed $name] ? "start only" : "both")}]
  set encoding [expr {$before_items eq $after_items ? "same" : "differs"}]
  if {$before eq $after && $encoding eq "same" && $present eq "both"} continue
  if {[dict exists $touched $name]} {
    set kind touched
    incr touched_differing
  } else {
    set kind untouched
    incr untouched_differing
  }
  lappend rows [list $name $kind $present [llength $before] [llength $after] \
    [missing_from $before $after] [missing_from $after $before] $encoding]
}

foreach row $rows {
  lassign $row name kind present before after removed added encoding
  puts "wiring compare: $kind net $name differs ($present, $before shapes before, $after after,\
    $removed removed, $added added, encoding $encoding)"
}
if {[info exists ::env(CHECK_WIRING_REPORT)] && $::env(CHECK_WIRING_REPORT) ne ""} {
  set stream [open $::env(CHECK_WIRING_REPORT) w]
  puts $stream [join {net kind present shapes_before shapes_after removed added encoding} \t]
  foreach row $rows {
    puts $stream [join $row \t]
  }
  close $stream
}

puts "wiring compare: nets compared [llength $names] ([dict size $start] in the start, [dict size $changed]\
  after), shapes $start_shapes before and $changed_shapes after"
puts "wiring compare: nets differing [llength $rows], touched $touched_differing of [dict size $touched],\
  untouched $untouched_differing"
puts [format "wiring compare: run time %.1f s" [expr {([clock milliseconds] - $begin) / 1000.0}]]
if {$untouched_differing} {
  fail "untouched nets differing $untouched_differing"
}
puts "PASS wiring_compare"
