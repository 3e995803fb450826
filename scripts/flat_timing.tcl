# ============================================================================
# flat_timing.tcl  Flat timing of the top with its eight tiles
# ============================================================================
#
# sta -no_splash -exit scripts/flat_timing.tcl, with
#   FLAT_TOP_NETLIST   the top's final netlist
#   FLAT_TILE_NETLIST  the tile's final netlist
#   FLAT_TOP_SPEF      the top's parasitics at the corner
#   FLAT_TILE_SPEF     the tile's parasitics at the corner, read for each copy
#   FLAT_CORNER        SS (setup) or FF (hold)
#   FLAT_MODE          func or shift
#   FLAT_REPORT        optional file for the worst paths in full
# and PLATFORM_DIR and ASAP7_USE_VT as for the flow.

proc verdict {passed message} {
  if {$message ne ""} {
    puts "flat: $message"
  }
  puts [expr {$passed ? "PASS flat_timing" : "FAIL flat_timing"}]
  exit [expr {$passed ? 0 : 1}]
}

# ----------------------------------------------------------------------------
# Arguments
# ----------------------------------------------------------------------------
foreach name {FLAT_TOP_NETLIST FLAT_TILE_NETLIST FLAT_TOP_SPEF FLAT_TILE_SPEF FLAT_CORNER FLAT_MODE PLATFORM_DIR ASAP7_USE_VT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    verdict 0 "$name is not set"
  }
}
foreach name {FLAT_TOP_NETLIST FLAT_TILE_NETLIST FLAT_TOP_SPEF FLAT_TILE_SPEF} {
  if {![file exists $::env($name)]} {
    verdict 0 "$name: no file $::env($name)"
  }
}
set corner $::env(FLAT_CORNER)
set mode   $::env(FLAT_MODE)
switch $corner {
  SS      { set check setup; set path_delay max }
  FF      { set check hold;  set path_delay min }
  default { verdict 0 "corner $corner is neither SS nor FF" }
}
set sdc constraints/tucana_mic_$mode.sdc
if {![file exists $sdc]} {
  verdict 0 "mode $mode has no constraints $sdc"
}
set tiles 8

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
# The flow's Liberty script is written for OpenROAD, whose message command
# sta names differently
if {[info commands suppress_message] eq ""} {
  proc suppress_message {tool id} {
    suppress_msg $id
  }
}
set liberty_corner $corner
source flow/common/read_liberty.tcl
read_liberty $::env(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

read_verilog $::env(FLAT_TOP_NETLIST)
read_verilog $::env(FLAT_TILE_NETLIST)
link_design tucana_mic

for {set tile 0} {$tile < $tiles} {incr tile} {
  set inst [get_cells -quiet u_tile$tile]
  if {[llength $inst] != 1 || ![get_property $inst is_hierarchical]} {
    verdict 0 "u_tile$tile is not linked to the tile netlist"
  }
}

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

read_spef $::env(FLAT_TOP_SPEF)
for {set tile 0} {$tile < $tiles} {incr tile} {
  read_spef -path u_tile$tile $::env(FLAT_TILE_SPEF)
}
puts "flat: mode $mode, corner $corner, $check, top $::env(FLAT_TOP_NETLIST) with $tiles copies of $::env(FLAT_TILE_NETLIST)"

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# A driver whose net has no load needs no parasitics and is only listed
proc has_load {object} {
  if {[get_ports -quiet [get_full_name $object]] ne ""} {
    set net [get_nets -quiet [get_full_name $object]]
  } else {
    set net [get_nets -quiet -of_objects $object]
  }
  if {$net eq ""} {
    return 1
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  set ports [get_ports -quiet -of_objects $net -filter "direction == output"]
  return [expr {[llength $loads] + [llength $ports] > 0}]
}

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]

# Each driver is listed with one leading space, and under a partially
# annotated driver each load without parasitics with two
set failed   0
set counts   {}
set section  ""
set unloaded 0
set listed   0
foreach line [split $annotation \n] {
  if {[string trim $line] eq ""} continue
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count kind]} {
    set section $kind
    dict set counts $kind $count
    continue
  }
  if {$section eq "partially unannotated" && [regexp {^  +(\S+)$} $line -> load]} {
    if {$listed <= 20} {
      puts "flat:   load without parasitics $load"
    }
    continue
  }
  if {$section eq "" || ![regexp {^ (\S+)$} $line -> name]} {
    puts "flat: unparsed annotation line '$line'"
    set failed 1
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  if {$section eq "unannotated" && $pin ne "" && ![has_load $pin]} {
    incr unloaded
    dict incr counts $section -1
    continue
  }
  if {[incr listed] <= 20} {
    puts "flat: $section driver $name"
  }
}
foreach kind {unannotated "partially unannotated"} {
  if {![dict exists $counts $kind]} {
    puts "flat: annotation report has no count of $kind drivers"
    set failed 1
    continue
  }
  puts "flat: [dict get $counts $kind] $kind loaded drivers"
  if {[dict get $counts $kind] != 0} {
    set failed 1
  }
}
puts "flat: $unloaded unannotated drivers have no load"

