# ============================================================================
# scan.tcl  Scan flops and chains of the top
# ============================================================================

set build $::env(TOP_BUILD)
read_db $build/3_pdn.odb
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------
# The clock gates take scan_en as their test enable in the RTL. The two
# reset synchronizers stay plain, since ASAP7 has no scan flop with an
# asynchronous reset.

set scan_enable_port scan_en
source flow/common/scan_replace.tcl

# The RTL registers each tile chain's input beside its scan_in port. Those
# registers are the chains' first stage, outside the top's own chains, and
# stay plain flops.
set tile_scan_inputs [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^tile_scan_in_q\\?\[([0-9]+)\\?\]} [$inst getName] -> chain]} continue
  if {![regexp {^SDFHx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive flavour]} {
    error "scan: tile chain input [$inst getName] is no scan flop after replacement"
  }
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set name [$inst getName]
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block [[ord::get_db] findMaster DFFHQNx${drive}_ASAP7_75t_$flavour] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  dict set tile_scan_inputs $chain $flop
}
puts "Scan: [dict size $tile_scan_inputs] tile chain inputs kept plain"
if {[dict size $tile_scan_inputs] != 32} {
  error "scan: expected 32 tile chain input registers"
}

foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFF} $master]} continue
  if {[string match {tile_scan_in_q*} [$inst getName]]} continue
  if {[regexp {^DFFASRHQN} $master] && [string match {*u_reset_sync.stage*} [$inst getName]]} continue
  error "scan: flop [$inst getName] ($master) has no scan twin"
}

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------
# The APB block keeps to the west end, next to its ports. The estimator
# keeps to the middle half of C1's channel, clear of the 12 um beside the
# SRAM pins, so that its deep update paths stay short. The core end of the
# handshakes with the shadow set, the reduction root and the broadcast share
# the channel's full height. Only registers carry their unit's name, and
# their logic follows. The regions are made here, since the scan flops take
# the registers' places as new instances.

set dbu   [$block getDbUnitsPerMicron]
set halo  [expr {round($::env(TOP_MACRO_HALO) * $dbu)}]

proc make_region {name x0 y0 x1 y1 patterns} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region $name]
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        $group addInst $inst
        break
      }
    }
  }
  puts "Scan: region $name ($x0 $y0) to ($x1 $y1), [llength [$group getInsts]] registers"
}

set tile0  [[$block findInst u_tile0] getBBox]
set tile4  [[$block findInst u_tile4] getBBox]
set column [[$block findInst u_delay.u_bank0_col1.u_ram] getBBox]
set core   [$block getCoreArea]
set band_bottom [$tile0 yMin]
set band_top    [$tile0 yMax]
set quarter     [expr {($band_top - $band_bottom) / 4}]
set estimator_west [expr {[$column xMax] + round($::env(TOP_CHANNEL_WIDTH) * $dbu)}]
set estimator_east [expr {[$tile4 xMin] - $halo}]

make_region apb [$core xMin] $band_bottom [expr {[$tile0 xMin] - $halo}] $band_top {u_apb.*}
make_region kalman $estimator_west [expr {$band_bottom + $quarter}] \
  $estimator_east [expr {$band_top - $quarter}] {u_kalman.*}
make_region estimator $estimator_west $band_bottom $estimator_east $band_top \
  {u_config.* u_reduce.total* u_broadcast.*}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------
# Chains follow a global placement within the regions, so that the final
# placement finds them in order. The clk flops are cut west to east into
# equal chains 32 to 38, and the pclk flops form chain 39.

global_placement -density $::env(TOP_PLACE_DENSITY)
source flow/common/scan_stitch.tcl

set clk_flops {}
foreach inst [scan_flops_of_clock clk] {
  lappend clk_flops [list $inst [lindex [$inst getLocation] 0]]
}
set clk_flops [lsort -integer -index 1 $clk_flops]
set chains    $::env(TOP_CLK_CHAINS)
set start     0
for {set index 0} {$index < [llength $chains]} {incr index} {
  set end   [expr {($index + 1) * [llength $clk_flops] / [llength $chains]}]
  set group {}
  foreach entry [lrange $clk_flops $start [expr {$end - 1}]] {
    lappend group [lindex $entry 0]
  }
  set start $end
  set chain [lindex $chains $index]
  stitch_scan_chains $group [list [list "scan_in\[$chain\]" "scan_out\[$chain\]"]]
}

