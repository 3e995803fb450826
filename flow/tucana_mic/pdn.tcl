# ============================================================================
# pdn.tcl  Power grid of the top, SRAM columns and tiles
# ============================================================================

set build $::env(TOP_BUILD)
read_db $build/2_floorplan.odb

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# Rails rise to M5 straps and M6, which crosses the tiles. M7 joins M6 to
# the supply straps on M8 and M9, which carry no signal. The via pitches
# keep the cut spacing of the deck above M6. M8 and M9 stand at half the
# pitch of run P6, whose tiles dropped 2.03% on VDD between M9 straps
# 43.2 um apart.

define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch  5.40 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch  5.40 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.416 -pitch 10.80 -offset 2.000
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 1.600 -pitch 13.50 -offset 6.000
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 1.600 -pitch 21.60 -offset 10.000

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# SRAM columns
# ----------------------------------------------------------------------------
# The SRAM supplies are M4 stripes under its obstruction. M5 straps cross
# them and reach the core's M6. The straps keep 3 um from both side edges,
# so the pin edge stays clear in either orientation. Above and below a
# column the core's M5 straps stop 0.3 um from the SRAM: at 1.0 um they
# began 0.5 um above the first VSS rail over column C1, which reached a
# strap only in the channel (9.8% drop in run P8). The halo is left,
# bottom, right, top.

define_pdn_grid -name sram -macro -cells fakeram7_64x256 -voltage_domains CORE \
  -halo {1.0 0.3 1.0 0.3} -grid_over_boundary

add_pdn_stripe -grid sram -layer M5 -width 0.120 -spacing 0.072 -pitch 5.40 -offset 3.000 \
  -number_of_straps 6

add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# ----------------------------------------------------------------------------
# Tiles
# ----------------------------------------------------------------------------
# The tile's supply pins are M5 straps. The core's M6 crosses them. The
# core's M5 straps stop 0.5 um from the tile's north and south edges: at
# 1.0 um they began 16 nm above the strips' first VSS rail, which then
# reached a strap only in the channels (6.2% drop in run P6). The halo
# is left, bottom, right, top.

define_pdn_grid -name tile -macro -cells mic_tile -voltage_domains CORE \
  -halo {1.0 0.5 1.0 0.5}

add_pdn_connect -grid tile -layers {M5 M6}

pdngen

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $build/3_pdn.odb
