# ==============================================================================
# handoff.mk
# Abstract, timing views and constraints for chip integration
# ==============================================================================

# Keep the including file's default goal.
handoff_default_goal := $(.DEFAULT_GOAL)

HANDOFF_DIR     := $(BUILD)/handoff
HANDOFF_FROM    := $(BUILD)/final
HANDOFF_LAYOUT  := $(BUILD)/layout/6_eco.odb
HANDOFF_SPEF    := $(HANDOFF_FROM)/kajaani_txp.spef
HANDOFF_MODES   := func shift
HANDOFF_CORNERS := SS TT FF

HANDOFF_COPIES := $(addprefix $(HANDOFF_DIR)/kajaani_txp.,gds v spef)
HANDOFF_LIBS   := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/kajaani_txp_$(corner).lib)
HANDOFF_SDCS   := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/kajaani_txp_$(mode).sdc)
HANDOFF_FILES  := $(HANDOFF_DIR)/kajaani_txp.lef $(HANDOFF_DIR)/kajaani_txp.def $(HANDOFF_LIBS) \
                  $(HANDOFF_SDCS) $(HANDOFF_COPIES)

.PHONY: handoff handoff_cases check_views check_views_cases

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

# The router reads the views and the hand-off DEF back in the check, and
# KLayout reads the DEF's outline once more.
handoff: $(HANDOFF_FILES)
	HANDOFF_VIEWS=$(HANDOFF_DIR) $(call lay_out,flow/check_handoff.tcl,$(HANDOFF_DIR)/check.log)
	@grep '^HANDOFF' $(HANDOFF_DIR)/check.log
	$(PYTHON_EXE) scripts/def_outline.py $(HANDOFF_DIR)/kajaani_txp.def > $(HANDOFF_DIR)/outline.log 2>&1 \
		|| { grep '^def outline' $(HANDOFF_DIR)/outline.log; exit 1; }
	@grep '^def outline' $(HANDOFF_DIR)/outline.log

$(HANDOFF_COPIES): $(HANDOFF_DIR)/kajaani_txp.%: $(HANDOFF_FROM)/kajaani_txp.gds
	@mkdir -p $(@D)
	cp $(HANDOFF_FROM)/$(@F) $@

$(HANDOFF_DIR)/kajaani_txp.lef: $(HANDOFF_FROM)/kajaani_txp.gds flow/abstract.tcl
	@mkdir -p $(@D)
	LAYOUT_DB=$(HANDOFF_LAYOUT) HANDOFF_LEF=$@ \
		$(call lay_out,flow/abstract.tcl,$(HANDOFF_DIR)/abstract.log)

$(HANDOFF_DIR)/kajaani_txp.def: $(HANDOFF_FROM)/kajaani_txp.gds flow/handoff_def.tcl
	@mkdir -p $(@D)
	LAYOUT_DB=$(HANDOFF_LAYOUT) HANDOFF_DEF=$@.written \
		$(call lay_out,flow/handoff_def.tcl,$(HANDOFF_DIR)/def.log)
	mv $@.written $@

