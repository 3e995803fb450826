# ============================================================================
# eco.tcl  Estimate hold register on release 1.1's routed top
# ============================================================================

set build      $::env(HOLD_BUILD)
set reports    $build/reports
set parasitics $::env(HOLD_START_PARASITICS)
file mkdir $reports
read_db $::env(HOLD_START_ODB)

set block [ord::get_db_block]
set db    [ord::get_db]
set units [$block getDbUnitsPerMicron]

set macro_liberty_slow [list $::env(TILE_LIB_SLOW) $::env(SRAM_LIB)]
set macro_liberty_fast [list $::env(TILE_LIB_FAST) $::env(SRAM_LIB)]
source flow/common/read_corners.tcl
set ::clock_tree_built 1
read_sdc constraints/tucana_mic_func.sdc
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

# ============================================================================
# Procedures
# ============================================================================

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { error "ECO: no instance $name" }
  return $inst
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} { error "ECO: no net $name" }
  return $net
}

proc pin_net {inst_name pin} {
  set net [[[find_inst $inst_name] findITerm $pin] getNet]
  if {$net eq "NULL"} { error "ECO: $inst_name/$pin is unconnected" }
  return $net
}

proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return NULL
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Nets whose pins change, for wire removal before incremental routing
set changed_nets [dict create]
proc mark_changed {net} {
  global changed_nets
  dict set changed_nets [$net getName] $net
}

set added_cells {}
proc new_cell {master_name name} {
  global added_cells
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} { error "ECO: no master $master_name" }
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  if {$inst eq "NULL"} { error "ECO: could not create $name" }
  lappend added_cells $inst
  return $inst
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} { error "ECO: could not create net $name" }
  mark_changed $net
  return $net
}

proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "ECO: [$inst getName] has no pin $pin" }
  if {[$iterm getNet] ne "NULL"} { mark_changed [$iterm getNet]; $iterm disconnect }
  $iterm connect $net
  mark_changed $net
}

# ----------------------------------------------------------------------------
# Placement in fill
# ----------------------------------------------------------------------------
# Each new cell takes the sites of the fill cells nearest to its target in
# one row; only those fill cells are removed, and the rest of the row keeps
# its fill. Every other cell stays where it is.
set fill_by_row [dict create]
set removed_fill {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
  dict lappend fill_by_row [lindex [$inst getLocation] 1] $inst
}
set row_orient [dict create]
foreach row [$block getRows] {
  dict set row_orient [lindex [$row getOrigin] 1] [$row getOrient]
}

proc place_in_fill {inst x_um y_um} {
  global fill_by_row removed_fill row_orient units
  set width [[$inst getMaster] getWidth]
  set x [expr {round($x_um * $units)}]
  set y [expr {round($y_um * $units)}]
  set best {}
  set best_cost 1e30
  dict for {row_y fills} $fill_by_row {
    set dy [expr {abs($row_y - $y)}]
    if {$dy > 10 * $units} continue
    set runs {}
    set run_start -1
    set run_end -1
    set run_insts {}
    foreach fill [lsort -command compare_x $fills] {
      set box [$fill getBBox]
      if {[$box xMin] == $run_end} {
        set run_end [$box xMax]
        lappend run_insts $fill
      } else {
        if {$run_start >= 0} { lappend runs [list $run_start $run_end $run_insts] }
        set run_start [$box xMin]
        set run_end [$box xMax]
        set run_insts [list $fill]
      }
    }
    if {$run_start >= 0} { lappend runs [list $run_start $run_end $run_insts] }
    foreach run $runs {
      lassign $run start end insts
      if {$end - $start < $width} continue
      set left [expr {min(max($x - $width / 2, $start), $end - $width)}]
      set cost [expr {abs($left + $width / 2 - $x) + $dy}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best [list $row_y $left $start $insts]
      }
    }
  }
  if {$best eq {}} { error "ECO: no fill run for [$inst getName] near $x_um $y_um" }
  lassign $best row_y left start insts

  # Snap to the fill's own site grid, which starts at the run's left edge
  set step [[[[lindex $insts 0] getMaster] getSite] getWidth]
  set left [expr {$start + (($left - $start) / $step) * $step}]
  set right [expr {$left + $width}]
  set kept {}
  foreach fill [dict get $fill_by_row $row_y] {
    set box [$fill getBBox]
    if {[$box xMax] > $left && [$box xMin] < $right} {
      lappend removed_fill [$fill getName]
      odb::dbInst_destroy $fill
    } else {
      lappend kept $fill
    }
  }
  dict set fill_by_row $row_y $kept
  $inst setOrient [dict get $row_orient $row_y]
  $inst setLocation $left $row_y
  $inst setPlacementStatus PLACED
}

