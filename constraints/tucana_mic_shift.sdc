# ============================================================================
# tucana_mic_shift.sdc  Scan shift mode constraints of the top
# ============================================================================
# Units are ps and fF.

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk  -period 10000   [get_ports clk]
create_clock -name pclk -period 10000   [get_ports pclk]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Both clocks shift the chains at 100 MHz
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Drivers, loads and derates
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAM has only a typical view, so its delays carry 10% each way
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram7_64x256]

# ----------------------------------------------------------------------------
# clk: equalizer input, FEC output, scan chains of the core
# ----------------------------------------------------------------------------

set clk_outside [at_mean_arrival clk]

set equalizer_inputs [get_ports {eq_data[*] eq_valid}]
set_input_delay {*}$clk_outside -max 330 $equalizer_inputs
set_input_delay {*}$clk_outside -min 0   $equalizer_inputs

set fec_outputs [get_ports {fec_data[*] fec_dec[*] fec_valid}]
set_output_delay {*}$clk_outside -max 380 $fec_outputs
set_output_delay {*}$clk_outside -min 0   $fec_outputs

# Chains 0 to 38 shift on clk, chain 39 on pclk
set clk_scan_inputs  [get_ports scan_en]
set clk_scan_outputs {}
for {set chain 0} {$chain < 39} {incr chain} {
  lappend clk_scan_inputs  [get_ports "scan_in\[$chain\]"]
  lappend clk_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay  {*}$clk_outside -max 5000    $clk_scan_inputs
set_input_delay  {*}$clk_outside -min 0       $clk_scan_inputs
set_output_delay {*}$clk_outside -max 5000    $clk_scan_outputs
set_output_delay {*}$clk_outside -min 0       $clk_scan_outputs

# ----------------------------------------------------------------------------
# pclk: APB, scan chain of the APB block
# ----------------------------------------------------------------------------

set pclk_outside [at_mean_arrival pclk]

set apb_inputs [get_ports {psel penable pwrite paddr[*] pwdata[*]}]
set_input_delay {*}$pclk_outside -max 5000 $apb_inputs
set_input_delay {*}$pclk_outside -min 0    $apb_inputs

set apb_outputs [get_ports {prdata[*] pready pslverr}]
set_output_delay {*}$pclk_outside -max 5000 $apb_outputs
set_output_delay {*}$pclk_outside -min 0    $apb_outputs

set_input_delay  {*}$pclk_outside -max 5000 [get_ports {scan_in[39]}]
set_input_delay  {*}$pclk_outside -min 0    [get_ports {scan_in[39]}]
set_input_delay  {*}$pclk_outside -max 5000 -add_delay [get_ports scan_en]
set_input_delay  {*}$pclk_outside -min 0    -add_delay [get_ports scan_en]
set_output_delay {*}$pclk_outside -max 5000 [get_ports {scan_out[39]}]
set_output_delay {*}$pclk_outside -min 0    [get_ports {scan_out[39]}]

# ----------------------------------------------------------------------------
# Crossings between clk and pclk
# ----------------------------------------------------------------------------
# Each crossing keeps the functional bound of one clk period (941 ps) from
# launch, whatever the tree adds, and has no hold check. The qualifying
# handshake samples no sooner than two destination edges after its request,
# so the bound keeps every word settled when it is sampled.

set core_sync_first [get_pins {u_config.u_sync_*.stage1*/D}]
set apb_sync_first  [get_pins {u_apb.u_sync_*.stage1*/D}]
set core_next_set   [get_cells {u_config.next_*}]
set apb_estimates   [get_cells {u_apb.estimate*}]

# Commit and snapshot requests and the APB reset enter two-stage synchronizers of the core
set_max_delay 941.176 -ignore_clock_latency -from [get_clocks pclk] -to $core_sync_first
set_false_path -hold -from [get_clocks pclk] -to $core_sync_first

# Staging set, held by the stalled bus while the core copies it after the synchronized commit request
set_max_delay 941.176 -ignore_clock_latency -from [get_clocks pclk] -to $core_next_set
set_false_path -hold -from [get_clocks pclk] -to $core_next_set

# Commit and snapshot acknowledges and the core reset enter two-stage synchronizers of the APB block
set_max_delay 941.176 -ignore_clock_latency -from [get_clocks clk] -to $apb_sync_first
set_false_path -hold -from [get_clocks clk] -to $apb_sync_first

# Snapshot, held by the core until the APB block copies it after the synchronized acknowledge
set_max_delay 941.176 -ignore_clock_latency -from [get_clocks clk] -to $apb_estimates
set_false_path -hold -from [get_clocks clk] -to $apb_estimates

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------

# rst_n asserts the core reset synchronizer directly and is released through it
set_max_delay 941.176 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# presetn asserts the APB reset synchronizer directly and is released through it
set_max_delay 941.176 -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]
