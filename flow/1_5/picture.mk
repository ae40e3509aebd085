# ==============================================================================
# picture.mk
# Pictures of the placed and routed block of 1.5
# ==============================================================================

# The 1.4 script draws its legend in the east margin, where the ring pins
# of 1.5 have their labels, and keys a notch that 1.5 does not have. The
# 1.5 copy under flow/1_5/ draws the rectangle with the legend below the
# die and its labels. The pattern's first group names the group of a spare
# cell (spare_g03_05_nand2_1 is in g03_05).
PICTURE_SCRIPT_1_5 := flow/1_5/floorplan_picture.py
PICTURE_WORK_1_5   := $(BUILD)/picture_1_5
SPARE_PATTERN_1_5  ?= spare_(g[0-9]+_[0-9]+)_
HOLD_STAGES_1_5    ?= cts route post_route

PICTURE_1_5           ?= doc/images/release_1_5.png
PICTURE_FLOORPLAN_1_5 ?= $(PICTURE_WORK_1_5)/floorplan_1_5.png
HOLD_CELLS_1_5         = $(PICTURE_WORK_1_5)/hold_cells.txt

PICTURE_TITLE_1_5           := kajaani_txp 1.5, hold cells and spare cells
PICTURE_FLOORPLAN_TITLE_1_5 := kajaani_txp 1.5 placement, macros and spare groups

.PHONY: picture_1_5 picture_floorplan_1_5 picture_cases_1_5

# $(call draw_1_5,DEF,HOLD_LIST,TITLE,PICTURE,NO_SPARES): no hold cells
# drawn when HOLD_LIST is empty, and no spare groups when NO_SPARES is 1
draw_1_5 = PICTURE_NO_NEW_CELLS=$(if $(2),,1) PICTURE_NEW_CELLS=$(2) PICTURE_NEW_LABEL='hold cells' \
	PICTURE_NO_SPARES=$(5) PICTURE_SPARES='$(SPARE_PATTERN_1_5)' PICTURE_DEF=$(1) PICTURE_TITLE='$(3)' \
	PICTURE=$(4) python3 $(PICTURE_SCRIPT_1_5)

# ------------------------------------------------------------------------------
# Pictures
# ------------------------------------------------------------------------------

# The hold list is gathered afresh on every run, so that a stage list that
# has gone stops the picture.
picture_1_5: $(FINAL_1_5)/kajaani_txp.gds
	@mkdir -p $(PICTURE_WORK_1_5) $(dir $(PICTURE_1_5))
	cat $(foreach stage,$(HOLD_STAGES_1_5),$(LAYOUT_1_5)/hold_cells_$(stage).txt) > $(HOLD_CELLS_1_5)
	$(call draw_1_5,$(FINAL_1_5)/kajaani_txp.def,$(HOLD_CELLS_1_5),$(PICTURE_TITLE_1_5),$(PICTURE_WORK_1_5)/release_1_5.png)
	$(call reduce_picture,$(PICTURE_WORK_1_5)/release_1_5.png,$(PICTURE_1_5))

# The placed block at full size, for judging a placement before the tree
# is built. A trial placed with SPARES_OFF is drawn without spare groups.
picture_floorplan_1_5: $(LAYOUT_1_5)/2_place.odb
	@mkdir -p $(dir $(PICTURE_FLOORPLAN_1_5))
	$(call draw_1_5,$(LAYOUT_1_5)/2_place.def,,$(PICTURE_FLOORPLAN_TITLE_1_5),$(PICTURE_FLOORPLAN_1_5),$(if $(SPARES_OFF),1))

# ------------------------------------------------------------------------------
# Damaged inputs
# ------------------------------------------------------------------------------

# Each case must stop the script with its message and leave no picture: a
# hold list with an unknown cell, a hold list that is missing, the routed
# DEF with its spare cells taken out, and the routed DEF with an L for its
# die area.
PICTURE_CASES_1_5 := $(PICTURE_WORK_1_5)/cases

# $(call picture_case_1_5,NAME,DEF,HOLD_LIST,MESSAGE)
define picture_case_1_5
	@rm -f $(PICTURE_CASES_1_5)/$(1).png
	@if ( $(call draw_1_5,$(2),$(3),case $(1),$(PICTURE_CASES_1_5)/$(1).png) ) > $(PICTURE_CASES_1_5)/$(1).log 2>&1; then \
		echo "not rejected: $(1)"; exit 1; \
	fi
	@if ! grep -q '$(4)' $(PICTURE_CASES_1_5)/$(1).log || [ -e $(PICTURE_CASES_1_5)/$(1).png ]; then \
		echo "rejected for another reason: $(1)"; cat $(PICTURE_CASES_1_5)/$(1).log; exit 1; \
	fi
	@echo "rejected as expected: $(1)"; sed 's/^/    /' $(PICTURE_CASES_1_5)/$(1).log
endef

picture_cases_1_5: $(FINAL_1_5)/kajaani_txp.gds
	@mkdir -p $(PICTURE_CASES_1_5)
	@cat $(foreach stage,$(HOLD_STAGES_1_5),$(LAYOUT_1_5)/hold_cells_$(stage).txt) > $(PICTURE_CASES_1_5)/hold_cells.txt
	@{ cat $(PICTURE_CASES_1_5)/hold_cells.txt; echo $(UNKNOWN_CELL); } > $(PICTURE_CASES_1_5)/unknown_hold_cell.txt
	@rm -f $(PICTURE_CASES_1_5)/missing_hold_list.txt
	@awk '/^COMPONENTS / { inside = 1 } /^END COMPONENTS/ { inside = 0 } \
		inside && $$1 == "-" && $$2 ~ /^$(SPARE_PATTERN_1_5)/ { taken++; next } { print } \
		END { printf "%d spare cells taken out\n", taken > "/dev/stderr"; exit !taken }' \
		$(FINAL_1_5)/kajaani_txp.def > $(PICTURE_CASES_1_5)/no_spares.def
	@awk '/^DIEAREA/ && NF == 10 { x = int($$7 / 2); y = int($$8 / 2); \
			$$0 = sprintf("DIEAREA ( 0 0 ) ( %d 0 ) ( %d %d ) ( %d %d ) ( %d %d ) ( 0 %d ) ;", \
				$$7, $$7, y, x, y, x, $$8, $$8); cut = 1 } { print } \
		END { exit !cut }' $(FINAL_1_5)/kajaani_txp.def > $(PICTURE_CASES_1_5)/l_outline.def
	$(call picture_case_1_5,unknown_hold_cell,$(FINAL_1_5)/kajaani_txp.def,$(PICTURE_CASES_1_5)/unknown_hold_cell.txt,not in the DEF: .*$(UNKNOWN_CELL))
	$(call picture_case_1_5,missing_hold_list,$(FINAL_1_5)/kajaani_txp.def,$(PICTURE_CASES_1_5)/missing_hold_list.txt,no list of new cells)
	$(call picture_case_1_5,no_spares,$(PICTURE_CASES_1_5)/no_spares.def,$(PICTURE_CASES_1_5)/hold_cells.txt,no spare cells in the DEF)
	$(call picture_case_1_5,l_outline,$(PICTURE_CASES_1_5)/l_outline.def,$(PICTURE_CASES_1_5)/hold_cells.txt,the die area is no rectangle)