proc compare_x {a b} {
  expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}
}

proc place_near {inst reference_name {dx 0} {dy 0}} {
  global units
  lassign [inst_center [find_inst $reference_name]] x y
  place_in_fill $inst [expr {double($x) / $units + $dx}] [expr {double($y) / $units + $dy}]
}

# ----------------------------------------------------------------------------
# Clock gate of a register
# ----------------------------------------------------------------------------
# Walks up the clock net through tree buffers and inverters to the clock
# gate that drives it, or to the clock port.
proc clock_source {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set level 0} {$level < 64} {incr level} {
    if {[llength [$net getBTerms]]} { return "port [[lindex [$net getBTerms] 0] getName]" }
    set driver [driver_inst $net]
    if {$driver eq "NULL"} { return "undriven [$net getName]" }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} { return "gate [$driver getName]" }
    if {![regexp {^(BUF|INV|CKINV|HB)} $master]} { return "logic [$driver getName]" }
    set net [[lindex [lmap iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} { set iterm } else { continue }
    }] 0] getNet]
  }
  error "ECO: clock trace of [$inst getName] did not end"
}

# ============================================================================
# Start timing
# ============================================================================
# Release 1.1's sign-off parasitics, one corner each
read_spef -corner slow $parasitics/SS.spef
read_spef -corner fast $parasitics/FF.spef

set group_registers {
  {u_apb.enable_register$_SDFF_PN0_}
  {u_config.next_enable$_DFF_P_}
  {u_config.cfg_enable$_SDFF_PN0_}
  {u_kalman.pending_enable_q$_DFF_P_}
  {u_kalman.active_enable_q$_DFF_P_}
}

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# ============================================================================
# Netlist change
# ============================================================================
global_route -start_incremental

set apb_scan_enable [pin_net {u_apb.u_gate_enable.u_icg} SE]
set staging_bit [pin_net {u_apb.enable_register$_SDFF_PN0_} D]

# Decode terms of the APB block that the change reads: the access decode
# (psel, idle, reset released), decode with pwrite, and the synchronized
# reset, taken from the ENABLE gate's enable logic
set enable_gate_logic [driver_inst [pin_net {u_apb.u_gate_enable.u_icg} ENA]]
set apb_reset_active  [[$enable_gate_logic findITerm B] getNet]
set decode_write_and  [driver_inst [[[driver_inst [[$enable_gate_logic findITerm A2] getNet]] findITerm D] getNet]]
set decode_write      [[[driver_inst [[$enable_gate_logic findITerm A2] getNet]] findITerm D] getNet]
set decode            [[$decode_write_and findITerm B] getNet]
set pwrite            [[$decode_write_and findITerm A] getNet]
puts "ECO: decode [$decode getName], decode and write [$decode_write getName], pwrite [$pwrite getName], reset [$apb_reset_active getName]"

proc port_buffer_net {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set inst [$iterm getInst]
      foreach out [$inst getITerms] { if {[$out isOutputSignal]} { return [$out getNet] } }
    }
  }
  error "ECO: no input buffer on $port"
}

