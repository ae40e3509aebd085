# ==============================================================================
# layout.mk
# Layout, views and checks of release 1.2
# ==============================================================================

LAYOUT_1_2  := $(BUILD)/layout_1_2
FINAL_1_2   := $(BUILD)/final_1_2
HANDOFF_1_2 := $(BUILD)/handoff_1_2

# Hold margins of the stages in ps: the estimate error of the stage's
# parasitics on hold paths at FF (99th percentile of the optimistic error,
# 9.6 ps at placement and 7.1 ps at global route) plus the error of the
# flow against sign-off (1.1 ps), both measured in run 23.
HOLD_MARGIN_CTS   ?= 10.7
HOLD_MARGIN_ROUTE ?= 8.2

POLL_SCHED_REGION ?=

# Setup margins in ps of the power recovery at placement and global route,
# empty for none (run 27)
RECOVERY_MARGIN_PLACE ?= 50
RECOVERY_MARGIN_ROUTE ?= 50

LAYOUT_1_2_VARS := LAYOUT_DIR=$(LAYOUT_1_2) NETLIST=$(CHANGE_NETLIST) POLL_SCHED_REGION="$(POLL_SCHED_REGION)" \
                   RECOVERY_MARGIN_PLACE="$(RECOVERY_MARGIN_PLACE)" RECOVERY_MARGIN_ROUTE="$(RECOVERY_MARGIN_ROUTE)"
SESSION_1_2     := flow/1_2/session.tcl tools/layout_timing.tcl

.PHONY: layout_1_2 floorplan_1_2 place_1_2 cts_1_2 route_1_2 post_route_1_2 final_1_2 picture_1_2_cases \
        post_route_checked_1_2 early_1_2

layout_1_2: $(LAYOUT_1_2)/5_route.odb

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# The floorplan of 1.0 on the netlist of 1.1: outline, macros, grid, pins
# and scan swap are those of the released stage.
floorplan_1_2: $(LAYOUT_1_2)/1_floorplan.odb

$(LAYOUT_1_2)/floorplan.sha: FORCE | $(CHANGE_NETLIST)
	$(call stamp,floorplan,$(FLOORPLAN_SCRIPTS) $(SDC) $(CHANGE_NETLIST))

$(LAYOUT_1_2)/1_floorplan.odb: $(LAYOUT_1_2)/floorplan.sha
	$(LAYOUT_1_2_VARS) $(call lay_out,flow/floorplan.tcl,$(LAYOUT_1_2)/1_floorplan.log)

# The pins of the released abstract replace those that the pin placer chose
# for the new netlist.
$(LAYOUT_1_2)/pins.sha: FORCE | $(LAYOUT_1_2)/1_floorplan.odb $(FINAL_1_1_DIR)/kajaani_txp.def
	$(call stamp,pins,$(SESSION_1_2) flow/1_2/pins.tcl $(LAYOUT_1_2)/1_floorplan.odb $(FINAL_1_1_DIR)/kajaani_txp.def)

$(LAYOUT_1_2)/1_pins.odb: $(LAYOUT_1_2)/pins.sha
	CORNER=SS PIN_SOURCE_DEF=$(FINAL_1_1_DIR)/kajaani_txp.def $(LAYOUT_1_2_VARS) \
		$(call lay_out,flow/1_2/pins.tcl,$(LAYOUT_1_2)/1_pins.log)

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

place_1_2: $(LAYOUT_1_2)/2_place.odb

$(LAYOUT_1_2)/place.sha: FORCE | $(LAYOUT_1_2)/1_pins.odb
	$(call stamp,place $(POLL_SCHED_REGION) $(RECOVERY_MARGIN_PLACE),$(SESSION_1_2) flow/1_2/place.tcl flow/scan_stitch.tcl $(SDC) $(LAYOUT_1_2)/1_pins.odb)

$(LAYOUT_1_2)/2_place.odb: $(LAYOUT_1_2)/place.sha
	CORNER=SS $(LAYOUT_1_2_VARS) $(call lay_out,flow/1_2/place.tcl,$(LAYOUT_1_2)/2_place.log)

# ------------------------------------------------------------------------------
# Clock trees and hold repair
# ------------------------------------------------------------------------------

cts_1_2: $(LAYOUT_1_2)/3_cts.odb

$(LAYOUT_1_2)/clock.sha: FORCE | $(LAYOUT_1_2)/2_place.odb
	$(call stamp,clock $(CTS_OPTIONS),flow/setup.tcl flow/1_2/clock_tree.tcl $(SDC) $(LAYOUT_1_2)/2_place.odb)

