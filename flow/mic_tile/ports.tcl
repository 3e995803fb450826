# ============================================================================
# ports.tcl  Port budgets of the tile mic_tile
# ============================================================================
#
# Every tile port is registered at the tile edge, and the register at the
# other end belongs to the top. A budget is the share of the cycle that the
# top takes outside the tile pin, counted from the mean clock arrival at the
# registers. The figures below are the slow corner (SS, LVT) of the kit's
# Liberty, measured with a BUFx4_ASAP7_75t_L port driver and 4 fF:
#
#   Port register window (specification)   47 ps either side of the mean
#   DFFHQNx2 clock to output               56 ps SS, 30 ps FF
#   BUFx4 driving the pin                  38 ps SS, 18 ps FF
#   DFFHQNx2 setup, hold                   16 ps SS, 13 ps hold
#   Repeated M5 and M6 wire                about 0.45 ps a um at SS
#
# Distances come from the top floorplan of the design specification,
# section 6: the ingress strip lies right above the tile and the egress
# strip right below it (about 6 um each), the reduction registers of a
# tile pair sit in the channel beside it (at most one tile width away), and
# the configuration, reset and estimate sources sit at the centre column,
# up to about 300 um from the west edge of tile 0.

source /opt/signoff/sdc.tcl

set outside [at_mean_arrival clk]
set period  [get_property [get_clocks clk] period]

# ----------------------------------------------------------------------------
# Raw and delayed samples
# ----------------------------------------------------------------------------
# Window 47, launch 56 + 38, wire about 10 um: 146 ps
set samples [get_ports {raw_data[*] raw_valid raw_last dly_data[*] dly_valid dly_first dly_change}]
set_input_delay {*}$outside -max 150 $samples
set_input_delay {*}$outside -min 0 $samples

# ----------------------------------------------------------------------------
# Configuration, estimates, reset and position
# ----------------------------------------------------------------------------
# Window 47, launch 94, wire up to 300 um: 276 ps
set broadcast [get_ports {cfg_threshold[*] cfg_level[*] cfg_enable cfg_change est_value[*] est_level[*] est_valid rst_n tile_index[*]}]
set_input_delay {*}$outside -max 300 $broadcast
set_input_delay {*}$outside -min 0 $broadcast

# ----------------------------------------------------------------------------
# Accumulator bus
# ----------------------------------------------------------------------------
# Window 47, setup 16, wire up to 60 um: 90 ps. The top register's hold
# time and the window give the minimum: the data must stay 60 ps.
set accumulators [get_ports {acc_sum[*] acc_count[*] acc_valid}]
set_output_delay {*}$outside -max 120 $accumulators
set_output_delay {*}$outside -min -60 $accumulators

# ----------------------------------------------------------------------------
# Corrected samples
# ----------------------------------------------------------------------------
# Window 47, setup 16, wire about 10 um: 68 ps
set corrected [get_ports {out_data[*] out_dec[*] out_valid}]
set_output_delay {*}$outside -max 100 $corrected
set_output_delay {*}$outside -min -60 $corrected

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# The chains run between the tiles and the scan ports of the top, which
# take half the period in every mode, as the top's own scan ports do.
set scan_inputs  [get_ports {scan_en scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay  {*}$outside -max [expr {$period / 2}] $scan_inputs
set_input_delay  {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max [expr {$period / 2}] $scan_outputs
set_output_delay {*}$outside -min -60 $scan_outputs
