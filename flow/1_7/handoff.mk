# ==============================================================================
# handoff.mk
# Final database and hand-off views of release 1.7
# ==============================================================================

# The set of 1.5 (flow/1_5/handoff.mk) from the routed block of 1.7, with the
# scripts of 1.5 and 1.4. The outline, pins and grid are those of 1.5, so the
# abstract must come out equal to that of 1.5 byte for byte.

FINAL_1_7       := $(BUILD)/final_1_7
FINAL_1_7_STAGE ?= 6_post_route
FINAL_DB_1_7     = $(LAYOUT_1_7)/$(FINAL_1_7_STAGE).odb

HANDOFF_1_7         ?= $(BUILD)/handoff_1_7
HANDOFF_1_7_LAYOUT   = $(FINAL_DB_1_7)
HANDOFF_1_7_SPEF     = $(FINAL_1_7)/kajaani_txp.spef
HANDOFF_1_7_MODES   := func shift
HANDOFF_1_7_CORNERS := SS TT FF

HANDOFF_1_7_COPIES := $(addprefix $(HANDOFF_1_7)/kajaani_txp.,gds def v spef)
HANDOFF_1_7_SDCS   := $(foreach mode,$(HANDOFF_1_7_MODES),$(HANDOFF_1_7)/kajaani_txp_$(mode).sdc)
HANDOFF_1_7_VIEWS  := $(foreach mode,$(HANDOFF_1_7_MODES),$(HANDOFF_1_7)/views_$(mode).sdc)
HANDOFF_1_7_LIBS   := $(foreach mode,$(HANDOFF_1_7_MODES),\
                        $(foreach corner,$(HANDOFF_1_7_CORNERS),$(HANDOFF_1_7)/kajaani_txp_$(mode)_$(corner).lib))
HANDOFF_1_7_FILES  := $(HANDOFF_1_7)/kajaani_txp.lef $(HANDOFF_1_7_LIBS) $(HANDOFF_1_7_SDCS) $(HANDOFF_1_7_COPIES) \
                      $(HANDOFF_1_7)/spares.csv

.PHONY: final_1_7 handoff_1_7

# ------------------------------------------------------------------------------
# Final views
# ------------------------------------------------------------------------------

final_1_7: $(FINAL_1_7)/kajaani_txp.gds

$(FINAL_1_7)/kajaani_txp.def: $(FINAL_DB_1_7)
	@mkdir -p $(@D)
	cp $(LAYOUT_1_7)/$(FINAL_1_7_STAGE).def $@
	cp $(LAYOUT_1_7)/$(FINAL_1_7_STAGE).v $(FINAL_1_7)/kajaani_txp.v
	cp $(LAYOUT_1_7)/$(FINAL_1_7_STAGE).spef $(FINAL_1_7)/kajaani_txp.spef

$(FINAL_1_7)/kajaani_txp.gds: $(FINAL_1_7)/kajaani_txp.def
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
		--template $(PLATFORM)/KLayout/asap7.lyt --output $(FINAL_1_7)/klayout.lyt \
		--lef-files $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) $(MACRO_LEFS_1_5) \
		--reference-dir $(FINAL_1_7) > $(FINAL_1_7)/gds.log 2>&1
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=kajaani_txp \
		-rd in_def=$(FINAL_1_7)/kajaani_txp.def -rd in_files="$(CELL_GDS)" -rd seal_file="" \
		-rd out_file=$@ -rd tech_file=$(FINAL_1_7)/klayout.lyt -rd layer_map="" \
		-r $(FLOW_HOME)/util/def2stream.py >> $(FINAL_1_7)/gds.log 2>&1 || { tail -20 $(FINAL_1_7)/gds.log; exit 1; }

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

# The hand-off check reads the timing views as kajaani_txp_CORNER.lib, so
# each mode gets a folder of links to its views, the abstract and the DEF.
handoff_1_7: $(HANDOFF_1_7_FILES)
	@for mode in $(HANDOFF_1_7_MODES); do \
		folder=$(HANDOFF_1_7)/check_$$mode; \
		rm -rf $$folder && mkdir -p $$folder; \
		ln -s ../kajaani_txp.lef ../kajaani_txp.def $$folder/; \
		for corner in $(HANDOFF_1_7_CORNERS); do \
			ln -s ../kajaani_txp_$${mode}_$$corner.lib $$folder/kajaani_txp_$$corner.lib; \
		done; \
		HANDOFF_VIEWS=$$folder $(call lay_out,flow/1_5/check_handoff.tcl,$(HANDOFF_1_7)/check_$$mode.log); \
		echo "$$mode: $$(grep '^HANDOFF' $(HANDOFF_1_7)/check_$$mode.log)"; \
	done
	$(PYTHON_EXE) scripts/def_outline_1_5.py $(HANDOFF_1_7)/kajaani_txp.def $(DIE_1_5) > $(HANDOFF_1_7)/outline.log 2>&1 \
		|| { grep '^def outline' $(HANDOFF_1_7)/outline.log; exit 1; }
	@grep '^def outline' $(HANDOFF_1_7)/outline.log

