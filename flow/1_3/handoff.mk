# ==============================================================================
# handoff.mk
# Hand-off views of the 1 GHz grade in both modes
# ==============================================================================

# The set of 1.0 (flow/handoff.mk) from the grade's routed block, with one
# difference: the timing views cover the shift mode as well as the functional
# mode, six views named kajaani_txp_MODE_CORNER.lib. The views of 1.0 to 1.2
# cover the functional mode only, as kajaani_txp_CORNER.lib. Every view is
# written by the released session, which names its library after the corner
# alone (kajaani_txp_SS in both modes), so a timing session at the top loads
# the views of one mode.

HANDOFF_1_3         := $(BUILD)/handoff_1_3
HANDOFF_1_3_LAYOUT   = $(LAYOUT_1_3)/$(FINAL_1_3_STAGE).odb
HANDOFF_1_3_SPEF    := $(FINAL_1_3)/kajaani_txp.spef
HANDOFF_1_3_MODES   := func shift
HANDOFF_1_3_CORNERS := SS TT FF

HANDOFF_1_3_COPIES := $(addprefix $(HANDOFF_1_3)/kajaani_txp.,gds v spef)
HANDOFF_1_3_SDCS   := $(foreach mode,$(HANDOFF_1_3_MODES),$(HANDOFF_1_3)/kajaani_txp_$(mode).sdc)
HANDOFF_1_3_VIEWS  := $(foreach mode,$(HANDOFF_1_3_MODES),$(HANDOFF_1_3)/views_$(mode).sdc)
HANDOFF_1_3_LIBS   := $(foreach mode,$(HANDOFF_1_3_MODES),\
                        $(foreach corner,$(HANDOFF_1_3_CORNERS),$(HANDOFF_1_3)/kajaani_txp_$(mode)_$(corner).lib))
HANDOFF_1_3_FILES  := $(HANDOFF_1_3)/kajaani_txp.lef $(HANDOFF_1_3)/kajaani_txp.def $(HANDOFF_1_3_LIBS) \
                      $(HANDOFF_1_3_SDCS) $(HANDOFF_1_3_COPIES)

.PHONY: handoff_1_3 check_views_1_3 check_views_cases_1_3 abstract_1_3 abstract_cases_1_3

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

# The released check reads the timing views as kajaani_txp_CORNER.lib, so
# each mode gets a folder of links to its own views, the abstract and the
# DEF, and is checked in a session of its own.
handoff_1_3: $(HANDOFF_1_3_FILES)
	@for mode in $(HANDOFF_1_3_MODES); do \
		folder=$(HANDOFF_1_3)/check_$$mode; \
		rm -rf $$folder && mkdir -p $$folder; \
		ln -s ../kajaani_txp.lef ../kajaani_txp.def $$folder/; \
		for corner in $(HANDOFF_1_3_CORNERS); do \
			ln -s ../kajaani_txp_$${mode}_$$corner.lib $$folder/kajaani_txp_$$corner.lib; \
		done; \
		HANDOFF_VIEWS=$$folder $(call lay_out,flow/check_handoff.tcl,$(HANDOFF_1_3)/check_$$mode.log); \
		echo "$$mode: $$(grep '^HANDOFF' $(HANDOFF_1_3)/check_$$mode.log)"; \
	done
	$(PYTHON_EXE) scripts/def_outline.py $(HANDOFF_1_3)/kajaani_txp.def > $(HANDOFF_1_3)/outline.log 2>&1 \
		|| { grep '^def outline' $(HANDOFF_1_3)/outline.log; exit 1; }
	@grep '^def outline' $(HANDOFF_1_3)/outline.log

$(HANDOFF_1_3_COPIES): $(HANDOFF_1_3)/kajaani_txp.%: $(FINAL_1_3)/kajaani_txp.gds
	@mkdir -p $(@D)
	cp $(FINAL_1_3)/$(@F) $@

