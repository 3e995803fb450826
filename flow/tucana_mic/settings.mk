# ============================================================================
# settings.mk  Stage settings of the top tucana_mic
# ============================================================================

# ----------------------------------------------------------------------------
# Every stage
# ----------------------------------------------------------------------------
export TOP_BUILD     ?= build/tucana_mic
export TOP_THREADS    = 8

# Global route runs on one thread. At 8 threads two stages from the same
# tree database wrote other guides on 919 nets; at one thread two stages
# wrote the same database, in 74 minutes against 61 (runs/repeatability.rst)
export TOP_GLOBAL_ROUTE_THREADS = 1

# Detailed routing, two hours of run P10 at 8 threads, runs when nothing
# else of the build does, on every core
export TOP_ROUTE_THREADS = 14
export TOP_ROUTE_CPUS   ?= 0-14
export TOP_CPUS      ?= 7-14
export PLATFORM_DIR   = $(FLOW_HOME)/platforms/asap7
export ASAP7_USE_VT   = LVT RVT SLVT

# The platform's own list, and DFFHQx4, which has no scan twin
export TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# Tile views
# Written by the tile flow from its final database, one corner a session
export TILE_VIEWS       ?= $(TILE_BUILD)/results/asap7/mic_tile/base
export TILE_LEF         ?= $(TILE_VIEWS)/mic_tile.lef
export TILE_GDS         ?= $(TILE_VIEWS)/6_final.gds
export TILE_LIB_SLOW    ?= $(TILE_VIEWS)/mic_tile_slow.lib
export TILE_LIB_TYPICAL ?= $(TILE_VIEWS)/mic_tile_typical.lib
export TILE_LIB_FAST    ?= $(TILE_VIEWS)/mic_tile_fast.lib

# Provisional tile views, an abstract of the planned size written from the
# tile's ports, for runs that start before the tile flow (as in CI)
export TILE_PORTS ?= rtl/mic_tile.v
export TILE_SIZE  ?= 47 106

# SRAM views
export SRAM_LEF = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export SRAM_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Widths in um across the band, west to east, and the strip height. The
# tile to tile channels take the rest of the 5:1 outline, up to 12 um.
export TOP_CHANNEL_WIDTH   = 12
export TOP_STRIP_HEIGHT    = 6
export TOP_APB_WIDTH       = 12
export TOP_SCAN_WIDTH      = 6
export TOP_ESTIMATOR_WIDTH = 24
export TOP_MACRO_HALO      = 1

# Gap between the two SRAMs of a column, nine M4 tracks, within both
# SRAMs' halos so that no rail or strap piece falls into it
export TOP_SRAM_GAP = 0.432
export TOP_TAP_DISTANCE    = 25

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# Chains 32 to 38 on clk, west to east, and 39 on pclk
export TOP_CLK_CHAINS  = 32 33 34 35 36 37 38
export TOP_PCLK_CHAIN  = 39

# Flop that retimes each tile chain beside the scan ports
export TOP_SCAN_RETIME_CELL = DFFHQNx2_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export TOP_MIN_ROUTING_LAYER = M2
export TOP_MAX_ROUTING_LAYER = M7
export TOP_PLACE_DENSITY     = 0.55

# Distance of each new tie cell from its load, in um
export TOP_TIE_SEPARATION    = 0.5

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# Groups, and the distance in um within which every flop has a spare flop.
# 32 groups left the farthest flop 35.7 um from a spare flop in run SP1,
# 4.3 um inside the reach.
export TOP_SPARE_GROUPS = 32
export TOP_SPARE_REACH  = 40

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
export TOP_DONT_USE_PLACED   = *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4_ASAP7*
export TOP_MIN_CLOCK_LAYER   = M4
export TOP_CLOCK_ROOT_BUFFER = BUFx16f_ASAP7_75t_L
export TOP_CLOCK_BUFFERS     = BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4f_ASAP7_75t_L
export SRAM_NAME             = fakeram7_64x256

# Buffers of the tree's branches and of its leaves. The builder's own
# choice, the root buffer throughout, gave run P10 925 BUFx16f and 10.88 mW
# of clock power at TT (placement parasitics, clocks toggling alone);
# BUFx8 branches and BUFx4f leaves read 6.10 mW (tree study of the top
# placement record, section 20).
export TOP_CLOCK_TREE_BUFFER = BUFx8_ASAP7_75t_L
export TOP_CLOCK_LEAF_BUFFER = BUFx4f_ASAP7_75t_L

# Leaf clusters of at most 8 registers within 20 um, buffers every 30 um
# along the tree's wires, and tiles in pairs. The builder's own choice (30
# within 50 um) spread the registers from 423 to 546 ps and the tile pins by
# 100 ps. Clusters of 12 without the buffer distance left branch regions of
# 80 um at the die's corners, whose port registers read up to 63.5 ps after
# the mean on run P9's placement (tree study, runs/top_place.rst).
export TOP_CTS_ARGS = -sink_clustering_size 8 -sink_clustering_max_diameter 20 \
  -distance_between_buffers 30 \
  -macro_clustering_size 2 -macro_clustering_max_diameter 60 -no_obstruction_aware

# Tree drivers whose farthest load lies beyond this reach, in um, move to
# the centre of their loads
export TOP_CLOCK_DRIVER_REACH = 30