set pclk_flops [scan_flops_of_clock pclk]
set chain $::env(TOP_PCLK_CHAIN)
stitch_scan_chains $pclk_flops [list [list "scan_in\[$chain\]" "scan_out\[$chain\]"]]

# ----------------------------------------------------------------------------
# Retiming flops of the tile chains
# ----------------------------------------------------------------------------
# A chain would otherwise run from a tile's west edge, or from its last
# flop anywhere on the die, to the east scan port within the half period
# that the port leaves. One flop beside the port takes every clk chain, and
# adds one inverting stage to it. The pclk chain shifts at 10 ns and needs
# none.

set clock_net [[$block findBTerm clk] getNet]
set retime_master [[ord::get_db] findMaster $::env(TOP_SCAN_RETIME_CELL)]
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_out\[([0-9]+)\]$} [$bterm getName] -> chain]} continue
  set tile_net [$bterm getNet]
  set driver ""
  foreach iterm [$tile_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "" || $chain == $::env(TOP_PCLK_CHAIN)} continue

  set flop [odb::dbInst_create $block $retime_master "scan_retime_flop_$chain"]
  set port_net [odb::dbNet_create $block "scan_retime_out_$chain"]
  $bterm connect $port_net
  [$flop findITerm D] connect $tile_net
  [$flop findITerm CLK] connect $clock_net
  [$flop findITerm QN] connect $port_net
  set pin [lindex [$bterm getBPins] 0]
  set box [$pin getBBox]
  $flop setLocation [expr {[$box xMin] - round($::env(TOP_SCAN_WIDTH) * $dbu)}] [$box yMin]
  $flop setPlacementStatus PLACED
  puts "Scan: chain $chain retimed by [$flop getName] after [[$driver getInst] getName]/[[$driver getMTerm] getName]"
}

# Each clk chain starts on a flop beside its scan_in port as well, since the
# port also leaves half the period and the chain's first flop may sit at
# the far end of the die. The tile chains start on the RTL's registers,
# which only move beside their ports; the top's own chains get a new flop.
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> chain]} continue
  if {$chain == $::env(TOP_PCLK_CHAIN)} continue
  set port_net [$bterm getNet]
  if {$port_net eq "NULL"} continue
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[dict exists $tile_scan_inputs $chain]} {
    set flop [dict get $tile_scan_inputs $chain]
    $flop setLocation [expr {[$box xMin] - round($::env(TOP_SCAN_WIDTH) * $dbu)}] [$box yMin]
    $flop setPlacementStatus PLACED
    puts "Scan: chain $chain starts on [$flop getName]"
    continue
  }

  set flop [odb::dbInst_create $block $retime_master "scan_retime_in_flop_$chain"]
  set chain_net [odb::dbNet_create $block "scan_retime_in_$chain"]
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $chain_net
  }
  [$flop findITerm D] connect $port_net
  [$flop findITerm CLK] connect $clock_net
  [$flop findITerm QN] connect $chain_net
  $flop setLocation [expr {[$box xMin] - round($::env(TOP_SCAN_WIDTH) * $dbu)}] [$box yMin]
  $flop setPlacementStatus PLACED
  puts "Scan: chain $chain starts on [$flop getName]"
}

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
# Every scan flop is on a chain, and no chain ends on the first stage of a
# synchronizer.

set scan_count 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  incr scan_count
  if {[[$inst findITerm SI] getNet] eq "NULL"} {
    error "scan: [$inst getName] is on no chain"
  }
}
if {$scan_count != [llength $clk_flops] + [llength $pclk_flops]} {
  error "scan: $scan_count scan flops, [llength $clk_flops] on clk chains and [llength $pclk_flops] on the pclk chain"
}

foreach chain [concat $::env(TOP_CLK_CHAINS) $::env(TOP_PCLK_CHAIN)] {
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set last ""
  for {set depth 0} {$depth < 4 && $last eq ""} {incr depth} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[string match SDFH* [[$inst getMaster] getName]]} {
        set last $inst
      } elseif {[string match scan_retime_flop_* [$inst getName]]} {
        set net [[$inst findITerm D] getNet]
      } else {
        set net [[$inst findITerm A] getNet]
      }
    }
  }
  if {$last eq ""} {
    error "scan: chain $chain ends on no scan flop"
  }
  if {[string match {*u_sync_*.stage1*} [$last getName]]} {
    error "scan: chain $chain ends on synchronizer stage [$last getName]"
  }
  puts "Scan: chain $chain ends on [$last getName]"
}

global_connect
write_db $build/4_scan.odb
