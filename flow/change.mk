# ==============================================================================
# change.mk
# Layout, views and checks of change 1.1
# ==============================================================================

CHANGE_DIR      := $(BUILD)/change
CHANGE_LAYOUT   := $(CHANGE_DIR)/7_change.odb
CHANGE_CONES    := $(CHANGE_DIR)/cones.tcl
CHANGED_LIST    := $(CHANGE_DIR)/registers.txt
CHANGE_CASE_DIR := $(BUILD)/change_cases
FINAL_1_1_DIR   := $(BUILD)/final_1_1
HANDOFF_1_1     := $(BUILD)/handoff_1_1

.PHONY: change_registers change final_1_1 handoff_1_1 check_views_1_1 abstract_1_1 \
        change_equiv change_scan change_four_state change_cases

# ------------------------------------------------------------------------------
# Changed registers and their cones
# ------------------------------------------------------------------------------

change_registers: $(CHANGED_LIST)
	@cat $<

$(CHANGE_DIR)/registers.sha: FORCE | $(NETLIST) $(CHANGE_NETLIST)
	$(call stamp,registers,$(NETLIST) $(CHANGE_NETLIST))

$(CHANGED_LIST): $(CHANGE_DIR)/registers.sha
	$(call changed_registers,$(CHANGE_DIR)/registers,$(NETLIST),$(CHANGE_NETLIST),$@.new)
	mv $@.new $@

$(CHANGE_DIR)/cones.sha: FORCE | $(CHANGED_LIST)
	$(call stamp,cones,flow/setup.tcl flow/change_cone.tcl $(CHANGE_NETLIST) $(CHANGED_LIST))

$(CHANGE_CONES): $(CHANGE_DIR)/cones.sha
	CHANGE_NETLIST=$(CHANGE_NETLIST) CHANGE_REGISTERS=$(CHANGED_LIST) CHANGE_CONES=$@.new \
		$(call lay_out,flow/change_cone.tcl,$(CHANGE_DIR)/cones.log)
	mv $@.new $@

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

CHANGE_SCRIPTS := flow/setup.tcl flow/change.tcl

change: $(CHANGE_LAYOUT)
	@sed -n '/^Change record/,$$p' $(CHANGE_DIR)/7_change.rpt

$(CHANGE_DIR)/change.sha: FORCE | $(LAYOUT_DIR)/6_eco.odb $(CHANGE_CONES)
	$(call stamp,change,$(CHANGE_SCRIPTS) $(SDC) $(LAYOUT_DIR)/6_eco.odb $(LAYOUT_DIR)/6_eco.spef $(CHANGE_CONES))

# A stage that stops on a violation writes its record but no database.
$(CHANGE_LAYOUT): $(CHANGE_DIR)/change.sha
	rm -f $(addprefix $(CHANGE_DIR)/7_change.,odb def v spef rpt)
	CHANGE_DIR=$(CHANGE_DIR) CHANGE_CONES=$(CHANGE_CONES) \
		$(call lay_out,flow/change.tcl,$(CHANGE_DIR)/7_change.log)

# Cells that the change added, for the picture of 1.1
CHANGE_NEW_CELLS := $(CHANGE_DIR)/new_cells.txt

$(CHANGE_NEW_CELLS): $(CHANGE_LAYOUT)
	awk '/^COMPONENTS/,/^END COMPONENTS/' $(CHANGE_DIR)/7_change.def \
		| sed -n 's/^ *- \(change[^ ]*\) .*/\1/p' > $@
	@test -s $@ || { echo "no cell of the change in $(CHANGE_DIR)/7_change.def"; exit 1; }

change_picture change_picture_cases: $(CHANGE_NEW_CELLS) final_1_1

# ------------------------------------------------------------------------------
# Final views
# ------------------------------------------------------------------------------

final_1_1: $(FINAL_1_1_DIR)/kajaani_txp.gds

$(FINAL_1_1_DIR)/kajaani_txp.def: $(CHANGE_LAYOUT)
	@mkdir -p $(@D)
	cp $(CHANGE_DIR)/7_change.def $@
	cp $(CHANGE_DIR)/7_change.v $(FINAL_1_1_DIR)/kajaani_txp.v
	cp $(CHANGE_DIR)/7_change.spef $(FINAL_1_1_DIR)/kajaani_txp.spef

# Merged as the views of 1.0, with the fakeram cells left empty.
$(FINAL_1_1_DIR)/kajaani_txp.gds: $(FINAL_1_1_DIR)/kajaani_txp.def
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
		--template $(PLATFORM)/KLayout/asap7.lyt --output $(FINAL_1_1_DIR)/klayout.lyt \
		--lef-files $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) $(MACRO_LEFS) \
		--reference-dir $(FINAL_1_1_DIR) > $(FINAL_1_1_DIR)/gds.log 2>&1
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=kajaani_txp \
		-rd in_def=$(FINAL_1_1_DIR)/kajaani_txp.def -rd in_files="$(CELL_GDS)" -rd seal_file="" \
		-rd out_file=$@ -rd tech_file=$(FINAL_1_1_DIR)/klayout.lyt -rd layer_map="" \
		-r $(FLOW_HOME)/util/def2stream.py >> $(FINAL_1_1_DIR)/gds.log 2>&1 || { tail -20 $(FINAL_1_1_DIR)/gds.log; exit 1; }

# ------------------------------------------------------------------------------
# Hand-off
# ------------------------------------------------------------------------------

# The hand-off rules of 1.0 run again on the views of 1.1, in a folder of
# their own.
HANDOFF_1_1_VARS := HANDOFF_DIR=$(HANDOFF_1_1) HANDOFF_FROM=$(FINAL_1_1_DIR) \
                    HANDOFF_LAYOUT=$(CHANGE_LAYOUT)

