# ==============================================================================
# handoff.mk
# Hand-off views of release 1.5 in both modes
# ==============================================================================

# The set of 1.4 (flow/1_4/handoff.mk) from the routed block of 1.5. The
# constraints, view writer and view comparison of 1.4 serve unchanged. The
# outline is a rectangle with no notch, so the abstract is written as the
# writer closes it, the DEF is the final one as it stands, and both are
# checked against the rectangle of specification section 17.

HANDOFF_1_5         := $(BUILD)/handoff_1_5
HANDOFF_1_5_LAYOUT   = $(LAYOUT_1_5)/$(FINAL_1_5_STAGE).odb
HANDOFF_1_5_SPEF     = $(FINAL_1_5)/kajaani_txp.spef
HANDOFF_1_5_MODES   := func shift
HANDOFF_1_5_CORNERS := SS TT FF
DIE_1_5             ?= 140.616 147.960

HANDOFF_1_5_COPIES := $(addprefix $(HANDOFF_1_5)/kajaani_txp.,gds def v spef)
HANDOFF_1_5_SDCS   := $(foreach mode,$(HANDOFF_1_5_MODES),$(HANDOFF_1_5)/kajaani_txp_$(mode).sdc)
HANDOFF_1_5_VIEWS  := $(foreach mode,$(HANDOFF_1_5_MODES),$(HANDOFF_1_5)/views_$(mode).sdc)
HANDOFF_1_5_LIBS   := $(foreach mode,$(HANDOFF_1_5_MODES),\
                        $(foreach corner,$(HANDOFF_1_5_CORNERS),$(HANDOFF_1_5)/kajaani_txp_$(mode)_$(corner).lib))
HANDOFF_1_5_FILES  := $(HANDOFF_1_5)/kajaani_txp.lef $(HANDOFF_1_5_LIBS) $(HANDOFF_1_5_SDCS) $(HANDOFF_1_5_COPIES) \
                      $(HANDOFF_1_5)/spares.csv

.PHONY: handoff_1_5 handoff_cases_1_5 check_views_1_5 check_views_cases_1_5 abstract_1_5 abstract_cases_1_5 \
        port_slack_1_5 port_slack_cases_1_5

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

# The hand-off check reads the timing views as kajaani_txp_CORNER.lib, so
# each mode gets a folder of links to its views, the abstract and the DEF.
handoff_1_5: $(HANDOFF_1_5_FILES)
	@for mode in $(HANDOFF_1_5_MODES); do \
		folder=$(HANDOFF_1_5)/check_$$mode; \
		rm -rf $$folder && mkdir -p $$folder; \
		ln -s ../kajaani_txp.lef ../kajaani_txp.def $$folder/; \
		for corner in $(HANDOFF_1_5_CORNERS); do \
			ln -s ../kajaani_txp_$${mode}_$$corner.lib $$folder/kajaani_txp_$$corner.lib; \
		done; \
		HANDOFF_VIEWS=$$folder $(call lay_out,flow/1_5/check_handoff.tcl,$(HANDOFF_1_5)/check_$$mode.log); \
		echo "$$mode: $$(grep '^HANDOFF' $(HANDOFF_1_5)/check_$$mode.log)"; \
	done
	$(PYTHON_EXE) scripts/def_outline_1_5.py $(HANDOFF_1_5)/kajaani_txp.def $(DIE_1_5) > $(HANDOFF_1_5)/outline.log 2>&1 \
		|| { grep '^def outline' $(HANDOFF_1_5)/outline.log; exit 1; }
	@grep '^def outline' $(HANDOFF_1_5)/outline.log

$(HANDOFF_1_5_COPIES): $(HANDOFF_1_5)/kajaani_txp.%: $(FINAL_1_5)/kajaani_txp.gds
	@mkdir -p $(@D)
	cp $(FINAL_1_5)/$(@F) $@