# ----------------------------------------------------------------------------
# Paths
# ----------------------------------------------------------------------------
# The worst path to each endpoint is kept. Each is counted in its path group
# and in the levels that it starts and ends in.
proc level_of {pin} {
  if {[regexp {^u_tile(\d+)/} [get_full_name $pin] -> tile]} {
    return "tile$tile"
  }
  return top
}

proc group_of {path_end} {
  if {[$path_end is_path_delay]} {
    return "path delay"
  }
  if {[$path_end is_gated_clock]} {
    return "gated clock"
  }
  if {[$path_end check_role] in {recovery removal}} {
    return asynchronous
  }
  set clock [$path_end target_clk]
  if {$clock eq "NULL"} {
    return unclocked
  }
  return [get_name $clock]
}

proc keep_worst {table key slack path_end} {
  upvar $table worst
  if {![info exists worst($key)] || $slack < [lindex $worst($key) 0]} {
    set worst($key) [list $slack [get_full_name [[[$path_end path] start_path] pin]] [get_full_name [$path_end pin]]]
  }
}

# A path from or to a port is listed but not judged here. Its budget is
# set from the clock's mean arrival at the registers (at_mean_arrival in
# the SDC), which the flat design takes over the tiles' registers as well,
# so it differs from the budget of the top as a block; the top's own
# sign-off run judges those paths.
proc is_port {pin} {
  return [expr {[get_ports -quiet [get_full_name $pin]] ne ""}]
}

set path_ends [find_timing_paths -path_delay $path_delay -group_path_count 10000000 -endpoint_path_count 1]
set negative 0
set port_paths 0
set port_negative 0
foreach path_end $path_ends {
  set slack [expr {[$path_end slack] * 1e12}]
  set start [[[$path_end path] start_path] pin]
  if {[is_port $start] || [is_port [$path_end pin]]} {
    incr port_paths
    keep_worst by_port port $slack $path_end
    if {$slack < 0} {
      incr port_negative
    }
    continue
  }
  set from  [level_of $start]
  set to    [level_of [$path_end pin]]
  if {$from eq "top" && $to eq "top"} {
    set across "top to top"
  } elseif {$from eq "top"} {
    set across "top to tile"
  } elseif {$to eq "top"} {
    set across "tile to top"
  } elseif {$from eq $to} {
    set across "inside a tile"
  } else {
    set across "tile to tile"
  }
  keep_worst by_group  [group_of $path_end] $slack $path_end
  keep_worst by_across $across $slack $path_end
  if {$slack < 0} {
    incr negative
  }
}

foreach table {by_group by_across} title {group levels} {
  foreach key [lsort [array names $table]] {
    lassign [set ${table}($key)] slack start end
    puts [format "flat: %-6s %-14s worst %s slack %9.2f ps  %s  from %s to %s" \
      $title $key $check $slack [expr {$slack < 0 ? "negative" : "met"}] $start $end]
  }
}
if {$port_paths > 0} {
  lassign $by_port(port) slack start end
  puts [format "flat: ports  %-14s worst %s slack %9.2f ps  from %s to %s, not judged here" \
    "to or from" $check $slack $start $end]
}
puts "flat: [llength $path_ends] endpoints, $port_paths at ports ($port_negative negative, not judged), [expr {[llength $path_ends] - $port_paths}] judged, $negative with negative $check slack"

if {[info exists ::env(FLAT_REPORT)] && $::env(FLAT_REPORT) ne ""} {
  report_checks -path_delay $path_delay -group_path_count 3 -fields {slew cap fanout} -digits 1 > $::env(FLAT_REPORT)
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
if {[llength $path_ends] - $port_paths == 0} {
  verdict 0 "no constrained path between registers or macros found"
}
verdict [expr {!$failed && $negative == 0}] ""
