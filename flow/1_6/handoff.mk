# ==============================================================================
# handoff.mk
# Hand-off views of release 1.6 in both modes
# ==============================================================================

# The set of 1.5 written from the database of 1.6 with the scripts of 1.5.
# The abstract must come out equal to that of 1.5 byte for byte, because a
# chip takes 1.6 on the masks below the metal that it placed for 1.5.

HANDOFF_1_6         ?= $(BUILD)/handoff_1_6
HANDOFF_1_6_LAYOUT   = $(FINAL_DB_1_6)
HANDOFF_1_6_SPEF     = $(FINAL_1_6)/kajaani_txp.spef
HANDOFF_1_6_MODES   := func shift
HANDOFF_1_6_CORNERS := SS TT FF

# Every file is written after the final views. Set empty to write from the
# views as they stand.
HANDOFF_1_6_FROM ?= $(FINAL_1_6)/kajaani_txp.gds $(FINAL_1_6)/spares.csv

HANDOFF_1_6_COPIES := $(addprefix $(HANDOFF_1_6)/kajaani_txp.,gds def v spef)
HANDOFF_1_6_SDCS   := $(foreach mode,$(HANDOFF_1_6_MODES),$(HANDOFF_1_6)/kajaani_txp_$(mode).sdc)
HANDOFF_1_6_VIEWS  := $(foreach mode,$(HANDOFF_1_6_MODES),$(HANDOFF_1_6)/views_$(mode).sdc)
HANDOFF_1_6_LIBS   := $(foreach mode,$(HANDOFF_1_6_MODES),\
                        $(foreach corner,$(HANDOFF_1_6_CORNERS),$(HANDOFF_1_6)/kajaani_txp_$(mode)_$(corner).lib))
HANDOFF_1_6_FILES  := $(HANDOFF_1_6)/kajaani_txp.lef $(HANDOFF_1_6_LIBS) $(HANDOFF_1_6_SDCS) $(HANDOFF_1_6_COPIES) \
                      $(HANDOFF_1_6)/spares.csv

.PHONY: handoff_1_6 handoff_cases_1_6 check_views_1_6 check_views_cases_1_6 abstract_1_6 abstract_cases_1_6 \
        port_slack_1_6 port_slack_cases_1_6

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

handoff_1_6: $(HANDOFF_1_6_FILES)
	@for mode in $(HANDOFF_1_6_MODES); do \
		folder=$(HANDOFF_1_6)/check_$$mode; \
		rm -rf $$folder && mkdir -p $$folder; \
		ln -s ../kajaani_txp.lef ../kajaani_txp.def $$folder/; \
		for corner in $(HANDOFF_1_6_CORNERS); do \
			ln -s ../kajaani_txp_$${mode}_$$corner.lib $$folder/kajaani_txp_$$corner.lib; \
		done; \
		HANDOFF_VIEWS=$$folder $(call lay_out,flow/1_5/check_handoff.tcl,$(HANDOFF_1_6)/check_$$mode.log); \
		echo "$$mode: $$(grep '^HANDOFF' $(HANDOFF_1_6)/check_$$mode.log)"; \
	done
	$(PYTHON_EXE) scripts/def_outline_1_5.py $(HANDOFF_1_6)/kajaani_txp.def $(DIE_1_5) > $(HANDOFF_1_6)/outline.log 2>&1 \
		|| { grep '^def outline' $(HANDOFF_1_6)/outline.log; exit 1; }
	@grep '^def outline' $(HANDOFF_1_6)/outline.log

$(HANDOFF_1_6_COPIES): $(HANDOFF_1_6)/kajaani_txp.%: $(HANDOFF_1_6_FROM)
	@mkdir -p $(@D)
	cp $(FINAL_1_6)/$(@F) $@

