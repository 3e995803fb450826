# ============================================================================
# eco.tcl  Flavour swaps on the routed top, chosen on extracted timing
# ============================================================================

set build   $::env(TOP_BUILD)
set reports $build/reports
read_db $build/7_route.odb

set macro_liberty_slow [list $::env(TILE_LIB_SLOW) $::env(SRAM_LIB)]
set macro_liberty_fast [list $::env(TILE_LIB_FAST) $::env(SRAM_LIB)]
source flow/common/read_corners.tcl
set ::clock_tree_built 1
read_sdc constraints/tucana_mic_func.sdc
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

# Each corner reads the extracted parasitics from SPEF. Annotated in the
# session with both corners defined, run P6's routed top read setup +38.9
# ps and hold -9.8 ps, where sign-off read -10.7 ps and -2.8 ps; read per
# corner, it reads the same as sign-off.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/7_eco.spef
read_spef -corner slow $build/7_eco.spef
read_spef -corner fast $build/7_eco.spef

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# ----------------------------------------------------------------------------
# Port register skew
# ----------------------------------------------------------------------------
# Run P9's sign-off read the north-west equalizer input registers up to
# 60.1 ps after the reference register at SS, against 47.1 ps. The tree
# buffers of every port register later than the reserve, from its leaf up
# the given number of levels, take the SLVT flavour, which shares the
# layout. The leaves of the input port registers are the tree stage's own
# input_clock_buffer cells; run P12 read 24 of them 48 to 49 ps late.

set reference [lindex [at_mean_arrival clk] end]

source flow/tucana_mic/port_clocks.tcl

# Sign-off counts the scan ports' retiming registers among the port
# registers in func; run P12 read three at scan_in[36] to [38] 52.6 ps
# after the mean. Only those of clk count against its 47.1 ps.
proc scan_port_register_clocks {} {
  set clock_pins {}
  foreach path_end [find_timing_paths -from [get_ports -quiet {scan_in[*]}] -path_delay max \
                      -slack_max 1e30 -group_path_count 100000 -endpoint_path_count 1] {
    if {[get_full_name [get_property $path_end endpoint_clock]] ne "clk"} continue
    set cell [get_cells -of_objects [get_property $path_end endpoint]]
    set clock_pin [get_pins -quiet -of_objects $cell -filter "name==CLK"]
    if {[llength $clock_pin]} { dict set clock_pins [get_full_name $clock_pin] $clock_pin }
  }
  foreach path_end [find_timing_paths -to [get_ports -quiet {scan_out[*]}] -path_delay max \
                      -slack_max 1e30 -group_path_count 100000 -endpoint_path_count 1] {
    set start [get_property $path_end startpoint]
    if {[get_property $start is_port]} continue
    if {[get_full_name [get_property $path_end startpoint_clock]] ne "clk"} continue
    set clock_pin [get_pins -quiet -of_objects [get_cells -of_objects $start] -filter "name==CLK"]
    if {[llength $clock_pin]} { dict set clock_pins [get_full_name $clock_pin] $clock_pin }
  }
  return [dict values $clock_pins]
}

set port_registers [concat [port_register_clocks] [scan_port_register_clocks]]
report_port_skew before $reference $port_registers

set clock_buffers [dict create]
set reference_arrival [clock_arrival $reference]
foreach pin $port_registers {
  if {[clock_arrival $pin] - $reference_arrival < $::env(TOP_ECO_PORT_SKEW_RESERVE)} continue
  set buffer [driver_of $pin]
  for {set level 0} {$level < $::env(TOP_ECO_PORT_SKEW_LEVELS)} {incr level} {
    if {![regexp {^(clkbuf_|input_clock_buffer_)} [get_full_name $buffer]]} break
    dict set clock_buffers [get_full_name $buffer] $buffer
    set buffer [driver_of [get_pins -of_objects $buffer -filter "direction==input"]]
  }
}

set clock_swaps [dict create]
dict for {name cell} $clock_buffers {
  set inst [sta::sta_to_db_inst $cell]
  set master [[$inst getMaster] getName]
  if {![regexp {^(BUFx[0-9]+f?_ASAP7_75t_)L$} $master -> stem]} continue
  set twin [[ord::get_db] findMaster ${stem}SL]
  $inst swapMaster $twin
  dict set clock_swaps $name [$twin getName]
}
puts "ECO: [dict size $clock_swaps] clock buffers swapped"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_port_skew after $reference $port_registers

# ----------------------------------------------------------------------------
# Swaps
# ----------------------------------------------------------------------------
# The LVT, RVT and SLVT copies of a cell share one layout, so a swap needs
# no routing. Setup paths take SLVT, hold paths RVT, each only where the
# other check keeps its reserve. Clock tree cells, registers and macros
# keep their masters, except the launching registers of the last hold
# misses below.

