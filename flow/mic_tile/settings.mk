# ============================================================================
# settings.mk  Stage settings of the tile mic_tile
# ============================================================================

# ----------------------------------------------------------------------------
# Every stage
# ----------------------------------------------------------------------------
export TILE_BUILD   ?= build/mic_tile
export TILE_THREADS  = 6
export PLATFORM_DIR  = $(FLOW_HOME)/platforms/asap7

# The flavours of config.mk, for the Liberty of the later stages
export ASAP7_USE_VT  = LVT RVT SLVT

# The platform's own list, and DFFHQx4, which has no scan twin. Once the
# flops are scan flops, the SDFH sizes are free for repair.
export TILE_DONT_USE        = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
export TILE_DONT_USE_PLACED = *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFF*

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Cells with the scan flops they will become, over the core, in percent
export TILE_UTILIZATION = 58

# Height over width of the plan's first tile, 106 by 47 um
export TILE_ASPECT      = 2.2553

export TILE_CORE_MARGIN = 0.54
export TILE_TAP_DISTANCE = 25

# Long edges carry the lanes on the vertical layer, the west edge the rest
export TILE_PIN_LAYER_LANES = M5
export TILE_PIN_LAYER_WEST  = M4
export TILE_PIN_SPACING     = 3
export TILE_LANE_PIN_SPREAD = 0.85

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
# M5 straps, which are also the supply pins that the top joins from M6
export TILE_STRAP_LAYER   = M5
export TILE_STRAP_WIDTH   = 0.12
export TILE_STRAP_SPACING = 0.072
export TILE_STRAP_PITCH   = 5.4
export TILE_STRAP_OFFSET  = 0.3

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
export TILE_SCAN_CHAINS = 4

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export TILE_MIN_ROUTING_LAYER = M2
export TILE_MAX_ROUTING_LAYER = M5
export TILE_PLACE_DENSITY     = 0.65

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# Groups, and the distance in um within which every flop has a spare flop.
# Ten groups left the farthest flop 21.2 um from a spare flop in run SP1,
# 3.8 um inside the reach for the moves of the later stages.
export TILE_SPARE_GROUPS = 10
export TILE_SPARE_REACH  = 25

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
export TILE_MIN_CLOCK_LAYER        = M4
export TILE_CLOCK_ROOT_BUFFER      = BUFx12f_ASAP7_75t_L
export TILE_CLOCK_BUFFERS          = BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4f_ASAP7_75t_L

# Leaves of up to 24 registers within 40 um, each on a BUFx6f
export TILE_CLOCK_LEAF_BUFFER      = BUFx6f_ASAP7_75t_L
export TILE_CLOCK_CLUSTER_SIZE     = 24
export TILE_CLOCK_CLUSTER_DIAMETER = 40

# Input registers on branches of their own, three buffers above their
# leaves for the samples and two for the estimates, and output registers one
# buffer below their leaves, all inside the port register window
export TILE_CLOCK_EARLY_BRANCH     = BUFx8_ASAP7_75t_L
export TILE_CLOCK_EARLY_LEAF       = BUFx8_ASAP7_75t_L
export TILE_CLOCK_EARLY_FANOUT     = 16
export TILE_CLOCK_SAMPLE_LEVELS    = 3
export TILE_CLOCK_ESTIMATE_LEVELS  = 2
export TILE_CLOCK_LATE_LEAF        = BUFx3_ASAP7_75t_L
export TILE_CLOCK_LATE_FANOUT      = 14

# Flat timing read hold inside a block a few ps worse than the block alone
export TILE_SETUP_MARGIN = 10
export TILE_HOLD_MARGIN  = 10

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
export TILE_ROUTING_ADJUSTMENT = 0.3

# ----------------------------------------------------------------------------
# Routed repair
# ----------------------------------------------------------------------------
# Outputs with a hold budget, whose port buffers go to RVT
export TILE_ECO_HOLD_PORTS = out_* acc_*

# Port registers within the reserve of the mean at SS, in ps, 5 ps under
# the specification's limit of 5% of the period; the leaf buffers of those
# later than the ECO's reserve take the SLVT flavour
export TILE_PORT_SKEW_LIMIT       = 47.059
export TILE_PORT_SKEW_RESERVE     = 42
export TILE_ECO_PORT_SKEW_RESERVE = 38

# Rounds of flavour swaps for hold, the setup slack in ps that a cell must
# keep to be slowed, and the hold slack at FF in ps that every path is
# repaired up to: the base's reserve of 5 ps for metal-only changes, and 8
# ps for flat timing, which read a path inside tile 0 of run P13 6.9 ps
# worse than the tile alone
export TILE_ECO_ROUNDS        = 5
export TILE_ECO_SETUP_RESERVE = 30
export TILE_ECO_HOLD_TARGET   = 13

# Passes of the detailed router when the spare access stage routes again,
# the router's default, as the routing stage uses
export TILE_ACCESS_DROUTE_END_ITERATION = 64

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
# Clock and data transitions in ps at the tile's pins that the views' tables
# span, and the corners whose clock to output arcs take the late arrivals. The top drives the clock pins at 50 to 168 ps and the data inputs
# at up to 560 ps (run P15, SS). The derates are the top's on-chip
# variation, early and late, as its constraints set them.
export TILE_VIEW_CLOCK_TRANSITIONS = 20 60 120 180
export TILE_VIEW_DATA_TRANSITIONS  = 10 60 150 300 600
export TILE_VIEW_LATE_CORNERS      = slow
export TILE_VIEW_DERATE            = 0.95 1.05

# Output loads in fF at which the outputs' arrivals are timed, every load of
# the tool's own tables
export TILE_VIEW_LOADS = 1.44 2.88 5.76 11.52 23.04 46.08 92.16 184.32
