# ==============================================================================
# correlation.mk
# The flow's timing of the released 1.1 database against sign-off's, and the
# errors of the stages' parasitic estimates (run 23, runs/correlation_1_2.rst)
# ==============================================================================

# Every endpoint's worst setup and hold slack is written by
# flow/1_2/correlate.tcl in the layout tool, and compared with sign-off's
# slack rows by scripts/correlation.py. The inputs are the 1.1 database and
# sign-off's run on it (make signoff), taken as they are: they are stamped by
# content, never rebuilt from here.

CORRELATION_DIR       := $(BUILD)/correlation
CORRELATION_DB        := $(BUILD)/change/7_change.odb
CORRELATION_SIGNOFF   := $(BUILD)/signoff_1_1
CORRELATION_FLOW_SPEF := $(BUILD)/final_1_1/kajaani_txp.spef
CORRELATION_BOUND     ?= 2
CORRELATION_BELOW     ?= 60
CORRELATION_SUMMARY    = $(CORRELATION_DIR)/$@.summary
CORRELATION_SEQ_COPIES := $(CORRELATION_SIGNOFF)/liberty$(FLOW_HOME)/platforms/asap7/lib/NLDM
CORRELATION_SCRIPTS   := flow/setup.tcl flow/1_2/session.tcl flow/1_2/correlate.tcl
CORRELATION_INPUTS    := $(CORRELATION_DB) $(CORRELATION_FLOW_SPEF) \
                         $(foreach corner,SS TT FF,$(CORRELATION_SIGNOFF)/parasitics/$(corner).spef) \
                         $(CORRELATION_SCRIPTS) $(SDC)

.PHONY: correlation_1_1 correlation_cases correlation_causes correlation_modes correlation_estimates \
        correlation_extract

# ------------------------------------------------------------------------------
# Endpoint slacks of the layout tool
# ------------------------------------------------------------------------------

$(CORRELATION_DIR)/inputs.sha: FORCE
	$(call stamp,correlation,$(CORRELATION_INPUTS))

# $(CORRELATION_DIR)/KIND/MODE/CORNER.tsv, MODE the SDC's name (func, shift,
# flow). KIND is the session and its parasitics:
#   flow            the released flow's two-corner session, sign-off's SPEF
#   1_2             the 1.2 session, sign-off's SPEF
#   extraction      the 1.2 session, the flow's own SPEF of 1.1
#   extract         the 1.2 session, its extract_signoff on the database
#   joint_inputs    the 1.2 session with that fix undone, sign-off's SPEF
#   port_delays     the same for the restated port delays
#   seq_copies      the 1.2 session on sign-off's run-time SEQ libraries
#   placement       the 1.2 session, placement estimate
#   global_routing  the 1.2 session, global route and its estimate
correlation_signoff_spef = SPEF=$(CORRELATION_SIGNOFF)/parasitics/$(1).spef

CORRELATION_RUN_flow           = SETUP=flow $(call correlation_signoff_spef,$(2))
CORRELATION_RUN_1_2            = SETUP=1_2 $(call correlation_signoff_spef,$(2))
CORRELATION_RUN_extraction     = SETUP=1_2 SPEF=$(CORRELATION_FLOW_SPEF)
CORRELATION_RUN_extract        = SETUP=1_2 EXTRACT=1 SPEF=$(CORRELATION_DIR)/extract/$(1)/$(2).spef
CORRELATION_RUN_joint_inputs   = SETUP=1_2 UNDO=joint_inputs $(call correlation_signoff_spef,$(2))
CORRELATION_RUN_port_delays    = SETUP=1_2 UNDO=port_delays $(call correlation_signoff_spef,$(2))
CORRELATION_RUN_seq_copies     = SETUP=1_2 LIBERTY_SEQ_DIR=$(CORRELATION_SEQ_COPIES) $(call correlation_signoff_spef,$(2))
CORRELATION_RUN_placement      = SETUP=1_2 ESTIMATE=placement
CORRELATION_RUN_global_routing = SETUP=1_2 ESTIMATE=global_routing

correlation_word = $(word $(1),$(subst /, ,$(2)))

$(CORRELATION_DIR)/%.tsv: $(CORRELATION_DIR)/inputs.sha
	@mkdir -p $(@D)
	LAYOUT_DIR=$(@D) LAYOUT_DB=$(CORRELATION_DB) OUT=$@ \
		SDC=constraints/$(call correlation_word,2,$*).sdc CORNER=$(call correlation_word,3,$*) \
		$(call CORRELATION_RUN_$(call correlation_word,1,$*),$(call correlation_word,2,$*),$(call correlation_word,3,$*)) \
		$(call lay_out,flow/1_2/correlate.tcl,$(@:.tsv=.log))

# ------------------------------------------------------------------------------
# Comparisons
# ------------------------------------------------------------------------------

# $(call correlation_compare,TITLE,TSV,SIGNOFF_TSV,OPTIONS): the table into
# TSV's .cmp, a line a side into the summary; the status stays in $$status.
correlation_compare = python3 scripts/correlation.py $(2) $(3) --bound $(CORRELATION_BOUND) --title "$(1)" \
	--summary $(CORRELATION_SUMMARY) $(4) > $(basename $(2)).cmp || status=1