$(LAYOUT_1_2)/3_clock.odb: $(LAYOUT_1_2)/clock.sha
	$(LAYOUT_1_2_VARS) $(call lay_out,flow/1_2/clock_tree.tcl,$(LAYOUT_1_2)/3_clock.log)

$(LAYOUT_1_2)/tree.sha: FORCE | $(LAYOUT_1_2)/3_clock.odb
	$(call stamp,tree,$(SESSION_1_2) flow/1_2/cts.tcl $(wildcard flow/1_2/scan_order.tcl) $(SDC) $(LAYOUT_1_2)/3_clock.odb)

$(LAYOUT_1_2)/3_tree.odb: $(LAYOUT_1_2)/tree.sha
	CORNER=SS $(LAYOUT_1_2_VARS) $(call lay_out,flow/1_2/cts.tcl,$(LAYOUT_1_2)/3_tree.log)

$(LAYOUT_1_2)/cts.sha: FORCE | $(LAYOUT_1_2)/3_tree.odb
	$(call stamp,cts HOLD_MARGIN_CTS=$(HOLD_MARGIN_CTS),$(SESSION_1_2) flow/1_2/hold.tcl flow/1_2/repair.tcl $(SDC) $(LAYOUT_1_2)/3_tree.odb)

$(LAYOUT_1_2)/3_cts.odb: $(LAYOUT_1_2)/cts.sha
	CORNER=FF HOLD_MARGIN_CTS=$(HOLD_MARGIN_CTS) $(LAYOUT_1_2_VARS) \
		$(call lay_out,flow/1_2/hold.tcl,$(LAYOUT_1_2)/3_cts.log)

# ------------------------------------------------------------------------------
# Route
# ------------------------------------------------------------------------------

route_1_2: $(LAYOUT_1_2)/5_route.odb

$(LAYOUT_1_2)/global.sha: FORCE | $(LAYOUT_1_2)/3_cts.odb
	$(call stamp,global $(RECOVERY_MARGIN_ROUTE),$(SESSION_1_2) flow/1_2/route.tcl $(SDC) $(LAYOUT_1_2)/3_cts.odb)

$(LAYOUT_1_2)/4_global.odb: $(LAYOUT_1_2)/global.sha
	CORNER=SS $(LAYOUT_1_2_VARS) $(call lay_out,flow/1_2/route.tcl,$(LAYOUT_1_2)/4_global.log)

$(LAYOUT_1_2)/route.sha: FORCE | $(LAYOUT_1_2)/4_global.odb
	$(call stamp,route HOLD_MARGIN_ROUTE=$(HOLD_MARGIN_ROUTE),$(SESSION_1_2) flow/1_2/route_hold.tcl flow/1_2/repair.tcl \
		$(SDC) $(LAYOUT_1_2)/4_global.odb)

$(LAYOUT_1_2)/5_route.odb: $(LAYOUT_1_2)/route.sha
	CORNER=FF HOLD_MARGIN_ROUTE=$(HOLD_MARGIN_ROUTE) $(LAYOUT_1_2_VARS) \
		$(call lay_out,flow/1_2/route_hold.tcl,$(LAYOUT_1_2)/5_route.log)

# ------------------------------------------------------------------------------
# Final views
# ------------------------------------------------------------------------------

FINAL_1_2_STAGE ?= 6_post_route

final_1_2: $(FINAL_1_2)/kajaani_txp.gds

$(FINAL_1_2)/kajaani_txp.def: $(LAYOUT_1_2)/$(FINAL_1_2_STAGE).odb
	@mkdir -p $(@D)
	cp $(LAYOUT_1_2)/$(FINAL_1_2_STAGE).def $@
	cp $(LAYOUT_1_2)/$(FINAL_1_2_STAGE).v $(FINAL_1_2)/kajaani_txp.v
	cp $(LAYOUT_1_2)/$(FINAL_1_2_STAGE).spef $(FINAL_1_2)/kajaani_txp.spef

$(FINAL_1_2)/kajaani_txp.gds: $(FINAL_1_2)/kajaani_txp.def
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
		--template $(PLATFORM)/KLayout/asap7.lyt --output $(FINAL_1_2)/klayout.lyt \
		--lef-files $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) $(MACRO_LEFS) \
		--reference-dir $(FINAL_1_2) > $(FINAL_1_2)/gds.log 2>&1
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=kajaani_txp \
		-rd in_def=$(FINAL_1_2)/kajaani_txp.def -rd in_files="$(CELL_GDS)" -rd seal_file="" \
		-rd out_file=$@ -rd tech_file=$(FINAL_1_2)/klayout.lyt -rd layer_map="" \
		-r $(FLOW_HOME)/util/def2stream.py >> $(FINAL_1_2)/gds.log 2>&1 || { tail -20 $(FINAL_1_2)/gds.log; exit 1; }

