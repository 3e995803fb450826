# ============================================================================
# port_clocks.tcl  Clock arrivals of the top's port registers
# ============================================================================
# Sourced by the tree and ECO stages once the clocks are propagated. The
# port registers are those that capture eq_data and eq_valid or launch the
# fec outputs, as the specification's port skew counts them.

# Latest clock arrival at a register's clock pin, that of the slow corner
proc clock_arrival {pin} {
  set path [sta::vertex_worst_arrival_path [lindex [$pin vertices] 0] max]
  return [expr {[$path arrival] * 1e12}]
}

# Clock pins of the registers that capture eq_data and eq_valid
proc input_register_clocks {} {
  set clock_pins {}
  set inputs [get_ports -quiet {eq_data[*] eq_valid}]
  foreach path_end [find_timing_paths -from $inputs -path_delay max -slack_max 1e30 \
                      -group_path_count 100000 -endpoint_path_count 1] {
    set cell [get_cells -of_objects [get_property $path_end endpoint]]
    set clock_pin [get_pins -quiet -of_objects $cell -filter "name==CLK"]
    if {[llength $clock_pin]} { dict set clock_pins [get_full_name $clock_pin] $clock_pin }
  }
  return $clock_pins
}

proc port_register_clocks {} {
  set clock_pins [input_register_clocks]
  set outputs [get_ports -quiet {fec_data[*] fec_dec[*] fec_valid}]
  foreach path_end [find_timing_paths -to $outputs -path_delay max -slack_max 1e30 \
                      -group_path_count 100000 -endpoint_path_count 1] {
    set start [get_property $path_end startpoint]
    if {[get_property $start is_port]} continue
    set clock_pin [get_pins -quiet -of_objects [get_cells -of_objects $start] -filter "name==CLK"]
    if {[llength $clock_pin]} { dict set clock_pins [get_full_name $clock_pin] $clock_pin }
  }
  return [dict values $clock_pins]
}

proc report_port_skew {label reference registers} {
  set reference_arrival [clock_arrival $reference]
  set worst 0
  set late 0
  foreach pin $registers {
    set skew [expr {[clock_arrival $pin] - $reference_arrival}]
    if {abs($skew) > abs($worst)} { set worst $skew }
    if {abs($skew) > $::env(TOP_PORT_SKEW_LIMIT)} { incr late }
  }
  puts [format "Port skew %s, %d registers, worst %.1f ps, %d beyond %s ps" \
    $label [llength $registers] $worst $late $::env(TOP_PORT_SKEW_LIMIT)]
}

proc driver_of {pin} {
  set net [get_nets -of_objects $pin]
  return [get_cells -of_objects [get_pins -of_objects $net -filter "direction==output"]]
}