$(HANDOFF_1_5)/kajaani_txp.lef: $(FINAL_1_5)/kajaani_txp.gds flow/1_5/abstract.tcl
	@mkdir -p $(@D)
	LAYOUT_DB=$(HANDOFF_1_5_LAYOUT) HANDOFF_LEF=$@.written \
		$(call lay_out,flow/1_5/abstract.tcl,$(HANDOFF_1_5)/abstract.log)
	mv $@.written $@

# The spare list is written only when the final DEF passes the spare check.
$(HANDOFF_1_5)/spares.csv: $(FINAL_1_5)/kajaani_txp.gds $(LAYOUT_1_5)/spares.txt scripts/spare_check.py
	@mkdir -p $(@D)
	python3 scripts/spare_check.py $(FINAL_1_5)/kajaani_txp.def $(LAYOUT_1_5)/spares.txt --handoff $@

# Flat mode files, with the slow library's name taken out of every
# set_driving_cell
$(HANDOFF_1_5_SDCS): $(HANDOFF_1_5)/kajaani_txp_%.sdc: $(FINAL_1_5)/kajaani_txp.gds $(SDC_1_5) flow/1_4/handoff_sdc.tcl
	@mkdir -p $(@D)
	HANDOFF_MODE=$* LAYOUT_DB=$(HANDOFF_1_5_LAYOUT) LAYOUT_SPEF=$(HANDOFF_1_5_SPEF) HANDOFF_SDC=$@.written \
		$(call lay_out,flow/1_4/handoff_sdc.tcl,$(HANDOFF_1_5)/sdc_$*.log)
	grep -q '^set_timing_derate .*\[get_lib_cells {fakeram7_256x256/fakeram7_256x256}\]' $@.written
	sed -e '/^set_driving_cell/s/ -library [^ ]*//' $@.written > $@
	rm $@.written

# The views are written without set_driving_cell, continued lines included.
# A driving cell on the clock port would add about 25 ps to every arc.
$(HANDOFF_1_5_VIEWS): $(HANDOFF_1_5)/views_%.sdc: $(HANDOFF_1_5)/kajaani_txp_%.sdc
	awk '/^set_driving_cell/ { skip = 1 } !skip { print } !/\\$$/ { skip = 0 }' $< > $@
	! grep -q set_driving_cell $@

# One corner a session: with several corners loaded, the fast view gets the
# slow clock-to-output.
# $(call write_view_1_5,SDC,MODE,CORNER)
write_view_1_5 = CORNER=$(3) LAYOUT_DB=$(HANDOFF_1_5_LAYOUT) LAYOUT_SPEF=$(HANDOFF_1_5_SPEF) \
	VIEW_SDC=$(1) HANDOFF_LIB=$@ \
	$(call lay_out,flow/1_4/timing_model.tcl,$(HANDOFF_1_5)/timing_model_$(2)_$(3).log)

$(filter $(HANDOFF_1_5)/kajaani_txp_func_%,$(HANDOFF_1_5_LIBS)): \
		$(HANDOFF_1_5)/kajaani_txp_func_%.lib: $(HANDOFF_1_5)/views_func.sdc flow/1_4/timing_model.tcl
	$(call write_view_1_5,$(HANDOFF_1_5)/views_func.sdc,func,$*)

# The shift views are written with scan_en free, as in 1.3 (run 38). The
# flat file and the view check keep the case analysis.
$(HANDOFF_1_5)/writer_shift.sdc: $(HANDOFF_1_5)/views_shift.sdc
	grep -q '^set_case_analysis 1 \[get_ports {scan_en}\]$$' $<
	grep -v '^set_case_analysis 1 \[get_ports {scan_en}\]$$' $< > $@
	! grep -q 'set_case_analysis.*scan_en' $@

$(filter $(HANDOFF_1_5)/kajaani_txp_shift_%,$(HANDOFF_1_5_LIBS)): \
		$(HANDOFF_1_5)/kajaani_txp_shift_%.lib: $(HANDOFF_1_5)/writer_shift.sdc flow/1_4/timing_model.tcl
	$(call write_view_1_5,$(HANDOFF_1_5)/writer_shift.sdc,shift,$*)