$(HANDOFF_1_7_COPIES): $(HANDOFF_1_7)/kajaani_txp.%: $(FINAL_1_7)/kajaani_txp.gds
	@mkdir -p $(@D)
	cp $(FINAL_1_7)/$(@F) $@

$(HANDOFF_1_7)/kajaani_txp.lef: $(FINAL_1_7)/kajaani_txp.gds flow/1_5/abstract.tcl
	@mkdir -p $(@D)
	LAYOUT_DB=$(HANDOFF_1_7_LAYOUT) HANDOFF_LEF=$@.written \
		$(call lay_out,flow/1_5/abstract.tcl,$(HANDOFF_1_7)/abstract.log)
	mv $@.written $@

# Written only when the final DEF passes the spare check
$(HANDOFF_1_7)/spares.csv: $(FINAL_1_7)/kajaani_txp.gds $(LAYOUT_1_7)/spares.txt scripts/spare_check.py
	@mkdir -p $(@D)
	python3 scripts/spare_check.py $(FINAL_1_7)/kajaani_txp.def $(LAYOUT_1_7)/spares.txt --handoff $@

# Flat mode files, with the slow library's name taken out of every
# set_driving_cell
$(HANDOFF_1_7_SDCS): $(HANDOFF_1_7)/kajaani_txp_%.sdc: $(FINAL_1_7)/kajaani_txp.gds $(SDC_1_7) flow/1_4/handoff_sdc.tcl
	@mkdir -p $(@D)
	HANDOFF_MODE=$* HANDOFF_SDC_DIR=constraints_1_7 LAYOUT_DB=$(HANDOFF_1_7_LAYOUT) LAYOUT_SPEF=$(HANDOFF_1_7_SPEF) \
		HANDOFF_SDC=$@.written $(call lay_out,flow/1_4/handoff_sdc.tcl,$(HANDOFF_1_7)/sdc_$*.log)
	grep -q '^set_timing_derate .*\[get_lib_cells {fakeram7_256x256/fakeram7_256x256}\]' $@.written
	sed -e '/^set_driving_cell/s/ -library [^ ]*//' $@.written > $@
	rm $@.written

# The views are written without set_driving_cell, continued lines included.
# A driving cell on the clock port would add about 25 ps to every arc.
$(HANDOFF_1_7_VIEWS): $(HANDOFF_1_7)/views_%.sdc: $(HANDOFF_1_7)/kajaani_txp_%.sdc
	awk '/^set_driving_cell/ { skip = 1 } !skip { print } !/\\$$/ { skip = 0 }' $< > $@
	! grep -q set_driving_cell $@

# One corner a session, since with several corners loaded the fast view
# gets the slow delays.
# $(call write_view_1_7,SDC,MODE,CORNER)
write_view_1_7 = CORNER=$(3) LAYOUT_DB=$(HANDOFF_1_7_LAYOUT) LAYOUT_SPEF=$(HANDOFF_1_7_SPEF) \
	VIEW_SDC=$(1) HANDOFF_LIB=$@ \
	$(call lay_out,flow/1_4/timing_model.tcl,$(HANDOFF_1_7)/timing_model_$(2)_$(3).log)

$(filter $(HANDOFF_1_7)/kajaani_txp_func_%,$(HANDOFF_1_7_LIBS)): \
		$(HANDOFF_1_7)/kajaani_txp_func_%.lib: $(HANDOFF_1_7)/views_func.sdc flow/1_4/timing_model.tcl
	$(call write_view_1_7,$(HANDOFF_1_7)/views_func.sdc,func,$*)

# The shift views are written with scan_en free, as for 1.5. The flat file
# and the view check keep the case analysis.
$(HANDOFF_1_7)/writer_shift.sdc: $(HANDOFF_1_7)/views_shift.sdc
	grep -q '^set_case_analysis 1 \[get_ports {scan_en}\]$$' $<
	grep -v '^set_case_analysis 1 \[get_ports {scan_en}\]$$' $< > $@
	! grep -q 'set_case_analysis.*scan_en' $@

$(filter $(HANDOFF_1_7)/kajaani_txp_shift_%,$(HANDOFF_1_7_LIBS)): \
		$(HANDOFF_1_7)/kajaani_txp_shift_%.lib: $(HANDOFF_1_7)/writer_shift.sdc flow/1_4/timing_model.tcl
	$(call write_view_1_7,$(HANDOFF_1_7)/writer_shift.sdc,shift,$*)