# ----------------------------------------------------------------------------
# HOLD address decode, word 13
# ----------------------------------------------------------------------------
set address2 [port_buffer_net {paddr[2]}]
set address3 [port_buffer_net {paddr[3]}]
set address4 [port_buffer_net {paddr[4]}]
set address5 [port_buffer_net {paddr[5]}]
set address_upper [list]
foreach bit {6 7 8 9 10 11} { lappend address_upper [port_buffer_net "paddr\[$bit\]"] }

set upper_low_a [new_cell NOR3x1_ASAP7_75t_R hold_eco_upper_low_a]
set upper_low_b [new_cell NOR3x1_ASAP7_75t_R hold_eco_upper_low_b]
set word_low    [new_cell AND4x1_ASAP7_75t_R hold_eco_word_low]
set hold_hit_and [new_cell AND3x1_ASAP7_75t_R hold_eco_hit]
set address3_low [new_cell INVx1_ASAP7_75t_R hold_eco_address3_low]

set upper_low_a_net [new_net u_apb.hold_upper_low_a]
set upper_low_b_net [new_net u_apb.hold_upper_low_b]
set word_low_net    [new_net u_apb.hold_word_low]
set address3_low_net [new_net u_apb.hold_address3_low]
set hold_hit        [new_net u_apb.hold_hit]

foreach {pin net} [list A [lindex $address_upper 0] B [lindex $address_upper 1] C [lindex $address_upper 2] Y $upper_low_a_net] { connect $upper_low_a $pin $net }
foreach {pin net} [list A [lindex $address_upper 3] B [lindex $address_upper 4] C [lindex $address_upper 5] Y $upper_low_b_net] { connect $upper_low_b $pin $net }
foreach {pin net} [list A $address3 Y $address3_low_net] { connect $address3_low $pin $net }
foreach {pin net} [list A $upper_low_a_net B $upper_low_b_net C $address3_low_net D $address2 Y $word_low_net] { connect $word_low $pin $net }
foreach {pin net} [list A $word_low_net B $address4 C $address5 Y $hold_hit] { connect $hold_hit_and $pin $net }

# ----------------------------------------------------------------------------
# HOLD staging register and its clock gate
# ----------------------------------------------------------------------------
set gate_enable_logic [new_cell AO21x1_ASAP7_75t_R hold_eco_gate_enable]
set gate             [new_cell ICGx1_ASAP7_75t_R {u_apb.u_gate_hold.u_icg}]
set hold_register    [new_cell SDFHx1_ASAP7_75t_L {u_apb.hold_register$_SDFF_PN0_}]
set gate_enable_net  [new_net u_apb.u_gate_hold.enable]
set hold_clock_net   [new_net u_apb.u_gate_hold.gated_clk]
set hold_register_n  [new_net u_apb.hold_register_n]

foreach {pin net} [list A1 $decode_write A2 $hold_hit B $apb_reset_active Y $gate_enable_net] { connect $gate_enable_logic $pin $net }

# The gate's clock comes from the pclk leaf that is nearest to the staging gates
set enable_register [find_inst {u_apb.enable_register$_SDFF_PN0_}]
lassign [inst_center $enable_register] register_x register_y
set pclk_leaf {}
set pclk_distance 1e30
foreach net [$block getNets] {
  if {![string match clknet_leaf_*_pclk [$net getName]]} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [inst_center [$iterm getInst]] x y
    set distance [expr {abs($x - $register_x) + abs($y - $register_y)}]
    if {$distance < $pclk_distance} { set pclk_distance $distance; set pclk_leaf $net }
  }
}
puts "ECO: clock gate on [$pclk_leaf getName]"

foreach {pin net} [list CLK $pclk_leaf ENA $gate_enable_net SE $apb_scan_enable GCLK $hold_clock_net] { connect $gate $pin $net }
foreach {pin net} [list CLK $hold_clock_net D $staging_bit SE $apb_scan_enable QN $hold_register_n] { connect $hold_register $pin $net }

