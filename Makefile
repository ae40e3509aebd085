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

all: synth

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

# Lock, design, bench, coverage and mutants run under sign-off's own command.
CI_JOBS    ?= 8
CI_SIGNOFF ?= signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants \
              -j $(CI_JOBS) --out $(BUILD)/signoff_ci

# Every step runs even after one fails, so that one failure hides no other.
# change_ci runs the lock, design and bench checks of change 1.1, early_1_2
# the flow of 1.2 through placement and its early sign-off, early_1_3
# the same for the 1 GHz grade, grade_bench_ci_1_3 builds the grade's
# amended testbench and runs reset_transfer at 1.0 ns, wide_ci_1_4 compares
# the wide macro's model and runs the lanes test on the RTL of 1.4,
# early_1_5 runs the flow of 1.5 through placement and its early sign-off,
# and ci_1_6 runs the displaced-revisit case of the 1.6 testbench, which
# must pass on the RTL of 1.6 and fail on that of 1.5.
CI_STEPS := place equiv early check_layout slvt check_cases scan scan_cases four_state change_ci early_1_2 \
            early_1_3 grade_bench_ci_1_3 wide_ci_1_4 early_1_5 ci_1_6

ci:
	@failed=""; passed=0; \
	if $(CI_SIGNOFF); then passed=1; else failed="signoff"; fi; \
	for step in $(CI_STEPS); do \
		if $(MAKE) $$step; then passed=$$((passed + 1)); else failed="$$failed $$step"; fi; \
	done; \
	count=$$(echo $$failed | wc -w); \
	echo "ci: $$passed passed, $$count failed"; \
	if [ -n "$$failed" ]; then echo "ci failed:$$failed"; exit 1; fi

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

SIGNOFF_CONFIG_1_5 := signoff/kajaani_txp_1_5.toml
SIGNOFF_CONFIG_1_6 := signoff/kajaani_txp_1_6.toml

# Releases 1.0 to 1.5 are rebuilt and checked against their release runs,
# the metal-only rehearsal of 1.4 is made from its routed database, 1.5
# lays out the netlist of 1.4 in its own outline, and 1.6 is made in metal
# from the routed database of 1.5. The eight configurations are signed off,
# then the project's own checks of each run.
SIGNOFF_PREREQUISITES := final handoff ir_sources_check ir_sources_cases release_1_0_check release_1_0_cases \
                         final_1_1 handoff_1_1 ir_sources_check_1_1 ir_sources_cases_1_1 \
                         release_1_1_check release_1_1_cases \
                         final_1_2 handoff_1_2 ir_sources_check_1_2 ir_sources_cases_1_2 \
                         release_1_2_check release_1_2_cases final_1_3 handoff_1_3 grade_tb_sources \
                         release_1_3_check release_1_3_cases final_1_4 handoff_1_4 spare_list_1_4 \
                         release_1_4_check release_1_4_cases metal_sources synth_metal_1_4 final_metal_1_4 \
                         final_1_5 handoff_1_5 spare_list_1_5 release_1_5_check release_1_5_cases \
                         sources_1_6 synth_1_6 final_1_6
CHANGE_CHECKS         := change_registers change_cases change_equiv change_scan change_four_state change_slvt \
                         change_picture change_picture_cases
CHANGE_BENCHES        := change_bench change_bench_8 change_bench_cases change_mutants
CHECKS_1_2            := post_route_checked_1_2 hold_cells_1_2 hold_cells_cases insertion_1_2 insertion_cases \
                         equiv_1_2 scan_1_2 four_state_1_2 slvt_1_2 power_breakdown_1_1 power_breakdown_1_2 \
                         power_breakdown_cases post_route_trial post_route_cases picture_1_2 picture_1_2_cases
# Expanded when used: CHECKS_1_3 is defined in flow/1_3/checks.mk, which is
# included below.
GRADE_CHECKS_1_3       = $(CHECKS_1_3) hold_guard_cases_1_3 check_views_cases_1_3 abstract_1_3 abstract_cases_1_3 \
                         path_groups_1_3 picture_1_3 port_slack_1_3 check_views_1_3 \
                         grade_bench_cases_1_3 grade_mutants_1_3 grade_mutants_cases_1_3