# ------------------------------------------------------------------------------
# Post-route hold stage
# ------------------------------------------------------------------------------

# Endpoints below the error of the flow against sign-off at FF (1.1 ps,
# run 23) get a delay cell each.
HOLD_THRESHOLD_1_2 ?= 1.1

post_route_1_2: $(LAYOUT_1_2)/6_post_route.odb

$(LAYOUT_1_2)/post_route.sha: FORCE | $(LAYOUT_1_2)/5_route.odb
	$(call stamp,post_route HOLD_THRESHOLD=$(HOLD_THRESHOLD_1_2) $(POST_ROUTE_SDC),$(POST_ROUTE_SCRIPTS) $(SDC) \
		$(LAYOUT_1_2)/5_route.odb $(LAYOUT_1_2)/5_route.spef)

$(LAYOUT_1_2)/6_post_route.odb: $(LAYOUT_1_2)/post_route.sha
	rm -f $(addprefix $(LAYOUT_1_2)/6_post_route.,odb def v spef rpt) $(LAYOUT_1_2)/hold_cells_post_route.txt
	$(call post_route_stage,$(LAYOUT_1_2),$(HOLD_THRESHOLD_1_2),$(LAYOUT_1_2)/6_post_route.log)

# ------------------------------------------------------------------------------
# Hand-off
# ------------------------------------------------------------------------------

# The hand-off rules of 1.0 run again on the views of 1.2, in a folder of
# their own.
HANDOFF_1_2_VARS := HANDOFF_DIR=$(HANDOFF_1_2) HANDOFF_FROM=$(FINAL_1_2) \
                    HANDOFF_LAYOUT=$(LAYOUT_1_2)/$(FINAL_1_2_STAGE).odb

.PHONY: handoff_1_2 check_views_1_2 abstract_1_2 equiv_1_2 scan_1_2 four_state_1_2 slvt_1_2 \
        ir_sources_check_1_2 ir_sources_cases_1_2

handoff_1_2: final_1_2
	$(MAKE) --no-print-directory handoff check_views $(HANDOFF_1_2_VARS)
	$(MAKE) --no-print-directory abstract_1_2

check_views_1_2: final_1_2
	$(MAKE) --no-print-directory check_views $(HANDOFF_1_2_VARS)

# The new layout keeps the outline, pins and obstructions, so chip
# integration must get the abstract of 1.0 unchanged.
abstract_1_2: $(BUILD)/handoff/kajaani_txp.lef
	$(MAKE) --no-print-directory $(HANDOFF_1_2)/kajaani_txp.lef $(HANDOFF_1_2_VARS)
	@if ! cmp $(BUILD)/handoff/kajaani_txp.lef $(HANDOFF_1_2)/kajaani_txp.lef; then \
		echo "ABSTRACT FAIL: the abstract of 1.2 differs from that of 1.0"; exit 1; \
	fi
	@echo "ABSTRACT PASS: the abstract of 1.2 is that of 1.0"

# ------------------------------------------------------------------------------
# Equivalence, scan, reset state and SLVT share
# ------------------------------------------------------------------------------

EQUIV_1_2_DIR := $(BUILD)/equiv_1_2

equiv_1_2: final_1_2
	@mkdir -p $(EQUIV_1_2_DIR)
	LAYOUT_DIR=$(LAYOUT_1_2) STAGE=$(FINAL_1_2_STAGE) EQUIV_NETLIST=$(EQUIV_1_2_DIR)/final.v \
		$(call lay_out,flow/equiv_netlist.tcl,$(EQUIV_1_2_DIR)/netlist.log)
	$(call prove_equal,$(EQUIV_1_2_DIR),$(EQUIV_1_2_DIR)/final.v,$(CHANGE_SYNTH_DIR)/stages,$(LANES),$(CHANGE_RTL))

# The chains of 1.2 are those that its own stages wrote.
scan_1_2: final_1_2
	python3 tests/scan/scan_check.py $(FINAL_1_2)/kajaani_txp.v $(LAYOUT_1_2)/scan_chains.txt --work $(BUILD)/scan_1_2
	SCAN_CASES_DIR=$(BUILD)/scan_cases_1_2 tests/cases/scan/run.sh $(FINAL_1_2)/kajaani_txp.v $(LAYOUT_1_2)/scan_chains.txt

four_state_1_2: final_1_2
	tests/four_state/run.sh --netlist $(FINAL_1_2)/kajaani_txp.v

