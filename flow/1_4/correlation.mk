# ==============================================================================
# correlation.mk
# The flow's timing of the routed 1.4 database against sign-off's
# ==============================================================================

# The session of 1.4 (the 1.2 session with the wide macro) on sign-off's
# SPEF, endpoint by endpoint against sign-off's slack rows, in both modes at
# SS, TT and FF, as run 23 measured it on 1.1. The stages' estimates at FF
# are set against the same session, so that the hold margins of 1.2 are
# checked on a database of 1.4 before they are used. The inputs are the
# routed database and sign-off's run on it, taken as they are.

CORRELATION_1_4_DIR     := $(BUILD)/correlation_1_4
CORRELATION_1_4_DB      ?= $(LAYOUT_1_4)/$(FINAL_1_4_STAGE).odb
CORRELATION_1_4_SIGNOFF ?= $(BUILD)/signoff_1_4
CORRELATION_1_4_SUMMARY  = $(CORRELATION_1_4_DIR)/$@.summary

CORRELATION_1_4_AFTER     := $(foreach mode,func shift,$(foreach corner,SS TT FF,1_2/$(mode)/$(corner)))
CORRELATION_1_4_ESTIMATES := $(foreach estimate,placement global_routing,$(foreach mode,func shift,$(estimate)/$(mode)/FF))

CORRELATION_1_4_RUN_1_2            = SETUP=1_2 SPEF=$(CORRELATION_1_4_SIGNOFF)/parasitics/$(2).spef
CORRELATION_1_4_RUN_placement      = SETUP=1_2 ESTIMATE=placement
CORRELATION_1_4_RUN_global_routing = SETUP=1_2 ESTIMATE=global_routing

correlation_1_4_timing = $(CORRELATION_1_4_SIGNOFF)/timing/$(1)/$(2)/sta.tsv

.PHONY: correlation_1_4 correlation_estimates_1_4

$(CORRELATION_1_4_DIR)/%.tsv: $(CORRELATION_1_4_DB)
	@mkdir -p $(@D)
	STAGE_SCRIPT=flow/1_2/correlate.tcl FLOW_SDC=$(FLOW_SDC_1_4) LAYOUT_DIR=$(@D) LAYOUT_DB=$(CORRELATION_1_4_DB) OUT=$@ \
		SDC=constraints_1_4/$(call correlation_word,2,$*).sdc CORNER=$(call correlation_word,3,$*) \
		$(call CORRELATION_1_4_RUN_$(call correlation_word,1,$*),$(call correlation_word,2,$*),$(call correlation_word,3,$*)) \
		$(call lay_out,flow/1_4/stage.tcl,$(@:.tsv=.log))

correlation_1_4: $(foreach run,$(CORRELATION_1_4_AFTER),$(CORRELATION_1_4_DIR)/$(run).tsv)
	@rm -f $(CORRELATION_1_4_SUMMARY)
	@status=0; \
	for run in $(CORRELATION_1_4_AFTER); do \
		set -- $$(echo $$run | tr / ' '); \
		python3 scripts/correlation.py $(CORRELATION_1_4_DIR)/$$run.tsv $(call correlation_1_4_timing,$$2,$$3) \
			--bound $(CORRELATION_BOUND) --title "$$run" --summary $(CORRELATION_1_4_SUMMARY) \
			> $(CORRELATION_1_4_DIR)/$$run.cmp || status=1; \
	done; \
	python3 scripts/correlation.py --print-summary $(CORRELATION_1_4_SUMMARY); \
	if [ $$status -ne 0 ]; then \
		echo "CORRELATION FAIL: the session of 1.4 differs from sign-off by over $(CORRELATION_BOUND) ps (tables in $(CORRELATION_1_4_DIR)/1_2)"; \
		exit 1; \
	fi; \
	echo "CORRELATION PASS: the session of 1.4 is within $(CORRELATION_BOUND) ps of sign-off at every endpoint"

# Hold at FF: each stage's estimate against the session on sign-off's SPEF,
# endpoints below CORRELATION_BELOW ps there, and the session against
# sign-off on the same endpoints.
correlation_estimates_1_4: $(foreach run,$(CORRELATION_1_4_ESTIMATES) 1_2/func/FF 1_2/shift/FF,$(CORRELATION_1_4_DIR)/$(run).tsv)
	@for run in $(CORRELATION_1_4_ESTIMATES); do \
		set -- $$(echo $$run | tr / ' '); \
		python3 scripts/correlation.py $(CORRELATION_1_4_DIR)/$$run.tsv $(CORRELATION_1_4_DIR)/1_2/$$2/FF.tsv \
			--side hold --below $(CORRELATION_BELOW) --title "$$run against the SPEF" --report-only \
			> $(CORRELATION_1_4_DIR)/$$1/$$2/FF.cmp || exit 1; \
		sed -n '1,/^worst/p' $(CORRELATION_1_4_DIR)/$$1/$$2/FF.cmp | sed '$$d'; \
	done
	@for mode in func shift; do \
		python3 scripts/correlation.py $(CORRELATION_1_4_DIR)/1_2/$$mode/FF.tsv $(call correlation_1_4_timing,$$mode,FF) \
			--side hold --below $(CORRELATION_BELOW) --title "1_2/$$mode/FF against sign-off" --report-only \
			> $(CORRELATION_1_4_DIR)/1_2/$$mode/FF_below.cmp || exit 1; \
		sed -n '1,/^worst/p' $(CORRELATION_1_4_DIR)/1_2/$$mode/FF_below.cmp | sed '$$d'; \
	done