proc flavour_twin {inst flavour} {
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(L|R|SL)$} $master -> stem current]} {
    return ""
  }
  if {$current eq $flavour} {
    return ""
  }
  if {[regexp {^(SDF|DFF|ICG|TAP|FILL|DECAP)} $master]} {
    return ""
  }
  # Run P8's first ECO swapped eight HB4 delay cells to SLVT and read setup
  # -1183.5 ps after it; delay cells keep their flavour
  if {[regexp {^HB} $master]} {
    return ""
  }
  if {[regexp {^(clkbuf|clkload|delaybuf|sram_clock_buffer)} [$inst getName]]} {
    return ""
  }
  return [[ord::get_db] findMaster $stem$flavour]
}

proc path_instances {path_end} {
  set instances {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set cell [get_cells -of_objects $pin]
    set inst [sta::sta_to_db_inst $cell]
    if {$inst ne "NULL" && [lsearch -exact -index 1 $instances $inst] < 0} {
      lappend instances [list $cell $inst]
    }
  }
  return $instances
}

set swaps [dict create]

# Each round collects the cells of every failing path first, since a swap
# invalidates the paths that the timer returned
for {set round 0} {$round < $::env(TOP_ECO_ROUNDS)} {incr round} {
  set setup_cells {}
  foreach path_end [find_timing_paths -path_delay max -corner slow -slack_max 0 \
                      -group_path_count 1000 -endpoint_path_count 1] {
    lappend setup_cells {*}[path_instances $path_end]
  }
  set hold_cells {}
  foreach path_end [find_timing_paths -path_delay min -corner fast -slack_max 0 \
                      -group_path_count 1000 -endpoint_path_count 1] {
    lappend hold_cells {*}[path_instances $path_end]
  }

  set changed 0
  foreach entry $setup_cells {
    lassign $entry cell inst
    set output [lindex [get_pins -of_objects $cell -filter "direction==output"] 0]
    if {$output eq "" || [get_property $output slack_min] < $::env(TOP_ECO_HOLD_RESERVE)} continue
    set twin [flavour_twin $inst SL]
    if {$twin eq "" || $twin eq "NULL"} continue
    $inst swapMaster $twin
    dict set swaps [$inst getName] [$twin getName]
    incr changed
  }
  foreach entry $hold_cells {
    lassign $entry cell inst
    set output [lindex [get_pins -of_objects $cell -filter "direction==output"] 0]
    if {$output eq "" || [get_property $output slack_max] < $::env(TOP_ECO_SETUP_RESERVE)} continue
    set twin [flavour_twin $inst R]
    if {$twin eq "" || $twin eq "NULL"} continue
    $inst swapMaster $twin
    dict set swaps [$inst getName] [$twin getName]
    incr changed
  }
  puts "ECO: round $round, $changed swaps"
  if {$changed == 0} break
}

# ----------------------------------------------------------------------------
# Hold at the launching register
# ----------------------------------------------------------------------------
# Run P12's routed top missed hold by 0.7 and 0.2 ps at FF on two paths of
# one RVT inverter each, from u_delay registers 64 ps early on the tree. A
# hold miss that the swaps above leave takes the RVT flavour of its
# launching register (clock to output 30.6 to 37.1 ps at FF on the first),
# where the register's output keeps the setup reserve. The start points are
# collected before any slack is read, since reading one re-times the paths.

set hold_starts {}
foreach path_end [find_timing_paths -path_delay min -corner fast -slack_max 0 \
                    -group_path_count 1000 -endpoint_path_count 1] {
  set start [get_property $path_end startpoint]
  if {[get_property $start is_port]} continue
  lappend hold_starts [get_cells -of_objects $start]
}
set register_swaps 0
foreach cell $hold_starts {
  set inst [sta::sta_to_db_inst $cell]
  if {![regexp {^((SDF|DFF)[A-Za-z0-9]*_ASAP7_75t_)L$} [[$inst getMaster] getName] -> stem]} continue
  set output [lindex [get_pins -of_objects $cell -filter "direction==output"] 0]
  if {[get_property $output slack_max] < $::env(TOP_ECO_SETUP_RESERVE)} continue
  set twin [[ord::get_db] findMaster ${stem}R]
  $inst swapMaster $twin
  dict set swaps [$inst getName] [$twin getName]
  incr register_swaps
}
puts "ECO: $register_swaps launching registers take the RVT flavour"

# ----------------------------------------------------------------------------
# Slew
# ----------------------------------------------------------------------------
# Slew misses are reported only; their drivers keep their flavour.

report_check_types -max_slew -violators > $reports/7_eco_slew.txt

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

set file [open $build/7_eco_swaps.txt w]
dict for {name master} [dict merge $clock_swaps $swaps] {
  puts $file "$name $master"
}
close $file
puts "ECO: [dict size $swaps] cells swapped"
