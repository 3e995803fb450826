# ============================================================================
# rules.mk  Tile flow of mic_tile from synthesis to placement
# ============================================================================
# Included by the root Makefile and run from the project root. Each stage
# goes through the stage runner, which skips it while its inputs hold.

TILE_FLOW     := flow/mic_tile
TILE_MAKEFILE := $(firstword $(MAKEFILE_LIST))
include $(TILE_FLOW)/settings.mk

TILE_STAGE    = flow/common/run_stage.sh $(TILE_BUILD)
TILE_OPENROAD = openroad -exit -no_init -no_splash -threads $(TILE_THREADS)
# The platform flow runs alone (-j1): its synthesis rule gives two targets
# one recipe, which a parallel make runs twice at once into one folder
TILE_ORFS     = $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(TILE_FLOW)/config.mk WORK_HOME=$(TILE_BUILD) FLOW_VARIANT=base \
  NUM_CORES=$(TILE_THREADS) "DONT_USE_CELLS=$(TILE_DONT_USE)"
TILE_ORFS_RESULTS = $(TILE_BUILD)/results/asap7/mic_tile/base

TILE_RTL          = $(sort $(wildcard rtl/mic_tile*.v)) rtl/mic_clock_gate.v
TILE_CONSTRAINTS  = constraints/mic_tile_func.sdc constraints/mic_tile_shift.sdc $(TILE_FLOW)/ports.tcl

TILE_FLOORPLAN_VARIABLES = TILE_UTILIZATION TILE_ASPECT TILE_CORE_MARGIN TILE_TAP_DISTANCE \
  TILE_PIN_LAYER_LANES TILE_PIN_LAYER_WEST TILE_PIN_SPACING TILE_LANE_PIN_SPREAD \
  TILE_STRAP_LAYER TILE_STRAP_WIDTH TILE_STRAP_SPACING TILE_STRAP_PITCH TILE_STRAP_OFFSET
TILE_PDN_VARIABLES = TILE_STRAP_LAYER TILE_STRAP_WIDTH TILE_STRAP_SPACING TILE_STRAP_PITCH \
  TILE_STRAP_OFFSET
TILE_PLACE_VARIABLES = ASAP7_USE_VT TILE_DONT_USE_PLACED TILE_MIN_ROUTING_LAYER \
  TILE_MAX_ROUTING_LAYER TILE_PLACE_DENSITY TILE_SCAN_CHAINS

.PHONY: tile-synth tile-orfs-synth tile-floorplan tile-pdn tile-scan tile-global-place \
  tile-place tile-checks tile-early ci-tile tile-spares tile-cts tile-route tile-eco tile-access tile-finish tile-gds tile-orfs-gds tile-views

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
tile-synth:
	$(TILE_STAGE) 1_synth "" "$(TILE_BUILD)/1_synth.odb $(TILE_BUILD)/1_synth.v" \
	  "$(TILE_RTL) $(TILE_FLOW)/config.mk constraints/mic_tile_func.sdc $(TILE_FLOW)/ports.tcl" \
	  "TILE_DONT_USE FLOW_HOME" -- \
	  $(MAKE) --no-print-directory -f $(TILE_MAKEFILE) tile-orfs-synth

tile-orfs-synth:
	$(TILE_ORFS) clean_synth
	$(TILE_ORFS) synth
	cp $(TILE_ORFS_RESULTS)/1_synth.odb $(TILE_BUILD)/1_synth.odb
	cp $(TILE_ORFS_RESULTS)/1_2_yosys.v $(TILE_BUILD)/1_synth.v
	mkdir -p $(TILE_BUILD)/reports
	cp $(TILE_BUILD)/reports/asap7/mic_tile/base/synth_stat.txt $(TILE_BUILD)/reports/1_synth_stat.txt

# ----------------------------------------------------------------------------
# Floorplan, power grid and scan flops
# ----------------------------------------------------------------------------
tile-floorplan: tile-synth
	$(TILE_STAGE) 2_floorplan 1_synth "$(TILE_BUILD)/2_floorplan.odb" \
	  "$(TILE_FLOW)/floorplan.tcl" "$(TILE_FLOORPLAN_VARIABLES)" -- \
	  $(TILE_OPENROAD) $(TILE_FLOW)/floorplan.tcl