$(HANDOFF_1_3)/kajaani_txp.lef: $(FINAL_1_3)/kajaani_txp.gds flow/abstract.tcl
	@mkdir -p $(@D)
	LAYOUT_DB=$(HANDOFF_1_3_LAYOUT) HANDOFF_LEF=$@.written \
		$(call lay_out,flow/abstract.tcl,$(HANDOFF_1_3)/abstract.log)
	mv $@.written $@

$(HANDOFF_1_3)/kajaani_txp.def: $(FINAL_1_3)/kajaani_txp.gds flow/handoff_def.tcl
	@mkdir -p $(@D)
	LAYOUT_DB=$(HANDOFF_1_3_LAYOUT) HANDOFF_DEF=$@.written \
		$(call lay_out,flow/handoff_def.tcl,$(HANDOFF_1_3)/def.log)
	mv $@.written $@

# Flat mode files as in 1.0, with the slow library's name taken out of every
# set_driving_cell.
$(HANDOFF_1_3_SDCS): $(HANDOFF_1_3)/kajaani_txp_%.sdc: $(FINAL_1_3)/kajaani_txp.gds $(SDC_1_3) flow/1_3/handoff_sdc.tcl
	@mkdir -p $(@D)
	HANDOFF_MODE=$* LAYOUT_DB=$(HANDOFF_1_3_LAYOUT) LAYOUT_SPEF=$(HANDOFF_1_3_SPEF) HANDOFF_SDC=$@.written \
		$(call lay_out,flow/1_3/handoff_sdc.tcl,$(HANDOFF_1_3)/sdc_$*.log)
	sed -e '/^set_driving_cell/s/ -library [^ ]*//' $@.written > $@
	rm $@.written

# The timing views of a mode are written from its flat file without the
# set_driving_cell commands, continued lines included. A driving cell on the
# clock port would add about 25 ps to every arc of the view.
$(HANDOFF_1_3_VIEWS): $(HANDOFF_1_3)/views_%.sdc: $(HANDOFF_1_3)/kajaani_txp_%.sdc
	awk '/^set_driving_cell/ { skip = 1 } !skip { print } !/\\$$/ { skip = 0 }' $< > $@
	! grep -q set_driving_cell $@

# One corner a session, since a session with several corners gives the fast
# view the slow clock-to-output.
# $(call write_view_1_3,MODE,CORNER)
write_view_1_3 = CORNER=$(2) LAYOUT_DB=$(HANDOFF_1_3_LAYOUT) LAYOUT_SPEF=$(HANDOFF_1_3_SPEF) \
	VIEW_SDC=$(HANDOFF_1_3)/views_$(1).sdc HANDOFF_LIB=$@ \
	$(call lay_out,flow/timing_model.tcl,$(HANDOFF_1_3)/timing_model_$(1)_$(2).log)

$(filter $(HANDOFF_1_3)/kajaani_txp_func_%,$(HANDOFF_1_3_LIBS)): \
		$(HANDOFF_1_3)/kajaani_txp_func_%.lib: $(HANDOFF_1_3)/views_func.sdc flow/timing_model.tcl
	$(call write_view_1_3,func,$*)

# The shift views are written with scan_en left free. Written with scan_en
# held at 1, as the shift mode holds it, the view writer gave fch_ready
# 14.9, 10.1 and 7.4 ps less hold slack at SS, TT and FF than the flat block
# timed in the shift mode (run 37), while with scan_en free every figure of
# the view check lies within 0.55 ps (run 38). A view with scan_en free
# covers both of its values, so it also holds the scan enable's own arcs;
# the flat file of the mode and the view check keep the case analysis.
$(HANDOFF_1_3)/writer_shift.sdc: $(HANDOFF_1_3)/views_shift.sdc
	grep -q '^set_case_analysis 1 \[get_ports {scan_en}\]$$' $<
	grep -v '^set_case_analysis 1 \[get_ports {scan_en}\]$$' $< > $@
	! grep -q 'set_case_analysis.*scan_en' $@

