# ==============================================================================
# layout.mk
# Layout of release 1.5 in its rectangular outline
# ==============================================================================

# Release 1.5 lays out the synthesized netlist of 1.4 in a rectangle of its
# own (specification section 17), with the constraints, sessions and stage
# scripts of 1.4. Only the floorplan and pins are its own.

NETLIST_1_5  := $(NETLIST_1_4)
SDC_1_5      := $(SDC_1_4)
FLOW_SDC_1_5 := $(FLOW_SDC_1_4)
LAYOUT_1_5   ?= $(BUILD)/layout_1_5
FINAL_1_5    := $(BUILD)/final_1_5

# Hold margins in ps, measured on the routed 1.5 database of run 71 (run
# 74): the optimistic error of the stage's estimate on hold paths at FF
# (99th percentile, endpoints below 60 ps: 8.31 ps at placement, 7.57 ps at
# global route) plus the error of the session against sign-off over every
# endpoint (1.47 ps, scan outputs in shift mode at SS), rounded up to 1.5 ps.
HOLD_MARGIN_CTS_1_5   ?= 9.9
HOLD_MARGIN_ROUTE_1_5 ?= 9.1

# Setup margins in ps of the power recovery at placement and global route,
# those of 1.2 (run 27)
RECOVERY_MARGIN_PLACE_1_5 ?= 50
RECOVERY_MARGIN_ROUTE_1_5 ?= 50

# Setup margins of the hold stages' guards, those of the grade
SETUP_MARGIN_CTS_1_5   ?= 15
SETUP_MARGIN_ROUTE_1_5 ?= 2
SETUP_MARGIN_POST_1_5  ?= 0.5

# The ring node's registers beside the ring pins in the northeast region
# (x0 y0 x1 y1 in um). 1.5 has no branch delays to match, so no delay cells
# go ahead of the gates.
RING_NODE_REGION_1_5   ?= 123.0 110.0 138.4 136.0
CLOCK_ROOT_CELL_1_5    ?=
CLOCK_HALF_CELL_1_5    ?=
CLOCK_QUARTER_CELL_1_5 ?=

LAYOUT_1_5_VARS := RING_NODE_REGION="$(RING_NODE_REGION_1_5)" CLOCK_ROOT_CELL=$(CLOCK_ROOT_CELL_1_5) \
                   CLOCK_HALF_CELL=$(CLOCK_HALF_CELL_1_5) CLOCK_QUARTER_CELL=$(CLOCK_QUARTER_CELL_1_5) \
                   LAYOUT_DIR=$(LAYOUT_1_5) NETLIST=$(NETLIST_1_5) FLOW_SDC=$(FLOW_SDC_1_5) POLL_SCHED_REGION= \
                   RECOVERY_MARGIN_PLACE="$(RECOVERY_MARGIN_PLACE_1_5)" RECOVERY_MARGIN_ROUTE="$(RECOVERY_MARGIN_ROUTE_1_5)"
SESSION_1_5     := flow/1_4/stage.tcl flow/1_4/session.tcl flow/1_4/setup.tcl flow/1_3/session.tcl \
                   flow/1_2/session.tcl tools/layout_timing.tcl

# $(call stage_1_5,SCRIPT,LOG): a stage script of 1.2 or 1.3 in the session of 1.4
stage_1_5 = STAGE_SCRIPT=$(1) $(LAYOUT_1_5_VARS) $(call lay_out,flow/1_4/stage.tcl,$(2))

# $(call spares_kept_1_5,STAGE): every spare placed and connected as placement
# left it, and every register within 25 um of a group; a failure removes the
# stage's database, so that make stops and runs the stage again next time.
spares_kept_1_5 = python3 scripts/spare_check.py $(LAYOUT_1_5)/$(1).def $(LAYOUT_1_5)/spares.txt \
	--distances $(LAYOUT_1_5)/spare_distances_$(1).txt || { rm -f $(LAYOUT_1_5)/$(1).odb; exit 1; }

.PHONY: floorplan_1_5 place_1_5 cts_1_5 global_1_5 route_1_5 layout_1_5

# ------------------------------------------------------------------------------
# Floorplan and pins
# ------------------------------------------------------------------------------