slvt_1_2: final_1_2
	python3 scripts/slvt_share.py $(FINAL_1_2)/kajaani_txp.v

# ------------------------------------------------------------------------------
# IR feed points
# ------------------------------------------------------------------------------

# The floorplan and grid are those of 1.0, so the committed feed points hold.
ir_sources_check_1_2: final_1_2
	@python3 scripts/ir_sources.py $(FINAL_1_2)/kajaani_txp.def $(BUILD)/power_sources_1_2.toml
	@grep -v '^#' $(IR_SOURCES) > $(BUILD)/power_sources_1_0.points
	@grep -v '^#' $(BUILD)/power_sources_1_2.toml > $(BUILD)/power_sources_1_2.points
	@if ! cmp -s $(BUILD)/power_sources_1_0.points $(BUILD)/power_sources_1_2.points; then \
		diff $(BUILD)/power_sources_1_0.points $(BUILD)/power_sources_1_2.points | head -12; \
		echo "IR SOURCES FAIL: $(IR_SOURCES) differs from the routed grid of 1.2"; \
		exit 1; \
	fi
	@echo "IR SOURCES PASS: $(IR_SOURCES) matches the routed grid of 1.2"

ir_sources_cases_1_2: final_1_2
	@if $(MAKE) --no-print-directory ir_sources_check_1_2 \
		IR_SOURCES=tests/cases/flow/power_sources_moved.toml > $(BUILD)/ir_case_1_2.log 2>&1; then \
		echo "not rejected: tests/cases/flow/power_sources_moved.toml against 1.2"; exit 1; \
	fi
	@echo "rejected as expected: tests/cases/flow/power_sources_moved.toml against 1.2"

# ------------------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------------------

# The floorplan of 1.2 with every hold cell of its stages marked
PICTURE_1_2       ?= doc/images/release_1_2.png
HOLD_CELLS_1_2    := $(LAYOUT_1_2)/picture_cells.txt

.PHONY: picture_1_2

$(HOLD_CELLS_1_2): $(LAYOUT_1_2)/$(FINAL_1_2_STAGE).odb
	cat $(foreach stage,$(CHECKS_STAGES_1_2),$(LAYOUT_1_2)/hold_cells_$(stage).txt) > $@

picture_1_2: final_1_2 $(HOLD_CELLS_1_2)
	@mkdir -p $(PICTURE_WORK) $(dir $(PICTURE_1_2))
	PICTURE_NO_NEW_CELLS= PICTURE_DEF=$(FINAL_1_2)/kajaani_txp.def PICTURE_NEW_CELLS=$(HOLD_CELLS_1_2) \
		PICTURE_NEW_LABEL='hold cells' PICTURE_TITLE='kajaani_txp 1.2, hold cells of every stage' \
		PICTURE=$(PICTURE_WORK)/release_1_2.png python3 $(PICTURE_SCRIPT)
	$(call reduce_picture,$(PICTURE_WORK)/release_1_2.png,$(PICTURE_1_2))

# A damaged list of hold cells must stop the picture.
picture_1_2_cases: CHANGE_PICTURE_DEF := $(FINAL_1_2)/kajaani_txp.def
picture_1_2_cases: $(HOLD_CELLS_1_2) final_1_2
	@mkdir -p $(PICTURE_CASES)
	@{ cat $(HOLD_CELLS_1_2); echo $(UNKNOWN_CELL); } > $(PICTURE_CASES)/unknown_hold_cell.txt
	@: > $(PICTURE_CASES)/empty_hold_list.txt
	@rm -f $(PICTURE_CASES)/missing_hold_list.txt
	$(call picture_case,unknown_hold_cell,$(PICTURE_CASES)/unknown_hold_cell.txt,not in the DEF: .*$(UNKNOWN_CELL))
	$(call picture_case,empty_hold_list,$(PICTURE_CASES)/empty_hold_list.txt,is empty)
	$(call picture_case,missing_hold_list,$(PICTURE_CASES)/missing_hold_list.txt,no list of new cells)

# ------------------------------------------------------------------------------
# Stage checks and early sign-off
# ------------------------------------------------------------------------------

# Every mode at FF against the threshold and at SS against 0, each in a
# session of its own
post_route_checked_1_2: $(LAYOUT_1_2)/6_post_route.odb
	@$(call post_route_checks,$(LAYOUT_1_2),6_post_route,$(HOLD_THRESHOLD_1_2))

early_1_2: $(LAYOUT_1_2)/2_place.odb
	signoff run $(SIGNOFF_CONFIG_1_2) --early $(LAYOUT_1_2)/2_place.def --out $(BUILD)/signoff_early_1_2