handoff_1_1: final_1_1
	$(MAKE) --no-print-directory handoff check_views $(HANDOFF_1_1_VARS)
	$(MAKE) --no-print-directory abstract_1_1

check_views_1_1: final_1_1
	$(MAKE) --no-print-directory check_views $(HANDOFF_1_1_VARS)

# The change keeps the outline, pins and obstructions, so chip integration
# must get the abstract of 1.0 unchanged.
abstract_1_1: $(BUILD)/handoff/kajaani_txp.lef
	$(MAKE) --no-print-directory $(HANDOFF_1_1)/kajaani_txp.lef $(HANDOFF_1_1_VARS)
	@if ! cmp $(BUILD)/handoff/kajaani_txp.lef $(HANDOFF_1_1)/kajaani_txp.lef; then \
		echo "ABSTRACT FAIL: the abstract of 1.1 differs from that of 1.0"; exit 1; \
	fi
	@echo "ABSTRACT PASS: the abstract of 1.1 is that of 1.0"

# ------------------------------------------------------------------------------
# Equivalence, scan and reset state
# ------------------------------------------------------------------------------

# The released netlist must fail against the patched RTL.
CHANGE_EQUIV_DIR := $(BUILD)/eco/equiv
RELEASE_EQUIV    := $(BUILD)/eco/equiv_release

change_equiv: $(CHANGE_LAYOUT)
	@mkdir -p $(CHANGE_EQUIV_DIR) $(RELEASE_EQUIV)
	LAYOUT_DIR=$(CHANGE_DIR) STAGE=7_change EQUIV_NETLIST=$(CHANGE_EQUIV_DIR)/changed.v \
		$(call lay_out,flow/equiv_netlist.tcl,$(CHANGE_EQUIV_DIR)/netlist.log)
	$(call prove_equal,$(CHANGE_EQUIV_DIR),$(CHANGE_EQUIV_DIR)/changed.v,$(CHANGE_SYNTH_DIR)/stages,$(LANES),$(CHANGE_RTL))
	STAGE=6_eco EQUIV_NETLIST=$(RELEASE_EQUIV)/released.v \
		$(call lay_out,flow/equiv_netlist.tcl,$(RELEASE_EQUIV)/netlist.log)
	@if $(call prove_equal,$(RELEASE_EQUIV),$(RELEASE_EQUIV)/released.v,$(CHANGE_SYNTH_DIR)/stages,$(LANES),$(CHANGE_RTL)) \
			> $(RELEASE_EQUIV)/prove.log 2>&1; then \
		echo "not rejected: the netlist of 1.0 against the RTL of 1.1"; exit 1; \
	fi
	@echo "rejected as expected: the netlist of 1.0 against the RTL of 1.1"

# The change adds no register, so the chains of the release must hold in the
# netlist of 1.1, and the damaged copies of it must be told apart.
change_scan: $(CHANGE_LAYOUT)
	python3 tests/scan/scan_check.py $(CHANGE_DIR)/7_change.v $(LAYOUT_DIR)/scan_chains.txt --work $(BUILD)/scan_1_1
	SCAN_CASES_DIR=$(BUILD)/scan_cases_1_1 tests/cases/scan/run.sh $(CHANGE_DIR)/7_change.v $(LAYOUT_DIR)/scan_chains.txt

# The case cuts the output buffer of host_cpl_ready off its port.
change_four_state: $(CHANGE_LAYOUT)
	tests/four_state/run.sh --netlist $(CHANGE_DIR)/7_change.v
	@mkdir -p $(CHANGE_CASE_DIR)
	sed -e 's/\.Y(host_cpl_ready))/.Y(host_cpl_ready_cut))/' $(CHANGE_DIR)/7_change.v \
		> $(CHANGE_CASE_DIR)/ready_cut.v
	! cmp -s $(CHANGE_DIR)/7_change.v $(CHANGE_CASE_DIR)/ready_cut.v
	@if tests/four_state/run.sh --netlist $(CHANGE_CASE_DIR)/ready_cut.v > $(CHANGE_CASE_DIR)/ready_cut.log 2>&1; then \
		echo "not rejected: host_cpl_ready cut off its port"; exit 1; \
	fi
	@echo "rejected as expected: host_cpl_ready cut off its port"

# ------------------------------------------------------------------------------
# Damaged cases
# ------------------------------------------------------------------------------

# Every case must stop the stage with its verdict. Each runs in a folder of
# its own and reads the released database in place.

change_cases: $(LAYOUT_DIR)/6_eco.odb $(CHANGE_CONES)
	@for case in tests/cases/change/*.tcl; do \
		work=$(CHANGE_CASE_DIR)/$$(basename $$case .tcl); \
		rm -rf $$work; \
		mkdir -p $$work; \
		if (CHANGE_DIR=$$work CHANGE_CONES=$(CHANGE_CONES) CHANGE_CASE=$$case \
			$(call lay_out,flow/change.tcl,$$work/7_change.log)) > /dev/null; then \
			echo "not rejected: $$case"; exit 1; \
		fi; \
		if ! grep '^CHANGE FAIL' $$work/7_change.log; then \
			echo "stopped without a verdict: $$case"; tail -20 $$work/7_change.log; exit 1; \
		fi; \
		echo "rejected as expected: $$case"; \
	done

# ------------------------------------------------------------------------------
# SLVT share of 1.1
# ------------------------------------------------------------------------------

.PHONY: change_slvt

change_slvt: $(CHANGE_LAYOUT)
	python3 scripts/slvt_share.py $(CHANGE_DIR)/7_change.v