# Port registers later than the reserve after the mean at SS, in ps, get
# SLVT tree drivers from the leaf up the given number of levels, in the
# given number of rounds. The limit is the specification's, 5% of the
# clock period. The base keeps every port register within
# TOP_PORT_SKEW_RESERVE of the mean at SS, 5 ps under the limit, for the
# clock loads of later metal-only changes.
export TOP_PORT_SKEW_LIMIT    = 47.059
export TOP_PORT_SKEW_RESERVE  = 42
export TOP_PORT_CLOCK_RESERVE = 30
export TOP_PORT_CLOCK_LEVELS  = 2
export TOP_PORT_CLOCK_ROUNDS  = 2

# Leaves of the eq_data and eq_valid input registers: at most this many
# registers within the diameter in um, the leaf buffer, the reach in um to
# the nearest pin of each tree net that may drive it, the largest lead in
# ps over the reference register at SS, and the rounds of trying nets. A
# reach of 40 um to the driver left the input registers 7 ps ahead of the
# mean on average, 70 um 16 ps (top placement record, section 21). Run
# P13's tree, with a largest lead of 42 ps, left them 41.1 ps ahead and its
# sign-off 42.6 ps, beyond the port skew reserve; the lead leaves room for
# routing, and the ECO stage slows the leaves of input registers that
# routing left further ahead.
export TOP_INPUT_CLOCK_CLUSTER  = 8
export TOP_INPUT_CLOCK_DIAMETER = 15
export TOP_INPUT_CLOCK_BUFFER   = BUFx4f_ASAP7_75t_L
export TOP_INPUT_CLOCK_REACH    = 70
export TOP_INPUT_CLOCK_LEAD     = 38
export TOP_INPUT_CLOCK_ROUNDS   = 5

# SRAM clock lead over the registers, in ps, toward the SRAM's 50 ps hold,
# and the buffer that drives each SRAM's clock pin
export TOP_SRAM_CLOCK_LEAD   = 80
export TOP_SRAM_CLOCK_BUFFER = BUFx8_ASAP7_75t_L

# Delay cells that hold repair may use
export TOP_HOLD_DELAY_CELLS = HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R

# Margins of repair on global-route parasitics. Extraction after routing
# read setup 10.7 ps worse and hold at the estimator's scan inputs 2.8 ps
# worse than these margins of 10 ps left in run P6. Slew and capacitance
# are repaired to within 50% of their limits. Extraction read up to 1.45
# times the global-route slew on long nets of run P6, and 1.61 times on run
# P9's worst, an INVx1 driving dly_data[266] 76 um to tile T2 (0.199 ns on
# global route, 0.3199 ns extracted, its wire from 11.9 to 19.6 fF), which
# a margin of 40% leaves at the limit.
#
# The hold margin was 15 ps for scan pairs on different leaves, which read
# up to 10 ps worse once extracted on run P10. With the chains reordered
# along the tree, a scan pair shares a leaf, and at 15 ps those pairs
# (14.1 to 14.7 ps before repair) took a delay cell each. At 10 ps the tree
# stage on P10's placement placed 1,425 delay cells against 2,043 at 15 ps
# (4,132 in P10). The ECO stage's flavour swaps take the rest.
export TOP_SETUP_MARGIN = 20
export TOP_HOLD_MARGIN  = 10
export TOP_SLEW_MARGIN  = 50

# Hold buffers that repair may add, in percent of the cells
export TOP_HOLD_BUFFER_PERCENT = 40

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# Capacity held back from global routing, by layer. Over the tiles M6 is
# the only horizontal layer, and the delayed bus crosses T1, T2, T5 and T6
# from its SRAM column. A flat 0.3 left 27,292 gcell overflows, all on
# horizontal layers, after the tree of run P5.
export TOP_ROUTING_ADJUSTMENT = M2 0.15 M3 0.15 M4 0.1 M5 0.1 M6 0.0 M7 0.1

# Detailed routing passes and antenna repair rounds. Run P6 took 27
# minutes for the first pass (18,659 violations), 32 for the second (2,926)
# and fell to 47 by the eighth; its last three markers, at the abutted
# SRAMs, stood from pass 17 to the router's default end at 64.
export TOP_DROUTE_END_ITERATION = 40
export TOP_ANTENNA_ROUNDS       = 3

# ----------------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------------
# Rounds of flavour swaps on the routed top, the setup slack in ps that a
# cell must keep to be slowed for hold, and the hold slack that a cell must
# keep to be sped up, or a register to have its clock leaf slowed
export TOP_ECO_ROUNDS        = 5
export TOP_ECO_SETUP_RESERVE = 30
export TOP_ECO_HOLD_RESERVE  = 15

# Hold slack at FF in ps that the swaps repair every path up to: the base's
# reserve of 5 ps for metal-only changes, and 6 ps for flat timing, which
# read a tile to top path of run P13 5.3 ps worse than the top alone
export TOP_ECO_HOLD_TARGET   = 11

# Hold slack in ps under which a tried leaf swap may not take a pin of the
# leaf's registers that had more, the base's reserve for metal-only changes
export TOP_ECO_LEAF_HOLD_FLOOR = 5

# Port registers still later than the reserve after the reference register
# once routed, in ps, get SLVT tree buffers from the leaf up the given
# number of levels, as a last resort
export TOP_ECO_PORT_SKEW_RESERVE = 30
export TOP_ECO_PORT_SKEW_LEVELS  = 4