correlation_timing = $(CORRELATION_SIGNOFF)/timing/$(1)/$(2)/sta.tsv

# The released flow's session (before) and the 1.2 session (after) on
# sign-off's SPEF, and the 1.2 session on the flow's own SPEF, which leaves
# the extraction as the one difference. Only the 1.2 session on sign-off's
# SPEF must be within the bound; the others are reported.
CORRELATION_BEFORE := $(foreach mode,func shift,$(foreach corner,SS FF,flow/$(mode)/$(corner)))
CORRELATION_AFTER  := $(foreach mode,func shift,$(foreach corner,SS TT FF,1_2/$(mode)/$(corner)))
CORRELATION_SPEFS  := $(foreach mode,func shift,$(foreach corner,SS TT FF,extraction/$(mode)/$(corner)))

correlation_1_1: $(foreach run,$(CORRELATION_BEFORE) $(CORRELATION_AFTER) $(CORRELATION_SPEFS),$(CORRELATION_DIR)/$(run).tsv)
	@rm -f $(CORRELATION_SUMMARY)
	@for run in $(CORRELATION_BEFORE) $(CORRELATION_SPEFS); do \
		set -- $$(echo $$run | tr / ' '); \
		$(call correlation_compare,$$run,$(CORRELATION_DIR)/$$run.tsv,$(call correlation_timing,$$2,$$3),--report-only); \
	done
	@status=0; \
	for run in $(CORRELATION_AFTER); do \
		set -- $$(echo $$run | tr / ' '); \
		$(call correlation_compare,$$run,$(CORRELATION_DIR)/$$run.tsv,$(call correlation_timing,$$2,$$3),); \
	done; \
	python3 scripts/correlation.py --print-summary $(CORRELATION_SUMMARY); \
	if [ $$status -ne 0 ]; then \
		echo "CORRELATION FAIL: the 1.2 session differs from sign-off by over $(CORRELATION_BOUND) ps (tables in $(CORRELATION_DIR)/1_2)"; \
		exit 1; \
	fi; \
	echo "CORRELATION PASS: the 1.2 session is within $(CORRELATION_BOUND) ps of sign-off at every endpoint"

# Each fix of the 1.2 session taken back alone, at SS and FF in both modes,
# and the session on sign-off's run-time SEQ libraries, whose slacks must be
# those of the session on the platform's.
CORRELATION_CAUSES := $(foreach kind,joint_inputs port_delays seq_copies,$(foreach mode,func shift,$(foreach corner,SS FF,$(kind)/$(mode)/$(corner))))