$(HANDOFF_1_6)/kajaani_txp.lef: $(HANDOFF_1_6_FROM) flow/1_5/abstract.tcl
	@mkdir -p $(@D)
	LAYOUT_DB=$(HANDOFF_1_6_LAYOUT) HANDOFF_LEF=$@.written \
		$(call lay_out,flow/1_5/abstract.tcl,$(HANDOFF_1_6)/abstract.log)
	mv $@.written $@

# Written only when the final DEF passes the spare check of 1.6, so the list
# holds the spares that the change left free.
$(HANDOFF_1_6)/spares.csv: $(HANDOFF_1_6_FROM) scripts/spare_check_1_6.py
	@mkdir -p $(@D)
	$(SPARE_CHECK_1_6) --handoff $@

$(HANDOFF_1_6_SDCS): $(HANDOFF_1_6)/kajaani_txp_%.sdc: $(HANDOFF_1_6_FROM) $(SDC_1_5) flow/1_4/handoff_sdc.tcl
	@mkdir -p $(@D)
	HANDOFF_MODE=$* LAYOUT_DB=$(HANDOFF_1_6_LAYOUT) LAYOUT_SPEF=$(HANDOFF_1_6_SPEF) HANDOFF_SDC=$@.written \
		$(call lay_out,flow/1_4/handoff_sdc.tcl,$(HANDOFF_1_6)/sdc_$*.log)
	grep -q '^set_timing_derate .*\[get_lib_cells {fakeram7_256x256/fakeram7_256x256}\]' $@.written
	sed -e '/^set_driving_cell/s/ -library [^ ]*//' $@.written > $@
	rm $@.written

$(HANDOFF_1_6_VIEWS): $(HANDOFF_1_6)/views_%.sdc: $(HANDOFF_1_6)/kajaani_txp_%.sdc
	awk '/^set_driving_cell/ { skip = 1 } !skip { print } !/\\$$/ { skip = 0 }' $< > $@
	! grep -q set_driving_cell $@

# Write a partition's timing view for each corner in a run of its own, since
# with several corners loaded the fast view gets the slow delays.
# $(call write_view_1_6,SDC,MODE,CORNER)
write_view_1_6 = CORNER=$(3) LAYOUT_DB=$(HANDOFF_1_6_LAYOUT) LAYOUT_SPEF=$(HANDOFF_1_6_SPEF) \
	VIEW_SDC=$(1) HANDOFF_LIB=$@ \
	$(call lay_out,flow/1_4/timing_model.tcl,$(HANDOFF_1_6)/timing_model_$(2)_$(3).log)

$(filter $(HANDOFF_1_6)/kajaani_txp_func_%,$(HANDOFF_1_6_LIBS)): \
		$(HANDOFF_1_6)/kajaani_txp_func_%.lib: $(HANDOFF_1_6)/views_func.sdc flow/1_4/timing_model.tcl
	$(call write_view_1_6,$(HANDOFF_1_6)/views_func.sdc,func,$*)

# The shift views are written with scan_en free, as for 1.5.
$(HANDOFF_1_6)/writer_shift.sdc: $(HANDOFF_1_6)/views_shift.sdc
	grep -q '^set_case_analysis 1 \[get_ports {scan_en}\]$$' $<
	grep -v '^set_case_analysis 1 \[get_ports {scan_en}\]$$' $< > $@
	! grep -q 'set_case_analysis.*scan_en' $@

$(filter $(HANDOFF_1_6)/kajaani_txp_shift_%,$(HANDOFF_1_6_LIBS)): \
		$(HANDOFF_1_6)/kajaani_txp_shift_%.lib: $(HANDOFF_1_6)/writer_shift.sdc flow/1_4/timing_model.tcl
	$(call write_view_1_6,$(HANDOFF_1_6)/writer_shift.sdc,shift,$*)

# ------------------------------------------------------------------------------
# Damaged views
# ------------------------------------------------------------------------------

# The cases of 1.5 on the set of 1.6: the abstract without scan_out[3], the
# abstract one row pair taller, a renamed port, a cut view, and the DEF one
# row pair taller, which the outline reader must reject as well.
HANDOFF_CASES_1_6      := $(HANDOFF_1_6)/cases
HANDOFF_CASE_NAMES_1_6 := lef_pin lef_size lib_pin lib_cut def_box