tile-pdn: tile-floorplan
	$(TILE_STAGE) 3_pdn 2_floorplan "$(TILE_BUILD)/3_pdn.odb" \
	  "$(TILE_FLOW)/pdn.tcl" "$(TILE_PDN_VARIABLES)" -- \
	  $(TILE_OPENROAD) $(TILE_FLOW)/pdn.tcl

tile-scan: tile-pdn
	$(TILE_STAGE) 4_scan 3_pdn "$(TILE_BUILD)/4_scan.odb" \
	  "$(TILE_FLOW)/scan.tcl flow/common/scan_replace.tcl" "" -- \
	  $(TILE_OPENROAD) $(TILE_FLOW)/scan.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
tile-global-place: tile-scan
	$(TILE_STAGE) 5_1_global 4_scan "$(TILE_BUILD)/5_1_global.odb" \
	  "$(TILE_FLOW)/global_place.tcl $(TILE_FLOW)/mic_tile_slices.tcl $(TILE_FLOW)/slice_map.tsv \
	   flow/common/scan_stitch.tcl flow/common/read_liberty.tcl $(TILE_CONSTRAINTS)" \
	  "$(TILE_PLACE_VARIABLES)" -- \
	  $(TILE_OPENROAD) $(TILE_FLOW)/global_place.tcl

tile-place: tile-global-place
	$(TILE_STAGE) 5_place 5_1_global "$(TILE_BUILD)/5_place.odb $(TILE_BUILD)/reports/5_place.png" \
	  "$(TILE_FLOW)/place.tcl flow/common/read_liberty.tcl $(TILE_CONSTRAINTS)" \
	  "$(TILE_PLACE_VARIABLES)" -- \
	  env QT_QPA_PLATFORM=offscreen $(TILE_OPENROAD) $(TILE_FLOW)/place.tcl

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
tile-spares: tile-place
	$(TILE_STAGE) 5_spares 5_place "$(TILE_BUILD)/5_spares.odb $(TILE_BUILD)/5_spares_map.tsv" \
	  "$(TILE_FLOW)/spares.tcl flow/common/spares.tcl $(TILE_FLOW)/slice_map.tsv flow/common/read_liberty.tcl" \
	  "ASAP7_USE_VT TILE_SPARE_GROUPS TILE_SPARE_REACH" -- \
	  $(TILE_OPENROAD) $(TILE_FLOW)/spares.tcl

# ----------------------------------------------------------------------------
# Clock tree, routing, fill and GDS
# ----------------------------------------------------------------------------
TILE_CTS_VARIABLES = TILE_MIN_CLOCK_LAYER TILE_CLOCK_ROOT_BUFFER TILE_CLOCK_BUFFERS \
  TILE_CLOCK_LEAF_BUFFER TILE_CLOCK_CLUSTER_SIZE TILE_CLOCK_CLUSTER_DIAMETER \
  TILE_CLOCK_EARLY_BRANCH TILE_CLOCK_EARLY_LEAF TILE_CLOCK_EARLY_FANOUT TILE_CLOCK_SAMPLE_LEVELS \
  TILE_CLOCK_ESTIMATE_LEVELS TILE_CLOCK_LATE_LEAF TILE_CLOCK_LATE_FANOUT \
  TILE_SETUP_MARGIN TILE_HOLD_MARGIN
TILE_FINAL = $(TILE_ORFS_RESULTS)/6_final

tile-cts: tile-spares
	$(TILE_STAGE) 6_cts 5_spares "$(TILE_BUILD)/6_cts.odb" \
	  "$(TILE_FLOW)/cts.tcl $(TILE_FLOW)/port_leaves.tcl flow/common/scan_reorder.tcl \
	   flow/common/read_corners.tcl $(TILE_CONSTRAINTS)" \
	  "$(TILE_PLACE_VARIABLES) $(TILE_CTS_VARIABLES)" -- \
	  $(TILE_OPENROAD) $(TILE_FLOW)/cts.tcl

tile-route: tile-cts
	$(TILE_STAGE) 7_route 6_cts "$(TILE_BUILD)/7_route.odb" \
	  "$(TILE_FLOW)/route.tcl flow/common/read_corners.tcl $(TILE_CONSTRAINTS)" \
	  "TILE_ROUTING_ADJUSTMENT" -- \
	  $(TILE_OPENROAD) $(TILE_FLOW)/route.tcl

