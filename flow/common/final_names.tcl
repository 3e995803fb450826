# ============================================================================
# final_names.tcl  Net and instance names for the final netlist
# ============================================================================
#
# write_verilog names a net after itself, so a port left on a net named
# after another port (as the scan ports' shared tie net leaves the last one),
# or an inner net that keeps a port's name, reads as that port in the
# netlist. Such inner nets are renamed, and nets that reach one port take
# its name, through a unique interim name so that two such nets can swap.

set block [ord::get_db_block]

# Inner nets that carry a port's name, as a net does once repair has put a
# buffer between it and its port
set clashes 0
foreach bterm [$block getBTerms] {
  set named [$block findNet [$bterm getName]]
  if {$named eq "NULL" || $named eq [$bterm getNet]} continue
  $named rename "port_name_inner_$clashes"
  incr clashes
}

set renamed {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getName] eq [$bterm getName]} continue
  if {[llength [$net getBTerms]] != 1} continue
  $net rename "port_net_interim_[llength $renamed]"
  lappend renamed [list $net [$bterm getName]]
}
foreach entry $renamed {
  lassign $entry net name
  if {[$block findNet $name] ne "NULL"} {
    error "final_names: net $name is taken by another net"
  }
  $net rename $name
}
puts "Final names: $clashes inner nets renamed, [llength $renamed] renamed after their ports"

# An instance named like an array element, as the scan output buffers take
# their port's name, reads as an element of an instance array in the
# netlist, and the SPEF's escaped name then misses it. Its brackets become
# an underscore.
set instances 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^[A-Za-z_][A-Za-z0-9_]*\[[0-9]+\]$} $name]} continue
  set plain [string map {[ _ ] {}} $name]
  if {[$block findInst $plain] ne "NULL"} {
    error "final_names: instance $plain exists already"
  }
  $inst rename $plain
  incr instances
}
puts "Final names: $instances instances renamed from array element names"
