# ==============================================================================
# crossing.mk
# Crossing-path timing and skew report at SS and FF
# ==============================================================================

CROSSING_CORNERS := SS FF
CROSSING_REPORTS := $(foreach corner,$(CROSSING_CORNERS),$(HANDOFF_DIR)/kajaani_txp_crossings_$(corner).rpt)
CROSSING_SCRIPT  := scripts/crossing_report.tcl
CROSSING_CASES   := $(BUILD)/crossing_cases

.PHONY: crossing_report clock_report crossing_cases

# Only crossing_cases names a damaged case, on its own command line, so that
# one left in the environment never reaches the hand-off reports.
unexport CROSSING_CASE

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

crossing_report: $(CROSSING_REPORTS)
	@for report in $(CROSSING_REPORTS); do \
		sed -n -e '/^direction/,/^$$/p' -e '/^CROSSING REPORT/p' $$report; \
	done

clock_report: crossing_report

# One corner a session. The SPEF is copied with the final views, so the
# merged GDS stands for it among the prerequisites. The old report is removed
# first, so that a failing run leaves no passing report behind.
$(HANDOFF_DIR)/kajaani_txp_crossings_%.rpt: $(HANDOFF_LAYOUT) $(HANDOFF_FROM)/kajaani_txp.gds \
		$(CROSSING_SCRIPT) $(wildcard constraints/*.sdc)
	@mkdir -p $(@D)
	rm -f $@ $@.new
	CORNER=$* LAYOUT_DB=$(HANDOFF_LAYOUT) LAYOUT_SPEF=$(HANDOFF_SPEF) CROSSING_REPORT=$@.new \
		$(call lay_out,$(CROSSING_SCRIPT),$(HANDOFF_DIR)/crossings_$*.log)
	mv $@.new $@

# ------------------------------------------------------------------------------
# Damaged cases
# ------------------------------------------------------------------------------

# Each case damages the timing at SS, and the report must fail on it.
crossing_cases: $(HANDOFF_LAYOUT) $(HANDOFF_FROM)/kajaani_txp.gds
	@rm -rf $(CROSSING_CASES)
	@mkdir -p $(CROSSING_CASES)
	@for case in tests/cases/crossing/*.tcl; do \
		name=$$(basename $$case .tcl); \
		( CORNER=SS LAYOUT_DB=$(HANDOFF_LAYOUT) LAYOUT_SPEF=$(HANDOFF_SPEF) CROSSING_CASE=$$case \
			CROSSING_REPORT=$(CROSSING_CASES)/$$name.rpt \
			$(call lay_out,$(CROSSING_SCRIPT),$(CROSSING_CASES)/$$name.log) ) > /dev/null; \
		if [ $$? -ne 0 ] && grep -q '^CROSSING REPORT FAIL' $(CROSSING_CASES)/$$name.rpt; then \
			echo "rejected as expected: $$case ($$(grep -m1 '^FAIL' $(CROSSING_CASES)/$$name.rpt))"; \
		else \
			echo "not rejected: $$case"; exit 1; \
		fi; \
	done

# The reports are hand-off files.
handoff: crossing_report
