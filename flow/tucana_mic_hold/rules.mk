# ============================================================================
# rules.mk  Estimate hold ECO stages on release 1.1's routed top
# ============================================================================
# Included by the root Makefile. The ECO starts from release 1.1's final top
# database and reads the parasitics that release 1.1's top sign-off run
# extracted, so that run must have written them first. Fill, extraction,
# GDS and views reuse release 1.1's own stage scripts on the ECO's build.

HOLD_BUILD        ?= build/tucana_mic_hold
HOLD_START         = $(TOP_FINAL).odb
HOLD_START_SIGNOFF = build/signoff/tucana_mic
HOLD_PARASITICS    = $(HOLD_START_SIGNOFF)/parasitics/SS.spef $(HOLD_START_SIGNOFF)/parasitics/FF.spef
HOLD_RESULTS       = $(HOLD_BUILD)/results/asap7/tucana_mic/base
HOLD_FINAL         = $(HOLD_RESULTS)/6_final
HOLD_STAGE         = taskset -c $(TOP_CPUS) flow/common/run_stage.sh $(HOLD_BUILD)
HOLD_ROUTE_STAGE   = taskset -c $(TOP_ROUTE_CPUS) flow/common/run_stage.sh $(HOLD_BUILD)
HOLD_ENV           = TOP_BUILD=$(HOLD_BUILD) HOLD_BUILD=$(HOLD_BUILD)

HOLD_ECO_VARIABLES = TOP_HOLD_MARGIN TOP_MIN_ROUTING_LAYER TOP_MAX_ROUTING_LAYER TOP_MIN_CLOCK_LAYER \
  TOP_ROUTING_ADJUSTMENT ASAP7_USE_VT

.PHONY: hold-eco hold-route hold-finish hold-gds hold-views-final

# ----------------------------------------------------------------------------
# Netlist change, placement and global routing
# ----------------------------------------------------------------------------
hold-eco: top-views-final
	$(HOLD_STAGE) 1_eco "" "$(HOLD_BUILD)/1_eco.odb" \
	  "eco/estimate_hold/eco.tcl $(HOLD_START) $(HOLD_PARASITICS) flow/common/read_corners.tcl \
	   constraints/tucana_mic_func.sdc $(TOP_MACRO_VIEWS)" \
	  "$(HOLD_ECO_VARIABLES)" -- \
	  env $(HOLD_ENV) HOLD_START_ODB=$(HOLD_START) HOLD_START_PARASITICS=$(HOLD_START_SIGNOFF)/parasitics \
	  $(TOP_OPENROAD) eco/estimate_hold/eco.tcl

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------
hold-route: hold-eco
	$(HOLD_ROUTE_STAGE) 2_route 1_eco "$(HOLD_BUILD)/7_eco.odb" \
	  "eco/estimate_hold/eco_route.tcl" "TOP_DROUTE_END_ITERATION TOP_ROUTE_THREADS" -- \
	  env $(HOLD_ENV) openroad -exit -no_init -no_splash -threads $(TOP_ROUTE_THREADS) \
	  eco/estimate_hold/eco_route.tcl

# ----------------------------------------------------------------------------
# Fill, extraction, GDS and views
# ----------------------------------------------------------------------------
hold-finish: hold-route
	$(HOLD_STAGE) 8_finish 2_route "$(HOLD_FINAL).odb $(HOLD_FINAL).def $(HOLD_FINAL).v $(HOLD_FINAL).spef" \
	  "$(TOP_FLOW)/finish.tcl flow/common/read_corners.tcl flow/common/final_names.tcl \
	   constraints/tucana_mic_func.sdc" "" -- \
	  env $(HOLD_ENV) $(TOP_OPENROAD) $(TOP_FLOW)/finish.tcl

hold-gds: hold-finish
	$(HOLD_STAGE) 9_gds 8_finish "$(HOLD_FINAL).gds" "$(TILE_GDS)" "" -- \
	  $(MAKE) --no-print-directory -f $(TOP_MAKEFILE) top-orfs-gds TOP_BUILD=$(HOLD_BUILD)

hold-views-final: hold-gds
	$(HOLD_STAGE) 10_views 9_gds \
	  "$(HOLD_RESULTS)/tucana_mic.lef $(HOLD_RESULTS)/tucana_mic_slow.lib \
	   $(HOLD_RESULTS)/tucana_mic_typical.lib $(HOLD_RESULTS)/tucana_mic_fast.lib" \
	  "$(TOP_FLOW)/views.tcl flow/common/read_liberty.tcl constraints/tucana_mic_views.sdc" "" -- \
	  sh -c 'for corner in slow typical fast; do \
	    $(HOLD_ENV) TOP_VIEW_CORNER=$$corner $(TOP_OPENROAD) $(TOP_FLOW)/views.tcl || exit 1; done'

# ----------------------------------------------------------------------------
# Hold at the changed clock leaves
# ----------------------------------------------------------------------------
# Every register of a leaf that gained a sink, timed at FF on release 1.1's
# sign-off parasitics and on the ECO's own extraction
HOLD_LEAF_ENV = LEAF_CHANGES=$(HOLD_BUILD)/reports/1_eco_changes.txt

.PHONY: hold-leaf-hold
hold-leaf-hold: hold-finish
	$(HOLD_STAGE) 8_leaf_hold 8_finish "$(HOLD_BUILD)/reports/8_leaf_hold_after.tsv" \
	  "eco/estimate_hold/leaf_hold.tcl $(HOLD_START_SIGNOFF)/parasitics/FF.spef" "" -- \
	  sh -c '$(HOLD_LEAF_ENV) LEAF_ODB=$(HOLD_START) LEAF_SPEF=$(HOLD_START_SIGNOFF)/parasitics/FF.spef \
	    LEAF_OUT=$(HOLD_BUILD)/reports/8_leaf_hold_before.tsv $(TOP_OPENROAD) eco/estimate_hold/leaf_hold.tcl && \
	    $(HOLD_LEAF_ENV) LEAF_ODB=$(HOLD_FINAL).odb LEAF_SPEF=$(HOLD_FINAL).spef \
	    LEAF_OUT=$(HOLD_BUILD)/reports/8_leaf_hold_after.tsv LEAF_BEFORE=$(HOLD_BUILD)/reports/8_leaf_hold_before.tsv \
	    $(TOP_OPENROAD) eco/estimate_hold/leaf_hold.tcl'

# ----------------------------------------------------------------------------
# Inside 'make signoff'
# ----------------------------------------------------------------------------
# Release 1.1's top sign-off run empties its folder first, so the ECO
# starts only after that run has written its parasitics
.PHONY: hold-after-signoff
hold-after-signoff: signoff-top-status
	$(MAKE) --no-print-directory hold-views-final
