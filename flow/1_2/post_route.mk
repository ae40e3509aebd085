# ==============================================================================
# post_route.mk
# Post-route hold stage of 1.2, its trial and cases
# ==============================================================================

POST_ROUTE_SCRIPTS   := flow/1_2/session.tcl tools/layout_timing.tcl flow/1_2/post_route.tcl
POST_ROUTE_CHECK     := flow/1_2/post_route_check.tcl
POST_ROUTE_INPUT     ?= 5_route
POST_ROUTE_OUTPUT    ?= 6_post_route
POST_ROUTE_SDC       ?= constraints/flow.sdc
POST_ROUTE_MODES     ?= func shift
POST_ROUTE_THRESHOLD ?=
POST_ROUTE_TRIAL     := $(BUILD)/post_route_trial
POST_ROUTE_CASES     := $(BUILD)/post_route_cases

.PHONY: post_route_trial post_route_cases
.PRECIOUS: %/$(POST_ROUTE_OUTPUT).odb $(POST_ROUTE_TRIAL)/$(POST_ROUTE_INPUT).%

# ------------------------------------------------------------------------------
# Stage
# ------------------------------------------------------------------------------

# The stage fixes hold at FF in one session with POST_ROUTE_SDC. On the
# 1.1 database flow.sdc gave every endpoint a hold slack at or below the one
# of func.sdc and shift.sdc, so it stands for both modes here.
# $(call post_route_stage,DIR,THRESHOLD,LOG)
post_route_stage = LAYOUT_DIR=$(1) CORNER=FF HOLD_THRESHOLD=$(2) \
	POST_ROUTE_INPUT=$(POST_ROUTE_INPUT) POST_ROUTE_OUTPUT=$(POST_ROUTE_OUTPUT) \
	POST_ROUTE_SDC=$(POST_ROUTE_SDC) $(call lay_out,flow/1_2/post_route.tcl,$(3))

# A stage that stops on a violation writes its record but no database.
%/$(POST_ROUTE_OUTPUT).odb: %/$(POST_ROUTE_INPUT).odb %/$(POST_ROUTE_INPUT).spef \
		$(POST_ROUTE_SCRIPTS) $(SDC)
	rm -f $(addprefix $*/$(POST_ROUTE_OUTPUT).,odb def v spef rpt) $*/hold_cells_post_route.txt
	$(call post_route_stage,$*,$(POST_ROUTE_THRESHOLD),$*/$(POST_ROUTE_OUTPUT).log)

# ------------------------------------------------------------------------------
# Sessions after the stage
# ------------------------------------------------------------------------------

# Every mode at FF against the threshold, and at SS against 0, each in a
# session of its own. Every session runs before the verdict, and one without
# a verdict line fails.
# $(call post_route_checks,DIR,STAGE,THRESHOLD)
define post_route_checks
	failed=0; \
	for corner in FF SS; do \
		limit=$(3); [ $$corner = SS ] && limit=0; \
		for mode in $(POST_ROUTE_MODES); do \
			name=$(1)/$(2)_$${corner}_$$mode; \
			rm -f $$name.rpt; \
			( LAYOUT_DIR=$(1) CORNER=$$corner HOLD_THRESHOLD=$$limit POST_ROUTE_STAGE=$(2) \
				POST_ROUTE_SDC=constraints/$$mode.sdc POST_ROUTE_REPORT=$$name.rpt \
				$(call lay_out,$(POST_ROUTE_CHECK),$$name.log) ) > /dev/null; \
			status=$$?; \
			verdict=$$(grep -h '^POST-ROUTE' $$name.rpt 2>/dev/null); \
			if [ -z "$$verdict" ]; then verdict="POST-ROUTE FAIL no verdict in $$name.rpt"; fi; \
			echo "$$verdict"; \
			if [ $$status -ne 0 ] || [[ "$$verdict" == *FAIL* ]]; then failed=1; fi; \
		done; \
	done; \
	exit $$failed
endef

%/$(POST_ROUTE_OUTPUT)_checked: %/$(POST_ROUTE_OUTPUT).odb $(POST_ROUTE_CHECK)
	rm -f $@
	@$(call post_route_checks,$*,$(POST_ROUTE_OUTPUT),$(POST_ROUTE_THRESHOLD))
	touch $@

# ------------------------------------------------------------------------------
# Trial on the route database of 1.0 and 1.1
# ------------------------------------------------------------------------------

$(POST_ROUTE_TRIAL)/$(POST_ROUTE_INPUT).%: $(LAYOUT_DIR)/$(POST_ROUTE_INPUT).odb
	@mkdir -p $(@D)
	ln -sfn $(abspath $(LAYOUT_DIR))/$(@F) $@

# The sessions on the input are a record of where it started. Endpoints below
# the threshold fail them, so their verdicts are printed and not acted on.
post_route_trial: POST_ROUTE_THRESHOLD := 20
post_route_trial: $(POST_ROUTE_TRIAL)/$(POST_ROUTE_OUTPUT)_checked
	@echo "input $(POST_ROUTE_INPUT), recorded only:"
	-@$(call post_route_checks,$(POST_ROUTE_TRIAL),$(POST_ROUTE_INPUT),$(POST_ROUTE_THRESHOLD))
	@sed -n '/^Post-route hold record/,$$p' $(POST_ROUTE_TRIAL)/$(POST_ROUTE_OUTPUT).rpt

# ------------------------------------------------------------------------------
# Damaged cases
# ------------------------------------------------------------------------------

# Every case must stop the stage with a verdict of POST-ROUTE FAIL. Each runs
# in a folder of its own beside links to the route database of 1.0. The
# sessions after the stage must reject that database as routed, with its
# endpoints below 20 ps at FF.
post_route_cases: $(POST_ROUTE_TRIAL)/$(POST_ROUTE_INPUT).odb $(POST_ROUTE_TRIAL)/$(POST_ROUTE_INPUT).spef
	@if ( $(call post_route_checks,$(POST_ROUTE_TRIAL),$(POST_ROUTE_INPUT),20) ); then \
		echo "not rejected: $(POST_ROUTE_INPUT) as routed"; exit 1; \
	fi
	@echo "rejected as expected: $(POST_ROUTE_INPUT) as routed"
	@for case in tests/cases/post_route/*.tcl; do \
		work=$(POST_ROUTE_CASES)/$$(basename $$case .tcl); \
		mkdir -p $$work; \
		rm -f $$work/$(POST_ROUTE_OUTPUT)*; \
		ln -sfn $(abspath $(POST_ROUTE_TRIAL))/$(POST_ROUTE_INPUT).odb $(abspath $(POST_ROUTE_TRIAL))/$(POST_ROUTE_INPUT).spef $$work/; \
		if (POST_ROUTE_CASE=$$case $(call post_route_stage,$$work,20,$$work/$(POST_ROUTE_OUTPUT).log)) > /dev/null; then \
			echo "not rejected: $$case"; exit 1; \
		fi; \
		if ! grep '^POST-ROUTE FAIL' $$work/$(POST_ROUTE_OUTPUT).log; then \
			echo "stopped without a verdict: $$case"; tail -20 $$work/$(POST_ROUTE_OUTPUT).log; exit 1; \
		fi; \
		echo "rejected as expected: $$case"; \
	done