correlation_causes: $(foreach run,$(CORRELATION_CAUSES) $(subst seq_copies,1_2,$(CORRELATION_CAUSES)),$(CORRELATION_DIR)/$(run).tsv)
	@rm -f $(CORRELATION_SUMMARY)
	@for run in $(CORRELATION_CAUSES); do \
		set -- $$(echo $$run | tr / ' '); \
		$(call correlation_compare,$$run,$(CORRELATION_DIR)/$$run.tsv,$(call correlation_timing,$$2,$$3),--report-only); \
	done; \
	python3 scripts/correlation.py --print-summary $(CORRELATION_SUMMARY)
	@for run in $(filter seq_copies/%,$(CORRELATION_CAUSES)); do \
		if cmp -s $(CORRELATION_DIR)/$$run.tsv $(CORRELATION_DIR)/1_2/$${run#seq_copies/}.tsv; then \
			echo "same slacks on sign-off's SEQ libraries: $$run"; \
		else \
			echo "slacks differ on sign-off's SEQ libraries: $$run"; \
		fi; \
	done

# The session's extraction, sign-off's extractor on the layout tool's DEF,
# timed against sign-off.
correlation_extract: $(CORRELATION_DIR)/extract/func/SS.tsv $(CORRELATION_DIR)/extract/shift/FF.tsv
	@rm -f $(CORRELATION_SUMMARY)
	@status=0; \
	$(call correlation_compare,extract/func/SS,$(CORRELATION_DIR)/extract/func/SS.tsv,$(call correlation_timing,func,SS),); \
	$(call correlation_compare,extract/shift/FF,$(CORRELATION_DIR)/extract/shift/FF.tsv,$(call correlation_timing,shift,FF),); \
	python3 scripts/correlation.py --print-summary $(CORRELATION_SUMMARY); \
	exit $$status

# One session with flow.sdc (scan_en and test_mode free) against the worse
# of sign-off's func and shift, endpoint by endpoint: hold at FF and SS. The
# endpoints that only flow.sdc times are listed as missing in sign-off.
correlation_modes: $(CORRELATION_DIR)/1_2/flow/FF.tsv $(CORRELATION_DIR)/1_2/flow/SS.tsv
	@rm -f $(CORRELATION_SUMMARY)
	@for corner in FF SS; do \
		$(call correlation_compare,1_2/flow/$$corner,$(CORRELATION_DIR)/1_2/flow/$$corner.tsv,$(call correlation_timing,func,$$corner),--side hold --also $(call correlation_timing,shift,$$corner) --report-only); \
	done; \
	python3 scripts/correlation.py --print-summary $(CORRELATION_SUMMARY)

# Hold at FF: each stage's estimate against the 1.2 session on sign-off's
# SPEF, endpoints below CORRELATION_BELOW ps there; and the 1.2 session
# against sign-off on the same endpoints, the flow-to-sign-off error.
CORRELATION_ESTIMATES := $(foreach estimate,placement global_routing,$(foreach mode,func shift,$(estimate)/$(mode)/FF))

correlation_estimates: $(foreach run,$(CORRELATION_ESTIMATES) 1_2/func/FF 1_2/shift/FF,$(CORRELATION_DIR)/$(run).tsv)
	@for run in $(CORRELATION_ESTIMATES); do \
		set -- $$(echo $$run | tr / ' '); \
		python3 scripts/correlation.py $(CORRELATION_DIR)/$$run.tsv $(CORRELATION_DIR)/1_2/$$2/FF.tsv \
			--side hold --below $(CORRELATION_BELOW) --title "$$run against the SPEF" --report-only \
			> $(CORRELATION_DIR)/$$1/$$2/FF.cmp; \
		sed -n '1,/^worst/p' $(CORRELATION_DIR)/$$1/$$2/FF.cmp | sed '$$d'; \
	done
	@for mode in func shift; do \
		python3 scripts/correlation.py $(CORRELATION_DIR)/1_2/$$mode/FF.tsv $(call correlation_timing,$$mode,FF) \
			--side hold --below $(CORRELATION_BELOW) --title "1_2/$$mode/FF against sign-off" --report-only \
			> $(CORRELATION_DIR)/1_2/$$mode/FF_below.cmp; \
		sed -n '1,/^worst/p' $(CORRELATION_DIR)/1_2/$$mode/FF_below.cmp | sed '$$d'; \
	done

# ------------------------------------------------------------------------------
# Damaged inputs
# ------------------------------------------------------------------------------

# An excerpt of sign-off's slack rows (func, FF) must pass against itself and
# with one slack moved by 1.5 ps, and fail with one moved by 5 ps, with an
# endpoint left out, and on a slack that is no number. The layout tool's
# script must fail on constraints that leave no path.
CORRELATION_CASES := tests/cases/correlation

correlation_cases: $(CORRELATION_DIR)/inputs.sha
	@mkdir -p $(CORRELATION_DIR)/cases
	@set -e; cd $(CORRELATION_CASES); \
	for case in signoff_excerpt moved_1p5ps; do \
		python3 $(CURDIR)/scripts/correlation.py $$case.tsv signoff_excerpt.tsv > /dev/null \
			|| { echo "rejected, but within the bound: $(CORRELATION_CASES)/$$case.tsv"; exit 1; }; \
		echo "passed as expected: $(CORRELATION_CASES)/$$case.tsv"; \
	done; \
	for case in moved_5ps missing_endpoint; do \
		if python3 $(CURDIR)/scripts/correlation.py $$case.tsv signoff_excerpt.tsv > $(CURDIR)/$(CORRELATION_DIR)/cases/$$case.cmp; then \
			echo "not rejected: $(CORRELATION_CASES)/$$case.tsv"; exit 1; \
		fi; \
		grep '^CORRELATION FAIL' $(CURDIR)/$(CORRELATION_DIR)/cases/$$case.cmp > /dev/null; \
		echo "rejected as expected: $(CORRELATION_CASES)/$$case.tsv"; \
	done; \
	status=0; python3 $(CURDIR)/scripts/correlation.py unparsed_slack.tsv signoff_excerpt.tsv > /dev/null || status=$$?; \
	if [ $$status -ne 2 ]; then echo "not rejected as unreadable: $(CORRELATION_CASES)/unparsed_slack.tsv"; exit 1; fi; \
	echo "rejected as expected: $(CORRELATION_CASES)/unparsed_slack.tsv"
	@if (LAYOUT_DIR=$(CORRELATION_DIR)/cases LAYOUT_DB=$(CORRELATION_DB) OUT=$(CORRELATION_DIR)/cases/no_paths.tsv \
		SDC=$(CORRELATION_CASES)/no_clocks.sdc CORNER=FF SETUP=1_2 $(call correlation_signoff_spef,FF) \
		$(call lay_out,flow/1_2/correlate.tcl,$(CORRELATION_DIR)/cases/no_paths.log)) > /dev/null; then \
		echo "not rejected: $(CORRELATION_CASES)/no_clocks.sdc"; exit 1; \
	fi
	@grep -q 'correlate: no max paths' $(CORRELATION_DIR)/cases/no_paths.log \
		|| { echo "stopped without the reason: $(CORRELATION_CASES)/no_clocks.sdc"; tail -5 $(CORRELATION_DIR)/cases/no_paths.log; exit 1; }
	@echo "rejected as expected: $(CORRELATION_CASES)/no_clocks.sdc"