$(filter $(HANDOFF_1_3)/kajaani_txp_shift_%,$(HANDOFF_1_3_LIBS)): \
		$(HANDOFF_1_3)/kajaani_txp_shift_%.lib: $(HANDOFF_1_3)/writer_shift.sdc flow/timing_model.tcl
	CORNER=$* LAYOUT_DB=$(HANDOFF_1_3_LAYOUT) LAYOUT_SPEF=$(HANDOFF_1_3_SPEF) \
		VIEW_SDC=$(HANDOFF_1_3)/writer_shift.sdc HANDOFF_LIB=$@ \
		$(call lay_out,flow/timing_model.tcl,$(HANDOFF_1_3)/timing_model_shift_$*.log)

# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------

# The grade keeps the outline, pins and obstructions of 1.1, so chip
# integration must get the abstract of 1.0 unchanged. The case puts one M4
# obstruction into the notch, as handoff_cases does.
ABSTRACT_CASE_1_3 := $(HANDOFF_1_3)/abstract_case

# $(call same_abstract,LEF)
same_abstract = if ! cmp $(BUILD)/handoff/kajaani_txp.lef $(1); then \
		echo "ABSTRACT FAIL: $(1) differs from the abstract of 1.0"; exit 1; \
	fi; \
	echo "ABSTRACT PASS: $(1) is the abstract of 1.0"

abstract_1_3: $(BUILD)/handoff/kajaani_txp.lef $(HANDOFF_1_3)/kajaani_txp.lef
	@$(call same_abstract,$(HANDOFF_1_3)/kajaani_txp.lef)

abstract_cases_1_3: $(BUILD)/handoff/kajaani_txp.lef $(HANDOFF_1_3)/kajaani_txp.lef
	@rm -rf $(ABSTRACT_CASE_1_3) && mkdir -p $(ABSTRACT_CASE_1_3)
	awk '/^  OBS/ { inside = 1 } { print } inside && /^    LAYER M4 ;/ { print "     RECT  100 120 101 121 ;" }' \
		$(HANDOFF_1_3)/kajaani_txp.lef > $(ABSTRACT_CASE_1_3)/kajaani_txp.lef
	@if ( $(call same_abstract,$(ABSTRACT_CASE_1_3)/kajaani_txp.lef) ) > $(ABSTRACT_CASE_1_3)/compare.log 2>&1; then \
		echo "not rejected: notch obstruction"; exit 1; \
	fi
	@grep '^ABSTRACT' $(ABSTRACT_CASE_1_3)/compare.log
	@echo "rejected as expected: notch obstruction"

# ------------------------------------------------------------------------------
# Timing views against the routed block
# ------------------------------------------------------------------------------

# The comparison of 1.0 (flow/check_views.tcl, VIEW_TOLERANCE) for each mode
# and corner, flat and view in sessions of their own, in one folder a mode.
VIEW_DIR_1_3  := $(HANDOFF_1_3)/views
VIEW_CASE_1_3 := $(HANDOFF_1_3)/views_case

# $(call time_view_1_3,MODE,CORNER,LIB,DIR)
define time_view_1_3
CORNER=$(2) VIEW_SIDE=flat CHECK_DIR=$(4) LAYOUT_DB=$(HANDOFF_1_3_LAYOUT) LAYOUT_SPEF=$(HANDOFF_1_3_SPEF) \
	VIEW_SDC=$(HANDOFF_1_3)/views_$(1).sdc $(call lay_out,flow/check_views.tcl,$(4)/flat_$(2).log) \
	&& CORNER=$(2) VIEW_SIDE=view CHECK_DIR=$(4) VIEW_LIB=$(3) VIEW_TOLERANCE=$(VIEW_TOLERANCE) \
	$(call lay_out,flow/check_views.tcl,$(4)/view_$(2).log)
endef