# ------------------------------------------------------------------------------
# Damaged views
# ------------------------------------------------------------------------------

# Each folder holds the good set with one file damaged, and the hand-off
# check must give its verdict FAIL on every one: the abstract without
# scan_out[3], the abstract one row pair taller than the die, a renamed
# port and a cut view, and the DEF's die one row pair taller than the
# abstract, which the outline reader must reject as well.
HANDOFF_CASES_1_5      := $(HANDOFF_1_5)/cases
HANDOFF_CASE_NAMES_1_5 := lef_pin lef_size lib_pin lib_cut def_box

handoff_cases_1_5: $(HANDOFF_1_5_FILES)
	@rm -rf $(HANDOFF_CASES_1_5)
	@for case in $(HANDOFF_CASE_NAMES_1_5); do \
		mkdir -p $(HANDOFF_CASES_1_5)/$$case; \
		cp $(HANDOFF_1_5)/kajaani_txp.lef $(HANDOFF_CASES_1_5)/$$case/; \
		for corner in $(HANDOFF_1_5_CORNERS); do \
			cp $(HANDOFF_1_5)/kajaani_txp_func_$$corner.lib $(HANDOFF_CASES_1_5)/$$case/kajaani_txp_$$corner.lib; \
		done; \
		ln -s $(abspath $(HANDOFF_1_5))/kajaani_txp.def $(HANDOFF_CASES_1_5)/$$case/kajaani_txp.def; \
	done
	awk '/^  PIN scan_out\[3\]$$/ { skip = 1 } !skip { print } /^  END scan_out\[3\]$$/ { skip = 0 }' \
		$(HANDOFF_1_5)/kajaani_txp.lef > $(HANDOFF_CASES_1_5)/lef_pin/kajaani_txp.lef
	awk '$$1 == "SIZE" && !done { $$4 = sprintf("%.3f", $$4 + 0.54); done = 1 } { print }' \
		$(HANDOFF_1_5)/kajaani_txp.lef > $(HANDOFF_CASES_1_5)/lef_size/kajaani_txp.lef
	sed -e 's/pin("fch_ready")/pin("fch_ready_renamed")/' \
		$(HANDOFF_1_5)/kajaani_txp_func_FF.lib > $(HANDOFF_CASES_1_5)/lib_pin/kajaani_txp_FF.lib
	head -c 200000 $(HANDOFF_1_5)/kajaani_txp_func_TT.lib > $(HANDOFF_CASES_1_5)/lib_cut/kajaani_txp_TT.lib
	rm $(HANDOFF_CASES_1_5)/def_box/kajaani_txp.def
	awk '/^DIEAREA/ && NF == 10 { $$8 += 540 } { print }' \
		$(HANDOFF_1_5)/kajaani_txp.def > $(HANDOFF_CASES_1_5)/def_box/kajaani_txp.def
	@for case in $(HANDOFF_CASE_NAMES_1_5); do \
		folder=$(HANDOFF_CASES_1_5)/$$case; \
		if cmp -s $(HANDOFF_1_5)/kajaani_txp.lef $$folder/kajaani_txp.lef && cmp -s $(HANDOFF_1_5)/kajaani_txp.def $$folder/kajaani_txp.def \
				&& cmp -s $(HANDOFF_1_5)/kajaani_txp_func_FF.lib $$folder/kajaani_txp_FF.lib \
				&& cmp -s $(HANDOFF_1_5)/kajaani_txp_func_TT.lib $$folder/kajaani_txp_TT.lib; then \
			echo "could not run: $$case damaged nothing"; exit 1; \
		fi; \
		( HANDOFF_VIEWS=$$folder $(call lay_out,flow/1_5/check_handoff.tcl,$(HANDOFF_CASES_1_5)/$$case.log) ) > /dev/null; \
		if grep -q '^HANDOFF CHECK FAIL' $(HANDOFF_CASES_1_5)/$$case.log; then \
			echo "rejected as expected: $$case ($$(grep -m1 '^handoff check:' $(HANDOFF_CASES_1_5)/$$case.log))"; \
		else \
			echo "not rejected: $$case"; exit 1; \
		fi; \
	done
	@if $(PYTHON_EXE) scripts/def_outline_1_5.py $(HANDOFF_CASES_1_5)/def_box/kajaani_txp.def $(DIE_1_5) \
			> $(HANDOFF_CASES_1_5)/def_box_outline.log 2>&1; then \
		echo "not rejected by the outline reader: def_box"; exit 1; \
	fi
	@grep -q '^def outline: FAIL' $(HANDOFF_CASES_1_5)/def_box_outline.log \
		|| { echo "outline reader stopped without a verdict: def_box"; tail -3 $(HANDOFF_CASES_1_5)/def_box_outline.log; exit 1; }
	@echo "rejected as expected by the outline reader: def_box ($$(grep -m1 '^def outline: FAIL' $(HANDOFF_CASES_1_5)/def_box_outline.log))"

# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------

# The abstract of 1.5 is new, so it is compared with the DEF that it came
# from: outline, every signal pin, the M7 straps as supply pins, and every
# layer up to M7 closed over the rectangle with none above. The cases take
# one edit each (tests/cases/abstract_1_5) and must each be rejected with
# the reason that their damage gives.
ABSTRACT_CASES_1_5 := $(HANDOFF_1_5)/abstract_cases

abstract_1_5: $(HANDOFF_1_5)/kajaani_txp.lef $(HANDOFF_1_5)/kajaani_txp.def
	@$(PYTHON_EXE) scripts/abstract_check_1_5.py $(HANDOFF_1_5)/kajaani_txp.lef $(HANDOFF_1_5)/kajaani_txp.def \
		| tee $(HANDOFF_1_5)/abstract_check.log; exit $${PIPESTATUS[0]}

abstract_cases_1_5: $(HANDOFF_1_5)/kajaani_txp.lef $(HANDOFF_1_5)/kajaani_txp.def
	@tests/cases/abstract_1_5/run.sh $(HANDOFF_1_5)/kajaani_txp.lef $(HANDOFF_1_5)/kajaani_txp.def $(ABSTRACT_CASES_1_5)

# ------------------------------------------------------------------------------
# Timing views against the routed block
# ------------------------------------------------------------------------------

# The comparison of 1.0 (VIEW_TOLERANCE) for each mode and corner, flat and
# view in sessions of their own, in one folder a mode
VIEW_DIR_1_5  := $(HANDOFF_1_5)/views
VIEW_CASE_1_5 := $(HANDOFF_1_5)/views_case

# $(call time_view_1_5,MODE,CORNER,LIB,DIR)
define time_view_1_5
CORNER=$(2) VIEW_SIDE=flat CHECK_DIR=$(4) LAYOUT_DB=$(HANDOFF_1_5_LAYOUT) LAYOUT_SPEF=$(HANDOFF_1_5_SPEF) \
	VIEW_SDC=$(HANDOFF_1_5)/views_$(1).sdc $(call lay_out,flow/1_4/check_views.tcl,$(4)/flat_$(2).log) \
	&& CORNER=$(2) VIEW_SIDE=view CHECK_DIR=$(4) VIEW_LIB=$(3) VIEW_TOLERANCE=$(VIEW_TOLERANCE) \
	$(call lay_out,flow/1_4/check_views.tcl,$(4)/view_$(2).log)
endef