# The mode files source their parts and sign-off's port budget procedure. A
# session with the routed block resolves them into one flat file a mode. The
# writer names the slow library in every set_driving_cell, and that name is
# taken out so that the file reads the same at every corner.
$(HANDOFF_DIR)/kajaani_txp_%.sdc: $(HANDOFF_FROM)/kajaani_txp.gds $(wildcard constraints/*.sdc) flow/handoff_sdc.tcl
	@mkdir -p $(@D)
	HANDOFF_MODE=$* LAYOUT_DB=$(HANDOFF_LAYOUT) LAYOUT_SPEF=$(HANDOFF_SPEF) HANDOFF_SDC=$@.written \
		$(call lay_out,flow/handoff_sdc.tcl,$(HANDOFF_DIR)/sdc_$*.log)
	sed -e '/^set_driving_cell/s/ -library [^ ]*//' $@.written > $@
	rm $@.written

# The timing views are written from the functional mode without its
# set_driving_cell commands, including their continued lines.
$(HANDOFF_DIR)/views_func.sdc: $(HANDOFF_DIR)/kajaani_txp_func.sdc
	awk '/^set_driving_cell/ { skip = 1 } !skip { print } !/\\$$/ { skip = 0 }' $< > $@
	! grep -q set_driving_cell $@

$(HANDOFF_DIR)/kajaani_txp_%.lib: $(HANDOFF_DIR)/views_func.sdc flow/timing_model.tcl
	CORNER=$* LAYOUT_DB=$(HANDOFF_LAYOUT) LAYOUT_SPEF=$(HANDOFF_SPEF) VIEW_SDC=$< HANDOFF_LIB=$@ \
		$(call lay_out,flow/timing_model.tcl,$(HANDOFF_DIR)/timing_model_$*.log)

# ------------------------------------------------------------------------------
# Damaged views
# ------------------------------------------------------------------------------

# Each case holds the good views with one of them damaged, and the check
# must reject every case. lef_notch puts one M4 obstruction into the notch,
# def_box gives the DEF its bounding box as die area.
HANDOFF_CASES      := $(HANDOFF_DIR)/cases
HANDOFF_CASE_NAMES := lef_pin lef_notch lib_pin lib_cut def_box

handoff_cases: $(HANDOFF_FILES)
	@rm -rf $(HANDOFF_CASES)
	@for case in $(HANDOFF_CASE_NAMES); do \
		mkdir -p $(HANDOFF_CASES)/$$case; \
		cp $(HANDOFF_DIR)/kajaani_txp.lef $(HANDOFF_LIBS) $(HANDOFF_CASES)/$$case; \
		ln -s $(abspath $(HANDOFF_DIR))/kajaani_txp.def $(HANDOFF_CASES)/$$case/kajaani_txp.def; \
	done
	awk '/^  PIN scan_out\[3\]$$/ { skip = 1 } !skip { print } /^  END scan_out\[3\]$$/ { skip = 0 }' \
		$(HANDOFF_DIR)/kajaani_txp.lef > $(HANDOFF_CASES)/lef_pin/kajaani_txp.lef
	awk '/^  OBS/ { inside = 1 } { print } inside && /^    LAYER M4 ;/ { print "     RECT  100 120 101 121 ;" }' \
		$(HANDOFF_DIR)/kajaani_txp.lef > $(HANDOFF_CASES)/lef_notch/kajaani_txp.lef
	sed -e 's/pin("fch_ready")/pin("fch_ready_renamed")/' \
		$(HANDOFF_DIR)/kajaani_txp_FF.lib > $(HANDOFF_CASES)/lib_pin/kajaani_txp_FF.lib
	head -c 200000 $(HANDOFF_DIR)/kajaani_txp_TT.lib > $(HANDOFF_CASES)/lib_cut/kajaani_txp_TT.lib
	rm $(HANDOFF_CASES)/def_box/kajaani_txp.def
	sed -e '/^DIEAREA/s/.*/DIEAREA ( 0 0 ) ( 158004 200340 ) ;/' \
		$(HANDOFF_DIR)/kajaani_txp.def > $(HANDOFF_CASES)/def_box/kajaani_txp.def
	@for case in $(HANDOFF_CASE_NAMES); do \
		( HANDOFF_VIEWS=$(HANDOFF_CASES)/$$case \
			$(call lay_out,flow/check_handoff.tcl,$(HANDOFF_CASES)/$$case.log) ) > /dev/null; \
		if grep -q '^HANDOFF CHECK FAIL' $(HANDOFF_CASES)/$$case.log; then \
			echo "rejected as expected: $$case"; \
		else \
			echo "not rejected: $$case"; exit 1; \
		fi; \
	done
	@if $(PYTHON_EXE) scripts/def_outline.py $(HANDOFF_CASES)/def_box/kajaani_txp.def \
			> $(HANDOFF_CASES)/def_box_outline.log 2>&1; then \
		echo "not rejected by the outline reader: def_box"; exit 1; \
	fi
	@echo "rejected as expected by the outline reader: def_box"

# ------------------------------------------------------------------------------
# Timing views against the routed block
# ------------------------------------------------------------------------------

# Each corner is timed twice on one set of port budgets: flat on the routed
# block, then as its view in a wrapper. The 2 ps tolerance is twice the
# largest difference that the view's table interpolation gave (0.95 ps). A
# driving cell on the clock port, which adds about 25 ps to every arc, fails
# it.
VIEW_DIR       := $(HANDOFF_DIR)/views
VIEW_TOLERANCE := 2

# $(call time_views,CORNER,LIB,DIR): both sessions of one corner
define time_views
CORNER=$(1) VIEW_SIDE=flat CHECK_DIR=$(3) LAYOUT_DB=$(HANDOFF_LAYOUT) LAYOUT_SPEF=$(HANDOFF_SPEF) \
	VIEW_SDC=$(HANDOFF_DIR)/views_func.sdc $(call lay_out,flow/check_views.tcl,$(3)/flat_$(1).log) \
	&& CORNER=$(1) VIEW_SIDE=view CHECK_DIR=$(3) VIEW_LIB=$(2) VIEW_TOLERANCE=$(VIEW_TOLERANCE) \
	$(call lay_out,flow/check_views.tcl,$(3)/view_$(1).log)
endef

check_views: $(HANDOFF_LIBS) $(HANDOFF_DIR)/views_func.sdc
	@rm -rf $(VIEW_DIR) && mkdir -p $(VIEW_DIR)
	@failed=""; \
	for corner in $(HANDOFF_CORNERS); do \
		( $(call time_views,$$corner,$(HANDOFF_DIR)/kajaani_txp_$$corner.lib,$(VIEW_DIR)) ) > /dev/null \
			|| failed="$$failed $$corner"; \
		echo "$$corner:"; \
		sed -n '/^interface /,/^VIEW CHECK/p' $(VIEW_DIR)/view_$$corner.log; \
		grep '^check_views\|^Error' $(VIEW_DIR)/flat_$$corner.log $(VIEW_DIR)/view_$$corner.log; \
	done; \
	if [ -n "$$failed" ]; then echo "check_views failed at:$$failed"; exit 1; fi

# The late clock-to-output table of host_req_valid in the TT view, its
# second cell_rise, is scaled by 1.5, and the comparison must reject it.
VIEW_CASE := $(VIEW_DIR)_case

check_views_cases: $(HANDOFF_LIBS) $(HANDOFF_DIR)/views_func.sdc
	@rm -rf $(VIEW_CASE) && mkdir -p $(VIEW_CASE)
	awk 'pin && /cell_rise\(/ && ++count == 2 { table = 1; print; next } \
		table && /}/ { table = 0; pin = 0 } \
		table { out = ""; rest = $$0; \
			while (match(rest, /[0-9]+(\.[0-9]+)?/)) { \
				out = out substr(rest, 1, RSTART - 1) sprintf("%.2f", substr(rest, RSTART, RLENGTH) * 1.5); \
				rest = substr(rest, RSTART + RLENGTH) } \
			$$0 = out rest } \
		/pin\("host_req_valid"\)/ { pin = 1 } { print }' \
		$(HANDOFF_DIR)/kajaani_txp_TT.lib > $(VIEW_CASE)/kajaani_txp_TT.lib
	! cmp -s $(HANDOFF_DIR)/kajaani_txp_TT.lib $(VIEW_CASE)/kajaani_txp_TT.lib
	@if ( $(call time_views,TT,$(VIEW_CASE)/kajaani_txp_TT.lib,$(VIEW_CASE)) ) > /dev/null; then \
		echo "not rejected: scaled host_req_valid arc"; exit 1; \
	fi
	@grep '^check_views\|^VIEW CHECK' $(VIEW_CASE)/view_TT.log
	@grep -q '^VIEW CHECK FAIL' $(VIEW_CASE)/view_TT.log
	@echo "rejected as expected: scaled host_req_valid arc"

.DEFAULT_GOAL := $(handoff_default_goal)
