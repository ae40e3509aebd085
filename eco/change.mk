# ==============================================================================
# change.mk
# Change 1.1 of kajaani_txp: patched sources and their synthesis
# ==============================================================================

# The sources of release 1.0 stay as they are. The change is a patch that is
# applied to a copy of them, and everything of 1.1 is built from that copy.

CHANGE_SRC     := $(BUILD)/eco/src
CHANGE_PATCHES := eco/rtl.patch $(wildcard eco/tb.patch)
CHANGE_RTL      = $(addprefix $(CHANGE_SRC)/,$(RTL))

.PHONY: change_sources change_synth

change_sources: $(CHANGE_SRC)/applied

$(CHANGE_SRC)/inputs.sha: FORCE
	$(call stamp,change sources,$(RTL) $(wildcard tb/*) $(CHANGE_PATCHES))

$(CHANGE_SRC)/applied: $(CHANGE_SRC)/inputs.sha
	rm -rf $(CHANGE_SRC)/rtl $(CHANGE_SRC)/tb
	cp -r rtl tb $(CHANGE_SRC)/
	for patch in $(CHANGE_PATCHES); do \
		patch -p1 -s -d $(CHANGE_SRC) < $$patch || exit 1; \
	done
	@find $(CHANGE_SRC) -name '*.orig' -delete
	touch $@

# ------------------------------------------------------------------------------
# Synthesis of the patched RTL
# ------------------------------------------------------------------------------

CHANGE_SYNTH_DIR := $(BUILD)/eco/synth
CHANGE_NETLIST   := $(CHANGE_SYNTH_DIR)/kajaani_txp.v

change_synth: $(CHANGE_NETLIST)

$(CHANGE_SYNTH_DIR)/inputs.sha: FORCE | $(CHANGE_SRC)/applied
	$(call stamp,LANES=$(LANES),$(CHANGE_RTL) $(SDC) tools/synth.tcl)

$(CHANGE_NETLIST): $(CHANGE_SYNTH_DIR)/inputs.sha
	rm -rf $(CHANGE_SYNTH_DIR)/stages
	$(call synthesize,$(CHANGE_SYNTH_DIR),$(LANES),$(CHANGE_RTL))

# ------------------------------------------------------------------------------
# Release 1.0 rebuilt
# ------------------------------------------------------------------------------

# The change starts from the released database, so the final views of 1.0
# must come out of the frozen sources exactly as the release run wrote them.
RELEASE_1_0_HASHES ?= runs/release_1_0.sha256

.PHONY: release_1_0_check release_1_0_cases

release_1_0_check: $(FINAL_DIR)/kajaani_txp.gds
	@grep -v '^#' $(RELEASE_1_0_HASHES) > $(BUILD)/release_1_0.sha256
	@cd $(FINAL_DIR) && sha256sum --strict -c $(abspath $(BUILD))/release_1_0.sha256 \
		|| { echo "RELEASE 1.0 FAIL: build/final differs from $(RELEASE_1_0_HASHES)"; exit 1; }
	@echo "RELEASE 1.0 PASS: build/final equals $(RELEASE_1_0_HASHES)"

release_1_0_cases: $(FINAL_DIR)/kajaani_txp.gds
	@if $(MAKE) --no-print-directory release_1_0_check \
		RELEASE_1_0_HASHES=tests/cases/flow/release_1_0_altered.sha256 > $(BUILD)/release_1_0_case.log 2>&1; then \
		echo "not rejected: tests/cases/flow/release_1_0_altered.sha256"; exit 1; \
	fi
	@echo "rejected as expected: tests/cases/flow/release_1_0_altered.sha256"

# The routed views of 1.1 as the rebuild of its release commit wrote them.
RELEASE_1_1_HASHES ?= runs/release_1_1.sha256

.PHONY: release_1_1_check release_1_1_cases

release_1_1_check: final_1_1
	@grep -v '^#' $(RELEASE_1_1_HASHES) > $(BUILD)/release_1_1.sha256
	@cd $(BUILD)/final_1_1 && sha256sum --strict -c $(abspath $(BUILD))/release_1_1.sha256 \
		|| { echo "RELEASE 1.1 FAIL: build/final_1_1 differs from $(RELEASE_1_1_HASHES)"; exit 1; }
	@echo "RELEASE 1.1 PASS: build/final_1_1 equals $(RELEASE_1_1_HASHES)"

release_1_1_cases: final_1_1
	@if $(MAKE) --no-print-directory release_1_1_check \
		RELEASE_1_1_HASHES=tests/cases/flow/release_1_1_altered.sha256 > $(BUILD)/release_1_1_case.log 2>&1; then \
		echo "not rejected: tests/cases/flow/release_1_1_altered.sha256"; exit 1; \
	fi
	@echo "rejected as expected: tests/cases/flow/release_1_1_altered.sha256"

# ------------------------------------------------------------------------------
# Checks of 1.1 in continuous integration
# ------------------------------------------------------------------------------

.PHONY: change_ci ir_sources_check_1_1 ir_sources_cases_1_1

change_ci: $(CHANGE_SRC)/applied
	signoff run $(SIGNOFF_CONFIG_1_1) --only lock,design,bench -j $(CI_JOBS) --out $(BUILD)/signoff_ci_1_1

# The change leaves the grid of 1.0, so the committed feed points hold. The
# comment lines name the DEF that they were read from and are left out.
ir_sources_check_1_1: final_1_1
	@python3 scripts/ir_sources.py $(BUILD)/final_1_1/kajaani_txp.def $(BUILD)/power_sources_1_1.toml
	@grep -v '^#' $(IR_SOURCES) > $(BUILD)/power_sources_1_0.points
	@grep -v '^#' $(BUILD)/power_sources_1_1.toml > $(BUILD)/power_sources_1_1.points
	@if ! cmp -s $(BUILD)/power_sources_1_0.points $(BUILD)/power_sources_1_1.points; then \
		diff $(BUILD)/power_sources_1_0.points $(BUILD)/power_sources_1_1.points | head -12; \
		echo "IR SOURCES FAIL: $(IR_SOURCES) differs from the routed grid of 1.1"; \
		exit 1; \
	fi
	@echo "IR SOURCES PASS: $(IR_SOURCES) matches the routed grid of 1.1"

# The copy with one feed point moved by 1 um must be rejected here too.
ir_sources_cases_1_1: final_1_1
	@if $(MAKE) --no-print-directory ir_sources_check_1_1 \
		IR_SOURCES=tests/cases/flow/power_sources_moved.toml > $(BUILD)/ir_case_1_1.log 2>&1; then \
		echo "not rejected: tests/cases/flow/power_sources_moved.toml against 1.1"; exit 1; \
	fi
	@echo "rejected as expected: tests/cases/flow/power_sources_moved.toml against 1.1"
