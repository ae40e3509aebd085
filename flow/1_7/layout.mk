# ==============================================================================
# layout.mk
# Layout of release 1.7 in the outline of 1.5
# ==============================================================================

# Release 1.7 lays out its own synthesized netlist in the floorplan of 1.5
# (outline, macros, pins, grid and spare groups), with the sessions and stage
# scripts of 1.4. Its constraints are those of 1.4 with a crossing file of
# its own, since the ring node's core-state synchronizer is reset from
# rst_core_n.

SDC_1_7      := $(wildcard constraints_1_7/*.sdc) constraints_1_4/wide_macro.sdc $(SDC)
FLOW_SDC_1_7 := constraints_1_7/flow.sdc
LAYOUT_1_7   ?= $(BUILD)/layout_1_7

# Hold margins in ps by the rule of 1.5, measured on the routed database
# of run 106 (run 112): the optimistic error of the stage's estimate on hold
# paths at FF (99th percentile, endpoints below 60 ps: 9.51 ps at
# placement, 9.90 ps at global route) plus the threshold of 1.5 ps, which
# still covers the error of the session against sign-off (1.32 ps).
HOLD_MARGIN_CTS_1_7   ?= 11.1
HOLD_MARGIN_ROUTE_1_7 ?= 11.4

# The other margins and the post-route threshold are those of 1.5.
RECOVERY_MARGIN_PLACE_1_7 ?= $(RECOVERY_MARGIN_PLACE_1_5)
RECOVERY_MARGIN_ROUTE_1_7 ?= $(RECOVERY_MARGIN_ROUTE_1_5)
SETUP_MARGIN_CTS_1_7      ?= $(SETUP_MARGIN_CTS_1_5)
SETUP_MARGIN_ROUTE_1_7    ?= $(SETUP_MARGIN_ROUTE_1_5)
SETUP_MARGIN_POST_1_7     ?= $(SETUP_MARGIN_POST_1_5)
HOLD_THRESHOLD_1_7        ?= $(HOLD_THRESHOLD_1_5)

# Leaf clusters of the clock trees, as in 1.5. A diameter of 50 um gives
# clk_core seven levels in place of eight and the insertion delays of 1.5
# within 13 ps, but the divided clocks then lose the lead on clk_core that
# the setup of the fetch arbiter's crossing paths uses, and setup at SS
# falls by about 50 ps.
CLOCK_CLUSTER_DIAMETER_1_7 ?= 40

RING_NODE_REGION_1_7   ?= $(RING_NODE_REGION_1_5)
CLOCK_ROOT_CELL_1_7    ?= $(CLOCK_ROOT_CELL_1_5)
CLOCK_HALF_CELL_1_7    ?= $(CLOCK_HALF_CELL_1_5)
CLOCK_QUARTER_CELL_1_7 ?= $(CLOCK_QUARTER_CELL_1_5)

LAYOUT_1_7_VARS := RING_NODE_REGION="$(RING_NODE_REGION_1_7)" CLOCK_ROOT_CELL=$(CLOCK_ROOT_CELL_1_7) \
                   CLOCK_HALF_CELL=$(CLOCK_HALF_CELL_1_7) CLOCK_QUARTER_CELL=$(CLOCK_QUARTER_CELL_1_7) \
                   LAYOUT_DIR=$(LAYOUT_1_7) NETLIST=$(NETLIST_1_7) FLOW_SDC=$(FLOW_SDC_1_7) POLL_SCHED_REGION= \
                   RECOVERY_MARGIN_PLACE="$(RECOVERY_MARGIN_PLACE_1_7)" RECOVERY_MARGIN_ROUTE="$(RECOVERY_MARGIN_ROUTE_1_7)" \
                   FLOORPLAN_SDC=$(FLOW_SDC_1_7) CLOCK_CLUSTER_DIAMETER=$(CLOCK_CLUSTER_DIAMETER_1_7)
SESSION_1_7     := $(SESSION_1_5)

# $(call stage_1_7,SCRIPT,LOG)
stage_1_7 = STAGE_SCRIPT=$(1) $(LAYOUT_1_7_VARS) $(call lay_out,flow/1_4/stage.tcl,$(2))

# $(call spares_kept_1_7,STAGE): a failure removes the stage's database, so
# that make stops and runs the stage again next time.
spares_kept_1_7 = python3 scripts/spare_check.py $(LAYOUT_1_7)/$(1).def $(LAYOUT_1_7)/spares.txt \
	--distances $(LAYOUT_1_7)/spare_distances_$(1).txt || { rm -f $(LAYOUT_1_7)/$(1).odb; exit 1; }

# $(call stage_time_1_7,STAGE,COMMANDS): wall time of a stage in stage_times.txt
stage_time_1_7 = start=$$(date +%s); ( $(2) ); status=$$?; \
	echo "$(1) $$(( $$(date +%s) - start )) s" >> $(LAYOUT_1_7)/stage_times.txt; exit $$status

.PHONY: floorplan_1_7 place_1_7 cts_1_7 global_1_7 route_1_7 layout_1_7 post_route_1_7 early_1_7 path_groups_1_7

# ------------------------------------------------------------------------------
# Floorplan and pins
# ------------------------------------------------------------------------------

floorplan_1_7: $(LAYOUT_1_7)/1_pins.odb

$(LAYOUT_1_7)/floorplan.sha: FORCE | $(NETLIST_1_7)
	$(call stamp,floorplan,flow/setup.tcl flow/1_4/setup.tcl flow/1_5/floorplan.tcl flow/1_5/macros.tcl \
		flow/1_5/pins.tcl flow/pdn.tcl flow/scan_swap.tcl $(SDC_1_7) $(NETLIST_1_7))

# The floorplan script writes a pin stage of its own, which is removed, so
# that the pins of 1.5 are always put in below. Its stamp goes too, because
# make still takes the removed database for present when the stamp is
# unchanged.
$(LAYOUT_1_7)/1_floorplan.odb: $(LAYOUT_1_7)/floorplan.sha
	$(call stage_time_1_7,1_floorplan,$(LAYOUT_1_7_VARS) $(call lay_out,flow/1_5/floorplan.tcl,$(LAYOUT_1_7)/1_floorplan.log))
	rm -f $(LAYOUT_1_7)/1_pins.odb $(LAYOUT_1_7)/1_pins.def $(LAYOUT_1_7)/pins.sha

# The pin placer orders the pins by the netlist that it is given, so a new
# netlist moves pins of the abstract of 1.5. Every signal pin is put back
# where the pin stage of 1.5 has it, which is also where its routed DEF
# has it.
PIN_SOURCE_1_7 ?= $(LAYOUT_1_5)/1_pins.def

# The pin stage of 1.5 writes its DEF beside its database.
$(LAYOUT_1_5)/1_pins.def: $(LAYOUT_1_5)/1_pins.odb

$(LAYOUT_1_7)/pins.sha: FORCE | $(LAYOUT_1_7)/1_floorplan.odb $(PIN_SOURCE_1_7)
	$(call stamp,pins,$(SESSION_1_7) flow/1_2/pins.tcl $(LAYOUT_1_7)/1_floorplan.odb $(PIN_SOURCE_1_7))

$(LAYOUT_1_7)/1_pins.odb: $(LAYOUT_1_7)/pins.sha
	$(call stage_time_1_7,1_pins,CORNER=SS PIN_SOURCE_DEF=$(PIN_SOURCE_1_7) $(call stage_1_7,flow/1_2/pins.tcl,$(LAYOUT_1_7)/1_pins.log))

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

place_1_7: $(LAYOUT_1_7)/2_place.odb

$(LAYOUT_1_7)/place.sha: FORCE | $(LAYOUT_1_7)/1_pins.odb
	$(call stamp,place $(RECOVERY_MARGIN_PLACE_1_7) $(RING_NODE_REGION_1_7),$(SESSION_1_7) flow/1_4/place.tcl \
		flow/1_4/spares.tcl flow/1_4/scan_stitch.tcl $(SDC_1_7) $(LAYOUT_1_7)/1_pins.odb)

$(LAYOUT_1_7)/2_place.odb: $(LAYOUT_1_7)/place.sha
	$(call stage_time_1_7,2_place,CORNER=SS $(LAYOUT_1_7_VARS) $(call lay_out,flow/1_4/place.tcl,$(LAYOUT_1_7)/2_place.log))
	$(call spares_kept_1_7,2_place)

# ------------------------------------------------------------------------------
# Clock trees and hold repair
# ------------------------------------------------------------------------------

# $(call hold_guard_1_7,STAGE,PARASITICS,LISTS,MARGIN): a failing guard
# removes the stage's database, so that make stops and runs the stage again.
hold_guard_1_7 = ( CORNER=SS GUARD_STAGE=$(1) GUARD_PARASITICS=$(2) GUARD_LISTS="$(3)" GUARD_MARGIN=$(4) \
	GUARD_REPORT=$(LAYOUT_1_7)/guard_$(1).rpt $(call stage_1_7,flow/1_3/hold_guard.tcl,$(LAYOUT_1_7)/guard_$(1).log) ) \
	|| { rm -f $(LAYOUT_1_7)/$(1).odb; exit 1; }; \
	cat $(LAYOUT_1_7)/guard_$(1).rpt

cts_1_7: $(LAYOUT_1_7)/3_cts.odb

$(LAYOUT_1_7)/clock.sha: FORCE | $(LAYOUT_1_7)/2_place.odb
	$(call stamp,clock $(CTS_OPTIONS) $(CLOCK_ROOT_CELL_1_7) $(CLOCK_HALF_CELL_1_7) $(CLOCK_QUARTER_CELL_1_7) \
		$(CLOCK_CLUSTER_DIAMETER_1_7),flow/setup.tcl \
		flow/1_4/setup.tcl flow/1_4/clock_tree.tcl $(SDC_1_7) $(LAYOUT_1_7)/2_place.odb)

$(LAYOUT_1_7)/3_clock.odb: $(LAYOUT_1_7)/clock.sha
	$(call stage_time_1_7,3_clock,$(LAYOUT_1_7_VARS) $(call lay_out,flow/1_4/clock_tree.tcl,$(LAYOUT_1_7)/3_clock.log))

$(LAYOUT_1_7)/tree.sha: FORCE | $(LAYOUT_1_7)/3_clock.odb
	$(call stamp,tree,$(SESSION_1_7) flow/1_4/cts.tcl flow/1_4/scan_order.tcl $(SDC_1_7) $(LAYOUT_1_7)/3_clock.odb)

$(LAYOUT_1_7)/3_tree.odb: $(LAYOUT_1_7)/tree.sha
	$(call stage_time_1_7,3_tree,CORNER=SS $(LAYOUT_1_7_VARS) $(call lay_out,flow/1_4/cts.tcl,$(LAYOUT_1_7)/3_tree.log))
	$(call spares_kept_1_7,3_tree)

$(LAYOUT_1_7)/cts.sha: FORCE | $(LAYOUT_1_7)/3_tree.odb
	$(call stamp,cts HOLD_MARGIN_CTS=$(HOLD_MARGIN_CTS_1_7) $(SETUP_MARGIN_CTS_1_7),$(SESSION_1_7) flow/1_3/hold.tcl \
		flow/1_3/repair.tcl flow/1_4/repair.tcl flow/1_3/hold_guard.tcl $(SDC_1_7) $(LAYOUT_1_7)/3_tree.odb)

$(LAYOUT_1_7)/3_cts.odb: $(LAYOUT_1_7)/cts.sha
	$(call stage_time_1_7,3_cts,CORNER=FF HOLD_MARGIN_CTS=$(HOLD_MARGIN_CTS_1_7) $(call stage_1_7,flow/1_3/hold.tcl,$(LAYOUT_1_7)/3_cts.log))
	$(call hold_guard_1_7,3_cts,placement,$(LAYOUT_1_7)/hold_cells_cts.txt,$(SETUP_MARGIN_CTS_1_7))
	$(call spares_kept_1_7,3_cts)

# ------------------------------------------------------------------------------
# Route
# ------------------------------------------------------------------------------

global_1_7: $(LAYOUT_1_7)/4_global.odb
route_1_7:  $(LAYOUT_1_7)/5_route.odb

$(LAYOUT_1_7)/global.sha: FORCE | $(LAYOUT_1_7)/3_cts.odb
	$(call stamp,global $(RECOVERY_MARGIN_ROUTE_1_7),$(SESSION_1_7) flow/1_3/route.tcl flow/1_4/keep_hold.tcl \
		$(SDC_1_7) $(LAYOUT_1_7)/3_cts.odb $(LAYOUT_1_7)/hold_cells_cts.txt)

$(LAYOUT_1_7)/4_global.odb: $(LAYOUT_1_7)/global.sha
	$(call stage_time_1_7,4_global,CORNER=SS $(call stage_1_7,flow/1_3/route.tcl,$(LAYOUT_1_7)/4_global.log))
	$(call spares_kept_1_7,4_global)

$(LAYOUT_1_7)/route.sha: FORCE | $(LAYOUT_1_7)/4_global.odb
	$(call stamp,route HOLD_MARGIN_ROUTE=$(HOLD_MARGIN_ROUTE_1_7) $(SETUP_MARGIN_ROUTE_1_7),$(SESSION_1_7) \
		flow/1_3/route_hold.tcl flow/1_3/repair.tcl flow/1_4/repair.tcl flow/1_3/hold_guard.tcl $(SDC_1_7) \
		$(LAYOUT_1_7)/4_global.odb)

$(LAYOUT_1_7)/5_route.odb: $(LAYOUT_1_7)/route.sha
	$(call stage_time_1_7,5_route,CORNER=FF HOLD_MARGIN_ROUTE=$(HOLD_MARGIN_ROUTE_1_7) $(call stage_1_7,flow/1_3/route_hold.tcl,$(LAYOUT_1_7)/5_route.log))
	$(call hold_guard_1_7,5_route,$(LAYOUT_1_7)/5_route.spef,$(LAYOUT_1_7)/hold_cells_route.txt,$(SETUP_MARGIN_ROUTE_1_7))
	$(call spares_kept_1_7,5_route)

layout_1_7: $(LAYOUT_1_7)/5_route.odb

# ------------------------------------------------------------------------------
# Post-route hold stage
# ------------------------------------------------------------------------------

post_route_1_7: $(LAYOUT_1_7)/6_post_route.odb

$(LAYOUT_1_7)/post_route.sha: FORCE | $(LAYOUT_1_7)/5_route.odb
	$(call stamp,post_route HOLD_THRESHOLD=$(HOLD_THRESHOLD_1_7) $(SETUP_MARGIN_POST_1_7),$(SESSION_1_7) \
		$(POST_ROUTE_SCRIPTS) flow/1_3/hold_guard.tcl $(SDC_1_7) $(LAYOUT_1_7)/5_route.odb $(LAYOUT_1_7)/5_route.spef)

$(LAYOUT_1_7)/6_post_route.odb: $(LAYOUT_1_7)/post_route.sha
	rm -f $(addprefix $(LAYOUT_1_7)/6_post_route.,odb def v spef rpt) $(LAYOUT_1_7)/hold_cells_post_route.txt
	$(call stage_time_1_7,6_post_route,CORNER=FF HOLD_THRESHOLD=$(HOLD_THRESHOLD_1_7) POST_ROUTE_INPUT=5_route \
		POST_ROUTE_OUTPUT=6_post_route POST_ROUTE_SDC=$(FLOW_SDC_1_7) \
		$(call stage_1_7,flow/1_2/post_route.tcl,$(LAYOUT_1_7)/6_post_route.log))
	$(call hold_guard_1_7,6_post_route,$(LAYOUT_1_7)/6_post_route.spef,$(LAYOUT_1_7)/hold_cells_post_route.txt,$(SETUP_MARGIN_POST_1_7))
	$(call spares_kept_1_7,6_post_route)

# ------------------------------------------------------------------------------
# Early sign-off and path groups
# ------------------------------------------------------------------------------

SIGNOFF_CONFIG_1_7 := signoff/kajaani_txp_1_7.toml

early_1_7: $(LAYOUT_1_7)/2_place.odb
	signoff run $(SIGNOFF_CONFIG_1_7) --early $(LAYOUT_1_7)/2_place.def --out $(BUILD)/signoff_early_1_7

PATH_GROUP_STAGES_1_7 ?= $(PATH_GROUP_STAGES_1_5)

path_groups_1_7: $(LAYOUT_1_7)/4_global.odb
	@for entry in $(PATH_GROUP_STAGES_1_7); do \
		stage=$${entry%%:*}; parasitics=$${entry#*:}; \
		PATH_GROUPS_STAGE=$$stage PATH_GROUPS_PARASITICS=$$parasitics PATH_GROUPS_SDC=constraints_1_7/func.sdc PATH_GROUPS_OUT=$(LAYOUT_1_7)/path_groups_$$stage.txt \
			CORNER=SS $(LAYOUT_1_7_VARS) $(call lay_out,flow/1_4/path_groups.tcl,$(LAYOUT_1_7)/path_groups_$$stage.log) || exit 1; \
		cat $(LAYOUT_1_7)/path_groups_$$stage.txt; \
	done
