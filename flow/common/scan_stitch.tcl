# ============================================================================
# scan_stitch.tcl  Scan chains stitched by placed location
# ============================================================================

# Port that a register's clock comes from, through buffers, inverters and
# clock gates
proc scan_clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set cell [$driver getInst]
    set input [$cell findITerm CLK]
    if {$input eq "NULL"} {
      set input [$cell findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Scan flops (SDFH) whose clock comes from the given port
proc scan_flops_of_clock {port} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[scan_clock_port $inst] eq $port} {
      lappend flops $inst
    }
  }
  return $flops
}

# Net on an output pin, made if the pin has none
proc scan_output_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# Joins the last flop of a chain to its scan output port. A port that shares
# its net with other ports (a tied output) gets a net of its own. A buffer
# that the synthesized netlist put on the port is reused, and otherwise a
# new buffer starts beside the last flop.
proc scan_drive_output {net port last} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set port_net [$bterm getNet]
  if {$port_net ne "NULL" && [llength [$port_net getBTerms]] > 1} {
    $bterm disconnect
    set port_net "NULL"
  }
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block scan_output_$port]
    $bterm connect $port_net
  }

  set driver ""
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    [[$driver getInst] findITerm A] connect $net
    return
  }
  if {$driver ne ""} {
    $driver disconnect
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] scan_output_buffer_$port]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  if {[$last getPlacementStatus] ni {NONE UNPLACED}} {
    $buffer setLocation {*}[$last getLocation]
    $buffer setPlacementStatus PLACED
  }
}

# Splits the flops into one band per chain, north to south, with equal
# counts. Each band is walked in strips of about strip_height um, east and
# west in turn and an even number of them, so every chain starts and ends
# on the west side. chains is a list of {scan_in_port scan_out_port}.
proc stitch_scan_chains {flops chains {strip_height 2.7}} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]

  # Flops by location, north first
  set located {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    lappend located [list $inst $x $y]
  }
  set located [lsort -real -decreasing -index 2 $located]

  set count  [llength $located]
  set number [llength $chains]
  set start  0
  for {set chain 0} {$chain < $number} {incr chain} {
    set end  [expr {($chain + 1) * $count / $number}]
    set band [lrange $located $start [expr {$end - 1}]]
    set start $end

    # Strips of the band
    set height [expr {([lindex $band 0 2] - [lindex $band end 2]) / double($dbu)}]
    set strips [expr {2 * max(1, int(round($height / (2.0 * $strip_height))))}]
    set order {}
    for {set strip 0} {$strip < $strips} {incr strip} {
      set first [expr {$strip * [llength $band] / $strips}]
      set last  [expr {($strip + 1) * [llength $band] / $strips - 1}]
      set row   [lsort -real -index 1 [lrange $band $first $last]]
      if {$strip % 2} {
        set row [lreverse $row]
      }
      lappend order {*}$row
    }

    # Scan input, flop to flop, scan output
    lassign [lindex $chains $chain] scan_in scan_out
    set net [[$block findBTerm $scan_in] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $scan_in]
      [$block findBTerm $scan_in] connect $net
    }
    foreach entry $order {
      set inst [lindex $entry 0]
      [$inst findITerm SI] connect $net
      set net [scan_output_net [$inst findITerm QN] scan_chain_[$inst getName]]
    }
    scan_drive_output $net $scan_out $inst
    puts "Scan: chain $scan_in to $scan_out, [llength $order] flops in $strips strips"
  }

  # Tie cells left without a load
  foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    set loads 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      set loads [expr {[llength [[$iterm getNet] getITerms]] - 1 + [llength [[$iterm getNet] getBTerms]]}]
    }
    if {$loads == 0} {
      odb::dbInst_destroy $inst
    }
  }
}
