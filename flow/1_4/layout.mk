# ==============================================================================
# layout.mk
# Sources, synthesis and layout of release 1.4
# ==============================================================================

# Release 1.4 is the RTL of 1.1 with the index tables in one wide macro
# each (wide/rtl.patch), applied to a copy as eco/rtl.patch is, and laid out
# at 1.25 ns inside the abstract of 1.1.

WIDE_SRC     := $(BUILD)/wide/src
WIDE_PATCHES := eco/rtl.patch wide/rtl.patch $(wildcard eco/tb.patch)
WIDE_RTL      = $(addprefix $(WIDE_SRC)/,$(RTL)) $(WIDE_SRC)/rtl/txp_sram_256x256.sv
SDC_1_4      := $(wildcard constraints_1_4/*.sdc) $(SDC)
FLOW_SDC_1_4 := constraints_1_4/flow.sdc
SYNTH_1_4    := $(BUILD)/synth_1_4
NETLIST_1_4  := $(SYNTH_1_4)/kajaani_txp.v

.PHONY: wide_sources synth_1_4

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------

wide_sources: $(WIDE_SRC)/applied

$(WIDE_SRC)/inputs.sha: FORCE
	$(call stamp,wide sources,$(RTL) $(wildcard tb/*) $(WIDE_PATCHES))

$(WIDE_SRC)/applied: $(WIDE_SRC)/inputs.sha
	rm -rf $(WIDE_SRC)/rtl $(WIDE_SRC)/tb
	cp -r rtl tb $(WIDE_SRC)/
	for patch in $(WIDE_PATCHES); do \
		patch -p1 -s -F0 -d $(WIDE_SRC) < $$patch || exit 1; \
	done
	@find $(WIDE_SRC) -name '*.orig' -delete
	touch $@

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

synth_1_4: $(NETLIST_1_4)

$(SYNTH_1_4)/inputs.sha: FORCE | $(WIDE_SRC)/applied
	$(call stamp,LANES=$(LANES),$(WIDE_RTL) $(SDC_1_4) tools/synth_1_4.tcl)

$(NETLIST_1_4): $(SYNTH_1_4)/inputs.sha
	rm -rf $(SYNTH_1_4)/stages
	$(call synthesize_1_4,$(SYNTH_1_4),$(LANES),$(WIDE_RTL))

# ------------------------------------------------------------------------------
# Layout settings
# ------------------------------------------------------------------------------

LAYOUT_1_4 ?= $(BUILD)/layout_1_4
FINAL_1_4  := $(BUILD)/final_1_4

# Hold margins in ps, measured on the routed 1.4 database (run 61): the
# optimistic error of the stage's estimate on hold paths at FF (99th
# percentile, endpoints below 60 ps: 7.66 ps at placement, 8.55 ps at global
# route) plus the error of the flow against sign-off (1.1 ps, which the
# session of 1.4 keeps, 0.94 ps at most on hold). The global-route margin of
# 1.2 (8.2 ps) is below what 1.4 needs.
HOLD_MARGIN_CTS_1_4   ?= 8.8
HOLD_MARGIN_ROUTE_1_4 ?= 9.7

# Setup margins in ps of the power recovery at placement and global route,
# those of 1.2 (run 27)
RECOVERY_MARGIN_PLACE_1_4 ?= 50
RECOVERY_MARGIN_ROUTE_1_4 ?= 50

# Setup margins of the hold stages' guards, those of the grade
SETUP_MARGIN_CTS_1_4   ?= 15
SETUP_MARGIN_ROUTE_1_4 ?= 2
SETUP_MARGIN_POST_1_4  ?= 0.5

# The ring node's registers beside the ring pins (x0 y0 x1 y1 in um), and the
# delay cells that put the branches on 1.1's insertion delay, empty for none
RING_NODE_REGION_1_4   ?= 140.0 84.0 155.8 97.7
CLOCK_ROOT_CELL_1_4    ?=
CLOCK_HALF_CELL_1_4    ?= BUFx6f_ASAP7_75t_R
CLOCK_QUARTER_CELL_1_4 ?= BUFx4_ASAP7_75t_R

LAYOUT_1_4_VARS := RING_NODE_REGION="$(RING_NODE_REGION_1_4)" CLOCK_ROOT_CELL=$(CLOCK_ROOT_CELL_1_4) \
                   CLOCK_HALF_CELL=$(CLOCK_HALF_CELL_1_4) CLOCK_QUARTER_CELL=$(CLOCK_QUARTER_CELL_1_4) \
                   LAYOUT_DIR=$(LAYOUT_1_4) NETLIST=$(NETLIST_1_4) FLOW_SDC=$(FLOW_SDC_1_4) POLL_SCHED_REGION= \
                   RECOVERY_MARGIN_PLACE="$(RECOVERY_MARGIN_PLACE_1_4)" RECOVERY_MARGIN_ROUTE="$(RECOVERY_MARGIN_ROUTE_1_4)"
SESSION_1_4     := flow/1_4/stage.tcl flow/1_4/session.tcl flow/1_4/setup.tcl flow/1_3/session.tcl \
                   flow/1_2/session.tcl tools/layout_timing.tcl

# $(call stage_1_4,SCRIPT,LOG): a stage script of 1.2 or 1.3 in the session of 1.4
stage_1_4 = STAGE_SCRIPT=$(1) $(LAYOUT_1_4_VARS) $(call lay_out,flow/1_4/stage.tcl,$(2))

# $(call spares_kept_1_4,STAGE): every spare placed and connected as placement
# left it, and every register within 25 um of a group; a failure removes the
# stage's database, so that make stops and runs the stage again next time.
spares_kept_1_4 = python3 scripts/spare_check.py $(LAYOUT_1_4)/$(1).def $(LAYOUT_1_4)/spares.txt \
	--distances $(LAYOUT_1_4)/spare_distances_$(1).txt || { rm -f $(LAYOUT_1_4)/$(1).odb; exit 1; }

.PHONY: floorplan_1_4 place_1_4 cts_1_4 global_1_4 route_1_4 layout_1_4

# ------------------------------------------------------------------------------
# Floorplan and pins
# ------------------------------------------------------------------------------

floorplan_1_4: $(LAYOUT_1_4)/1_pins.odb

$(LAYOUT_1_4)/floorplan.sha: FORCE | $(NETLIST_1_4)
	$(call stamp,floorplan,flow/setup.tcl flow/1_4/setup.tcl flow/1_4/floorplan.tcl flow/1_4/macros.tcl flow/pdn.tcl \
		flow/pins.tcl flow/scan_swap.tcl $(SDC_1_4) $(NETLIST_1_4))

$(LAYOUT_1_4)/1_floorplan.odb: $(LAYOUT_1_4)/floorplan.sha
	$(LAYOUT_1_4_VARS) $(call lay_out,flow/1_4/floorplan.tcl,$(LAYOUT_1_4)/1_floorplan.log)

$(LAYOUT_1_4)/pins.sha: FORCE | $(LAYOUT_1_4)/1_floorplan.odb $(FINAL_1_1_DIR)/kajaani_txp.def
	$(call stamp,pins,$(SESSION_1_4) flow/1_2/pins.tcl $(LAYOUT_1_4)/1_floorplan.odb $(FINAL_1_1_DIR)/kajaani_txp.def)

$(LAYOUT_1_4)/1_pins.odb: $(LAYOUT_1_4)/pins.sha
	CORNER=SS PIN_SOURCE_DEF=$(FINAL_1_1_DIR)/kajaani_txp.def $(call stage_1_4,flow/1_2/pins.tcl,$(LAYOUT_1_4)/1_pins.log)

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

place_1_4: $(LAYOUT_1_4)/2_place.odb

$(LAYOUT_1_4)/place.sha: FORCE | $(LAYOUT_1_4)/1_pins.odb
	$(call stamp,place $(RECOVERY_MARGIN_PLACE_1_4) $(RING_NODE_REGION_1_4),$(SESSION_1_4) flow/1_4/place.tcl flow/1_4/spares.tcl \
		flow/1_4/scan_stitch.tcl $(SDC_1_4) $(LAYOUT_1_4)/1_pins.odb)

$(LAYOUT_1_4)/2_place.odb: $(LAYOUT_1_4)/place.sha
	CORNER=SS $(LAYOUT_1_4_VARS) $(call lay_out,flow/1_4/place.tcl,$(LAYOUT_1_4)/2_place.log)
	$(call spares_kept_1_4,2_place)

# ------------------------------------------------------------------------------
# Clock trees and hold repair
# ------------------------------------------------------------------------------

# $(call hold_guard_1_4,STAGE,PARASITICS,LISTS,MARGIN): the stage's result
# timed at SS; a failing guard removes the stage's database, so that make
# stops and runs the stage again next time.
hold_guard_1_4 = ( CORNER=SS GUARD_STAGE=$(1) GUARD_PARASITICS=$(2) GUARD_LISTS="$(3)" GUARD_MARGIN=$(4) \
	GUARD_REPORT=$(LAYOUT_1_4)/guard_$(1).rpt $(call stage_1_4,flow/1_3/hold_guard.tcl,$(LAYOUT_1_4)/guard_$(1).log) ) \
	|| { rm -f $(LAYOUT_1_4)/$(1).odb; exit 1; }; \
	cat $(LAYOUT_1_4)/guard_$(1).rpt

cts_1_4: $(LAYOUT_1_4)/3_cts.odb

$(LAYOUT_1_4)/clock.sha: FORCE | $(LAYOUT_1_4)/2_place.odb
	$(call stamp,clock $(CTS_OPTIONS) $(CLOCK_ROOT_CELL_1_4) $(CLOCK_HALF_CELL_1_4) $(CLOCK_QUARTER_CELL_1_4),flow/setup.tcl flow/1_4/setup.tcl flow/1_4/clock_tree.tcl $(SDC_1_4) \
		$(LAYOUT_1_4)/2_place.odb)

$(LAYOUT_1_4)/3_clock.odb: $(LAYOUT_1_4)/clock.sha
	$(LAYOUT_1_4_VARS) $(call lay_out,flow/1_4/clock_tree.tcl,$(LAYOUT_1_4)/3_clock.log)

$(LAYOUT_1_4)/tree.sha: FORCE | $(LAYOUT_1_4)/3_clock.odb
	$(call stamp,tree,$(SESSION_1_4) flow/1_4/cts.tcl flow/1_4/scan_order.tcl $(SDC_1_4) $(LAYOUT_1_4)/3_clock.odb)

$(LAYOUT_1_4)/3_tree.odb: $(LAYOUT_1_4)/tree.sha
	CORNER=SS $(LAYOUT_1_4_VARS) $(call lay_out,flow/1_4/cts.tcl,$(LAYOUT_1_4)/3_tree.log)
	$(call spares_kept_1_4,3_tree)

$(LAYOUT_1_4)/cts.sha: FORCE | $(LAYOUT_1_4)/3_tree.odb
	$(call stamp,cts HOLD_MARGIN_CTS=$(HOLD_MARGIN_CTS_1_4) $(SETUP_MARGIN_CTS_1_4),$(SESSION_1_4) flow/1_3/hold.tcl \
		flow/1_3/repair.tcl flow/1_4/repair.tcl flow/1_3/hold_guard.tcl $(SDC_1_4) $(LAYOUT_1_4)/3_tree.odb)

$(LAYOUT_1_4)/3_cts.odb: $(LAYOUT_1_4)/cts.sha
	CORNER=FF HOLD_MARGIN_CTS=$(HOLD_MARGIN_CTS_1_4) $(call stage_1_4,flow/1_3/hold.tcl,$(LAYOUT_1_4)/3_cts.log)
	$(call hold_guard_1_4,3_cts,placement,$(LAYOUT_1_4)/hold_cells_cts.txt,$(SETUP_MARGIN_CTS_1_4))
	$(call spares_kept_1_4,3_cts)

# ------------------------------------------------------------------------------
# Route
# ------------------------------------------------------------------------------

global_1_4: $(LAYOUT_1_4)/4_global.odb
route_1_4:  $(LAYOUT_1_4)/5_route.odb

$(LAYOUT_1_4)/global.sha: FORCE | $(LAYOUT_1_4)/3_cts.odb
	$(call stamp,global $(RECOVERY_MARGIN_ROUTE_1_4),$(SESSION_1_4) flow/1_3/route.tcl flow/1_4/keep_hold.tcl \
		$(SDC_1_4) $(LAYOUT_1_4)/3_cts.odb $(LAYOUT_1_4)/hold_cells_cts.txt)

$(LAYOUT_1_4)/4_global.odb: $(LAYOUT_1_4)/global.sha
	CORNER=SS $(call stage_1_4,flow/1_3/route.tcl,$(LAYOUT_1_4)/4_global.log)
	$(call spares_kept_1_4,4_global)

$(LAYOUT_1_4)/route.sha: FORCE | $(LAYOUT_1_4)/4_global.odb
	$(call stamp,route HOLD_MARGIN_ROUTE=$(HOLD_MARGIN_ROUTE_1_4) $(SETUP_MARGIN_ROUTE_1_4),$(SESSION_1_4) \
		flow/1_3/route_hold.tcl flow/1_3/repair.tcl flow/1_4/repair.tcl flow/1_3/hold_guard.tcl $(SDC_1_4) $(LAYOUT_1_4)/4_global.odb)

$(LAYOUT_1_4)/5_route.odb: $(LAYOUT_1_4)/route.sha
	CORNER=FF HOLD_MARGIN_ROUTE=$(HOLD_MARGIN_ROUTE_1_4) $(call stage_1_4,flow/1_3/route_hold.tcl,$(LAYOUT_1_4)/5_route.log)
	$(call hold_guard_1_4,5_route,$(LAYOUT_1_4)/5_route.spef,$(LAYOUT_1_4)/hold_cells_route.txt,$(SETUP_MARGIN_ROUTE_1_4))
	$(call spares_kept_1_4,5_route)

layout_1_4: $(LAYOUT_1_4)/5_route.odb

# ------------------------------------------------------------------------------
# Post-route hold stage
# ------------------------------------------------------------------------------

# The stage of 1.2 on the constraints of 1.4: endpoints below the error of
# the flow against sign-off at FF get a delay cell each.
HOLD_THRESHOLD_1_4 ?= 1.1

.PHONY: post_route_1_4 final_1_4 early_1_4

post_route_1_4: $(LAYOUT_1_4)/6_post_route.odb

$(LAYOUT_1_4)/post_route.sha: FORCE | $(LAYOUT_1_4)/5_route.odb
	$(call stamp,post_route HOLD_THRESHOLD=$(HOLD_THRESHOLD_1_4) $(SETUP_MARGIN_POST_1_4),$(SESSION_1_4) \
		$(POST_ROUTE_SCRIPTS) flow/1_3/hold_guard.tcl $(SDC_1_4) $(LAYOUT_1_4)/5_route.odb $(LAYOUT_1_4)/5_route.spef)

$(LAYOUT_1_4)/6_post_route.odb: $(LAYOUT_1_4)/post_route.sha
	rm -f $(addprefix $(LAYOUT_1_4)/6_post_route.,odb def v spef rpt) $(LAYOUT_1_4)/hold_cells_post_route.txt
	CORNER=FF HOLD_THRESHOLD=$(HOLD_THRESHOLD_1_4) POST_ROUTE_INPUT=5_route POST_ROUTE_OUTPUT=6_post_route \
		POST_ROUTE_SDC=$(FLOW_SDC_1_4) $(call stage_1_4,flow/1_2/post_route.tcl,$(LAYOUT_1_4)/6_post_route.log)
	$(call hold_guard_1_4,6_post_route,$(LAYOUT_1_4)/6_post_route.spef,$(LAYOUT_1_4)/hold_cells_post_route.txt,$(SETUP_MARGIN_POST_1_4))
	$(call spares_kept_1_4,6_post_route)

# ------------------------------------------------------------------------------
# Final views
# ------------------------------------------------------------------------------

FINAL_1_4_STAGE ?= 6_post_route
MACRO_LEFS_1_4  := $(MACRO_LEFS) $(PLATFORM)/lef/fakeram7_256x256.lef

final_1_4: $(FINAL_1_4)/kajaani_txp.gds

$(FINAL_1_4)/kajaani_txp.def: $(LAYOUT_1_4)/$(FINAL_1_4_STAGE).odb
	@mkdir -p $(@D)
	cp $(LAYOUT_1_4)/$(FINAL_1_4_STAGE).def $@
	cp $(LAYOUT_1_4)/$(FINAL_1_4_STAGE).v $(FINAL_1_4)/kajaani_txp.v
	cp $(LAYOUT_1_4)/$(FINAL_1_4_STAGE).spef $(FINAL_1_4)/kajaani_txp.spef

$(FINAL_1_4)/kajaani_txp.gds: $(FINAL_1_4)/kajaani_txp.def
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
		--template $(PLATFORM)/KLayout/asap7.lyt --output $(FINAL_1_4)/klayout.lyt \
		--lef-files $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) $(MACRO_LEFS_1_4) \
		--reference-dir $(FINAL_1_4) > $(FINAL_1_4)/gds.log 2>&1
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=kajaani_txp \
		-rd in_def=$(FINAL_1_4)/kajaani_txp.def -rd in_files="$(CELL_GDS)" -rd seal_file="" \
		-rd out_file=$@ -rd tech_file=$(FINAL_1_4)/klayout.lyt -rd layer_map="" \
		-r $(FLOW_HOME)/util/def2stream.py >> $(FINAL_1_4)/gds.log 2>&1 || { tail -20 $(FINAL_1_4)/gds.log; exit 1; }

# ------------------------------------------------------------------------------
# Early sign-off and path groups
# ------------------------------------------------------------------------------

early_1_4: $(LAYOUT_1_4)/2_place.odb
	signoff run signoff/kajaani_txp_1_4.toml --early $(LAYOUT_1_4)/2_place.def --out $(BUILD)/signoff_early_1_4

PATH_GROUP_STAGES_1_4 ?= 2_place:placement 4_global:global_routing

path_groups_1_4: $(LAYOUT_1_4)/4_global.odb
	@for entry in $(PATH_GROUP_STAGES_1_4); do \
		stage=$${entry%%:*}; parasitics=$${entry#*:}; \
		PATH_GROUPS_STAGE=$$stage PATH_GROUPS_PARASITICS=$$parasitics PATH_GROUPS_OUT=$(LAYOUT_1_4)/path_groups_$$stage.txt \
			CORNER=SS $(LAYOUT_1_4_VARS) $(call lay_out,flow/1_4/path_groups.tcl,$(LAYOUT_1_4)/path_groups_$$stage.log) || exit 1; \
		cat $(LAYOUT_1_4)/path_groups_$$stage.txt; \
	done

# ------------------------------------------------------------------------------
# Lane area for the channel width
# ------------------------------------------------------------------------------

.PHONY: lane_area_1_4

lane_area_1_4: $(WIDE_SRC)/applied
	$(call unit_area,$(BUILD)/lane_area_1_4,txp_update,$(WIDE_SRC)/rtl/txp_lane.sv $(WIDE_SRC)/rtl/txp_update.sv)
	$(call unit_area,$(BUILD)/lane_area_1_4/lane,txp_lane,$(WIDE_SRC)/rtl/txp_lane.sv)
	@grep -h 'cells, ' $(BUILD)/lane_area_1_4/area.log $(BUILD)/lane_area_1_4/lane/area.log