# ----------------------------------------------------------------------------
# HOLD read data and access error
# ----------------------------------------------------------------------------
# 0x034 answered pslverr and read 0, so the new terms only clear the error
# and set read bit 0 when the decode selects HOLD
set pslverr_register [find_inst {u_apb.pslverr$_SDFFE_PP0P_}]
set prdata_register  [find_inst {u_apb.prdata\[0\]$_SDFF_PN0_}]
set pslverr_next     [[$pslverr_register findITerm D] getNet]
set prdata_next      [[$prdata_register findITerm D] getNet]

set select_n_gate [new_cell NAND2x1_ASAP7_75t_R hold_eco_select_n]
set pslverr_gate  [new_cell AND2x2_ASAP7_75t_R hold_eco_pslverr]
set read_bit_gate [new_cell NOR2x1_ASAP7_75t_R hold_eco_read_bit]
set prdata_gate   [new_cell AO31x2_ASAP7_75t_R hold_eco_prdata]
set select_n      [new_net u_apb.hold_select_n]
set read_bit      [new_net u_apb.hold_read_bit]
set pslverr_new   [new_net u_apb.hold_pslverr_next]
set prdata_new    [new_net u_apb.hold_prdata_next]

foreach {pin net} [list A $decode B $hold_hit Y $select_n] { connect $select_n_gate $pin $net }
foreach {pin net} [list A $pslverr_next B $select_n Y $pslverr_new] { connect $pslverr_gate $pin $net }
connect $pslverr_register D $pslverr_new
foreach {pin net} [list A $pwrite B $hold_register_n Y $read_bit] { connect $read_bit_gate $pin $net }
foreach {pin net} [list A1 $decode A2 $hold_hit A3 $read_bit B $prdata_next Y $prdata_new] { connect $prdata_gate $pin $net }
connect $prdata_register D $prdata_new

# ----------------------------------------------------------------------------
# Staging HOLD to the core
# ----------------------------------------------------------------------------
# About 300 um from the APB block to the next-set registers, with a
# repeater every 50 um and one inversion for the flop's QN
set next_enable [find_inst {u_config.next_enable$_DFF_P_}]
lassign [inst_center $next_enable] next_x next_y
set repeater_masters {BUFx4_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx4_ASAP7_75t_R INVx4_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx4_ASAP7_75t_R}
set repeater_count [llength $repeater_masters]
set previous_net $hold_register_n
set repeaters {}
for {set index 0} {$index < $repeater_count} {incr index} {
  set repeater [new_cell [lindex $repeater_masters $index] hold_eco_repeater_$index]
  set output [new_net u_apb.hold_staging_$index]
  connect $repeater A $previous_net
  connect $repeater Y $output
  lappend repeaters $repeater
  set previous_net $output
}
set staging_hold $previous_net

# ----------------------------------------------------------------------------
# Next-set and applied-set HOLD
# ----------------------------------------------------------------------------
set next_hold     [new_cell SDFHx1_ASAP7_75t_L {u_config.next_hold$_DFF_P_}]
set cfg_hold      [new_cell SDFHx1_ASAP7_75t_L {u_config.cfg_hold$_SDFF_PN0_}]
set cfg_reset     [new_cell NOR2x1_ASAP7_75t_R hold_eco_cfg_reset]
set cfg_output    [new_cell INVx2_ASAP7_75t_R hold_eco_cfg_output]
set next_hold_n   [new_net u_config.next_hold_n]
set cfg_hold_next [new_net u_config.cfg_hold_next]
set cfg_hold_n    [new_net u_config.cfg_hold_n]
set cfg_hold_net  [new_net cfg_hold]

set cfg_enable_logic [driver_inst [pin_net {u_config.cfg_enable$_SDFF_PN0_} D]]
set core_reset_active [[$cfg_enable_logic findITerm B] getNet]