# Expanded when used: CHECKS_1_4 is defined in flow/1_4/checks.mk.
CHECKS_1_4_ALL         = $(CHECKS_1_4) model_compare_1_4 model_compare_cases_1_4 equiv_rtl_1_4 equiv_rtl_cases_1_4 \
                         bench_8_1_4 bench_figures_cases_1_4 mutants_1_4 mutants_cases_1_4 \
                         spare_check_1_4 spare_cases_1_4 handoff_cases_1_4 check_views_1_4 check_views_cases_1_4 \
                         abstract_1_4 abstract_cases_1_4 port_slack_1_4 port_slack_cases_1_4 \
                         picture_1_4 picture_cases_1_4 path_groups_1_4 lane_area_1_4 \
                         metal_bench_1_4 metal_bench_cases_1_4 metal_check_1_4 metal_check_cases_1_4 \
                         metal_cases_1_4 equiv_metal_1_4 equiv_metal_cases_1_4 correlation_1_4 correlation_estimates_1_4

# Expanded when used: CHECKS_1_5 is defined in flow/1_5/checks.mk.
CHECKS_1_5_ALL         = $(CHECKS_1_5) handoff_cases_1_5 abstract_1_5 abstract_cases_1_5 check_views_1_5 \
                         check_views_cases_1_5 port_slack_1_5 port_slack_cases_1_5 spare_check_1_5 spare_cases_1_5 \
                         picture_1_5 picture_cases_1_5 path_groups_1_5 unit_areas_1_5 correlation_1_5 \
                         correlation_estimates_1_5 correlation_cases

.PHONY: disk_space disk_space_cases

# ------------------------------------------------------------------------------
# Free space
# ------------------------------------------------------------------------------

# Peak use of an empty build folder during make signoff, in GB of 1e9 bytes:
# 17.87 GB for releases 1.0 to 1.4 (run 68, the largest of its samples each
# minute, reached at its end), 2.99 GB for the folders of 1.5 in a build
# that has run them (runs 75 to 77), which run 78 confirmed at 20.86 GB, and
# 3.52 GB for the folders of 1.6 (run 101, measured with
# scripts/disk_share.py on a build that has run every target of 1.6),
# rounded up.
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
# prerequisite that fails is named in the summary, the sign-off run of its
# release then fails on the missing views, and every later line that needs
# it tries to build it once more and names its own targets as well.
# An empty CHECKS_1_6_ALL is named as a failed target, because the line of
# 1.6 would otherwise pass with nothing run.
# make -n signoff prints the recipe and runs nothing, because $(MAKE) is
# only named inside the functions above.
signoff: disk_space
	@failed=""; runs=""; \
	$(call signoff_make,$(SIGNOFF_PREREQUISITES)); \
	$(call signoff_run,$(SIGNOFF_CONFIG),signoff,$(SIGNOFF_FLAGS)); \
	$(call signoff_run,$(SIGNOFF_CONFIG_1_1),signoff_1_1,$(SIGNOFF_FLAGS)); \
	$(call signoff_run,$(SIGNOFF_CONFIG_1_2),signoff_1_2,$(SIGNOFF_FLAGS)); \
	$(call signoff_run,$(SIGNOFF_CONFIG_1_3),signoff_1_3,$(SIGNOFF_FLAGS)); \
	$(call signoff_run,$(SIGNOFF_CONFIG_1_4),signoff_1_4,$(SIGNOFF_FLAGS)); \
	$(call signoff_run,$(SIGNOFF_CONFIG_1_4_METAL),signoff_1_4_metal,$(filter-out --release,$(SIGNOFF_FLAGS))); \
	$(call signoff_run,$(SIGNOFF_CONFIG_1_5),signoff_1_5,$(SIGNOFF_FLAGS)); \
	$(call signoff_run,$(SIGNOFF_CONFIG_1_6),signoff_1_6,$(SIGNOFF_FLAGS)); \
	[ -n "$(strip $(CHECKS_1_6_ALL))" ] || failed="$$failed CHECKS_1_6_ALL"; \
	$(call signoff_make,$(CHECKS_1_6_ALL),PICTURE_1_6=$(BUILD)/release_1_6.png); \
	$(call signoff_make,$(CHECKS_1_5_ALL) disk_space_cases,PICTURE_1_5=$(BUILD)/release_1_5.png); \
	$(call signoff_make,eco_cases crossing_cases handoff_cases check_views check_views_cases slvt check_layout scan four_state); \
	$(call signoff_make,$(CHANGE_CHECKS),CHANGE_PICTURE=$(BUILD)/release_1_1.png); \
	$(call signoff_make,$(CHECKS_1_2),PICTURE_1_2=$(BUILD)/release_1_2.png); \
	$(call signoff_make,$(CHANGE_BENCHES),-j 4); \
	$(call signoff_make,$(GRADE_CHECKS_1_3),POWER_SIGNOFF_1_3=$(BUILD)/signoff_1_3 PICTURE_1_3=$(BUILD)/release_1_3.png); \
	$(call signoff_make,$(CHECKS_1_4_ALL),SPARE_STAGE=$(FINAL_1_4_STAGE) PICTURE_1_4=$(BUILD)/release_1_4.png); \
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
