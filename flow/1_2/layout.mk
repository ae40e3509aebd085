# ==============================================================================
# layout.mk
# Layout, views and checks of release 1.2
# ==============================================================================

LAYOUT_1_2  := $(BUILD)/layout_1_2
FINAL_1_2   := $(BUILD)/final_1_2
HANDOFF_1_2 := $(BUILD)/handoff_1_2

# Hold margins of the stages in ps
HOLD_MARGIN_CTS   ?= 20
HOLD_MARGIN_ROUTE ?= 20

POLL_SCHED_REGION ?=
LAYOUT_1_2_VARS := LAYOUT_DIR=$(LAYOUT_1_2) NETLIST=$(CHANGE_NETLIST) POLL_SCHED_REGION="$(POLL_SCHED_REGION)"
SESSION_1_2     := flow/1_2/session.tcl

.PHONY: layout_1_2 floorplan_1_2 place_1_2 cts_1_2 route_1_2 post_route_1_2 final_1_2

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
	$(call stamp,place $(POLL_SCHED_REGION),$(SESSION_1_2) flow/1_2/place.tcl flow/scan_stitch.tcl $(SDC) $(LAYOUT_1_2)/1_pins.odb)

$(LAYOUT_1_2)/2_place.odb: $(LAYOUT_1_2)/place.sha
	CORNER=SS $(LAYOUT_1_2_VARS) $(call lay_out,flow/1_2/place.tcl,$(LAYOUT_1_2)/2_place.log)

# ------------------------------------------------------------------------------
# Clock trees and hold repair
# ------------------------------------------------------------------------------

cts_1_2: $(LAYOUT_1_2)/3_cts.odb

$(LAYOUT_1_2)/tree.sha: FORCE | $(LAYOUT_1_2)/2_place.odb
	$(call stamp,tree,$(SESSION_1_2) flow/1_2/cts.tcl $(wildcard flow/1_2/scan_order.tcl) $(SDC) $(LAYOUT_1_2)/2_place.odb)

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
	$(call stamp,global,$(SESSION_1_2) flow/1_2/route.tcl $(SDC) $(LAYOUT_1_2)/3_cts.odb)

$(LAYOUT_1_2)/4_global.odb: $(LAYOUT_1_2)/global.sha
	CORNER=SS $(LAYOUT_1_2_VARS) $(call lay_out,flow/1_2/route.tcl,$(LAYOUT_1_2)/4_global.log)

$(LAYOUT_1_2)/route.sha: FORCE | $(LAYOUT_1_2)/4_global.odb
	$(call stamp,route HOLD_MARGIN_ROUTE=$(HOLD_MARGIN_ROUTE),$(SESSION_1_2) flow/1_2/route_hold.tcl flow/1_2/repair.tcl \
		flow/1_2/extract.tcl $(SDC) $(LAYOUT_1_2)/4_global.odb)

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

# Endpoints below the flow-to-sign-off error at FF get a delay cell each.
HOLD_THRESHOLD_1_2 ?= 3

post_route_1_2: $(LAYOUT_1_2)/6_post_route.odb

$(LAYOUT_1_2)/post_route.sha: FORCE | $(LAYOUT_1_2)/5_route.odb
	$(call stamp,post_route HOLD_THRESHOLD=$(HOLD_THRESHOLD_1_2) $(POST_ROUTE_SDC),$(POST_ROUTE_SCRIPTS) $(SDC) \
		$(LAYOUT_1_2)/5_route.odb $(LAYOUT_1_2)/5_route.spef)

$(LAYOUT_1_2)/6_post_route.odb: $(LAYOUT_1_2)/post_route.sha
	rm -f $(addprefix $(LAYOUT_1_2)/6_post_route.,odb def v spef rpt) $(LAYOUT_1_2)/hold_cells_post_route.txt
	$(call post_route_stage,$(LAYOUT_1_2),$(HOLD_THRESHOLD_1_2),$(LAYOUT_1_2)/6_post_route.log)