foreach {pin net} [list CLK [pin_net {u_config.next_enable$_DFF_P_} CLK] D $staging_hold \
                        SE [pin_net {u_config.next_enable$_DFF_P_} SE] QN $next_hold_n] { connect $next_hold $pin $net }
foreach {pin net} [list A $next_hold_n B $core_reset_active Y $cfg_hold_next] { connect $cfg_reset $pin $net }
foreach {pin net} [list CLK [pin_net {u_config.cfg_enable$_SDFF_PN0_} CLK] D $cfg_hold_next \
                        SE [pin_net {u_config.cfg_enable$_SDFF_PN0_} SE] QN $cfg_hold_n] { connect $cfg_hold $pin $net }
foreach {pin net} [list A $cfg_hold_n Y $cfg_hold_net] { connect $cfg_output $pin $net }

# ----------------------------------------------------------------------------
# Pending and active HOLD, and the state write
# ----------------------------------------------------------------------------
set pending_hold    [new_cell SDFHx1_ASAP7_75t_L {u_kalman.pending_hold_q$_DFF_P_}]
set active_hold     [new_cell SDFHx1_ASAP7_75t_L {u_kalman.active_hold_q$_DFF_P_}]
set pending_output  [new_cell INVx1_ASAP7_75t_R hold_eco_pending_output]
set track_gate      [new_cell AND2x2_ASAP7_75t_R hold_eco_track]
set pending_hold_n  [new_net u_kalman.pending_hold_n]
set pending_hold_q  [new_net u_kalman.pending_hold_q]
set active_hold_n   [new_net u_kalman.active_hold_n]
set track           [new_net u_kalman.hold_track]

foreach {pin net} [list CLK [pin_net {u_kalman.pending_enable_q$_DFF_P_} CLK] D $cfg_hold_net \
                        SE [pin_net {u_kalman.pending_enable_q$_DFF_P_} SE] QN $pending_hold_n] { connect $pending_hold $pin $net }
foreach {pin net} [list A $pending_hold_n Y $pending_hold_q] { connect $pending_output $pin $net }
foreach {pin net} [list CLK [pin_net {u_kalman.active_enable_q$_DFF_P_} CLK] D $pending_hold_q \
                        SE [pin_net {u_kalman.active_enable_q$_DFF_P_} SE] QN $active_hold_n] { connect $active_hold $pin $net }