handoff_cases_1_6: $(HANDOFF_1_6_FILES)
	@rm -rf $(HANDOFF_CASES_1_6)
	@for case in $(HANDOFF_CASE_NAMES_1_6); do \
		mkdir -p $(HANDOFF_CASES_1_6)/$$case; \
		cp $(HANDOFF_1_6)/kajaani_txp.lef $(HANDOFF_CASES_1_6)/$$case/; \
		for corner in $(HANDOFF_1_6_CORNERS); do \
			cp $(HANDOFF_1_6)/kajaani_txp_func_$$corner.lib $(HANDOFF_CASES_1_6)/$$case/kajaani_txp_$$corner.lib; \
		done; \
		ln -s $(abspath $(HANDOFF_1_6))/kajaani_txp.def $(HANDOFF_CASES_1_6)/$$case/kajaani_txp.def; \
	done
	awk '/^  PIN scan_out\[3\]$$/ { skip = 1 } !skip { print } /^  END scan_out\[3\]$$/ { skip = 0 }' \
		$(HANDOFF_1_6)/kajaani_txp.lef > $(HANDOFF_CASES_1_6)/lef_pin/kajaani_txp.lef
	awk '$$1 == "SIZE" && !done { $$4 = sprintf("%.3f", $$4 + 0.54); done = 1 } { print }' \
		$(HANDOFF_1_6)/kajaani_txp.lef > $(HANDOFF_CASES_1_6)/lef_size/kajaani_txp.lef
	sed -e 's/pin("fch_ready")/pin("fch_ready_renamed")/' \
		$(HANDOFF_1_6)/kajaani_txp_func_FF.lib > $(HANDOFF_CASES_1_6)/lib_pin/kajaani_txp_FF.lib
	head -c 200000 $(HANDOFF_1_6)/kajaani_txp_func_TT.lib > $(HANDOFF_CASES_1_6)/lib_cut/kajaani_txp_TT.lib
	rm $(HANDOFF_CASES_1_6)/def_box/kajaani_txp.def
	awk '/^DIEAREA/ && NF == 10 { $$8 += 540 } { print }' \
		$(HANDOFF_1_6)/kajaani_txp.def > $(HANDOFF_CASES_1_6)/def_box/kajaani_txp.def
	@for case in $(HANDOFF_CASE_NAMES_1_6); do \
		folder=$(HANDOFF_CASES_1_6)/$$case; \
		if cmp -s $(HANDOFF_1_6)/kajaani_txp.lef $$folder/kajaani_txp.lef && cmp -s $(HANDOFF_1_6)/kajaani_txp.def $$folder/kajaani_txp.def \
				&& cmp -s $(HANDOFF_1_6)/kajaani_txp_func_FF.lib $$folder/kajaani_txp_FF.lib \
				&& cmp -s $(HANDOFF_1_6)/kajaani_txp_func_TT.lib $$folder/kajaani_txp_TT.lib; then \
			echo "could not run: $$case damaged nothing"; exit 1; \
		fi; \
		( HANDOFF_VIEWS=$$folder $(call lay_out,flow/1_5/check_handoff.tcl,$(HANDOFF_CASES_1_6)/$$case.log) ) > /dev/null; \
		if grep -q '^HANDOFF CHECK FAIL' $(HANDOFF_CASES_1_6)/$$case.log; then \
			echo "rejected as expected: $$case ($$(grep -m1 '^handoff check:' $(HANDOFF_CASES_1_6)/$$case.log))"; \
		else \
			echo "not rejected: $$case"; exit 1; \
		fi; \
	done
	@if $(PYTHON_EXE) scripts/def_outline_1_5.py $(HANDOFF_CASES_1_6)/def_box/kajaani_txp.def $(DIE_1_5) \
			> $(HANDOFF_CASES_1_6)/def_box_outline.log 2>&1; then \
		echo "not rejected by the outline reader: def_box"; exit 1; \
	fi
	@grep -q '^def outline: FAIL' $(HANDOFF_CASES_1_6)/def_box_outline.log \
		|| { echo "outline reader stopped without a verdict: def_box"; tail -3 $(HANDOFF_CASES_1_6)/def_box_outline.log; exit 1; }
	@echo "rejected as expected by the outline reader: def_box ($$(grep -m1 '^def outline: FAIL' $(HANDOFF_CASES_1_6)/def_box_outline.log))"
	@rm -f $(HANDOFF_CASES_1_6)/def_box/kajaani_txp.def

# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------

ABSTRACT_1_5_LEF   ?= $(HANDOFF_1_5)/kajaani_txp.lef
ABSTRACT_CASES_1_6 := $(HANDOFF_1_6)/abstract_cases

# A missing file must fail as a difference does, so cmp's own status is kept.
# $(call same_abstract_1_6,LEF)
define same_abstract_1_6
	if [ ! -s $(1) ] || [ ! -s $(ABSTRACT_1_5_LEF) ]; then \
		echo "ABSTRACT FAIL: $(1) or $(ABSTRACT_1_5_LEF) is missing or empty"; exit 1; \
	fi; \
	difference=$$(cmp $(ABSTRACT_1_5_LEF) $(1) 2>&1); \
	if [ -n "$$difference" ]; then \
		echo "ABSTRACT FAIL: $$difference"; exit 1; \
	fi; \
	echo "ABSTRACT PASS: $(1) equals $(ABSTRACT_1_5_LEF), $$(stat -c %s $(1)) bytes, sha256 $$(sha256sum < $(1) | cut -c1-16)"
endef

abstract_1_6: $(HANDOFF_1_6)/kajaani_txp.lef
	@$(call same_abstract_1_6,$<)

# Three copies of the abstract of 1.6: one pin edge moved by 1 nm, the last
# supply strap left out, and a blank line added at the end
abstract_cases_1_6: $(HANDOFF_1_6)/kajaani_txp.lef
	@rm -rf $(ABSTRACT_CASES_1_6) && mkdir -p $(ABSTRACT_CASES_1_6)
	@awk '/^  PIN host_req_valid$$/ { pin = 1 } pin && $$1 == "RECT" && !done { $$2 = sprintf("%.3f", $$2 + 0.001); done = 1 } \
		{ print }' $< > $(ABSTRACT_CASES_1_6)/pin_moved.lef
	@awk '/^  PIN VDD$$/ { pin = 1 } /^  END VDD$$/ { pin = 0 } pin && $$1 == "RECT" { last = NR } { line[NR] = $$0 } \
		END { for (i = 1; i <= NR; i++) if (i != last) print line[i] }' $< > $(ABSTRACT_CASES_1_6)/strap_dropped.lef
	@{ cat $<; echo; } > $(ABSTRACT_CASES_1_6)/line_added.lef
	@for case in pin_moved strap_dropped line_added; do \
		lef=$(ABSTRACT_CASES_1_6)/$$case.lef; \
		if cmp -s $< $$lef; then echo "could not run: $$case damaged nothing"; exit 1; fi; \
		if output=$$($(call same_abstract_1_6,$$lef)); then \
			echo "not rejected: $$case"; exit 1; \
		fi; \
		grep -q '^ABSTRACT FAIL: .* differ\|^ABSTRACT FAIL: cmp: EOF' <<< "$$output" \
			|| { echo "stopped for another reason: $$case ($$output)"; exit 1; }; \
		echo "rejected as expected: $$case ($$output)"; \
	done
	@if output=$$($(call same_abstract_1_6,$(ABSTRACT_CASES_1_6)/absent.lef)); then \
		echo "not rejected: absent.lef"; exit 1; \
	fi; \
	echo "rejected as expected: absent ($$output)"

# ------------------------------------------------------------------------------
# Timing views against the routed block
# ------------------------------------------------------------------------------

