# ============================================================================
# port_nets.tcl  Names each port's own net after the port
# ============================================================================
#
# write_verilog names a net after itself, so a port left on a net named
# after another port (as the scan ports' shared tie net leaves the last one)
# reads as that other port in the netlist. Nets that reach one port take its
# name, through a unique interim name so that two such nets can swap.

set block [ord::get_db_block]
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
    error "port_nets: net $name is taken by another net"
  }
  $net rename $name
}
puts "Port nets: [llength $renamed] renamed after their ports"