# product_empty_q feeds nothing but the state write, so its functional
# loads take (not empty and not held) in place of (not empty)
set empty_register [find_inst {u_kalman.product_empty_q$_DFF_P_}]
set not_empty [[$empty_register findITerm QN] getNet]
set empty_loads {}
foreach iterm [$not_empty getITerms] {
  if {[$iterm isOutputSignal]} continue
  if {[[$iterm getMTerm] getName] eq "SI"} continue
  lappend empty_loads $iterm
}
puts "ECO: [llength $empty_loads] functional loads of [$not_empty getName]"
foreach {pin net} [list A $not_empty B $active_hold_n Y $track] { connect $track_gate $pin $net }
foreach iterm $empty_loads {
  connect [$iterm getInst] [[$iterm getMTerm] getName] $track
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# Each new flop follows its group register in that register's chain, so
# the pclk flop joins the pclk chain and the others chains of clk
set scan_successors {}
proc chain_after {register_name new_flop} {
  set register [find_inst $register_name]
  set scan_out [[$register findITerm QN] getNet]
  set successors {}
  foreach iterm [$scan_out getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI" && [$iterm getInst] ne $register} { lappend successors $iterm }
  }
  if {[llength $successors] != 1} { error "ECO: $register_name has [llength $successors] scan successors" }
  set successor [lindex $successors 0]
  connect $new_flop SI $scan_out
  connect [$successor getInst] SI [[$new_flop findITerm QN] getNet]
  lappend ::scan_successors [$successor getInst]
  puts "ECO: [$new_flop getName] between $register_name and [[$successor getInst] getName]"
}
chain_after {u_apb.enable_register$_SDFF_PN0_}   $hold_register
chain_after {u_config.next_enable$_DFF_P_}       $next_hold
chain_after {u_config.cfg_enable$_SDFF_PN0_}     $cfg_hold
chain_after {u_kalman.pending_enable_q$_DFF_P_}  $pending_hold
chain_after {u_kalman.active_enable_q$_DFF_P_}   $active_hold

# ============================================================================
# Clock gates by query
# ============================================================================
# Each new flop must share its clock gate with its group register
set failures 0
foreach {new_flop register_name} [list $hold_register {} $next_hold {u_config.next_enable$_DFF_P_} \
    $cfg_hold {u_config.cfg_enable$_SDFF_PN0_} $pending_hold {u_kalman.pending_enable_q$_DFF_P_} \
    $active_hold {u_kalman.active_enable_q$_DFF_P_}] {
  set source [clock_source $new_flop]
  if {$register_name eq ""} {
    set expected "gate u_apb.u_gate_hold.u_icg"
  } else {
    set expected [clock_source [find_inst $register_name]]
  }
  if {$source ne $expected || ![string match "gate *" $source]} {
    puts "ECO: FAIL [$new_flop getName] clocked from $source, expected $expected"
    incr failures
  } else {
    puts "ECO: [$new_flop getName] clocked from $source"
  }
}
set gate_source [clock_source $gate]
puts "ECO: u_apb.u_gate_hold.u_icg clocked from $gate_source"
if {$gate_source ne "port pclk"} { incr failures }
if {$failures} { error "ECO: $failures new clock sinks on the wrong gate" }

# ============================================================================
# Placement
# ============================================================================
# Existing cells are locked, and each new cell goes beside the register
# group that it serves
foreach inst [$block getInsts] {
  if {[lsearch -exact $added_cells $inst] < 0} { $inst setPlacementStatus LOCKED }
}

place_near $hold_register    {u_apb.enable_register$_SDFF_PN0_}
place_near $gate             {u_apb.u_gate_enable.u_icg}
place_near $gate_enable_logic {u_apb.u_gate_enable.u_icg}
foreach cell [list $upper_low_a $upper_low_b $address3_low $word_low $hold_hit_and $select_n_gate] {
  place_near $cell [$enable_gate_logic getName]
}
place_near $pslverr_gate  {u_apb.pslverr$_SDFFE_PP0P_}
place_near $read_bit_gate {u_apb.prdata\[0\]$_SDFF_PN0_}
place_near $prdata_gate   {u_apb.prdata\[0\]$_SDFF_PN0_}

# The tiles and SRAMs fill the band between the strips, so the repeaters
# after the first follow the north strip, where release 1.1's staging
# ENABLE also runs
set macro_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { set macro_top [expr {max($macro_top, [[$inst getBBox] yMax])}] }
}
set strip_y [expr {($macro_top + [[$block getCoreArea] yMax]) / 2.0 / $units}]
lassign [inst_center $hold_register] start_x start_y
place_near [lindex $repeaters 0] [$hold_register getName] 2.0 0
for {set index 1} {$index < $repeater_count} {incr index} {
  set fraction [expr {double($index) / $repeater_count}]
  set x [expr {($start_x + $fraction * ($next_x - $start_x)) / double($units)}]
  place_in_fill [lindex $repeaters $index] $x $strip_y
}
puts "ECO: repeaters along the north strip at y [format %.2f $strip_y] um"

place_near $next_hold      {u_config.next_enable$_DFF_P_}
place_near $cfg_reset      {u_config.next_enable$_DFF_P_}
place_near $cfg_hold       {u_config.cfg_enable$_SDFF_PN0_}
place_near $cfg_output     {u_config.cfg_enable$_SDFF_PN0_}
place_near $pending_hold   {u_kalman.pending_enable_q$_DFF_P_}
place_near $pending_output {u_kalman.pending_enable_q$_DFF_P_}
place_near $active_hold    {u_kalman.active_enable_q$_DFF_P_}
place_near $track_gate     [[[lindex $empty_loads 0] getInst] getName]