# A missing view, a session that stops, a log without its verdict or a
# table without rows fails the mode and corner. The largest difference of
# each is read from the comparison table.
# $(call check_views_1_5_run,VIEW_FOLDER,WORK_DIR,MODES,CORNERS)
define check_views_1_5_run
failed=""; \
for mode in $(3); do \
	for corner in $(4); do \
		view=$(1)/kajaani_txp_$${mode}_$$corner.lib; \
		work=$(2)/$$mode; \
		mkdir -p $$work; \
		if [ ! -f $$view ]; then \
			echo "$$mode $$corner: missing view $$view"; failed="$$failed $$mode/$$corner"; continue; \
		fi; \
		passed=1; \
		( $(call time_view_1_5,$$mode,$$corner,$$view,$$work) ) > /dev/null || passed=0; \
		grep -h '^check_views\|^Error' $$work/flat_$$corner.log $$work/view_$$corner.log; \
		grep -q '^VIEW CHECK PASS' $$work/view_$$corner.log || passed=0; \
		awk -v label="$$mode $$corner" \
			'$$7 == "ok" || $$7 == "FAIL" { size = $$6 < 0 ? -$$6 : $$6; rows++; \
				if (size >= largest) { largest = size; at = $$1 " " $$2 " " $$3 } } \
			 /^VIEW CHECK/ { verdict = $$3 } \
			 END { if (!rows) { print label ": no comparison rows"; exit 1 } \
				printf "%s: %s, largest difference %.2f ps (%s) over %d rows\n", label, verdict, largest, at, rows }' \
			$$work/view_$$corner.log || passed=0; \
		[ $$passed = 1 ] || failed="$$failed $$mode/$$corner"; \
	done; \
done; \
if [ -n "$$failed" ]; then echo "check_views_1_5 failed at:$$failed"; exit 1; fi
endef

check_views_1_5: $(HANDOFF_1_5_LIBS) $(HANDOFF_1_5_VIEWS)
	@rm -rf $(VIEW_DIR_1_5) && mkdir -p $(VIEW_DIR_1_5)
	@$(call check_views_1_5_run,$(HANDOFF_1_5),$(VIEW_DIR_1_5),$(HANDOFF_1_5_MODES),$(HANDOFF_1_5_CORNERS))

# The cases of 1.4: the functional view at TT with the second cell_rise
# table of host_req_valid scaled by 1.5, a folder without the shift view at
# SS, which must fail before any session starts, and the shift view at FF
# cut short, which must stop its session.
check_views_cases_1_5: $(HANDOFF_1_5_LIBS) $(HANDOFF_1_5_VIEWS)
	@rm -rf $(VIEW_CASE_1_5) && mkdir -p $(VIEW_CASE_1_5)/scaled $(VIEW_CASE_1_5)/missing $(VIEW_CASE_1_5)/cut
	awk 'pin && /cell_rise\(/ && ++count == 2 { table = 1; print; next } \
		table && /}/ { table = 0; pin = 0 } \
		table { out = ""; rest = $$0; \
			while (match(rest, /[0-9]+(\.[0-9]+)?/)) { \
				out = out substr(rest, 1, RSTART - 1) sprintf("%.2f", substr(rest, RSTART, RLENGTH) * 1.5); \
				rest = substr(rest, RSTART + RLENGTH) } \
			$$0 = out rest } \
		/pin\("host_req_valid"\)/ { pin = 1 } { print }' \
		$(HANDOFF_1_5)/kajaani_txp_func_TT.lib > $(VIEW_CASE_1_5)/scaled/kajaani_txp_func_TT.lib
	! cmp -s $(HANDOFF_1_5)/kajaani_txp_func_TT.lib $(VIEW_CASE_1_5)/scaled/kajaani_txp_func_TT.lib
	@if ( $(call check_views_1_5_run,$(VIEW_CASE_1_5)/scaled,$(VIEW_CASE_1_5)/scaled,func,TT) ) \
			> $(VIEW_CASE_1_5)/scaled.log 2>&1; then \
		echo "not rejected: scaled host_req_valid arc"; exit 1; \
	fi
	@grep -q '^VIEW CHECK FAIL' $(VIEW_CASE_1_5)/scaled/func/view_TT.log
	@grep '^check_views\|^func' $(VIEW_CASE_1_5)/scaled.log
	@echo "rejected as expected: scaled host_req_valid arc"
	@if ( $(call check_views_1_5_run,$(VIEW_CASE_1_5)/missing,$(VIEW_CASE_1_5)/missing,shift,SS) ) \
			> $(VIEW_CASE_1_5)/missing.log 2>&1; then \
		echo "not rejected: missing shift view at SS"; exit 1; \
	fi
	@grep 'missing view' $(VIEW_CASE_1_5)/missing.log
	@echo "rejected as expected: missing shift view at SS"
	head -c 200000 $(HANDOFF_1_5)/kajaani_txp_shift_FF.lib > $(VIEW_CASE_1_5)/cut/kajaani_txp_shift_FF.lib
	@if ( $(call check_views_1_5_run,$(VIEW_CASE_1_5)/cut,$(VIEW_CASE_1_5)/cut,shift,FF) ) \
			> $(VIEW_CASE_1_5)/cut.log 2>&1; then \
		echo "not rejected: shift view at FF cut short"; exit 1; \
	fi
	@grep '^Error\|^check_views_1_5' $(VIEW_CASE_1_5)/cut.log
	@echo "rejected as expected: shift view at FF cut short"

