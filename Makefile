# ==============================================================================
# Makefile
# Build targets of the kajaani_txp block
# ==============================================================================

SHELL   := /bin/bash
BUILD   := build
LANES   ?= 16
THREADS ?= 8

export FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= python3
export THREADS LANES

include tools/tools.mk

RTL := $(sort $(wildcard rtl/*.sv))
SDC := $(wildcard constraints/*.sdc)

.PHONY: all synth floorplan place cts route eco final ir_sources ir_sources_check ir_sources_cases picture routed_picture equiv early check_layout check_cases eco_cases clock_report slvt model ci scan scan_cases four_state signoff FORCE

all: synth_1_7

# ------------------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------------------

# A stamp is rewritten only when the hash of its inputs changes, so a stage
# reruns on new content and never on a touched file alone.
# $(call stamp,WORDS,FILES)
define stamp
	@mkdir -p $(@D)
	@{ echo '$(1)'; sha256sum $(2); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

SYNTH_DIR := $(BUILD)/synth
NETLIST   := $(SYNTH_DIR)/kajaani_txp.v

synth: $(NETLIST)

$(SYNTH_DIR)/inputs.sha: FORCE
	$(call stamp,LANES=$(LANES),$(RTL) $(SDC) tools/synth.tcl)

$(NETLIST): $(SYNTH_DIR)/inputs.sha
	rm -rf $(SYNTH_DIR)/stages
	$(call synthesize,$(SYNTH_DIR),$(LANES),$(RTL))

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

export LAYOUT_DIR := $(BUILD)/layout
export NETLIST

FLOORPLAN_SCRIPTS := flow/setup.tcl flow/floorplan.tcl flow/macros.tcl flow/pdn.tcl \
                     flow/pins.tcl flow/scan_swap.tcl
PLACE_SCRIPTS     := flow/setup.tcl flow/place.tcl flow/scan_stitch.tcl

floorplan: $(LAYOUT_DIR)/1_floorplan.odb
place:     $(LAYOUT_DIR)/2_place.odb

$(LAYOUT_DIR)/floorplan.sha: FORCE | $(NETLIST)
	$(call stamp,floorplan,$(FLOORPLAN_SCRIPTS) $(SDC) $(NETLIST))

$(LAYOUT_DIR)/1_floorplan.odb: $(LAYOUT_DIR)/floorplan.sha
	$(call lay_out,flow/floorplan.tcl,$(LAYOUT_DIR)/1_floorplan.log)

$(LAYOUT_DIR)/place.sha: FORCE | $(LAYOUT_DIR)/1_floorplan.odb
	$(call stamp,place,$(PLACE_SCRIPTS) $(SDC) $(LAYOUT_DIR)/1_floorplan.odb)

$(LAYOUT_DIR)/2_place.odb: $(LAYOUT_DIR)/place.sha
	$(call lay_out,flow/place.tcl,$(LAYOUT_DIR)/2_place.log)

CTS_SCRIPTS   := flow/setup.tcl flow/cts.tcl
ROUTE_SCRIPTS := flow/setup.tcl flow/route.tcl

cts:   $(LAYOUT_DIR)/3_cts.odb
route: $(LAYOUT_DIR)/5_route.odb

$(LAYOUT_DIR)/cts.sha: FORCE | $(LAYOUT_DIR)/2_place.odb
	$(call stamp,cts $(CTS_OPTIONS),$(CTS_SCRIPTS) $(SDC) $(LAYOUT_DIR)/2_place.odb)

$(LAYOUT_DIR)/3_cts.odb: $(LAYOUT_DIR)/cts.sha
	$(call lay_out,flow/cts.tcl,$(LAYOUT_DIR)/3_cts.log)

$(LAYOUT_DIR)/route.sha: FORCE | $(LAYOUT_DIR)/3_cts.odb
	$(call stamp,route,$(ROUTE_SCRIPTS) $(SDC) $(LAYOUT_DIR)/3_cts.odb)

$(LAYOUT_DIR)/5_route.odb: $(LAYOUT_DIR)/route.sha
	$(call lay_out,flow/route.tcl,$(LAYOUT_DIR)/5_route.log)

ECO_SCRIPTS := flow/setup.tcl flow/eco.tcl

eco: $(LAYOUT_DIR)/6_eco.odb

$(LAYOUT_DIR)/eco.sha: FORCE | $(LAYOUT_DIR)/5_route.odb
	$(call stamp,eco,$(ECO_SCRIPTS) $(SDC) $(LAYOUT_DIR)/5_route.odb)

# Earlier outputs are removed first, because a repair that leaves a
# violation writes its report but no database.
$(LAYOUT_DIR)/6_eco.odb: $(LAYOUT_DIR)/eco.sha
	rm -f $(addprefix $(LAYOUT_DIR)/6_eco.,odb def v spef rpt)
	$(call lay_out,flow/eco.tcl,$(LAYOUT_DIR)/6_eco.log)

# ------------------------------------------------------------------------------
# Final views
# ------------------------------------------------------------------------------

FINAL_DIR  := $(BUILD)/final
PLATFORM   := $(FLOW_HOME)/platforms/asap7
CELL_LEFS  := $(foreach vt,R L SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACRO_LEFS := $(foreach macro,fakeram_256x128 fakeram_256x64 fakeram7_128x64,$(PLATFORM)/lef/$(macro).lef)
CELL_GDS   := $(foreach vt,R L SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

final: $(FINAL_DIR)/kajaani_txp.gds

$(FINAL_DIR)/kajaani_txp.def: $(LAYOUT_DIR)/6_eco.odb
	@mkdir -p $(@D)
	cp $(LAYOUT_DIR)/6_eco.def $@
	cp $(LAYOUT_DIR)/6_eco.v $(FINAL_DIR)/kajaani_txp.v
	cp $(LAYOUT_DIR)/6_eco.spef $(FINAL_DIR)/kajaani_txp.spef

# The fakerams have no layout of their own, so their cells stay empty in the
# merged GDS.
$(FINAL_DIR)/kajaani_txp.gds: $(FINAL_DIR)/kajaani_txp.def
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
		--template $(PLATFORM)/KLayout/asap7.lyt --output $(FINAL_DIR)/klayout.lyt \
		--lef-files $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) $(MACRO_LEFS) \
		--reference-dir $(FINAL_DIR) > $(FINAL_DIR)/gds.log 2>&1
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=kajaani_txp \
		-rd in_def=$(FINAL_DIR)/kajaani_txp.def -rd in_files="$(CELL_GDS)" -rd seal_file="" \
		-rd out_file=$@ -rd tech_file=$(FINAL_DIR)/klayout.lyt -rd layer_map="" \
		-r $(FLOW_HOME)/util/def2stream.py >> $(FINAL_DIR)/gds.log 2>&1 || { tail -20 $(FINAL_DIR)/gds.log; exit 1; }

# ------------------------------------------------------------------------------
# IR feed points
# ------------------------------------------------------------------------------

IR_SOURCES := signoff/power_sources.toml

ir_sources: $(FINAL_DIR)/kajaani_txp.def
	python3 scripts/ir_sources.py $< $(IR_SOURCES)

# The committed feed points must be those of the routed grid, so that a
# changed grid is never analysed with old ones. The sign-off stops here until
# they are generated again and committed.
IR_SOURCES_COMMITTED ?= $(IR_SOURCES)

ir_sources_check: $(FINAL_DIR)/kajaani_txp.def
	@python3 scripts/ir_sources.py $< $(BUILD)/power_sources.toml
	@if ! cmp -s $(BUILD)/power_sources.toml $(IR_SOURCES_COMMITTED); then \
		diff $(IR_SOURCES_COMMITTED) $(BUILD)/power_sources.toml | head -12; \
		echo "IR SOURCES FAIL: $(IR_SOURCES_COMMITTED) differs from the routed grid (make ir_sources)"; \
		exit 1; \
	fi
	@echo "IR SOURCES PASS: $(IR_SOURCES_COMMITTED) matches the routed grid"

# A copy with one feed point moved by 1 um must be rejected.
ir_sources_cases: $(FINAL_DIR)/kajaani_txp.def
	@if $(MAKE) --no-print-directory ir_sources_check \
		IR_SOURCES_COMMITTED=tests/cases/flow/power_sources_moved.toml > $(BUILD)/ir_case.log 2>&1; then \
		echo "not rejected: tests/cases/flow/power_sources_moved.toml"; exit 1; \
	fi
	@echo "rejected as expected: tests/cases/flow/power_sources_moved.toml"

# ------------------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------------------

PICTURE ?= doc/images/placed.png

picture: $(LAYOUT_DIR)/2_place.odb
	@mkdir -p $(dir $(PICTURE))
	STAGE_DEF=$(LAYOUT_DIR)/2_place.def PICTURE=$(LAYOUT_DIR)/placed.png QT_QPA_PLATFORM=offscreen \
		openroad -no_splash -exit flow/picture.tcl > $(LAYOUT_DIR)/picture.log 2>&1
	convert $(LAYOUT_DIR)/placed.png -colors 32 PNG8:$(PICTURE)

ROUTED_PICTURE ?= doc/images/routed.png

routed_picture: $(LAYOUT_DIR)/6_eco.odb
	@mkdir -p $(dir $(ROUTED_PICTURE))
	STAGE_DEF=$(LAYOUT_DIR)/6_eco.def PICTURE=$(LAYOUT_DIR)/routed.png QT_QPA_PLATFORM=offscreen \
		openroad -no_splash -exit flow/picture.tcl > $(LAYOUT_DIR)/routed_picture.log 2>&1
	convert $(LAYOUT_DIR)/routed.png -colors 32 PNG8:$(ROUTED_PICTURE)

# ------------------------------------------------------------------------------
# Equivalence of the placed netlist
# ------------------------------------------------------------------------------

EQUIV_DIR := $(BUILD)/equiv

equiv: $(LAYOUT_DIR)/2_place.odb
	@mkdir -p $(EQUIV_DIR)
	STAGE=2_place EQUIV_NETLIST=$(EQUIV_DIR)/placed.v \
		$(call lay_out,flow/equiv_netlist.tcl,$(EQUIV_DIR)/netlist.log)
	$(call prove_equal,$(EQUIV_DIR),$(EQUIV_DIR)/placed.v,$(SYNTH_DIR)/stages,$(LANES),$(RTL))

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

SIGNOFF_CONFIG     := signoff/kajaani_txp.toml
SIGNOFF_CONFIG_1_1 := signoff/kajaani_txp_1_1.toml
SIGNOFF_CONFIG_1_2 := signoff/kajaani_txp_1_2.toml
SIGNOFF_CONFIG_1_3 := signoff/kajaani_txp_1_3.toml
SIGNOFF_CONFIG_1_4 := signoff/kajaani_txp_1_4.toml
SIGNOFF_CONFIG_1_4_METAL := signoff/kajaani_txp_1_4_metal.toml

early: $(LAYOUT_DIR)/2_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(LAYOUT_DIR)/2_place.def --out $(BUILD)/signoff_early

check_layout: $(LAYOUT_DIR)/2_place.odb
	LAYOUT_DEF=$(LAYOUT_DIR)/2_place.def openroad -no_splash -exit scripts/check_layout.tcl \
		> $(LAYOUT_DIR)/check_layout.log 2>&1 || { grep -v '^\[INFO' $(LAYOUT_DIR)/check_layout.log; exit 1; }
	@grep -v '^\[INFO' $(LAYOUT_DIR)/check_layout.log

# SLVT at most 25% of the cells of the latest layout netlist.
slvt: $(LAYOUT_DIR)/2_place.odb
	python3 scripts/slvt_share.py $(lastword $(sort $(wildcard $(LAYOUT_DIR)/[0-9]_*.v)))

# Every damaged layout must fail the layout check, and the SLVT-heavy netlist
# the share check.
check_cases: $(LAYOUT_DIR)/2_place.odb
	@for case in tests/cases/flow/*.tcl; do \
		LAYOUT_DEF=$(LAYOUT_DIR)/2_place.def CHECK_CASE=$$case \
			openroad -no_splash -exit scripts/check_layout.tcl > $(LAYOUT_DIR)/case.log 2>&1; \
		if grep -q '^LAYOUT CHECK FAIL' $(LAYOUT_DIR)/case.log; then \
			echo "rejected as expected: $$case"; \
		else \
			echo "not rejected: $$case"; exit 1; \
		fi; \
	done
	@if python3 scripts/slvt_share.py tests/cases/flow/slvt_heavy.v > /dev/null; then \
		echo "not rejected: tests/cases/flow/slvt_heavy.v"; exit 1; \
	fi
	@echo "rejected as expected: tests/cases/flow/slvt_heavy.v"

# Every damaged case must stop the ECO stage with a violation left. Each runs
# in a folder of its own beside links to the routed database and SPEF.
ECO_CASE_DIR := $(BUILD)/eco_cases

eco_cases: $(LAYOUT_DIR)/5_route.odb
	@for case in tests/cases/eco/*.tcl; do \
		work=$(ECO_CASE_DIR)/$$(basename $$case .tcl); \
		mkdir -p $$work; \
		rm -f $$work/6_eco*; \
		ln -sf ../../layout/5_route.odb ../../layout/5_route.spef $$work/; \
		if (LAYOUT_DIR=$$work ECO_CASE=$$case $(call lay_out,flow/eco.tcl,$$work/6_eco.log)) > /dev/null; then \
			echo "not rejected: $$case"; exit 1; \
		fi; \
		if ! grep '^ECO FAIL' $$work/6_eco.log; then \
			echo "stopped without a verdict: $$case"; tail -20 $$work/6_eco.log; exit 1; \
		fi; \
		echo "rejected as expected: $$case"; \
	done

# ------------------------------------------------------------------------------
# Protocol models
# ------------------------------------------------------------------------------

# Run outside ci.
model:
	$(MAKE) -C model

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

# Lock, design, bench, coverage and mutants of 1.7 run under sign-off's own
# command, on the sources that make writes first.
CI_JOBS    ?= 8
CI_SIGNOFF ?= signoff run $(SIGNOFF_CONFIG_1_7) --only lock,design,bench,coverage,mutants \
              -j $(CI_JOBS) --out $(BUILD)/signoff_ci_1_7

# Every step runs even after one fails, so that one failure hides no other.
# place_1_7 runs the flow of 1.7 through global placement and early_1_7 its
# early sign-off. The placed netlist is proved equal to the RTL of 1.7, and
# its outline, grid, SLVT share, scan chains and reset state are checked
# with their damaged cases. model_compare_1_4 checks the model of the wide
# macro that the bench uses, and ci_1_7 runs one fault run, which must
# pass on the RTL of 1.7 and fail on that of 1.6.
CI_STEPS := place_1_7 equiv_place_1_7 early_1_7 check_layout_1_7 check_layout_cases_1_7 slvt_place_1_7 \
            scan_place_1_7 four_state_place_1_7 model_compare_1_4 ci_1_7

# $(MAKE) is named only through ci_make, so that make -n ci prints the
# recipe and runs nothing, the sign-off command included.
ci_make = $(MAKE) $(1)

ci:
	@failed=""; passed=0; \
	if $(call ci_make,sources_1_7) && $(CI_SIGNOFF); then passed=1; else failed="signoff"; fi; \
	for step in $(CI_STEPS); do \
		if $(call ci_make,$$step); then passed=$$((passed + 1)); else failed="$$failed $$step"; fi; \
	done; \
	count=$$(echo $$failed | wc -w); \
	echo "ci: $$passed passed, $$count failed"; \
	if [ -n "$$failed" ]; then echo "ci failed:$$failed"; exit 1; fi

# ------------------------------------------------------------------------------
# Placement checks of 1.7
# ------------------------------------------------------------------------------

# Each check first brings the placement of 1.7 up to date. Set
# PLACED_INPUTS_1_7 empty to check a placement as it stands.
PLACED_1_7         = $(LAYOUT_1_7)/2_place
PLACED_CHAINS_1_7  = $(LAYOUT_1_7)/scan_chains_placed.txt
PLACED_DIR_1_7    ?= $(BUILD)/placed_1_7
PLACED_INPUTS_1_7 ?= place_1_7 sources_1_7

.PHONY: equiv_place_1_7 check_layout_1_7 check_layout_cases_1_7 slvt_place_1_7 scan_place_1_7 four_state_place_1_7

# The register names are those that synthesis gave the RTL of 1.7, so its
# stages are the checker's hints. The spare cells stay in the netlist.
equiv_place_1_7: $(PLACED_INPUTS_1_7)
	$(call prove_equal_1_4,$(PLACED_DIR_1_7)/equiv,$(PLACED_1_7).v,$(SYNTH_1_7)/stages,$(LANES),$(RTL_1_7))

# The outline of 1.5 without routing blockages, and the feed points of the
# grid of 1.5, which the floorplan lays before placement.
# $(call placed_layout_1_7,DEF,NAME)
define placed_layout_1_7
	mkdir -p $(PLACED_DIR_1_7); \
	$(PYTHON_EXE) scripts/def_outline_1_5.py $(1) $(DIE_1_5) > $(PLACED_DIR_1_7)/outline_$(2).log 2>&1; \
	status=$$?; \
	grep '^def outline: \(PASS\|FAIL\)' $(PLACED_DIR_1_7)/outline_$(2).log \
		|| echo "def outline: FAIL, no verdict in $(PLACED_DIR_1_7)/outline_$(2).log"; \
	python3 scripts/ir_sources_1_5.py $(1) $(PLACED_DIR_1_7)/power_sources_$(2).toml > /dev/null \
		|| { echo "IR SOURCES FAIL: no feed points from $(1)"; exit 1; }; \
	grep -v '^#' $(IR_SOURCES_1_5) > $(PLACED_DIR_1_7)/committed.points; \
	grep -v '^#' $(PLACED_DIR_1_7)/power_sources_$(2).toml > $(PLACED_DIR_1_7)/placed_$(2).points; \
	if ! cmp -s $(PLACED_DIR_1_7)/committed.points $(PLACED_DIR_1_7)/placed_$(2).points; then \
		diff $(PLACED_DIR_1_7)/committed.points $(PLACED_DIR_1_7)/placed_$(2).points | head -6; \
		echo "IR SOURCES FAIL: $(IR_SOURCES_1_5) differs from the feed points of $(1)"; exit 1; \
	fi; \
	echo "IR SOURCES PASS: $(IR_SOURCES_1_5) matches the feed points of $(1)"; \
	exit $$status
endef

check_layout_1_7: $(PLACED_INPUTS_1_7)
	@$(call placed_layout_1_7,$(PLACED_1_7).def,placed)

# The placed DEF with its die one row pair taller, and with one M7 strap
# moved by 1 um
check_layout_cases_1_7: $(PLACED_INPUTS_1_7)
	@mkdir -p $(PLACED_DIR_1_7)/cases
	@awk '/^DIEAREA/ && NF == 10 { $$8 += 540 } { print }' $(PLACED_1_7).def > $(PLACED_DIR_1_7)/cases/die_taller.def
	@python3 scripts/strap_moved_1_4.py $(PLACED_1_7).def $(PLACED_DIR_1_7)/cases/strap_moved.def
	@for entry in "die_taller:def outline: FAIL" "strap_moved:IR SOURCES FAIL: .* differs from"; do \
		name=$${entry%%:*}; message=$${entry#*:}; \
		if cmp -s $(PLACED_1_7).def $(PLACED_DIR_1_7)/cases/$$name.def; then \
			echo "could not run: $$name damaged nothing"; exit 1; \
		fi; \
		if ( $(call placed_layout_1_7,$(PLACED_DIR_1_7)/cases/$$name.def,$$name) ) > $(PLACED_DIR_1_7)/cases/$$name.log 2>&1; then \
			echo "not rejected: $$name"; exit 1; \
		fi; \
		grep -q "^$$message" $(PLACED_DIR_1_7)/cases/$$name.log \
			|| { echo "could not run: $$name"; tail -3 $(PLACED_DIR_1_7)/cases/$$name.log; exit 1; }; \
		echo "rejected as expected: $$name ($$(grep -m1 "^$$message" $(PLACED_DIR_1_7)/cases/$$name.log))"; \
	done

slvt_place_1_7: $(PLACED_INPUTS_1_7)
	python3 scripts/slvt_share.py $(PLACED_1_7).v
	@if python3 scripts/slvt_share.py tests/cases/flow/slvt_heavy.v > /dev/null; then \
		echo "not rejected: tests/cases/flow/slvt_heavy.v"; exit 1; \
	fi
	@echo "rejected as expected: tests/cases/flow/slvt_heavy.v"

# The chains as placement stitched them, before the tree stage orders them
# again
scan_place_1_7: $(PLACED_INPUTS_1_7)
	@mkdir -p $(PLACED_DIR_1_7)
	$(SPARE_FILTER_1_4) $(PLACED_1_7).v $(PLACED_DIR_1_7)/kajaani_txp_no_spares.v
	python3 scripts/scan_check_1_4.py $(PLACED_DIR_1_7)/kajaani_txp_no_spares.v $(PLACED_CHAINS_1_7) \
		--work $(PLACED_DIR_1_7)/scan
	SCAN_CASES_DIR=$(PLACED_DIR_1_7)/scan_cases scripts/scan_cases_1_4.sh $(PLACED_DIR_1_7)/kajaani_txp_no_spares.v \
		$(PLACED_CHAINS_1_7)

# A copy whose host_req_valid driver is cut off the port must be rejected.
four_state_place_1_7: $(PLACED_INPUTS_1_7)
	@mkdir -p $(PLACED_DIR_1_7)
	cp $(PLACED_1_7).v $(PLACED_DIR_1_7)/kajaani_txp_placed.v
	scripts/four_state_1_4.sh $(PLACED_DIR_1_7)/kajaani_txp_placed.v
	@sed 's/\.Y(host_req_valid)/.Y()/' $(PLACED_1_7).v > $(PLACED_DIR_1_7)/undriven_placed.v
	@if cmp -s $(PLACED_1_7).v $(PLACED_DIR_1_7)/undriven_placed.v; then \
		echo "could not run: no driver of host_req_valid found in $(PLACED_1_7).v"; exit 1; \
	fi
	@if scripts/four_state_1_4.sh $(PLACED_DIR_1_7)/undriven_placed.v > $(PLACED_DIR_1_7)/four_state_case.log 2>&1; then \
		echo "not rejected: host_req_valid undriven"; exit 1; \
	fi
	@grep -q '^FOUR-STATE FAIL: [0-9]* cycles with an unknown control output' $(PLACED_DIR_1_7)/four_state_case.log \
		|| { echo "could not run: see $(PLACED_DIR_1_7)/four_state_case.log"; exit 1; }
	@echo "rejected as expected: host_req_valid undriven ($$(grep -m1 'FOUR-STATE' $(PLACED_DIR_1_7)/four_state_case.log))"

# ------------------------------------------------------------------------------
# Own checks of the scan chains and the reset state
# ------------------------------------------------------------------------------

# Every chain of the placed netlist flushed in simulation, and the damaged
# inputs that the scan check must reject.
scan: $(LAYOUT_DIR)/2_place.odb
	python3 tests/scan/scan_check.py $(LAYOUT_DIR)/2_place.v $(LAYOUT_DIR)/scan_chains.txt --work $(BUILD)/scan

scan_cases: $(LAYOUT_DIR)/2_place.odb
	tests/cases/scan/run.sh $(LAYOUT_DIR)/2_place.v $(LAYOUT_DIR)/scan_chains.txt

# No control output unknown after reset, in four states, and a design with
# an undriven output that the check must reject.
four_state:
	tests/four_state/run.sh
	@if tests/four_state/run.sh --top-file tests/cases/four_state/undriven_top.sv > $(BUILD)/four_state_case.log 2>&1; then \
		echo "not rejected: tests/cases/four_state/undriven_top.sv"; exit 1; \
	fi
	@echo "rejected as expected: tests/cases/four_state/undriven_top.sv"

# ------------------------------------------------------------------------------
# Whole sign-off
# ------------------------------------------------------------------------------

# Every stage from the RTL to the hand-off views, then the sign-off command
# and the project's own checks. Run outside ci.
# SIGNOFF_FLAGS can add --record (figures to runs/signoff.csv) or --release.
SIGNOFF_JOBS  ?= 8
SIGNOFF_FLAGS ?=

# Release 1.7 from its RTL to the hand-off views, checked against the feed
# points of 1.5, then signed off with the own checks of its layout and of
# its function. Releases 1.0 to 1.6 are signed off by make signoff at their
# release commit, 09f8587.
SIGNOFF_PREREQUISITES_1_7 := sources_1_7 synth_1_7 layout_1_7 final_1_7 handoff_1_7 ir_sources_check_1_7
FUNCTION_CHECKS_1_7       := bench_1_7 bench_8_1_7 faults_1_7 mutants_1_7 mutants_cases_1_7 \
                             model_compare_1_4 model_compare_cases_1_4 disk_space_cases

# The own checks of 1.5 as its release ran them. Expanded when used:
# CHECKS_1_5 is defined in flow/1_5/checks.mk.
CHECKS_1_5_ALL         = $(CHECKS_1_5) handoff_cases_1_5 abstract_1_5 abstract_cases_1_5 check_views_1_5 \
                         check_views_cases_1_5 port_slack_1_5 port_slack_cases_1_5 spare_check_1_5 spare_cases_1_5 \
                         picture_1_5 picture_cases_1_5 path_groups_1_5 unit_areas_1_5 correlation_1_5 \
                         correlation_estimates_1_5 correlation_cases

.PHONY: disk_space disk_space_cases

# ------------------------------------------------------------------------------
# Free space
# ------------------------------------------------------------------------------

# Peak use of an empty build folder during make signoff of releases 1.0 to
# 1.6 (commit 09f8587), in GB of 1e9 bytes: 17.87 GB for releases 1.0 to
# 1.4 (run 68, the largest of its samples each minute, reached at its end),
# 2.99 GB for the folders of 1.5 in a build that has run them (runs 75 to
# 77), which run 78 confirmed at 20.86 GB, and 3.52 GB for the folders of
# 1.6 (run 101, measured with scripts/disk_share.py on a build that has run
# every target of 1.6), rounded up. make signoff with 1.7 alone reached
# about 5.12 GB (run 123, 6.31 GB with the 1.19 GB of run 124 in the same
# folder); the larger figure is kept as the bound.
SIGNOFF_DISK_PEAK_GB ?= 24.5
SIGNOFF_DISK_MARGIN  ?= 1.25

# The disk is the one that the build folder resolves to, links followed.
disk_space:
	@mkdir -p $(BUILD) 2> /dev/null; \
	folder=$$(readlink -f $(BUILD)); \
	free=$$(df --output=avail -B1 "$$folder" 2> /dev/null | tail -n 1 | tr -d ' '); \
	if [[ ! $$free =~ ^[0-9]+$$ ]]; then \
		echo "DISK SPACE FAIL: cannot read the free space of $(BUILD) ($${folder:-no such folder})"; exit 1; \
	fi; \
	number='^[0-9]+([.][0-9]+)?$$'; \
	if [[ ! '$(SIGNOFF_DISK_PEAK_GB)' =~ $$number || ! '$(SIGNOFF_DISK_MARGIN)' =~ $$number ]]; then \
		echo "DISK SPACE FAIL: peak '$(SIGNOFF_DISK_PEAK_GB)' or margin '$(SIGNOFF_DISK_MARGIN)' is not a number"; exit 1; \
	fi; \
	need=$$(awk 'BEGIN { printf "%.0f", $(SIGNOFF_DISK_PEAK_GB) * $(SIGNOFF_DISK_MARGIN) * 1e9 }'); \
	figures=$$(awk -v free=$$free -v need=$$need -v folder="$$folder" \
		'BEGIN { printf "%.1f GB free in %s, %.1f GB needed", free / 1e9, folder, need / 1e9 }'); \
	figures="$$figures ($(SIGNOFF_DISK_PEAK_GB) GB peak x $(SIGNOFF_DISK_MARGIN))"; \
	if (( free < need )); then echo "DISK SPACE FAIL: $$figures"; exit 1; fi; \
	echo "DISK SPACE PASS: $$figures"

DISK_CASE_LOG := $(BUILD)/disk_space_case.log

# $(call disk_space_case,VARIABLES,MESSAGE)
disk_space_case = if $(MAKE) --no-print-directory disk_space $(1) > $(DISK_CASE_LOG) 2>&1; then \
		echo "not rejected: $(1)"; exit 1; \
	fi; \
	grep -E '^DISK SPACE FAIL: $(2)' $(DISK_CASE_LOG) \
		|| { echo "stopped without a verdict: $(1)"; cat $(DISK_CASE_LOG); exit 1; }; \
	echo "rejected as expected: $(1)"

# A peak 1 GB above the free space, a peak at 90% of it that the margin
# puts above it, and a build folder that cannot exist.
disk_space_cases:
	@free=$$(df --output=avail -B1 "$$(readlink -f $(BUILD))" 2> /dev/null | tail -n 1 | tr -d ' '); \
	if [[ ! $$free =~ ^[0-9]+$$ ]]; then echo "could not run: free space of $(BUILD) not read"; exit 1; fi; \
	above=$$(awk -v free=$$free 'BEGIN { printf "%.1f", free / 1e9 + 1 }'); \
	below=$$(awk -v free=$$free 'BEGIN { printf "%.1f", free / 1e9 * 0.9 }'); \
	$(call disk_space_case,SIGNOFF_DISK_PEAK_GB=$$above SIGNOFF_DISK_MARGIN=1,[0-9.]+ GB free in .* [0-9.]+ GB needed); \
	$(call disk_space_case,SIGNOFF_DISK_PEAK_GB=$$below,[0-9.]+ GB free in .* [0-9.]+ GB needed); \
	$(call disk_space_case,BUILD=/dev/null/build,cannot read the free space)

# ------------------------------------------------------------------------------
# Sign-off runs and own checks
# ------------------------------------------------------------------------------

# A mark file is written for each listed target that was made, so that one
# make -k call per line still names every target that failed.
SIGNOFF_MARKS := $(BUILD)/signoff_marks

$(SIGNOFF_MARKS)/%.done: %
	@touch $@

# $(call signoff_make,TARGETS,OPTIONS)
signoff_make = rm -rf $(SIGNOFF_MARKS) && mkdir -p $(SIGNOFF_MARKS); \
	$(MAKE) -k $(2) $(patsubst %,$(SIGNOFF_MARKS)/%.done,$(1)); \
	for target in $(1); do [ -e $(SIGNOFF_MARKS)/$$target.done ] || failed="$$failed $$target"; done

# $(call signoff_run,CONFIG,OUT,FLAGS)
signoff_run = echo "signoff run $(1) -j $(SIGNOFF_JOBS) $(3) --out $(BUILD)/$(2)"; \
	signoff run $(1) -j $(SIGNOFF_JOBS) $(3) --out $(BUILD)/$(2) || runs="$$runs $(basename $(notdir $(1)))"

# The free space is checked before anything is built, and make stops there
# when it is short. After that every line runs whatever failed before it. A
# prerequisite that fails is named in the summary, the sign-off run then
# fails on the missing views, and every later line that needs it tries to
# build it once more and names its own targets as well.
# An empty CHECKS_1_7_ALL is named as a failed target, because the line of
# 1.7 would otherwise pass with nothing run.
# The function checks run four at a time, because each bench build keeps
# about one core busy for ten minutes.
# make -n signoff prints the recipe and runs nothing, because $(MAKE) is
# only named inside the functions above.
signoff: disk_space
	@failed=""; runs=""; \
	$(call signoff_make,$(SIGNOFF_PREREQUISITES_1_7)); \
	$(call signoff_run,$(SIGNOFF_CONFIG_1_7),signoff_1_7,$(SIGNOFF_FLAGS)); \
	[ -n "$(strip $(CHECKS_1_7_ALL))" ] || failed="$$failed CHECKS_1_7_ALL"; \
	$(call signoff_make,$(CHECKS_1_7_ALL),PICTURE_1_7=$(BUILD)/release_1_7.png); \
	$(call signoff_make,$(FUNCTION_CHECKS_1_7),-j 4); \
	echo "make signoff: sign-off runs failed:$${runs:- none}"; \
	echo "make signoff: targets failed:$${failed:- none}"; \
	[ -z "$$runs$$failed" ]

include flow/handoff.mk
include flow/crossing.mk
include eco/change.mk
include flow/change.mk
include eco/bench.mk
include flow/picture.mk
include flow/1_2/layout.mk
include flow/1_2/checks.mk
include flow/1_2/post_route.mk
include flow/1_2/correlation.mk
include flow/1_2/scan_order.mk
include flow/1_3/layout.mk
include flow/1_3/release.mk
include flow/1_3/checks.mk
include flow/1_3/handoff.mk
include flow/1_3/host_paths.mk
include grade/bench.mk
include tests/cases/bench_1_3/cases.mk
include flow/1_4/layout.mk
include flow/1_4/function.mk
include flow/1_4/handoff.mk
include flow/1_4/picture.mk
include flow/1_4/spares.mk
include flow/1_4/release.mk
include flow/1_4/checks.mk
include flow/1_4/correlation.mk
include flow/1_4/metal.mk
include flow/1_5/units.mk
include flow/1_5/layout.mk
include flow/1_5/release.mk
include flow/1_5/checks.mk
include flow/1_5/handoff.mk
include flow/1_5/picture.mk
include flow/1_5/spares.mk
include flow/1_5/correlation.mk
include flow/1_6/function.mk
include flow/1_6/release.mk
include flow/1_6/eco.mk
include flow/1_6/checks.mk
include flow/1_6/handoff.mk
include flow/1_6/picture.mk
include flow/1_7/function.mk
include flow/1_7/layout.mk
include flow/1_7/handoff.mk
include flow/1_7/checks.mk
include flow/1_7/picture.mk