global_connect
check_placement -verbose

# ============================================================================
# Hold of the new paths
# ============================================================================
# Delay cells ahead of each new register input that misses hold at the fast
# corner by the flow's margin, on placement parasitics. The constraints are
# read again, since their queries must find the new registers.
set hold_margin [expr {$::env(TOP_HOLD_MARGIN) * 1e-12}]
set hold_cells 0

proc repair_input_hold {flop pin_name} {
  global hold_margin hold_cells
  for {set round 0} {$round < 4} {incr round} {
    set pin [get_pins -of_objects [get_cells [$flop getName]] -filter "name==$pin_name"]
    set path [find_timing_paths -to $pin -path_delay min -corner fast]
    if {$path eq ""} {
      puts "ECO: [$flop getName]/$pin_name has no hold path"
      return
    }
    set slack [$path slack]
    puts "ECO: [$flop getName]/$pin_name hold [format %.1f [expr {$slack * 1e12}]] ps"
    if {$slack >= $hold_margin} return
    set delay_cell [new_cell HB4xp67_ASAP7_75t_R hold_eco_delay_$hold_cells]
    set delayed [new_net u_eco.hold_delay_$hold_cells]
    connect $delay_cell A [[$flop findITerm $pin_name] getNet]
    connect $delay_cell Y $delayed
    connect $flop $pin_name $delayed
    place_near $delay_cell [$flop getName]
    global_connect
    estimate_parasitics -placement
    incr hold_cells
  }
}

set new_flops [list $hold_register $next_hold $cfg_hold $pending_hold $active_hold]
read_sdc constraints/tucana_mic_func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
foreach flop $new_flops { repair_input_hold $flop D }

# Shift paths into and out of each new flop. OpenSTA passes no clock
# through a gate that scan enable holds open, so the shift constraints leave
# gated registers untimed; the scan inputs are timed in func with scan enable
# left free instead, where the hold check of each edge is the same.
unset_case_analysis [get_ports scan_en]
foreach flop [concat $new_flops $scan_successors] { repair_input_hold $flop SI }
set_case_analysis 0 [get_ports scan_en]

puts "ECO: $hold_cells delay cells"
check_placement -verbose

# ============================================================================
# Incremental routing
# ============================================================================
# Wires of every net whose pins changed are removed and routed again
set layers $::env(TOP_MIN_ROUTING_LAYER)-$::env(TOP_MAX_ROUTING_LAYER)
set_routing_layers -signal $layers -clock $::env(TOP_MIN_CLOCK_LAYER)-$::env(TOP_MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(TOP_ROUTING_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $adjustment
}
set rerouted 0
dict for {name net} $changed_nets {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire]; incr rerouted }
}
global_route -end_incremental -resistance_aware \
  -congestion_report_file $reports/1_eco_congestion.rpt

# ----------------------------------------------------------------------------
# Record
# ----------------------------------------------------------------------------
set file [open $reports/1_eco_changes.txt w]
puts $file "cells_added [llength $added_cells]"
foreach inst $added_cells { puts $file "added [$inst getName] [[$inst getMaster] getName]" }
puts $file "fill_removed [llength $removed_fill]"
foreach name $removed_fill { puts $file "removed $name" }
puts $file "nets_changed [dict size $changed_nets]"
dict for {name net} $changed_nets { puts $file "net $name" }
close $file
puts "ECO: [llength $added_cells] cells added, [llength $removed_fill] fill cells removed, [dict size $changed_nets] nets changed, $rerouted wires removed"

foreach inst $added_cells { $inst setPlacementStatus PLACED }
write_db $build/1_eco.odb
