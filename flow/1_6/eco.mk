# ==============================================================================
# eco.mk
# Metal-only ECO stage and final views of 1.6
# ==============================================================================

# The change of 1.6 wired from spare gates into the routed database of 1.5,
# in metal alone and with its fill kept. The stage runs only on a 1.5 build
# whose hashes equal those of the release run of 1.5, because it names
# synthesized nets.

ECO_1_6         := $(BUILD)/eco_1_6
FINAL_1_6       := $(BUILD)/final_1_6
FINAL_DB_1_6     = $(ECO_1_6)/kajaani_txp.odb
ECO_INPUT_1_6    = $(LAYOUT_1_5)/$(FINAL_1_5_STAGE).odb
ECO_SPEF_1_6     = $(FINAL_1_5)/kajaani_txp.spef
ECO_SPARES_1_6   = $(LAYOUT_1_5)/spares.txt
ECO_EQUIV_1_6   := $(ECO_1_6)/equiv
ECO_CASES_1_6   := tests/cases/eco_1_6

ECO_1_6_VARS = FLOW_SDC=$(FLOW_SDC_1_5) ECO_INPUT=$(ECO_INPUT_1_6) ECO_INPUT_SPEF=$(ECO_SPEF_1_6) \
               ECO_SPARE_LIST=$(ECO_SPARES_1_6)

.PHONY: eco_plan_1_6 eco_1_6 final_1_6 eco_cases_1_6 metal_check_1_6 metal_check_cases_1_6 eco_timing_1_6 eco_timing_cases_1_6 \
        equiv_1_6 equiv_cases_1_6

# ------------------------------------------------------------------------------
# Plan
# ------------------------------------------------------------------------------

# Spares, distances and the timing budget of the edit at SS and FF, with
# placement estimates on every net before and after. Nothing is written
# but the plan.
eco_plan_1_6: final_1_5
	@for corner in SS FF; do \
		mkdir -p $(ECO_1_6)/plan_$$corner; \
		CORNER=$$corner ECO_PLAN=1 LAYOUT_DIR=$(ECO_1_6)/plan_$$corner $(ECO_1_6_VARS) \
			$(call lay_out,flow/1_6/eco.tcl,$(ECO_1_6)/plan_$$corner/plan.log) || exit 1; \
		cat $(ECO_1_6)/plan_$$corner/plan.rpt; \
	done

# ------------------------------------------------------------------------------
# ECO stage
# ------------------------------------------------------------------------------

eco_1_6: $(FINAL_DB_1_6)

$(ECO_1_6)/eco.sha: FORCE | $(FINAL_1_5)/kajaani_txp.gds
	$(call stamp,eco,$(SESSION_1_5) flow/1_6/eco.tcl $(SDC_1_5) $(ECO_INPUT_1_6) $(ECO_SPEF_1_6) $(ECO_SPARES_1_6))

# A stage that stops leaves its record and no database.
$(FINAL_DB_1_6): $(ECO_1_6)/eco.sha
	$(MAKE) --no-print-directory release_1_5_check
	rm -f $(addprefix $(ECO_1_6)/kajaani_txp.,odb def v spef rpt) $(ECO_1_6)/spares.txt $(ECO_1_6)/spares_used.csv
	CORNER=SS LAYOUT_DIR=$(ECO_1_6) $(ECO_1_6_VARS) $(call lay_out,flow/1_6/eco.tcl,$(ECO_1_6)/eco.log)
	@cat $(ECO_1_6)/eco.rpt

