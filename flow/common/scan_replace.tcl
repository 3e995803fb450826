# ============================================================================
# scan_replace.tcl  Swaps ASAP7 flops for their scan twins
# ============================================================================
#
# The caller sets scan_enable_port. Every DFFHQN flop becomes the SDFH of
# its drive and flavour under the same name, on the same nets, with SE on
# the scan enable port. SI stays open until the chains are stitched.
# OpenROAD's scan_replace stops on ASAP7, so the swap is made in the
# database.

set scan_block  [ord::get_db_block]
set scan_enable [[$scan_block findBTerm $scan_enable_port] getNet]
if {$scan_enable eq "NULL"} {
  error "scan enable port $scan_enable_port drives no net"
}

set scan_flops {}
foreach inst [$scan_block getInsts] {
  if {[regexp {^DFFHQNx\d_ASAP7_75t_\w+$} [[$inst getMaster] getName]]} {
    lappend scan_flops $inst
  }
}

set scan_replaced 0
foreach inst $scan_flops {
  regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive flavour
  set twin [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  if {$twin eq "NULL"} {
    error "no scan twin SDFHx${drive}_ASAP7_75t_$flavour for [$inst getName]"
  }

  # Nets of the flop
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set name        [$inst getName]
  set status      [$inst getPlacementStatus]
  set location    [$inst getLocation]
  set orientation [$inst getOrient]

  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $scan_block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
  if {$status ne "NONE"} {
    $scan setOrient $orientation
    $scan setLocation {*}$location
    $scan setPlacementStatus $status
  }
  incr scan_replaced
}

puts "Scan: $scan_replaced flops replaced by SDFH"