# One reserved access to every open spare output, cleared of other wiring
tile-access: tile-route
	$(TILE_STAGE) 7_access 7_route "$(TILE_BUILD)/7_access.odb" \
	  "flow/common/spare_access.tcl scripts/spare_map.tcl $(TILE_BUILD)/5_spares_map.tsv" \
	  "TILE_MIN_ROUTING_LAYER TILE_MAX_ROUTING_LAYER TILE_MIN_CLOCK_LAYER TILE_ACCESS_DROUTE_END_ITERATION" -- \
	  env ACCESS_IN=$(TILE_BUILD)/7_route.odb ACCESS_OUT=$(TILE_BUILD)/7_access.odb \
	    ACCESS_SPARE_MAP=$(TILE_BUILD)/5_spares_map.tsv ACCESS_REPORT=$(TILE_BUILD)/reports/7_access.txt \
	    ACCESS_SIGNAL_LAYERS=$(TILE_MIN_ROUTING_LAYER)-$(TILE_MAX_ROUTING_LAYER) \
	    ACCESS_CLOCK_LAYERS=$(TILE_MIN_CLOCK_LAYER)-$(TILE_MAX_ROUTING_LAYER) \
	    ACCESS_DROUTE_END_ITERATION=$(TILE_ACCESS_DROUTE_END_ITERATION) \
	  $(TILE_OPENROAD) flow/common/spare_access.tcl

tile-eco: tile-access
	$(TILE_STAGE) 7_eco 7_access "$(TILE_BUILD)/7_eco.odb" \
	  "$(TILE_FLOW)/eco.tcl flow/common/read_corners.tcl $(TILE_CONSTRAINTS)" \
	  "TILE_ECO_HOLD_PORTS TILE_PORT_SKEW_LIMIT TILE_PORT_SKEW_RESERVE TILE_ECO_PORT_SKEW_RESERVE TILE_ECO_ROUNDS \
	   TILE_ECO_SETUP_RESERVE TILE_ECO_HOLD_TARGET" -- \
	  $(TILE_OPENROAD) $(TILE_FLOW)/eco.tcl

tile-finish: tile-eco
	$(TILE_STAGE) 8_finish 7_eco "$(TILE_FINAL).odb $(TILE_FINAL).def $(TILE_FINAL).v $(TILE_FINAL).spef" \
	  "$(TILE_FLOW)/finish.tcl flow/common/read_corners.tcl flow/common/final_names.tcl $(TILE_CONSTRAINTS)" "" -- \
	  $(TILE_OPENROAD) $(TILE_FLOW)/finish.tcl

# The platform flow's merge, whose writer stamps the time into every header,
# run by flow/common/gds_merge.py without it, so that one database gives
# one GDS
TILE_CELL_GDS = $(foreach flavour,$(ASAP7_USE_VT),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(subst VT,,$(flavour))_220121a.gds)

tile-gds: tile-finish
	$(TILE_STAGE) 9_gds 8_finish "$(TILE_FINAL).gds" "flow/common/gds_merge.py" "" -- \
	  $(MAKE) --no-print-directory -f $(TILE_MAKEFILE) tile-orfs-gds

tile-orfs-gds:
	rm -f $(TILE_ORFS_RESULTS)/6_1_merged.gds $(TILE_FINAL).gds
	$(TILE_ORFS) do-klayout_tech do-klayout
	klayout -v
	klayout -zz -rd design_name=mic_tile -rd in_def=$(TILE_FINAL).def -rd in_files="$(TILE_CELL_GDS)" \
	  -rd out_file=$(TILE_FINAL).gds -rd tech_file=$(TILE_BUILD)/objects/asap7/mic_tile/base/klayout.lyt \
	  -rd orfs_util=$(FLOW_HOME)/util -r flow/common/gds_merge.py

# ----------------------------------------------------------------------------
# Views for the top
# ----------------------------------------------------------------------------
# One corner a session, the three side by side; the slow one also writes
# the abstract. Each session's tables are joined into the corner's view.
TILE_VIEWS_OUT = $(TILE_ORFS_RESULTS)/mic_tile.lef $(TILE_ORFS_RESULTS)/mic_tile_slow.lib \
  $(TILE_ORFS_RESULTS)/mic_tile_typical.lib $(TILE_ORFS_RESULTS)/mic_tile_fast.lib
