# ============================================================================
# flat_timing.tcl  Flat timing of the top with its eight tiles
# ============================================================================
#
# sta -no_splash -exit scripts/flat_timing.tcl, with
#   FLAT_TOP_NETLIST   the top's final netlist
#   FLAT_TILE_NETLIST  the tile's final netlist
#   FLAT_TOP_SPEF      the top's parasitics at the corner
#   FLAT_TILE_SPEF     the tile's parasitics at the corner, read for each copy
#   FLAT_TOP_REPORT    the top's sign-off report, for its mean clock arrival
#   FLAT_CORNER        SS (setup) or FF (hold)
#   FLAT_MODE          func or shift
#   FLAT_REPORT        optional file for the worst paths in full
#   FLAT_TOP_SPARE_MAP   the top's spare map, if the top has spares
#   FLAT_TILE_SPARE_MAP  the tile's spare map, if the tile has spares
# and PLATFORM_DIR and ASAP7_USE_VT as for the flow.
#
# Every path is judged, those from and to ports included. Port budgets count
# from the top's own mean clock arrival as its sign-off measured it (see
# flat_design.tcl). A register that no clock reaches fails the run, since
# its paths have no check, unless it is a spare register of a spare map.

proc verdict {passed message} {
  if {$message ne ""} {
    puts "flat: $message"
  }
  puts [expr {$passed ? "PASS flat_timing" : "FAIL flat_timing"}]
  exit [expr {$passed ? 0 : 1}]
}

set flat_corners {SS FF}
source scripts/flat_design.tcl
switch $corner {
  SS { set check setup; set path_delay max }
  FF { set check hold;  set path_delay min }
}
puts "flat: $check at $corner"

# ----------------------------------------------------------------------------
# Paths
# ----------------------------------------------------------------------------
# The worst path to each endpoint is kept. Each is counted in its path group
# and in the levels that it starts and ends in.
proc level_of {pin} {
  if {[get_ports -quiet [get_full_name $pin]] ne ""} {
    return port
  }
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

proc across {from to} {
  foreach level {from to} {
    set kind($level) [expr {[string match tile* [set $level]] ? "tile" : [set $level]}]
  }
  if {$kind(from) eq "tile" && $kind(to) eq "tile"} {
    return [expr {$from eq $to ? "inside a tile" : "tile to tile"}]
  }
  return "$kind(from) to $kind(to)"
}

# A register that no clock reaches has no checks, so its paths would pass
# unseen
set unclocked [::flat::unclocked $::flat::latencies]
set unclocked_by {}
foreach pin $unclocked {
  dict incr unclocked_by [::flat::group_of $pin]
}
dict for {group count} $unclocked_by {
  puts "flat: $count registers of $group reached by no clock"
}
foreach pin [lrange $unclocked 0 9] {
  puts "flat:   no clock at [get_full_name $pin]"
}

set endpoints {}
set negatives {}
set path_ends [find_timing_paths -path_delay $path_delay -group_path_count 10000000 -endpoint_path_count 1]
set negative 0
set port_paths 0
set port_negative 0
foreach path_end $path_ends {
  set slack [expr {[$path_end slack] * 1e12}]
  set from  [level_of [[[$path_end path] start_path] pin]]
  set to    [level_of [$path_end pin]]
  set level [across $from $to]
  keep_worst by_group [group_of $path_end] $slack $path_end
  keep_worst by_level $level $slack $path_end
  dict incr endpoints $level
  if {$slack < 0} {
    incr negative
    dict incr negatives $level
  }
  if {"port" in [list $from $to]} {
    incr port_paths
    if {$slack < 0} {
      incr port_negative
    }
  }
}

foreach table {by_group by_level} title {group levels} {
  foreach key [lsort [array names $table]] {
    lassign [set ${table}($key)] slack start end
    set extra ""
    if {$table eq "by_level"} {
      set bad [expr {[dict exists $negatives $key] ? [dict get $negatives $key] : 0}]
      set extra [format " (%d endpoints, %d negative)" [dict get $endpoints $key] $bad]
    }
    puts [format "flat: %-6s %-14s worst %s slack %9.2f ps  %s  from %s to %s%s" \
      $title $key $check $slack [expr {$slack < 0 ? "negative" : "met"}] $start $end $extra]
  }
}
puts "flat: [llength $path_ends] endpoints judged, $port_paths of them on port paths ($port_negative negative), $negative with negative $check slack"

if {[info exists ::env(FLAT_REPORT)] && $::env(FLAT_REPORT) ne ""} {
  report_checks -path_delay $path_delay -group_path_count 3 -fields {slew cap fanout} -digits 1 > $::env(FLAT_REPORT)
  report_checks -path_delay $path_delay -from [all_inputs -no_clocks] -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $::env(FLAT_REPORT)
  report_checks -path_delay $path_delay -to [all_outputs] -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $::env(FLAT_REPORT)
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
if {[llength $path_ends] == 0} {
  verdict 0 "no constrained path found"
}
if {$annotation_failed} {
  verdict 0 "parasitics incomplete"
}
if {[llength $unclocked]} {
  verdict 0 "[llength $unclocked] registers reached by no clock, their paths not judged"
}
verdict [expr {$negative == 0}] ""
