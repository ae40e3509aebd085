# ==============================================================================
# correlation.mk
# Flow against sign-off timing of the routed 1.5 database
# ==============================================================================

# The database and sign-off's SPEF are stamped by content and never named as
# prerequisites, so that no correlation run can start a stage of the layout.
CORRELATION_1_5_DIR     := $(BUILD)/correlation_1_5
CORRELATION_1_5_DB      ?= $(LAYOUT_1_5)/$(FINAL_1_5_STAGE).odb
CORRELATION_1_5_SIGNOFF ?= $(BUILD)/signoff_1_5
CORRELATION_1_5_SUMMARY  = $(CORRELATION_1_5_DIR)/$@.summary
CORRELATION_1_5_INPUTS   = $(CORRELATION_1_5_DB) $(foreach corner,SS TT FF,$(CORRELATION_1_5_SIGNOFF)/parasitics/$(corner).spef) \
                           flow/1_2/correlate.tcl $(SESSION_1_5) $(SDC_1_5)

CORRELATION_1_5_AFTER     := $(foreach mode,func shift,$(foreach corner,SS TT FF,1_2/$(mode)/$(corner)))
CORRELATION_1_5_ESTIMATES := $(foreach estimate,placement global_routing,$(foreach mode,func shift,$(estimate)/$(mode)/FF))

CORRELATION_1_5_RUN_1_2            = SETUP=1_2 SPEF=$(CORRELATION_1_5_SIGNOFF)/parasitics/$(2).spef
CORRELATION_1_5_RUN_placement      = SETUP=1_2 ESTIMATE=placement
CORRELATION_1_5_RUN_global_routing = SETUP=1_2 ESTIMATE=global_routing

correlation_1_5_timing = $(CORRELATION_1_5_SIGNOFF)/timing/$(1)/$(2)/sta.tsv

.PHONY: correlation_1_5 correlation_estimates_1_5

# ------------------------------------------------------------------------------
# Endpoint slacks of the layout tool
# ------------------------------------------------------------------------------

$(CORRELATION_1_5_DIR)/inputs.sha: FORCE
	$(call stamp,correlation,$(CORRELATION_1_5_INPUTS))

$(CORRELATION_1_5_DIR)/%.tsv: $(CORRELATION_1_5_DIR)/inputs.sha
	@mkdir -p $(@D)
	STAGE_SCRIPT=flow/1_2/correlate.tcl FLOW_SDC=$(FLOW_SDC_1_5) LAYOUT_DIR=$(@D) LAYOUT_DB=$(CORRELATION_1_5_DB) OUT=$@ \
		SDC=$(dir $(FLOW_SDC_1_5))$(call correlation_word,2,$*).sdc CORNER=$(call correlation_word,3,$*) \
		$(call CORRELATION_1_5_RUN_$(call correlation_word,1,$*),$(call correlation_word,2,$*),$(call correlation_word,3,$*)) \
		$(call lay_out,flow/1_4/stage.tcl,$(@:.tsv=.log))

# ------------------------------------------------------------------------------
# Session against sign-off
# ------------------------------------------------------------------------------

correlation_1_5: $(foreach run,$(CORRELATION_1_5_AFTER),$(CORRELATION_1_5_DIR)/$(run).tsv)
	@rm -f $(CORRELATION_1_5_SUMMARY)
	@status=0; \
	for run in $(CORRELATION_1_5_AFTER); do \
		set -- $$(echo $$run | tr / ' '); \
		python3 scripts/correlation.py $(CORRELATION_1_5_DIR)/$$run.tsv $(call correlation_1_5_timing,$$2,$$3) \
			--bound $(CORRELATION_BOUND) --title "$$run" --summary $(CORRELATION_1_5_SUMMARY) \
			> $(CORRELATION_1_5_DIR)/$$run.cmp || { status=1; grep -h '^CORRELATION ERROR' $(CORRELATION_1_5_DIR)/$$run.cmp; }; \
	done; \
	python3 scripts/correlation.py --print-summary $(CORRELATION_1_5_SUMMARY); \
	if [ $$status -ne 0 ]; then \
		echo "CORRELATION FAIL: the session of 1.5 differs from sign-off by over $(CORRELATION_BOUND) ps, or a file is unreadable (tables in $(CORRELATION_1_5_DIR)/1_2)"; \
		exit 1; \
	fi; \
	echo "CORRELATION PASS: the session of 1.5 is within $(CORRELATION_BOUND) ps of sign-off at every endpoint"

# ------------------------------------------------------------------------------
# Estimate errors of hold at FF
# ------------------------------------------------------------------------------

# Endpoints below CORRELATION_BELOW ps in the session on sign-off's SPEF
correlation_estimates_1_5: $(foreach run,$(CORRELATION_1_5_ESTIMATES) 1_2/func/FF 1_2/shift/FF,$(CORRELATION_1_5_DIR)/$(run).tsv)
	@for run in $(CORRELATION_1_5_ESTIMATES); do \
		set -- $$(echo $$run | tr / ' '); \
		python3 scripts/correlation.py $(CORRELATION_1_5_DIR)/$$run.tsv $(CORRELATION_1_5_DIR)/1_2/$$2/FF.tsv \
			--side hold --below $(CORRELATION_BELOW) --title "$$run against the SPEF" --report-only \
			> $(CORRELATION_1_5_DIR)/$$1/$$2/FF.cmp || { cat $(CORRELATION_1_5_DIR)/$$1/$$2/FF.cmp; exit 1; }; \
		sed -n '1,/^worst/p' $(CORRELATION_1_5_DIR)/$$1/$$2/FF.cmp | sed '$$d'; \
	done
	@for mode in func shift; do \
		python3 scripts/correlation.py $(CORRELATION_1_5_DIR)/1_2/$$mode/FF.tsv $(call correlation_1_5_timing,$$mode,FF) \
			--side hold --below $(CORRELATION_BELOW) --title "1_2/$$mode/FF against sign-off" --report-only \
			> $(CORRELATION_1_5_DIR)/1_2/$$mode/FF_below.cmp || { cat $(CORRELATION_1_5_DIR)/1_2/$$mode/FF_below.cmp; exit 1; }; \
		sed -n '1,/^worst/p' $(CORRELATION_1_5_DIR)/1_2/$$mode/FF_below.cmp | sed '$$d'; \
	done