# A view that is missing, a session that stops, a log without its verdict or
# a table without rows fails the mode and corner. The largest difference of
# each is read from the comparison table.
# $(call check_views_1_3_run,VIEW_FOLDER,WORK_DIR,MODES,CORNERS)
define check_views_1_3_run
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
		( $(call time_view_1_3,$$mode,$$corner,$$view,$$work) ) > /dev/null || passed=0; \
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
if [ -n "$$failed" ]; then echo "check_views_1_3 failed at:$$failed"; exit 1; fi
endef

check_views_1_3: $(HANDOFF_1_3_LIBS) $(HANDOFF_1_3_VIEWS)
	@rm -rf $(VIEW_DIR_1_3) && mkdir -p $(VIEW_DIR_1_3)
	@$(call check_views_1_3_run,$(HANDOFF_1_3),$(VIEW_DIR_1_3),$(HANDOFF_1_3_MODES),$(HANDOFF_1_3_CORNERS))

# The damage of check_views_cases on the functional view at TT: the second
# cell_rise table of host_req_valid scaled by 1.5. A folder without the shift
# view at SS must fail as well, before any session starts, and the shift view
# at FF cut short must stop its session and fail.
check_views_cases_1_3: $(HANDOFF_1_3_LIBS) $(HANDOFF_1_3_VIEWS)
	@rm -rf $(VIEW_CASE_1_3) && mkdir -p $(VIEW_CASE_1_3)/scaled $(VIEW_CASE_1_3)/missing $(VIEW_CASE_1_3)/cut
	awk 'pin && /cell_rise\(/ && ++count == 2 { table = 1; print; next } \
		table && /}/ { table = 0; pin = 0 } \
		table { out = ""; rest = $$0; \
			while (match(rest, /[0-9]+(\.[0-9]+)?/)) { \
				out = out substr(rest, 1, RSTART - 1) sprintf("%.2f", substr(rest, RSTART, RLENGTH) * 1.5); \
				rest = substr(rest, RSTART + RLENGTH) } \
			$$0 = out rest } \
		/pin\("host_req_valid"\)/ { pin = 1 } { print }' \
		$(HANDOFF_1_3)/kajaani_txp_func_TT.lib > $(VIEW_CASE_1_3)/scaled/kajaani_txp_func_TT.lib
	! cmp -s $(HANDOFF_1_3)/kajaani_txp_func_TT.lib $(VIEW_CASE_1_3)/scaled/kajaani_txp_func_TT.lib
	@if ( $(call check_views_1_3_run,$(VIEW_CASE_1_3)/scaled,$(VIEW_CASE_1_3)/scaled,func,TT) ) \
			> $(VIEW_CASE_1_3)/scaled.log 2>&1; then \
		echo "not rejected: scaled host_req_valid arc"; exit 1; \
	fi
	@grep -q '^VIEW CHECK FAIL' $(VIEW_CASE_1_3)/scaled/func/view_TT.log
	@grep '^check_views\|^func' $(VIEW_CASE_1_3)/scaled.log
	@echo "rejected as expected: scaled host_req_valid arc"
	@if ( $(call check_views_1_3_run,$(VIEW_CASE_1_3)/missing,$(VIEW_CASE_1_3)/missing,shift,SS) ) \
			> $(VIEW_CASE_1_3)/missing.log 2>&1; then \
		echo "not rejected: missing shift view at SS"; exit 1; \
	fi
	@grep 'missing view' $(VIEW_CASE_1_3)/missing.log
	@echo "rejected as expected: missing shift view at SS"
	head -c 200000 $(HANDOFF_1_3)/kajaani_txp_shift_FF.lib > $(VIEW_CASE_1_3)/cut/kajaani_txp_shift_FF.lib
	@if ( $(call check_views_1_3_run,$(VIEW_CASE_1_3)/cut,$(VIEW_CASE_1_3)/cut,shift,FF) ) \
			> $(VIEW_CASE_1_3)/cut.log 2>&1; then \
		echo "not rejected: shift view at FF cut short"; exit 1; \
	fi
	@grep '^Error\|^check_views_1_3' $(VIEW_CASE_1_3)/cut.log
	@echo "rejected as expected: shift view at FF cut short"