floorplan_1_5: $(LAYOUT_1_5)/1_pins.odb

$(LAYOUT_1_5)/floorplan.sha: FORCE | $(NETLIST_1_5)
	$(call stamp,floorplan,flow/setup.tcl flow/1_4/setup.tcl flow/1_5/floorplan.tcl flow/1_5/macros.tcl \
		flow/1_5/pins.tcl flow/pdn.tcl flow/scan_swap.tcl $(SDC_1_5) $(NETLIST_1_5))

# The pins are placed with the floorplan, which writes both stages.
$(LAYOUT_1_5)/1_pins.odb: $(LAYOUT_1_5)/floorplan.sha
	$(LAYOUT_1_5_VARS) $(call lay_out,flow/1_5/floorplan.tcl,$(LAYOUT_1_5)/1_floorplan.log)

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

place_1_5: $(LAYOUT_1_5)/2_place.odb

$(LAYOUT_1_5)/place.sha: FORCE | $(LAYOUT_1_5)/1_pins.odb
	$(call stamp,place $(RECOVERY_MARGIN_PLACE_1_5) $(RING_NODE_REGION_1_5),$(SESSION_1_5) flow/1_4/place.tcl flow/1_4/spares.tcl \
		flow/1_4/scan_stitch.tcl $(SDC_1_5) $(LAYOUT_1_5)/1_pins.odb)

$(LAYOUT_1_5)/2_place.odb: $(LAYOUT_1_5)/place.sha
	CORNER=SS $(LAYOUT_1_5_VARS) $(call lay_out,flow/1_4/place.tcl,$(LAYOUT_1_5)/2_place.log)
	$(call spares_kept_1_5,2_place)

# ------------------------------------------------------------------------------
# Clock trees and hold repair
# ------------------------------------------------------------------------------

# $(call hold_guard_1_5,STAGE,PARASITICS,LISTS,MARGIN): the stage's result
# timed at SS; a failing guard removes the stage's database, so that make
# stops and runs the stage again next time.
hold_guard_1_5 = ( CORNER=SS GUARD_STAGE=$(1) GUARD_PARASITICS=$(2) GUARD_LISTS="$(3)" GUARD_MARGIN=$(4) \
	GUARD_REPORT=$(LAYOUT_1_5)/guard_$(1).rpt $(call stage_1_5,flow/1_3/hold_guard.tcl,$(LAYOUT_1_5)/guard_$(1).log) ) \
	|| { rm -f $(LAYOUT_1_5)/$(1).odb; exit 1; }; \
	cat $(LAYOUT_1_5)/guard_$(1).rpt

cts_1_5: $(LAYOUT_1_5)/3_cts.odb

$(LAYOUT_1_5)/clock.sha: FORCE | $(LAYOUT_1_5)/2_place.odb
	$(call stamp,clock $(CTS_OPTIONS) $(CLOCK_ROOT_CELL_1_5) $(CLOCK_HALF_CELL_1_5) $(CLOCK_QUARTER_CELL_1_5),flow/setup.tcl flow/1_4/setup.tcl flow/1_4/clock_tree.tcl $(SDC_1_5) \
		$(LAYOUT_1_5)/2_place.odb)

$(LAYOUT_1_5)/3_clock.odb: $(LAYOUT_1_5)/clock.sha
	$(LAYOUT_1_5_VARS) $(call lay_out,flow/1_4/clock_tree.tcl,$(LAYOUT_1_5)/3_clock.log)

$(LAYOUT_1_5)/tree.sha: FORCE | $(LAYOUT_1_5)/3_clock.odb
	$(call stamp,tree,$(SESSION_1_5) flow/1_4/cts.tcl flow/1_4/scan_order.tcl $(SDC_1_5) $(LAYOUT_1_5)/3_clock.odb)

$(LAYOUT_1_5)/3_tree.odb: $(LAYOUT_1_5)/tree.sha
	CORNER=SS $(LAYOUT_1_5_VARS) $(call lay_out,flow/1_4/cts.tcl,$(LAYOUT_1_5)/3_tree.log)
	$(call spares_kept_1_5,3_tree)