TILE_VIEW_VARIABLES = TILE_VIEW_CLOCK_TRANSITIONS TILE_VIEW_DATA_TRANSITIONS TILE_VIEW_DERATE TILE_VIEW_LOADS \
  TILE_VIEW_LATE_CORNERS

tile-views: tile-gds
	$(TILE_STAGE) 10_views 9_gds "$(TILE_VIEWS_OUT)" \
	  "$(TILE_FLOW)/views.tcl $(TILE_FLOW)/table_views.py flow/common/read_liberty.tcl \
	   flow/common/liberty_order.py constraints/mic_tile_views.sdc" "$(TILE_VIEW_VARIABLES)" -- \
	  sh -c 'jobs=""; for corner in slow typical fast; do \
	    TILE_VIEW_CORNER=$$corner VIEW_OUT=$(TILE_BUILD)/views/$$corner \
	      openroad -exit -no_init -no_splash -threads 2 $(TILE_FLOW)/views.tcl \
	      > $(TILE_BUILD)/logs/10_views_$$corner.log 2>&1 & jobs="$$jobs $$!"; done; \
	    status=0; for job in $$jobs; do wait $$job || status=1; done; [ $$status -eq 0 ] || exit 1; \
	    for corner in slow typical fast; do \
	      $(PYTHON_EXE) $(TILE_FLOW)/table_views.py --folder $(TILE_BUILD)/views/$$corner \
	        --clock-transitions "$(TILE_VIEW_CLOCK_TRANSITIONS)" --data-transitions "$(TILE_VIEW_DATA_TRANSITIONS)" \
	        --loads "$(TILE_VIEW_LOADS)" --output-arrivals $$(case " $(TILE_VIEW_LATE_CORNERS) " in *" $$corner "*) echo max;; *) echo min;; esac) \
	        --out $(TILE_ORFS_RESULTS)/mic_tile_$$corner.lib || exit 1; \
	      $(PYTHON_EXE) flow/common/liberty_order.py $(TILE_ORFS_RESULTS)/mic_tile_$$corner.lib || exit 1; done'

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
# Constraints of both modes, supplies and macros, then the floorplan and
# scan targets, on the placed tile. The inputs can be pointed elsewhere to
# see a check fail.
TILE_CHECK_SDC      ?= constraints
TILE_CHECK_SETTINGS ?= $(TILE_FLOW)/settings.mk

tile-checks: tile-spares
	for mode in func shift; do \
	  TILE_CHECK_DB=$(TILE_BUILD)/5_spares.odb TILE_CHECK_MODE=$$mode TILE_CHECK_SDC=$(TILE_CHECK_SDC) \
	    TILE_CHECK_SPARE_MAP=$(TILE_BUILD)/5_spares_map.tsv \
	    nice -n 10 $(TILE_OPENROAD) $(TILE_FLOW)/ci_checks.tcl > $(TILE_BUILD)/logs/checks_$$mode.log 2>&1 \
	    || { grep -E '^(FAIL|Error)' $(TILE_BUILD)/logs/checks_$$mode.log; exit 1; }; \
	  grep -E '^(Checks|spares set aside)' $(TILE_BUILD)/logs/checks_$$mode.log; \
	done
	TILE_CHECK_SETTINGS=$(TILE_CHECK_SETTINGS) TILE_CHECK_FLOORPLAN=$(TILE_BUILD)/2_floorplan.odb \
	  TILE_CHECK_DB=$(TILE_BUILD)/5_spares.odb TILE_CHECK_SPARE_MAP=$(TILE_BUILD)/5_spares_map.tsv \
	  nice -n 10 $(TILE_OPENROAD) scripts/check_floorplan.tcl > $(TILE_BUILD)/logs/check_floorplan.log 2>&1 \
	  || { grep -E '^(FAIL|Error)' $(TILE_BUILD)/logs/check_floorplan.log; exit 1; }
	grep -E '^(Floorplan check|PASS|spares set aside)' $(TILE_BUILD)/logs/check_floorplan.log

# Constraints and taps of the placed tile against the sign-off limits
tile-early: tile-place
	nice -n 10 signoff run signoff/mic_tile.toml --early $(TILE_BUILD)/5_place.odb --out build/signoff_early_tile

ci-tile: tile-checks