VIEW_DIR_1_6  := $(HANDOFF_1_6)/views
VIEW_CASE_1_6 := $(HANDOFF_1_6)/views_case

# $(call time_view_1_6,MODE,CORNER,LIB,DIR)
define time_view_1_6
CORNER=$(2) VIEW_SIDE=flat CHECK_DIR=$(4) LAYOUT_DB=$(HANDOFF_1_6_LAYOUT) LAYOUT_SPEF=$(HANDOFF_1_6_SPEF) \
	VIEW_SDC=$(HANDOFF_1_6)/views_$(1).sdc $(call lay_out,flow/1_4/check_views.tcl,$(4)/flat_$(2).log) \
	&& CORNER=$(2) VIEW_SIDE=view CHECK_DIR=$(4) VIEW_LIB=$(3) VIEW_TOLERANCE=$(VIEW_TOLERANCE) \
	$(call lay_out,flow/1_4/check_views.tcl,$(4)/view_$(2).log)
endef

# A missing view, a session that stops, a log without its verdict or a
# table without rows fails the mode and corner.
# $(call check_views_1_6_run,VIEW_FOLDER,WORK_DIR,MODES,CORNERS)
define check_views_1_6_run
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
		( $(call time_view_1_6,$$mode,$$corner,$$view,$$work) ) > /dev/null || passed=0; \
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
if [ -n "$$failed" ]; then echo "check_views_1_6 failed at:$$failed"; exit 1; fi
endef

check_views_1_6: $(HANDOFF_1_6_LIBS) $(HANDOFF_1_6_VIEWS)
	@rm -rf $(VIEW_DIR_1_6) && mkdir -p $(VIEW_DIR_1_6)
	@$(call check_views_1_6_run,$(HANDOFF_1_6),$(VIEW_DIR_1_6),$(HANDOFF_1_6_MODES),$(HANDOFF_1_6_CORNERS))

# The functional view at TT with the second cell_rise table of
# host_req_valid scaled by 1.5, a folder without the shift view at SS, and
# the shift view at FF cut short
check_views_cases_1_6: $(HANDOFF_1_6_LIBS) $(HANDOFF_1_6_VIEWS)
	@rm -rf $(VIEW_CASE_1_6) && mkdir -p $(VIEW_CASE_1_6)/scaled $(VIEW_CASE_1_6)/missing $(VIEW_CASE_1_6)/cut
	awk 'pin && /cell_rise\(/ && ++count == 2 { table = 1; print; next } \
		table && /}/ { table = 0; pin = 0 } \
		table { out = ""; rest = $$0; \
			while (match(rest, /[0-9]+(\.[0-9]+)?/)) { \
				out = out substr(rest, 1, RSTART - 1) sprintf("%.2f", substr(rest, RSTART, RLENGTH) * 1.5); \
				rest = substr(rest, RSTART + RLENGTH) } \
			$$0 = out rest } \
		/pin\("host_req_valid"\)/ { pin = 1 } { print }' \
		$(HANDOFF_1_6)/kajaani_txp_func_TT.lib > $(VIEW_CASE_1_6)/scaled/kajaani_txp_func_TT.lib
	! cmp -s $(HANDOFF_1_6)/kajaani_txp_func_TT.lib $(VIEW_CASE_1_6)/scaled/kajaani_txp_func_TT.lib
	@if ( $(call check_views_1_6_run,$(VIEW_CASE_1_6)/scaled,$(VIEW_CASE_1_6)/scaled,func,TT) ) \
			> $(VIEW_CASE_1_6)/scaled.log 2>&1; then \
		echo "not rejected: scaled host_req_valid arc"; exit 1; \
	fi
	@grep -q '^VIEW CHECK FAIL' $(VIEW_CASE_1_6)/scaled/func/view_TT.log
	@grep '^check_views\|^func' $(VIEW_CASE_1_6)/scaled.log
	@echo "rejected as expected: scaled host_req_valid arc"
	@if ( $(call check_views_1_6_run,$(VIEW_CASE_1_6)/missing,$(VIEW_CASE_1_6)/missing,shift,SS) ) \
			> $(VIEW_CASE_1_6)/missing.log 2>&1; then \
		echo "not rejected: missing shift view at SS"; exit 1; \
	fi
	@grep 'missing view' $(VIEW_CASE_1_6)/missing.log
	@echo "rejected as expected: missing shift view at SS"
	head -c 200000 $(HANDOFF_1_6)/kajaani_txp_shift_FF.lib > $(VIEW_CASE_1_6)/cut/kajaani_txp_shift_FF.lib
	@if ( $(call check_views_1_6_run,$(VIEW_CASE_1_6)/cut,$(VIEW_CASE_1_6)/cut,shift,FF) ) \
			> $(VIEW_CASE_1_6)/cut.log 2>&1; then \
		echo "not rejected: shift view at FF cut short"; exit 1; \
	fi
	@grep '^Error\|^check_views_1_6' $(VIEW_CASE_1_6)/cut.log
	@echo "rejected as expected: shift view at FF cut short"