# Every case must stop the stage with the ECO FAIL line that its damage
# gives. Each runs in a folder of its own.
eco_cases_1_6: final_1_5
	@while IFS=$$'\t' read -r name reason description; do \
		[[ -z "$$name" || "$$name" == \#* ]] && continue; \
		work=$(ECO_1_6)/cases/$$name; \
		rm -rf $$work; mkdir -p $$work; \
		if (CORNER=SS ECO_CASE=$(ECO_CASES_1_6)/$$name.tcl LAYOUT_DIR=$$work $(ECO_1_6_VARS) \
			$(call lay_out,flow/1_6/eco.tcl,$$work/eco.log)) > /dev/null; then \
			echo "not rejected: $$name, $$description"; exit 1; \
		fi; \
		if ! grep -qF -- "$$reason" $$work/eco.log; then \
			echo "stopped without its verdict: $$name"; grep -m 3 'ECO FAIL\|Error' $$work/eco.log; exit 1; \
		fi; \
		echo "rejected as expected: $$name ($$reason)"; \
	done < $(ECO_CASES_1_6)/cases.tsv

# ------------------------------------------------------------------------------
# Final views
# ------------------------------------------------------------------------------

final_1_6: $(FINAL_1_6)/kajaani_txp.gds $(FINAL_1_6)/spares.csv

$(FINAL_1_6)/kajaani_txp.def: $(FINAL_DB_1_6)
	@mkdir -p $(@D)
	cp $(ECO_1_6)/kajaani_txp.def $@
	cp $(ECO_1_6)/kajaani_txp.v $(FINAL_1_6)/kajaani_txp.v
	cp $(ECO_1_6)/kajaani_txp.spef $(FINAL_1_6)/kajaani_txp.spef

$(FINAL_1_6)/kajaani_txp.gds: $(FINAL_1_6)/kajaani_txp.def
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
		--template $(PLATFORM)/KLayout/asap7.lyt --output $(FINAL_1_6)/klayout.lyt \
		--lef-files $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) $(MACRO_LEFS_1_5) \
		--reference-dir $(FINAL_1_6) > $(FINAL_1_6)/gds.log 2>&1
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=kajaani_txp \
		-rd in_def=$(FINAL_1_6)/kajaani_txp.def -rd in_files="$(CELL_GDS)" -rd seal_file="" \
		-rd out_file=$@ -rd tech_file=$(FINAL_1_6)/klayout.lyt -rd layer_map="" \
		-r $(FLOW_HOME)/util/def2stream.py >> $(FINAL_1_6)/gds.log 2>&1 || { tail -20 $(FINAL_1_6)/gds.log; exit 1; }

# The spare list of 1.6 holds the spares of 1.5 that the change left unused,
# and is written only when the spare check with the used spares named
# passes.
$(FINAL_1_6)/spares.csv: $(FINAL_1_6)/kajaani_txp.gds scripts/spare_check_1_6.py
	python3 scripts/spare_check_1_6.py $(FINAL_1_6)/kajaani_txp.def $(ECO_1_6)/spares.txt \
		--used $(ECO_1_6)/spares_used.csv --reference $(ECO_SPARES_1_6) --handoff $@

# ------------------------------------------------------------------------------
# Metal alone
# ------------------------------------------------------------------------------

# Every cell of the routed 1.5 DEF, fill included, stands in the DEF of 1.6
# with its master, place and orientation, and no cell is added.
metal_check_1_6: final_1_6
	python3 scripts/metal_check_1_4.py $(FINAL_1_5)/kajaani_txp.def $(FINAL_1_6)/kajaani_txp.def

metal_check_cases_1_6: final_1_6
	tests/cases/metal_1_4/run.sh $(FINAL_1_5)/kajaani_txp.def $(FINAL_1_6)/kajaani_txp.def $(ECO_1_6)/check_cases

# ------------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------------

# The netlist of 1.6, spare cells included, against the RTL of 1.6, and the
# netlist of 1.5 against it, which must differ. The register names of both
# netlists are those that synthesis gave the RTL of 1.4, so its stages are
# the checker's hints.
equiv_1_6: final_1_6 $(NETLIST_1_4) | $(SRC_1_6)/applied
	$(call prove_equal_1_4,$(ECO_EQUIV_1_6)/final,$(FINAL_1_6)/kajaani_txp.v,$(SYNTH_1_4)/stages,$(LANES),$(RTL_1_6))

equiv_cases_1_6: final_1_5 $(NETLIST_1_4) | $(SRC_1_6)/applied
	@mkdir -p $(ECO_EQUIV_1_6)
	@status=0; $(call prove_equal_1_4,$(ECO_EQUIV_1_6)/case,$(FINAL_1_5)/kajaani_txp.v,$(SYNTH_1_4)/stages,$(LANES),$(RTL_1_6)) \
		> $(ECO_EQUIV_1_6)/case.log 2>&1 || status=$$?; \
	if [ $$status -eq 0 ]; then \
		echo "not rejected: the netlist of 1.5 against the RTL of 1.6"; exit 1; \
	elif [ $$status -ne 1 ]; then \
		echo "could not run: no difference found and no proof (status $$status), see $(ECO_EQUIV_1_6)/case.log"; exit 1; \
	fi; \
	echo "rejected as expected: the netlist of 1.5 against the RTL of 1.6 ($$(tail -n 1 $(ECO_EQUIV_1_6)/case.log))"

# ------------------------------------------------------------------------------
# Timing in both modes
# ------------------------------------------------------------------------------

# The groups of the stage (perform registers, read_hold[1], completion_ready,
# clock-gate enables, slot grants) timed on 1.5 and on 1.6 in both modes at
# SS, TT and FF with the extracted parasitics of each.
ECO_TIMING_1_6      ?= $(ECO_1_6)/timing
ECO_TIMING_SDC_1_6  ?= constraints_1_4/func.sdc
ECO_TIMING_CASE_1_6 := $(ECO_CASES_1_6)/fast_clock.sdc

eco_timing_1_6: final_1_6
	@mkdir -p $(ECO_TIMING_1_6)
	@for release in 1_5 1_6; do for mode in func shift; do for corner in SS TT FF; do \
		if [ $$release = 1_5 ]; then db=$(ECO_INPUT_1_6); spef=$(ECO_SPEF_1_6); \
		else db=$(FINAL_DB_1_6); spef=$(FINAL_1_6)/kajaani_txp.spef; fi; \
		sdc=$$([ $$mode = func ] && echo $(ECO_TIMING_SDC_1_6) || echo constraints_1_4/shift.sdc); \
		echo "$$release $$mode $$corner $$db $$spef $$sdc"; \
	done; done; done | xargs -P 4 -L 1 sh -c 'CORNER=$$2 THREADS=2 LAYOUT_DIR=$(ECO_TIMING_1_6) FLOW_SDC=$$5 \
		ECO_TIMING_DB=$$3 ECO_TIMING_SPEF=$$4 ECO_TIMING_SDC=$$5 $(LAYOUT) -threads 2 -no_splash \
		-exit flow/1_6/eco_timing.tcl > $(ECO_TIMING_1_6)/$$0_$$1_$$2.log 2>&1 \
		|| echo "could not run: $$0 $$1 $$2, see $(ECO_TIMING_1_6)/$$0_$$1_$$2.log"'
	python3 scripts/eco_timing_1_6.py $(ECO_TIMING_1_6) | tee $(ECO_TIMING_1_6)/table.txt; exit $${PIPESTATUS[0]}

# With clk_core at 0.70 ns in the functional mode the check must fail.
eco_timing_cases_1_6: final_1_6
	@if $(MAKE) --no-print-directory eco_timing_1_6 ECO_TIMING_1_6=$(ECO_1_6)/timing_case \
		ECO_TIMING_SDC_1_6=$(ECO_TIMING_CASE_1_6) > $(ECO_1_6)/timing_case.log 2>&1; then \
		echo "not rejected: $(ECO_TIMING_CASE_1_6)"; exit 1; \
	fi
	@grep -m 1 '^ECO TIMING FAIL: .* slack' $(ECO_1_6)/timing_case.log \
		|| { echo "could not run: see $(ECO_1_6)/timing_case.log"; exit 1; }
