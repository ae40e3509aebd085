# ==============================================================================
# layout.mk
# Synthesis and layout of the 1 GHz grade (release 1.3)
# ==============================================================================

# The grade is the RTL of 1.1 (the patched copy of eco/change.mk) built at
# the grade's periods, inside the abstract of 1.1.

SDC_1_3         := $(wildcard constraints_1_3/*.sdc) $(SDC)
FLOW_SDC_1_3    := constraints_1_3/flow.sdc
GRADE_SYNTH_DIR := $(BUILD)/synth_1_3
NETLIST_1_3     := $(GRADE_SYNTH_DIR)/kajaani_txp.v
LAYOUT_1_3      ?= $(BUILD)/layout_1_3
FINAL_1_3       := $(BUILD)/final_1_3

# Threshold flavors of synthesis, the first giving the flip-flops
GRADE_VTS ?= RVT LVT

# Setup margins in ps of the power recovery at placement and global route,
# empty for none
RECOVERY_MARGIN_PLACE_1_3 ?=
RECOVERY_MARGIN_ROUTE_1_3 ?=

# Hold margins in ps, those of 1.2 (flow/1_2/layout.mk)
HOLD_MARGIN_CTS_1_3   ?= 10.7
HOLD_MARGIN_ROUTE_1_3 ?= 8.2

# Setup margins in ps that each hold stage's result must keep at SS through
# its hold cells (flow/1_3/hold_guard.tcl): the optimistic error of the
# stage's parasitics on setup at SS (99th percentile, endpoints below 200
# ps: 14.3 ps at placement, 1.4 ps at most at global route) plus the error
# of the flow against sign-off (0.5 ps), measured on the grade (run 32).
SETUP_MARGIN_CTS_1_3   ?= 15
SETUP_MARGIN_ROUTE_1_3 ?= 2
SETUP_MARGIN_POST_1_3  ?= 0.5

# $(call hold_guard,STAGE,PARASITICS,LISTS,MARGIN): the stage's result timed
# at SS; a failing guard removes the stage's database, so that make stops and
# runs the stage again next time.
hold_guard = ( CORNER=SS GUARD_STAGE=$(1) GUARD_PARASITICS=$(2) GUARD_LISTS="$(3)" GUARD_MARGIN=$(4) \
	GUARD_REPORT=$(LAYOUT_1_3)/guard_$(1).rpt $(LAYOUT_1_3_VARS) \
	$(call lay_out,flow/1_3/hold_guard.tcl,$(LAYOUT_1_3)/guard_$(1).log) ) || { rm -f $(LAYOUT_1_3)/$(1).odb; exit 1; }; \
	cat $(LAYOUT_1_3)/guard_$(1).rpt

FLOORPLAN_1_3 ?= flow/floorplan.tcl

LAYOUT_1_3_VARS := LAYOUT_DIR=$(LAYOUT_1_3) NETLIST=$(NETLIST_1_3) FLOW_SDC=$(FLOW_SDC_1_3) POLL_SCHED_REGION= \
                   RECOVERY_MARGIN_PLACE="$(RECOVERY_MARGIN_PLACE_1_3)" RECOVERY_MARGIN_ROUTE="$(RECOVERY_MARGIN_ROUTE_1_3)"
SESSION_1_3     := flow/1_3/session.tcl flow/1_2/session.tcl tools/layout_timing.tcl

.PHONY: synth_1_3 floorplan_1_3 place_1_3 cts_1_3 global_1_3 route_1_3 layout_1_3

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

synth_1_3: $(NETLIST_1_3)

$(GRADE_SYNTH_DIR)/inputs.sha: FORCE | $(CHANGE_SRC)/applied
	$(call stamp,LANES=$(LANES) $(GRADE_VTS),$(CHANGE_RTL) $(SDC_1_3) tools/synth_1_3.tcl)

$(NETLIST_1_3): $(GRADE_SYNTH_DIR)/inputs.sha
	rm -rf $(GRADE_SYNTH_DIR)/stages
	$(call synthesize_grade,$(GRADE_SYNTH_DIR),$(LANES),$(CHANGE_RTL),$(FLOW_SDC_1_3),$(GRADE_VTS))

# ------------------------------------------------------------------------------
# Floorplan and pins
# ------------------------------------------------------------------------------

floorplan_1_3: $(LAYOUT_1_3)/1_pins.odb

$(LAYOUT_1_3)/floorplan.sha: FORCE | $(NETLIST_1_3)
	$(call stamp,floorplan,flow/setup.tcl $(FLOORPLAN_1_3) flow/macros.tcl flow/pdn.tcl flow/pins.tcl \
		flow/scan_swap.tcl $(wildcard flow/1_3/macros.tcl) $(SDC) $(NETLIST_1_3))

$(LAYOUT_1_3)/1_floorplan.odb: $(LAYOUT_1_3)/floorplan.sha
	$(LAYOUT_1_3_VARS) $(call lay_out,$(FLOORPLAN_1_3),$(LAYOUT_1_3)/1_floorplan.log)

$(LAYOUT_1_3)/pins.sha: FORCE | $(LAYOUT_1_3)/1_floorplan.odb $(FINAL_1_1_DIR)/kajaani_txp.def
	$(call stamp,pins,$(SESSION_1_3) flow/1_2/pins.tcl $(LAYOUT_1_3)/1_floorplan.odb $(FINAL_1_1_DIR)/kajaani_txp.def)

$(LAYOUT_1_3)/1_pins.odb: $(LAYOUT_1_3)/pins.sha
	CORNER=SS PIN_SOURCE_DEF=$(FINAL_1_1_DIR)/kajaani_txp.def $(LAYOUT_1_3_VARS) \
		$(call lay_out,flow/1_2/pins.tcl,$(LAYOUT_1_3)/1_pins.log)

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

place_1_3: $(LAYOUT_1_3)/2_place.odb

$(LAYOUT_1_3)/place.sha: FORCE | $(LAYOUT_1_3)/1_pins.odb
	$(call stamp,place $(RECOVERY_MARGIN_PLACE_1_3),$(SESSION_1_3) flow/1_3/place.tcl flow/scan_stitch.tcl \
		$(SDC_1_3) $(LAYOUT_1_3)/1_pins.odb)

$(LAYOUT_1_3)/2_place.odb: $(LAYOUT_1_3)/place.sha
	CORNER=SS $(LAYOUT_1_3_VARS) $(call lay_out,flow/1_3/place.tcl,$(LAYOUT_1_3)/2_place.log)

# ------------------------------------------------------------------------------
# Clock trees and hold repair
# ------------------------------------------------------------------------------

cts_1_3: $(LAYOUT_1_3)/3_cts.odb

$(LAYOUT_1_3)/clock.sha: FORCE | $(LAYOUT_1_3)/2_place.odb
	$(call stamp,clock $(CTS_OPTIONS),flow/setup.tcl flow/1_3/clock_tree.tcl $(SDC_1_3) $(LAYOUT_1_3)/2_place.odb)

$(LAYOUT_1_3)/3_clock.odb: $(LAYOUT_1_3)/clock.sha
	$(LAYOUT_1_3_VARS) $(call lay_out,flow/1_3/clock_tree.tcl,$(LAYOUT_1_3)/3_clock.log)

$(LAYOUT_1_3)/tree.sha: FORCE | $(LAYOUT_1_3)/3_clock.odb
	$(call stamp,tree,$(SESSION_1_3) flow/1_3/cts.tcl flow/1_2/scan_order.tcl $(SDC_1_3) $(LAYOUT_1_3)/3_clock.odb)

$(LAYOUT_1_3)/3_tree.odb: $(LAYOUT_1_3)/tree.sha
	CORNER=SS $(LAYOUT_1_3_VARS) $(call lay_out,flow/1_3/cts.tcl,$(LAYOUT_1_3)/3_tree.log)

$(LAYOUT_1_3)/cts.sha: FORCE | $(LAYOUT_1_3)/3_tree.odb
	$(call stamp,cts HOLD_MARGIN_CTS=$(HOLD_MARGIN_CTS_1_3) $(SETUP_MARGIN_CTS_1_3),$(SESSION_1_3) flow/1_3/hold.tcl \
		flow/1_3/repair.tcl flow/1_3/hold_guard.tcl $(SDC_1_3) $(LAYOUT_1_3)/3_tree.odb)

$(LAYOUT_1_3)/3_cts.odb: $(LAYOUT_1_3)/cts.sha
	CORNER=FF HOLD_MARGIN_CTS=$(HOLD_MARGIN_CTS_1_3) $(LAYOUT_1_3_VARS) \
		$(call lay_out,flow/1_3/hold.tcl,$(LAYOUT_1_3)/3_cts.log)
	$(call hold_guard,3_cts,placement,$(LAYOUT_1_3)/hold_cells_cts.txt,$(SETUP_MARGIN_CTS_1_3))

# ------------------------------------------------------------------------------
# Route
# ------------------------------------------------------------------------------

global_1_3: $(LAYOUT_1_3)/4_global.odb
route_1_3:  $(LAYOUT_1_3)/5_route.odb

$(LAYOUT_1_3)/global.sha: FORCE | $(LAYOUT_1_3)/3_cts.odb
	$(call stamp,global $(RECOVERY_MARGIN_ROUTE_1_3),$(SESSION_1_3) flow/1_3/route.tcl $(SDC_1_3) $(LAYOUT_1_3)/3_cts.odb)

$(LAYOUT_1_3)/4_global.odb: $(LAYOUT_1_3)/global.sha
	CORNER=SS $(LAYOUT_1_3_VARS) $(call lay_out,flow/1_3/route.tcl,$(LAYOUT_1_3)/4_global.log)

$(LAYOUT_1_3)/route.sha: FORCE | $(LAYOUT_1_3)/4_global.odb
	$(call stamp,route HOLD_MARGIN_ROUTE=$(HOLD_MARGIN_ROUTE_1_3) $(SETUP_MARGIN_ROUTE_1_3),$(SESSION_1_3) \
		flow/1_3/route_hold.tcl flow/1_3/repair.tcl flow/1_3/hold_guard.tcl $(SDC_1_3) $(LAYOUT_1_3)/4_global.odb)

$(LAYOUT_1_3)/5_route.odb: $(LAYOUT_1_3)/route.sha
	CORNER=FF HOLD_MARGIN_ROUTE=$(HOLD_MARGIN_ROUTE_1_3) $(LAYOUT_1_3_VARS) \
		$(call lay_out,flow/1_3/route_hold.tcl,$(LAYOUT_1_3)/5_route.log)
	$(call hold_guard,5_route,$(LAYOUT_1_3)/5_route.spef,$(LAYOUT_1_3)/hold_cells_route.txt,$(SETUP_MARGIN_ROUTE_1_3))

layout_1_3: $(LAYOUT_1_3)/5_route.odb

# ------------------------------------------------------------------------------
# Setup by path group
# ------------------------------------------------------------------------------

# The table of the plan's path groups at SS for the placed, global-routed
# and routed stages (flow/1_3/path_groups.tcl).
.PHONY: path_groups_1_3

PATH_GROUP_STAGES_1_3 ?= 2_place:placement 4_global:global_routing

path_groups_1_3: $(LAYOUT_1_3)/4_global.odb
	@for entry in $(PATH_GROUP_STAGES_1_3); do \
		stage=$${entry%%:*}; parasitics=$${entry#*:}; \
		PATH_GROUPS_STAGE=$$stage PATH_GROUPS_PARASITICS=$$parasitics \
		PATH_GROUPS_OUT=$(LAYOUT_1_3)/path_groups_$$stage.txt CORNER=SS $(LAYOUT_1_3_VARS) \
			$(call lay_out,flow/1_3/path_groups.tcl,$(LAYOUT_1_3)/path_groups_$$stage.log) || exit 1; \
		cat $(LAYOUT_1_3)/path_groups_$$stage.txt; \
	done

# ------------------------------------------------------------------------------
# Post-route hold stage
# ------------------------------------------------------------------------------

# The stage of 1.2 (flow/1_2/post_route.tcl) on the grade's constraints:
# endpoints below the error of the flow against sign-off at FF get a delay
# cell each.
HOLD_THRESHOLD_1_3 ?= 1.1

.PHONY: post_route_1_3 final_1_3

post_route_1_3: $(LAYOUT_1_3)/6_post_route.odb

$(LAYOUT_1_3)/post_route.sha: FORCE | $(LAYOUT_1_3)/5_route.odb
	$(call stamp,post_route HOLD_THRESHOLD=$(HOLD_THRESHOLD_1_3) $(SETUP_MARGIN_POST_1_3),$(POST_ROUTE_SCRIPTS) \
		flow/1_3/hold_guard.tcl $(SDC_1_3) $(LAYOUT_1_3)/5_route.odb $(LAYOUT_1_3)/5_route.spef)

$(LAYOUT_1_3)/6_post_route.odb: $(LAYOUT_1_3)/post_route.sha
	rm -f $(addprefix $(LAYOUT_1_3)/6_post_route.,odb def v spef rpt) $(LAYOUT_1_3)/hold_cells_post_route.txt
	LAYOUT_DIR=$(LAYOUT_1_3) CORNER=FF HOLD_THRESHOLD=$(HOLD_THRESHOLD_1_3) \
		POST_ROUTE_INPUT=5_route POST_ROUTE_OUTPUT=6_post_route POST_ROUTE_SDC=$(FLOW_SDC_1_3) \
		$(call lay_out,flow/1_2/post_route.tcl,$(LAYOUT_1_3)/6_post_route.log)
	$(call hold_guard,6_post_route,$(LAYOUT_1_3)/6_post_route.spef,$(LAYOUT_1_3)/hold_cells_post_route.txt,$(SETUP_MARGIN_POST_1_3))

# ------------------------------------------------------------------------------
# Final views
# ------------------------------------------------------------------------------

FINAL_1_3_STAGE ?= 6_post_route

final_1_3: $(FINAL_1_3)/kajaani_txp.gds

$(FINAL_1_3)/kajaani_txp.def: $(LAYOUT_1_3)/$(FINAL_1_3_STAGE).odb
	@mkdir -p $(@D)
	cp $(LAYOUT_1_3)/$(FINAL_1_3_STAGE).def $@
	cp $(LAYOUT_1_3)/$(FINAL_1_3_STAGE).v $(FINAL_1_3)/kajaani_txp.v
	cp $(LAYOUT_1_3)/$(FINAL_1_3_STAGE).spef $(FINAL_1_3)/kajaani_txp.spef

$(FINAL_1_3)/kajaani_txp.gds: $(FINAL_1_3)/kajaani_txp.def
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
		--template $(PLATFORM)/KLayout/asap7.lyt --output $(FINAL_1_3)/klayout.lyt \
		--lef-files $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) $(MACRO_LEFS) \
		--reference-dir $(FINAL_1_3) > $(FINAL_1_3)/gds.log 2>&1
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=kajaani_txp \
		-rd in_def=$(FINAL_1_3)/kajaani_txp.def -rd in_files="$(CELL_GDS)" -rd seal_file="" \
		-rd out_file=$@ -rd tech_file=$(FINAL_1_3)/klayout.lyt -rd layer_map="" \
		-r $(FLOW_HOME)/util/def2stream.py >> $(FINAL_1_3)/gds.log 2>&1 || { tail -20 $(FINAL_1_3)/gds.log; exit 1; }

# ------------------------------------------------------------------------------
# Damaged case of the hold guard
# ------------------------------------------------------------------------------

# A delay cell put on the worst setup path of the tree stage's result must
# fail the guard.
.PHONY: hold_guard_cases_1_3

hold_guard_cases_1_3: $(LAYOUT_1_3)/3_cts.odb
	@mkdir -p $(BUILD)/hold_guard_cases
	@if (CORNER=SS GUARD_STAGE=3_cts GUARD_PARASITICS=placement GUARD_LISTS=$(LAYOUT_1_3)/hold_cells_cts.txt \
		GUARD_MARGIN=$(SETUP_MARGIN_CTS_1_3) GUARD_CASE=tests/cases/guard/long_branch.tcl \
		GUARD_REPORT=$(BUILD)/hold_guard_cases/long_branch.rpt $(LAYOUT_1_3_VARS) \
		$(call lay_out,flow/1_3/hold_guard.tcl,$(BUILD)/hold_guard_cases/long_branch.log)) > /dev/null; then \
		echo "not rejected: tests/cases/guard/long_branch.tcl"; exit 1; \
	fi
	@grep -q '^HOLD GUARD FAIL' $(BUILD)/hold_guard_cases/long_branch.rpt \
		|| { echo "stopped without a verdict: tests/cases/guard/long_branch.tcl"; exit 1; }
	@echo "rejected as expected: tests/cases/guard/long_branch.tcl ($$(grep -A1 '^below' $(BUILD)/hold_guard_cases/long_branch.rpt | tail -1))"

# ------------------------------------------------------------------------------
# Early sign-off
# ------------------------------------------------------------------------------

.PHONY: early_1_3

early_1_3: $(LAYOUT_1_3)/2_place.odb
	signoff run $(SIGNOFF_CONFIG_1_3) --early $(LAYOUT_1_3)/2_place.def --out $(BUILD)/signoff_early_1_3

# ------------------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------------------

# The routed grade with every hold cell of its stages marked
PICTURE_1_3    ?= doc/images/release_1_3.png
HOLD_CELLS_1_3 := $(LAYOUT_1_3)/picture_cells.txt

.PHONY: picture_1_3

$(HOLD_CELLS_1_3): $(LAYOUT_1_3)/$(FINAL_1_3_STAGE).odb
	cat $(foreach stage,cts route post_route,$(LAYOUT_1_3)/hold_cells_$(stage).txt) > $@

picture_1_3: final_1_3 $(HOLD_CELLS_1_3)
	@mkdir -p $(PICTURE_WORK) $(dir $(PICTURE_1_3))
	PICTURE_NO_NEW_CELLS= PICTURE_DEF=$(FINAL_1_3)/kajaani_txp.def PICTURE_NEW_CELLS=$(HOLD_CELLS_1_3) \
		PICTURE_NEW_LABEL='hold cells' PICTURE_TITLE='kajaani_txp 1.3 (1 GHz), hold cells of every stage' \
		PICTURE=$(PICTURE_WORK)/release_1_3.png python3 $(PICTURE_SCRIPT)
	$(call reduce_picture,$(PICTURE_WORK)/release_1_3.png,$(PICTURE_1_3))
