# ==============================================================================
# metal.mk
# Metal-only rehearsal of release 1.4
# ==============================================================================

# The ID revision 0x7A01 to 0x7A02 wired from spare gates into a copy of the
# routed 1.4 database, in metal alone and with its fill kept. It is signed
# off on a configuration of its own and never released. Its RTL, bench and
# netlist come from metal_sources and synth_metal_1_4 (function.mk).

METAL_1_4          := $(BUILD)/metal_1_4
METAL_INPUT_1_4     = $(LAYOUT_1_4)/$(FINAL_1_4_STAGE).odb
METAL_EQUIV_1_4    := $(METAL_1_4)/equiv
METAL_CONFIG_1_4   := signoff/kajaani_txp_1_4_metal.toml
METAL_SIGNOFF_1_4  := $(BUILD)/signoff_1_4_metal
METAL_JOBS_1_4     ?= 4

METAL_1_4_VARS := LAYOUT_DIR=$(METAL_1_4) FLOW_SDC=$(FLOW_SDC_1_4) METAL_INPUT=$(METAL_INPUT_1_4)

.PHONY: metal_1_4 final_metal_1_4 equiv_metal_1_4 equiv_metal_cases_1_4 metal_check_1_4 metal_check_cases_1_4 \
        metal_cases_1_4 signoff_metal_1_4

# ------------------------------------------------------------------------------
# ECO stage
# ------------------------------------------------------------------------------

metal_1_4: $(METAL_1_4)/kajaani_txp.odb

$(METAL_1_4)/metal.sha: FORCE | $(FINAL_1_4)/kajaani_txp.def
	$(call stamp,metal,$(SESSION_1_4) flow/1_4/metal.tcl $(SDC_1_4) $(METAL_INPUT_1_4))

# A stage that stops leaves its record and no database.
$(METAL_1_4)/kajaani_txp.odb: $(METAL_1_4)/metal.sha
	rm -f $(addprefix $(METAL_1_4)/kajaani_txp.,odb def v spef gds rpt)
	CORNER=SS $(METAL_1_4_VARS) $(call lay_out,flow/1_4/metal.tcl,$(METAL_1_4)/metal.log)
	@cat $(METAL_1_4)/metal.rpt

# Every case must stop the stage with a METAL FAIL line. Each runs in a
# folder of its own.
METAL_CASES_1_4 := $(wildcard tests/cases/metal_1_4/*.tcl)

metal_cases_1_4: $(METAL_1_4)/kajaani_txp.odb
	@for case in $(METAL_CASES_1_4); do \
		work=$(METAL_1_4)/cases/$$(basename $$case .tcl); \
		rm -rf $$work; mkdir -p $$work; \
		if (CORNER=SS METAL_CASE=$$case $(METAL_1_4_VARS) LAYOUT_DIR=$$work \
			$(call lay_out,flow/1_4/metal.tcl,$$work/metal.log)) > /dev/null; then \
			echo "not rejected: $$case"; exit 1; \
		fi; \
		if ! grep -m 1 '^METAL FAIL' $$work/metal.log; then \
			echo "stopped without a verdict: $$case"; tail -20 $$work/metal.log; exit 1; \
		fi; \
		echo "rejected as expected: $$case"; \
	done

# ------------------------------------------------------------------------------
# Final views
# ------------------------------------------------------------------------------

final_metal_1_4: $(METAL_1_4)/kajaani_txp.gds

$(METAL_1_4)/kajaani_txp.gds: $(METAL_1_4)/kajaani_txp.odb
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
		--template $(PLATFORM)/KLayout/asap7.lyt --output $(METAL_1_4)/klayout.lyt \
		--lef-files $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) $(MACRO_LEFS_1_4) \
		--reference-dir $(METAL_1_4) > $(METAL_1_4)/gds.log 2>&1
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=kajaani_txp \
		-rd in_def=$(METAL_1_4)/kajaani_txp.def -rd in_files="$(CELL_GDS)" -rd seal_file="" \
		-rd out_file=$@ -rd tech_file=$(METAL_1_4)/klayout.lyt -rd layer_map="" \
		-r $(FLOW_HOME)/util/def2stream.py >> $(METAL_1_4)/gds.log 2>&1 || { tail -20 $(METAL_1_4)/gds.log; exit 1; }

# ------------------------------------------------------------------------------
# Metal alone
# ------------------------------------------------------------------------------

# Every cell of the routed 1.4 DEF, fill included, stands in the rehearsed
# DEF with its master, place and orientation, and no cell is added.
metal_check_1_4: $(METAL_1_4)/kajaani_txp.odb
	python3 scripts/metal_check_1_4.py $(FINAL_1_4)/kajaani_txp.def $(METAL_1_4)/kajaani_txp.def

metal_check_cases_1_4: $(METAL_1_4)/kajaani_txp.odb
	tests/cases/metal_1_4/run.sh $(FINAL_1_4)/kajaani_txp.def $(METAL_1_4)/kajaani_txp.def $(METAL_1_4)/check_cases

# ------------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------------

# The rehearsed netlist against the rehearsal's RTL, spare cells included,
# and against the RTL of 1.4, which it must not match.
equiv_metal_1_4: $(METAL_1_4)/kajaani_txp.odb $(SYNTH_METAL_1_4)/kajaani_txp.v | $(METAL_SRC)/applied
	$(call prove_equal_1_4,$(METAL_EQUIV_1_4)/final,$(METAL_1_4)/kajaani_txp.v,$(SYNTH_METAL_1_4)/stages,$(LANES),$(METAL_RTL))

equiv_metal_cases_1_4: $(METAL_1_4)/kajaani_txp.odb $(NETLIST_1_4) | $(WIDE_SRC)/applied
	@mkdir -p $(METAL_EQUIV_1_4)
	@status=0; $(call prove_equal_1_4,$(METAL_EQUIV_1_4)/case,$(METAL_1_4)/kajaani_txp.v,$(SYNTH_1_4)/stages,$(LANES),$(WIDE_RTL)) \
		> $(METAL_EQUIV_1_4)/case.log 2>&1 || status=$$?; \
	if [ $$status -eq 0 ]; then \
		echo "not rejected: the rehearsed netlist against the RTL of 1.4"; exit 1; \
	elif [ $$status -ne 1 ]; then \
		echo "could not run: no difference found and no proof (status $$status), see $(METAL_EQUIV_1_4)/case.log"; exit 1; \
	fi; \
	echo "rejected as expected: the rehearsed netlist against the RTL of 1.4 ($$(tail -n 1 $(METAL_EQUIV_1_4)/case.log))"

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

# The rehearsal is recorded with the releases but never released itself.
signoff_metal_1_4: final_metal_1_4 metal_sources synth_metal_1_4
	signoff run $(METAL_CONFIG_1_4) -j $(METAL_JOBS_1_4) $(filter-out --release,$(SIGNOFF_FLAGS)) --out $(METAL_SIGNOFF_1_4)