$(LAYOUT_1_5)/cts.sha: FORCE | $(LAYOUT_1_5)/3_tree.odb
	$(call stamp,cts HOLD_MARGIN_CTS=$(HOLD_MARGIN_CTS_1_5) $(SETUP_MARGIN_CTS_1_5),$(SESSION_1_5) flow/1_3/hold.tcl \
		flow/1_3/repair.tcl flow/1_4/repair.tcl flow/1_3/hold_guard.tcl $(SDC_1_5) $(LAYOUT_1_5)/3_tree.odb)

$(LAYOUT_1_5)/3_cts.odb: $(LAYOUT_1_5)/cts.sha
	CORNER=FF HOLD_MARGIN_CTS=$(HOLD_MARGIN_CTS_1_5) $(call stage_1_5,flow/1_3/hold.tcl,$(LAYOUT_1_5)/3_cts.log)
	$(call hold_guard_1_5,3_cts,placement,$(LAYOUT_1_5)/hold_cells_cts.txt,$(SETUP_MARGIN_CTS_1_5))
	$(call spares_kept_1_5,3_cts)

# ------------------------------------------------------------------------------
# Route
# ------------------------------------------------------------------------------

global_1_5: $(LAYOUT_1_5)/4_global.odb
route_1_5:  $(LAYOUT_1_5)/5_route.odb

$(LAYOUT_1_5)/global.sha: FORCE | $(LAYOUT_1_5)/3_cts.odb
	$(call stamp,global $(RECOVERY_MARGIN_ROUTE_1_5),$(SESSION_1_5) flow/1_3/route.tcl flow/1_4/keep_hold.tcl \
		$(SDC_1_5) $(LAYOUT_1_5)/3_cts.odb $(LAYOUT_1_5)/hold_cells_cts.txt)

$(LAYOUT_1_5)/4_global.odb: $(LAYOUT_1_5)/global.sha
	CORNER=SS $(call stage_1_5,flow/1_3/route.tcl,$(LAYOUT_1_5)/4_global.log)
	$(call spares_kept_1_5,4_global)

$(LAYOUT_1_5)/route.sha: FORCE | $(LAYOUT_1_5)/4_global.odb
	$(call stamp,route HOLD_MARGIN_ROUTE=$(HOLD_MARGIN_ROUTE_1_5) $(SETUP_MARGIN_ROUTE_1_5),$(SESSION_1_5) \
		flow/1_3/route_hold.tcl flow/1_3/repair.tcl flow/1_4/repair.tcl flow/1_3/hold_guard.tcl $(SDC_1_5) $(LAYOUT_1_5)/4_global.odb)

$(LAYOUT_1_5)/5_route.odb: $(LAYOUT_1_5)/route.sha
	CORNER=FF HOLD_MARGIN_ROUTE=$(HOLD_MARGIN_ROUTE_1_5) $(call stage_1_5,flow/1_3/route_hold.tcl,$(LAYOUT_1_5)/5_route.log)
	$(call hold_guard_1_5,5_route,$(LAYOUT_1_5)/5_route.spef,$(LAYOUT_1_5)/hold_cells_route.txt,$(SETUP_MARGIN_ROUTE_1_5))
	$(call spares_kept_1_5,5_route)

layout_1_5: $(LAYOUT_1_5)/5_route.odb

# ------------------------------------------------------------------------------
# Post-route hold stage
# ------------------------------------------------------------------------------

# The stage of 1.2 on the constraints of 1.4: endpoints below the error of
# the session against sign-off (1.5 ps, run 74) at FF get a delay cell each.
HOLD_THRESHOLD_1_5 ?= 1.5

.PHONY: post_route_1_5 final_1_5 early_1_5

post_route_1_5: $(LAYOUT_1_5)/6_post_route.odb

$(LAYOUT_1_5)/post_route.sha: FORCE | $(LAYOUT_1_5)/5_route.odb
	$(call stamp,post_route HOLD_THRESHOLD=$(HOLD_THRESHOLD_1_5) $(SETUP_MARGIN_POST_1_5),$(SESSION_1_5) \
		$(POST_ROUTE_SCRIPTS) flow/1_3/hold_guard.tcl $(SDC_1_5) $(LAYOUT_1_5)/5_route.odb $(LAYOUT_1_5)/5_route.spef)