# ------------------------------------------------------------------------------
# Port slack for the integration notes
# ------------------------------------------------------------------------------

# Worst setup at SS and hold at FF of each functional port group, one
# session a corner. A figure table, not a check: sign-off judges the slack.
# The case cuts the fetch outputs with a false path, and the hold session
# must stop on a group without a constrained path.
PORT_SLACK_1_5 := $(HANDOFF_1_5)/port_slack
PORT_SLACK_SDC_1_5 ?= constraints_1_4/func.sdc

# $(call time_ports_1_5,CORNER,SDC,NAME)
time_ports_1_5 = CORNER=$(1) LAYOUT_DIR=$(LAYOUT_1_5) FLOW_SDC=$(FLOW_SDC_1_5) PORT_SLACK_SDC=$(2) \
	PORT_SLACK_STAGE=$(FINAL_1_5_STAGE) PORT_SLACK_SPEF=$(LAYOUT_1_5)/$(FINAL_1_5_STAGE).spef \
	PORT_SLACK_OUT=$(PORT_SLACK_1_5)/$(3).txt \
	$(call lay_out,flow/1_4/port_slack.tcl,$(PORT_SLACK_1_5)/$(3).log)

port_slack_1_5: $(FINAL_1_5)/kajaani_txp.gds
	@mkdir -p $(PORT_SLACK_1_5)
	@for corner in SS FF; do \
		$(call time_ports_1_5,$$corner,$(PORT_SLACK_SDC_1_5),port_slack_$$corner) || exit 1; \
	done
	@cat $(PORT_SLACK_1_5)/port_slack_SS.txt $(PORT_SLACK_1_5)/port_slack_FF.txt

port_slack_cases_1_5: $(FINAL_1_5)/kajaani_txp.gds
	@mkdir -p $(PORT_SLACK_1_5)
	@rm -f $(PORT_SLACK_1_5)/fetch_cut.txt
	@{ echo 'source $(PORT_SLACK_SDC_1_5)'; \
	   echo 'set_false_path -to [get_ports {fch_valid fch_desc*}]'; } > $(PORT_SLACK_1_5)/fetch_cut.sdc
	@if ( $(call time_ports_1_5,FF,$(PORT_SLACK_1_5)/fetch_cut.sdc,fetch_cut) ) > /dev/null; then \
		echo "not rejected: fetch outputs cut"; exit 1; \
	fi
	@grep -q 'port slack: group fetch_outputs has no constrained hold path' $(PORT_SLACK_1_5)/fetch_cut.log \
		|| { echo "stopped for another reason: fetch outputs cut"; tail -5 $(PORT_SLACK_1_5)/fetch_cut.log; exit 1; }
	@[ ! -e $(PORT_SLACK_1_5)/fetch_cut.txt ] || { echo "a table was written: fetch outputs cut"; exit 1; }
	@echo "rejected as expected: fetch outputs cut ($$(grep -m1 'port slack:' $(PORT_SLACK_1_5)/fetch_cut.log))"
