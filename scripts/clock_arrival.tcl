# ============================================================================
# clock_arrival.tcl  Clock arrival at every register of the top and its tiles
# ============================================================================
#
# sta -no_splash -exit scripts/clock_arrival.tcl, with the design read as
# flat_design.tcl reads it (FLAT_CORNER SS, TT or FF, and the spare maps
# FLAT_TOP_SPARE_MAP and FLAT_TILE_SPARE_MAP of levels that have spares) and
#   ARRIVAL_REPORT  the table of arrivals by group
#   ARRIVAL_LIST    each register's arrival, one a line
#
# A register's arrival is its clock pin's insertion delay from the clock's
# port, the mean of early and late arrival, as the sign-off measures it for
# its mean (clock gates are no registers). Port registers capture an input
# port or launch to an output port on a setup or hold checked path; reset
# paths and clock gate enables do not make one. The run fails if any loaded
# net lacks parasitics, if the top or a tile has no clocked register, or,
# after its report, if a register is reached by no clock. The spare
# registers of the spare maps, whose clock pins are tied, are set aside.

proc verdict {passed message} {
  if {$message ne ""} {
    puts "arrival: $message"
  }
  puts [expr {$passed ? "PASS clock_arrival" : "FAIL clock_arrival"}]
  exit [expr {$passed ? 0 : 1}]
}

foreach name {ARRIVAL_REPORT ARRIVAL_LIST} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    verdict 0 "$name is not set"
  }
}

set flat_corners {SS TT FF}
source scripts/flat_design.tcl
if {$annotation_failed} {
  verdict 0 "parasitics incomplete"
}

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------
set latencies [::flat::measure]
if {![dict size $latencies]} {
  verdict 0 "no clock reaches a register"
}
set unclocked [::flat::unclocked $latencies]
set unclocked_by {}
foreach pin $unclocked {
  dict incr unclocked_by [::flat::group_of $pin]
}

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------
set port_cells {}
foreach path_end [find_timing_paths -from [all_inputs -no_clocks] -path_delay min_max \
                    -group_path_count 10000000 -endpoint_path_count 1] {
  if {[$path_end check_role] in {setup hold}} {
    dict set port_cells [get_full_name [get_cells -of_objects [$path_end pin]]] 1
  }
}
foreach path_end [find_timing_paths -to [all_outputs] -path_delay min_max \
                    -group_path_count 10000000 -endpoint_path_count 1000 -unique_paths_to_endpoint] {
  if {[$path_end check_role] in {"output setup" "output hold"}} {
    set start [[[$path_end path] start_path] pin]
    if {[get_ports -quiet [get_full_name $start]] eq ""} {
      dict set port_cells [get_full_name [get_cells -of_objects $start]] 1
    }
  }
}

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------
set groups [list top]
for {set tile 0} {$tile < $tiles} {incr tile} {
  lappend groups tile$tile
}
lappend groups SRAM

proc summary {times} {
  if {![llength $times]} {
    return [list 0 {} {} {}]
  }
  set sorted [lsort -real $times]
  return [list [llength $times] [lindex $sorted 0] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [lindex $sorted end]]
}

proc ps {seconds} {
  if {$seconds eq ""} {
    return "-"
  }
  return [format %.1f [expr {$seconds * 1e12}]]
}

set list_file [open $::env(ARRIVAL_LIST) w]
puts $list_file "# clock_arrival.tcl: clock arrival in ps at each register, mode $mode, corner $corner"
puts $list_file "# clock group port_register pin arrival_ps"
set rows {}
set registers_of {}
dict for {clock pins} $latencies {
  set by_group {}
  set all   {}
  set ports {}
  dict for {pin time} $pins {
    set group [::flat::group_of $pin]
    set name  [get_full_name $pin]
    set port  [dict exists $port_cells [get_full_name [get_cells -of_objects $pin]]]
    dict lappend by_group $group $time
    lappend all $time
    if {$port} {
      lappend ports $time
    }
    puts $list_file [format "%s %s %d %s %.2f" $clock $group $port $name [expr {$time * 1e12}]]
  }
  foreach group $groups {
    set times [expr {[dict exists $by_group $group] ? [dict get $by_group $group] : {}}]
    dict lappend registers_of $group [llength $times]
    lappend rows [list $clock $group {*}[summary $times]]
  }
  lappend rows [list $clock all {*}[summary $all]]
  lappend rows [list $clock ports {*}[summary $ports]]
}
close $list_file

# A tile or the top without a register is a design not read whole
foreach group [lrange $groups 0 end-1] {
  if {[tcl::mathop::+ {*}[dict get $registers_of $group]] == 0} {
    verdict 0 "$group has no clocked register"
  }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set report [open $::env(ARRIVAL_REPORT) w]
puts $report "# clock_arrival.tcl: clock insertion delay at the registers, mode $mode, corner $corner"
puts $report "# top $::env(FLAT_TOP_NETLIST), $tiles copies of $::env(FLAT_TILE_NETLIST)"
puts $report "# parasitics $::env(FLAT_TOP_SPEF), $::env(FLAT_TILE_SPEF) at each copy"
puts $report "# arrivals in ps, mean of early and late; spread is max - min"
puts $report ""
puts $report [format "%-6s %-6s %9s %8s %8s %8s %8s" clock group registers min mean max spread]
foreach row $rows {
  lassign $row clock group count least mean most
  if {!$count} continue
  puts $report [format "%-6s %-6s %9d %8s %8s %8s %8s" $clock $group $count [ps $least] [ps $mean] [ps $most] [ps [expr {$most - $least}]]]
}
puts $report ""
if {[dict size $unclocked_by]} {
  dict for {group count} $unclocked_by {
    puts $report [format "%-6s %d registers reached by no clock" $group $count]
  }
} else {
  puts $report "every register is reached by a clock"
}
puts $report ""

# Port registers against the top's mean, as the sign-off's port skew
foreach row $rows {
  lassign $row clock group count least mean most
  if {$group eq "top"} {
    set top_mean($clock) $mean
  }
  if {$group ne "ports" || !$count} continue
  foreach {source reference} [list "the top's registers here" $top_mean($clock) \
                                   "the top's sign-off" [expr {[dict exists $::flat::signoff_mean $clock] ? [dict get $::flat::signoff_mean $clock] : ""}]] {
    if {$reference eq ""} {
      puts $report "$clock port registers: no mean of $source"
      continue
    }
    set offset [expr {max($most - $reference, $reference - $least)}]
    puts $report [format "%-6s port registers at most %s ps off the mean %s ps of %s" $clock [ps $offset] [ps $reference] $source]
  }
}
close $report

foreach row $rows {
  lassign $row clock group count least mean most
  if {!$count} continue
  puts [format "arrival: %-6s %-6s %6d registers  min %7s  mean %7s  max %7s ps" $clock $group $count [ps $least] [ps $mean] [ps $most]]
}
dict for {group count} $unclocked_by {
  puts "arrival: $group has $count registers reached by no clock"
}
foreach pin [lrange $unclocked 0 9] {
  puts "arrival:   no clock at [get_full_name $pin]"
}
if {[dict size $unclocked_by]} {
  verdict 0 "[tcl::mathop::+ {*}[dict values $unclocked_by]] registers reached by no clock have no arrival"
}
verdict 1 ""
