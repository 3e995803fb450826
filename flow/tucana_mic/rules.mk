# ============================================================================
# rules.mk  Top flow of tucana_mic from synthesis to placement
# ============================================================================
# Included by the root Makefile and run from the project root. Each stage
# goes through the stage runner, which skips it while its inputs hold.

TOP_FLOW     := flow/tucana_mic
TOP_MAKEFILE := $(firstword $(MAKEFILE_LIST))
include $(TOP_FLOW)/settings.mk

TOP_STAGE    = taskset -c $(TOP_CPUS) flow/common/run_stage.sh $(TOP_BUILD)
TOP_OPENROAD = openroad -exit -no_init -no_splash -threads $(TOP_THREADS)
# The platform flow runs alone (-j1): its synthesis rule gives two targets
# one recipe, which a parallel make runs twice at once into one folder
TOP_ORFS     = $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(TOP_FLOW)/config.mk WORK_HOME=$(TOP_BUILD) FLOW_VARIANT=base \
  NUM_CORES=$(TOP_THREADS) "DONT_USE_CELLS=$(TOP_DONT_USE)"
TOP_ORFS_RESULTS = $(TOP_BUILD)/results/asap7/tucana_mic/base

TOP_SYNTH_INPUTS = $(filter-out rtl/mic_tile%.v,$(sort $(wildcard rtl/*.v))) \
  constraints/tucana_mic_func.sdc $(TOP_FLOW)/config.mk $(TILE_LEF) $(TILE_LIB_SLOW)
TOP_FLOORPLAN_VARIABLES = TOP_CHANNEL_WIDTH TOP_STRIP_HEIGHT TOP_APB_WIDTH TOP_SCAN_WIDTH \
  TOP_ESTIMATOR_WIDTH TOP_MACRO_HALO TOP_TAP_DISTANCE TOP_SRAM_GAP
TOP_PLACE_VARIABLES = TOP_DONT_USE TOP_MIN_ROUTING_LAYER TOP_MAX_ROUTING_LAYER TOP_PLACE_DENSITY \
  TOP_TIE_SEPARATION TILE_LIB_SLOW

.PHONY: top-views top-synth top-orfs-synth top-floorplan top-pdn top-scan top-global-place top-place \
  top-image top-early

# ----------------------------------------------------------------------------
# Provisional tile views
# ----------------------------------------------------------------------------
# An abstract of the planned tile size with estimated arcs, written from the
# tile's ports, for runs that start before the tile flow has finished
top-views:
	$(TOP_STAGE) 0_tile_views "" "$(TILE_LEF) $(TILE_LIB_SLOW) $(TILE_LIB_TYPICAL) $(TILE_LIB_FAST)" \
	  "$(TOP_FLOW)/tile_views.py $(TILE_PORTS)" \
	  "TILE_SIZE TILE_LEF TILE_LIB_SLOW TILE_LIB_TYPICAL TILE_LIB_FAST" -- \
	  $(PYTHON_EXE) $(TOP_FLOW)/tile_views.py --verilog $(TILE_PORTS) \
	    --width $(word 1,$(TILE_SIZE)) --height $(word 2,$(TILE_SIZE)) \
	    --lef $(TILE_LEF) --lib-slow $(TILE_LIB_SLOW) --lib-typical $(TILE_LIB_TYPICAL) \
	    --lib-fast $(TILE_LIB_FAST)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# The provisional views stand in where the tile flow has not run, as in CI
PROVISIONAL_TILE_VIEWS = $(TOP_BUILD)/tile_views

top-synth: $(if $(filter $(PROVISIONAL_TILE_VIEWS)/%,$(TILE_LEF)),top-views,tile-views)
	$(TOP_STAGE) 1_synth "" "$(TOP_BUILD)/1_synth.odb $(TOP_BUILD)/1_synth.v" \
	  "$(TOP_SYNTH_INPUTS)" "TOP_DONT_USE ASAP7_USE_VT" -- \
	  $(MAKE) --no-print-directory -f $(TOP_MAKEFILE) top-orfs-synth

top-orfs-synth:
	$(TOP_ORFS) clean_synth
	$(TOP_ORFS) synth
	cp $(TOP_ORFS_RESULTS)/1_synth.odb $(TOP_BUILD)/1_synth.odb
	cp $(TOP_ORFS_RESULTS)/1_2_yosys.v $(TOP_BUILD)/1_synth.v
	mkdir -p $(TOP_BUILD)/reports
	cp $(TOP_BUILD)/reports/asap7/tucana_mic/base/synth_stat.txt $(TOP_BUILD)/reports/1_synth_stat.txt

# ----------------------------------------------------------------------------
# Floorplan, power grid, scan and placement
# ----------------------------------------------------------------------------
top-floorplan: top-synth
	$(TOP_STAGE) 2_floorplan 1_synth "$(TOP_BUILD)/2_floorplan.odb" \
	  "$(TOP_FLOW)/floorplan.tcl" "$(TOP_FLOORPLAN_VARIABLES)" -- \
	  $(TOP_OPENROAD) $(TOP_FLOW)/floorplan.tcl

top-pdn: top-floorplan
	$(TOP_STAGE) 3_pdn 2_floorplan "$(TOP_BUILD)/3_pdn.odb" \
	  "$(TOP_FLOW)/pdn.tcl" "" -- \
	  $(TOP_OPENROAD) $(TOP_FLOW)/pdn.tcl

top-scan: top-pdn
	$(TOP_STAGE) 4_scan 3_pdn "$(TOP_BUILD)/4_scan.odb" \
	  "$(TOP_FLOW)/scan.tcl flow/common/scan_replace.tcl flow/common/scan_stitch.tcl" \
	  "TOP_CLK_CHAINS TOP_PCLK_CHAIN TOP_SCAN_RETIME_CELL TOP_PLACE_DENSITY TOP_CHANNEL_WIDTH TOP_MACRO_HALO TOP_SCAN_WIDTH" -- \
	  $(TOP_OPENROAD) $(TOP_FLOW)/scan.tcl

top-global-place: top-scan
	$(TOP_STAGE) 5_1_global 4_scan "$(TOP_BUILD)/5_1_global.odb" \
	  "$(TOP_FLOW)/global_place.tcl flow/common/read_liberty.tcl constraints/tucana_mic_func.sdc \
	   $(TILE_LIB_SLOW)" \
	  "$(TOP_PLACE_VARIABLES)" -- \
	  $(TOP_OPENROAD) $(TOP_FLOW)/global_place.tcl

top-place: top-global-place
	$(TOP_STAGE) 5_place 5_1_global "$(TOP_BUILD)/5_place.odb" \
	  "$(TOP_FLOW)/place.tcl $(TOP_FLOW)/place_finish.tcl flow/common/read_liberty.tcl \
	   constraints/tucana_mic_func.sdc $(TILE_LIB_SLOW)" \
	  "$(TOP_PLACE_VARIABLES)" -- \
	  sh -c '$(TOP_OPENROAD) $(TOP_FLOW)/place.tcl && $(TOP_OPENROAD) $(TOP_FLOW)/place_finish.tcl'

# ----------------------------------------------------------------------------
# Picture and early sign-off of the placed top
# ----------------------------------------------------------------------------
top-image: top-place
	$(TOP_STAGE) 5_place_image 5_place "$(TOP_BUILD)/reports/5_place.png" \
	  "$(TOP_FLOW)/layout_image.tcl $(TOP_FLOW)/layout_image.py" "" -- \
	  $(TOP_OPENROAD) $(TOP_FLOW)/layout_image.tcl

top-early: top-place
	taskset -c $(TOP_CPUS) nice -n 10 signoff run signoff/tucana_mic.toml --early $(TOP_BUILD)/5_place.odb \
	  --out build/signoff_early_top

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
top-spares: top-place
	$(TOP_STAGE) 5_spares 5_place "$(TOP_BUILD)/5_spares.odb $(TOP_BUILD)/5_spares_map.tsv" \
	  "$(TOP_FLOW)/spares.tcl flow/common/spares.tcl flow/common/read_liberty.tcl" \
	  "ASAP7_USE_VT TOP_SPARE_GROUPS TOP_SPARE_REACH" -- \
	  $(TOP_OPENROAD) $(TOP_FLOW)/spares.tcl

.PHONY: top-spares

# ----------------------------------------------------------------------------
# Clock trees, routing, fill and GDS
# ----------------------------------------------------------------------------
TOP_MACRO_VIEWS = $(TILE_LIB_SLOW) $(TILE_LIB_FAST) $(TILE_LEF)
TOP_CTS_VARIABLES = TOP_DONT_USE_PLACED TOP_MIN_CLOCK_LAYER TOP_CLOCK_ROOT_BUFFER TOP_CLOCK_BUFFERS \
  TOP_CLOCK_TREE_BUFFER TOP_CLOCK_LEAF_BUFFER TOP_INPUT_CLOCK_CLUSTER TOP_INPUT_CLOCK_DIAMETER \
  TOP_INPUT_CLOCK_BUFFER TOP_INPUT_CLOCK_REACH TOP_INPUT_CLOCK_LEAD TOP_INPUT_CLOCK_ROUNDS \
  SRAM_NAME TOP_CTS_ARGS TOP_CLOCK_DRIVER_REACH TOP_PORT_SKEW_LIMIT TOP_PORT_CLOCK_RESERVE TOP_PORT_CLOCK_LEVELS TOP_SRAM_CLOCK_LEAD TOP_SRAM_CLOCK_BUFFER TOP_HOLD_DELAY_CELLS TOP_SETUP_MARGIN TOP_HOLD_MARGIN TOP_HOLD_BUFFER_PERCENT \
  TOP_PORT_SKEW_RESERVE TOP_PORT_CLOCK_ROUNDS
TOP_FINAL = $(TOP_ORFS_RESULTS)/6_final

top-cts: top-spares
	$(TOP_STAGE) 6_cts 5_spares "$(TOP_BUILD)/6_cts.odb" \
	  "$(TOP_FLOW)/cts.tcl $(TOP_FLOW)/port_clocks.tcl flow/common/scan_reorder.tcl flow/common/read_corners.tcl constraints/tucana_mic_func.sdc constraints/tucana_mic_shift.sdc $(TOP_MACRO_VIEWS)" \
	  "$(TOP_CTS_VARIABLES)" -- \
	  $(TOP_OPENROAD) $(TOP_FLOW)/cts.tcl

top-global-route: top-cts
	$(TOP_STAGE) 7_1_global_route 6_cts "$(TOP_BUILD)/7_1_global_route.odb" \
	  "$(TOP_FLOW)/global_route.tcl flow/common/read_corners.tcl constraints/tucana_mic_func.sdc constraints/tucana_mic_shift.sdc" \
	  "TOP_ROUTING_ADJUSTMENT TOP_HOLD_BUFFER_PERCENT TOP_SETUP_MARGIN TOP_HOLD_MARGIN TOP_SLEW_MARGIN TOP_HOLD_DELAY_CELLS \
	   TOP_GLOBAL_ROUTE_THREADS" -- \
	  openroad -exit -no_init -no_splash -threads $(TOP_GLOBAL_ROUTE_THREADS) $(TOP_FLOW)/global_route.tcl

top-route: top-global-route
	taskset -c $(TOP_ROUTE_CPUS) flow/common/run_stage.sh $(TOP_BUILD) 7_route 7_1_global_route \
	  "$(TOP_BUILD)/7_route.odb" \
	  "$(TOP_FLOW)/route.tcl flow/common/read_corners.tcl constraints/tucana_mic_func.sdc" \
	  "TOP_DROUTE_END_ITERATION TOP_ANTENNA_ROUNDS TOP_ROUTE_THREADS" -- \
	  openroad -exit -no_init -no_splash -threads $(TOP_ROUTE_THREADS) $(TOP_FLOW)/route.tcl

# One reserved access to every open spare output, cleared of other wiring
top-access: top-route
	taskset -c $(TOP_ROUTE_CPUS) flow/common/run_stage.sh $(TOP_BUILD) 7_access 7_route "$(TOP_BUILD)/7_access.odb" \
	  "flow/common/spare_access.tcl scripts/spare_map.tcl $(TOP_BUILD)/5_spares_map.tsv" \
	  "TOP_MIN_ROUTING_LAYER TOP_MAX_ROUTING_LAYER TOP_MIN_CLOCK_LAYER TOP_DROUTE_END_ITERATION TOP_ROUTE_THREADS" -- \
	  env ACCESS_IN=$(TOP_BUILD)/7_route.odb ACCESS_OUT=$(TOP_BUILD)/7_access.odb \
	    ACCESS_SPARE_MAP=$(TOP_BUILD)/5_spares_map.tsv ACCESS_REPORT=$(TOP_BUILD)/reports/7_access.txt \
	    ACCESS_SIGNAL_LAYERS=$(TOP_MIN_ROUTING_LAYER)-$(TOP_MAX_ROUTING_LAYER) \
	    ACCESS_CLOCK_LAYERS=$(TOP_MIN_CLOCK_LAYER)-$(TOP_MAX_ROUTING_LAYER) \
	    ACCESS_DROUTE_END_ITERATION=$(TOP_DROUTE_END_ITERATION) \
	  openroad -exit -no_init -no_splash -threads $(TOP_ROUTE_THREADS) flow/common/spare_access.tcl

top-eco: top-access
	$(TOP_STAGE) 7_eco 7_access "$(TOP_BUILD)/7_eco.odb" \
	  "$(TOP_FLOW)/eco.tcl $(TOP_FLOW)/eco_apply.tcl $(TOP_FLOW)/port_clocks.tcl flow/common/read_corners.tcl \
	   constraints/tucana_mic_func.sdc constraints/tucana_mic_shift.sdc" \
	  "TOP_ECO_ROUNDS TOP_ECO_SETUP_RESERVE TOP_ECO_HOLD_RESERVE TOP_PORT_SKEW_LIMIT TOP_ECO_PORT_SKEW_RESERVE TOP_ECO_PORT_SKEW_LEVELS \
	   TOP_ECO_HOLD_TARGET TOP_ECO_LEAF_HOLD_FLOOR TOP_PORT_SKEW_RESERVE TOP_INPUT_CLOCK_LEAD" -- \
	  sh -c '$(TOP_OPENROAD) $(TOP_FLOW)/eco.tcl && $(TOP_OPENROAD) $(TOP_FLOW)/eco_apply.tcl'

top-finish: top-eco
	$(TOP_STAGE) 8_finish 7_eco "$(TOP_FINAL).odb $(TOP_FINAL).def $(TOP_FINAL).v $(TOP_FINAL).spef" \
	  "$(TOP_FLOW)/finish.tcl flow/common/read_corners.tcl flow/common/final_names.tcl constraints/tucana_mic_func.sdc" "" -- \
	  $(TOP_OPENROAD) $(TOP_FLOW)/finish.tcl

# The platform flow's merge, whose writer stamps the time into every header,
# run by flow/common/gds_merge.py without it, so that one database gives
# one GDS. The SRAM has no layout in the kit, so its cell stays empty.
TOP_CELL_GDS = $(foreach flavour,$(ASAP7_USE_VT),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(subst VT,,$(flavour))_220121a.gds)

top-gds: top-finish
	$(TOP_STAGE) 9_gds 8_finish "$(TOP_FINAL).gds" "$(TILE_GDS) flow/common/gds_merge.py" "" -- \
	  $(MAKE) --no-print-directory -f $(TOP_MAKEFILE) top-orfs-gds

top-orfs-gds:
	rm -f $(TOP_ORFS_RESULTS)/6_1_merged.gds $(TOP_FINAL).gds
	$(TOP_ORFS) do-klayout_tech do-klayout
	klayout -v
	GDS_ALLOW_EMPTY=$(SRAM_NAME) klayout -zz -rd design_name=tucana_mic -rd in_def=$(TOP_FINAL).def \
	  -rd in_files="$(TOP_CELL_GDS) $(TILE_GDS)" -rd out_file=$(TOP_FINAL).gds \
	  -rd tech_file=$(TOP_BUILD)/objects/asap7/tucana_mic/base/klayout.lyt \
	  -rd orfs_util=$(FLOW_HOME)/util -r flow/common/gds_merge.py

# Picture of the routed top with its tiles, SRAMs and cells by unit
top-route-image: top-finish
	$(TOP_STAGE) 8_finish_image 8_finish "$(TOP_BUILD)/reports/8_finish.png" \
	  "$(TOP_FLOW)/route_image.tcl $(TOP_FLOW)/route_image.py" "" -- \
	  env TOP_IMAGE_ODB=$(TOP_FINAL).odb TOP_IMAGE_PNG=$(TOP_BUILD)/reports/8_finish.png \
	  TOP_IMAGE_SPARE_MAP=$(TOP_BUILD)/5_spares_map.tsv \
	  $(TOP_OPENROAD) $(TOP_FLOW)/route_image.tcl

.PHONY: top-cts top-global-route top-route top-eco top-access top-finish top-gds top-orfs-gds top-route-image

# ----------------------------------------------------------------------------
# Views for chip integration
# ----------------------------------------------------------------------------
# One corner a session, slow first, which also writes the abstract
TOP_VIEWS_OUT = $(TOP_ORFS_RESULTS)/tucana_mic.lef $(TOP_ORFS_RESULTS)/tucana_mic_slow.lib \
  $(TOP_ORFS_RESULTS)/tucana_mic_typical.lib $(TOP_ORFS_RESULTS)/tucana_mic_fast.lib

top-views-final: top-gds
	$(TOP_STAGE) 10_views 9_gds "$(TOP_VIEWS_OUT)" \
	  "$(TOP_FLOW)/views.tcl flow/common/read_liberty.tcl flow/common/liberty_order.py constraints/tucana_mic_views.sdc" "" -- \
	  sh -c 'for corner in slow typical fast; do \
	    TOP_VIEW_CORNER=$$corner $(TOP_OPENROAD) $(TOP_FLOW)/views.tcl || exit 1; \
	    $(PYTHON_EXE) flow/common/liberty_order.py $(TOP_ORFS_RESULTS)/tucana_mic_$$corner.lib || exit 1; done'

.PHONY: top-views-final