$(LAYOUT_1_5)/6_post_route.odb: $(LAYOUT_1_5)/post_route.sha
	rm -f $(addprefix $(LAYOUT_1_5)/6_post_route.,odb def v spef rpt) $(LAYOUT_1_5)/hold_cells_post_route.txt
	CORNER=FF HOLD_THRESHOLD=$(HOLD_THRESHOLD_1_5) POST_ROUTE_INPUT=5_route POST_ROUTE_OUTPUT=6_post_route \
		POST_ROUTE_SDC=$(FLOW_SDC_1_5) $(call stage_1_5,flow/1_2/post_route.tcl,$(LAYOUT_1_5)/6_post_route.log)
	$(call hold_guard_1_5,6_post_route,$(LAYOUT_1_5)/6_post_route.spef,$(LAYOUT_1_5)/hold_cells_post_route.txt,$(SETUP_MARGIN_POST_1_5))
	$(call spares_kept_1_5,6_post_route)

# ------------------------------------------------------------------------------
# Final views
# ------------------------------------------------------------------------------

FINAL_1_5_STAGE ?= 6_post_route
MACRO_LEFS_1_5  := $(MACRO_LEFS) $(PLATFORM)/lef/fakeram7_256x256.lef

final_1_5: $(FINAL_1_5)/kajaani_txp.gds

$(FINAL_1_5)/kajaani_txp.def: $(LAYOUT_1_5)/$(FINAL_1_5_STAGE).odb
	@mkdir -p $(@D)
	cp $(LAYOUT_1_5)/$(FINAL_1_5_STAGE).def $@
	cp $(LAYOUT_1_5)/$(FINAL_1_5_STAGE).v $(FINAL_1_5)/kajaani_txp.v
	cp $(LAYOUT_1_5)/$(FINAL_1_5_STAGE).spef $(FINAL_1_5)/kajaani_txp.spef

$(FINAL_1_5)/kajaani_txp.gds: $(FINAL_1_5)/kajaani_txp.def
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
		--template $(PLATFORM)/KLayout/asap7.lyt --output $(FINAL_1_5)/klayout.lyt \
		--lef-files $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) $(MACRO_LEFS_1_5) \
		--reference-dir $(FINAL_1_5) > $(FINAL_1_5)/gds.log 2>&1
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=kajaani_txp \
		-rd in_def=$(FINAL_1_5)/kajaani_txp.def -rd in_files="$(CELL_GDS)" -rd seal_file="" \
		-rd out_file=$@ -rd tech_file=$(FINAL_1_5)/klayout.lyt -rd layer_map="" \
		-r $(FLOW_HOME)/util/def2stream.py >> $(FINAL_1_5)/gds.log 2>&1 || { tail -20 $(FINAL_1_5)/gds.log; exit 1; }

# ------------------------------------------------------------------------------
# Early sign-off and path groups
# ------------------------------------------------------------------------------

early_1_5: $(LAYOUT_1_5)/2_place.odb
	signoff run signoff/kajaani_txp_1_5.toml --early $(LAYOUT_1_5)/2_place.def --out $(BUILD)/signoff_early_1_5

PATH_GROUP_STAGES_1_5 ?= 2_place:placement 4_global:global_routing

path_groups_1_5: $(LAYOUT_1_5)/4_global.odb
	@for entry in $(PATH_GROUP_STAGES_1_5); do \
		stage=$${entry%%:*}; parasitics=$${entry#*:}; \
		PATH_GROUPS_STAGE=$$stage PATH_GROUPS_PARASITICS=$$parasitics PATH_GROUPS_OUT=$(LAYOUT_1_5)/path_groups_$$stage.txt \
			CORNER=SS $(LAYOUT_1_5_VARS) $(call lay_out,flow/1_4/path_groups.tcl,$(LAYOUT_1_5)/path_groups_$$stage.log) || exit 1; \
		cat $(LAYOUT_1_5)/path_groups_$$stage.txt; \
	done