# ------------------------------------------------------------------------------
# Port slack for the integration notes
# ------------------------------------------------------------------------------

# Worst setup at SS and hold at FF of each functional port group, one
# session a corner. A figure table, not a check: sign-off judges the slack.
# The case cuts the fetch outputs with a false path, and the hold session
# must stop on a group without a constrained path.
PORT_SLACK_1_6 := $(HANDOFF_1_6)/port_slack

# $(call time_ports_1_6,CORNER,SDC,NAME)
time_ports_1_6 = CORNER=$(1) LAYOUT_DIR=$(DB_DIR_1_6) FLOW_SDC=$(FLOW_SDC_1_5) PORT_SLACK_SDC=$(2) \
	PORT_SLACK_STAGE=$(DB_STAGE_1_6) PORT_SLACK_SPEF=$(HANDOFF_1_6_SPEF) PORT_SLACK_OUT=$(PORT_SLACK_1_6)/$(3).txt \
	$(call lay_out,flow/1_4/port_slack.tcl,$(PORT_SLACK_1_6)/$(3).log)

port_slack_1_6: $(HANDOFF_1_6_FROM)
	@mkdir -p $(PORT_SLACK_1_6)
	@for corner in SS FF; do \
		$(call time_ports_1_6,$$corner,constraints_1_4/func.sdc,port_slack_$$corner) || exit 1; \
	done
	@cat $(PORT_SLACK_1_6)/port_slack_SS.txt $(PORT_SLACK_1_6)/port_slack_FF.txt

port_slack_cases_1_6: $(HANDOFF_1_6_FROM)
	@mkdir -p $(PORT_SLACK_1_6)
	@rm -f $(PORT_SLACK_1_6)/fetch_cut.txt
	@{ echo 'source constraints_1_4/func.sdc'; \
	   echo 'set_false_path -to [get_ports {fch_valid fch_desc*}]'; } > $(PORT_SLACK_1_6)/fetch_cut.sdc
	@if ( $(call time_ports_1_6,FF,$(PORT_SLACK_1_6)/fetch_cut.sdc,fetch_cut) ) > /dev/null; then \
		echo "not rejected: fetch outputs cut"; exit 1; \
	fi
	@grep -q 'port slack: group fetch_outputs has no constrained hold path' $(PORT_SLACK_1_6)/fetch_cut.log \
		|| { echo "stopped for another reason: fetch outputs cut"; tail -5 $(PORT_SLACK_1_6)/fetch_cut.log; exit 1; }
	@[ ! -e $(PORT_SLACK_1_6)/fetch_cut.txt ] || { echo "a table was written: fetch outputs cut"; exit 1; }
	@echo "rejected as expected: fetch outputs cut ($$(grep -m1 'port slack:' $(PORT_SLACK_1_6)/fetch_cut.log))"
