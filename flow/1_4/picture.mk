# ==============================================================================
# picture.mk
# Pictures of the placed and routed block of 1.4
# ==============================================================================

# The picture script of 1.0 (scripts/floorplan_picture.py) knows the three
# macros of 1.1 alone, so 1.4 draws with its copy under flow/1_4/, which
# also marks the spare groups. The pattern's first group names the group
# of a spare cell (spare_g03_05_nand2_1 is in g03_05).
PICTURE_SCRIPT_1_4 := flow/1_4/floorplan_picture.py
PICTURE_WORK_1_4   := $(BUILD)/picture_1_4
SPARE_PATTERN_1_4  ?= spare_(g[0-9]+_[0-9]+)_
HOLD_STAGES_1_4    ?= cts route post_route

PICTURE_1_4           ?= doc/images/release_1_4.png
PICTURE_FLOORPLAN_1_4 ?= $(BUILD)/floorplan_1_4.png
HOLD_CELLS_1_4         = $(PICTURE_WORK_1_4)/hold_cells.txt

PICTURE_TITLE_1_4           := kajaani_txp 1.4, hold cells and spare cells
PICTURE_FLOORPLAN_TITLE_1_4 := kajaani_txp 1.4 placement, macros and spare groups

.PHONY: picture_1_4 picture_floorplan_1_4 picture_cases_1_4

# $(call draw_1_4,DEF,HOLD_LIST,TITLE,PICTURE,NO_SPARES): no hold cells
# drawn when HOLD_LIST is empty, and no spare groups when NO_SPARES is 1
draw_1_4 = PICTURE_NO_NEW_CELLS=$(if $(2),,1) PICTURE_NEW_CELLS=$(2) PICTURE_NEW_LABEL='hold cells' \
	PICTURE_NO_SPARES=$(5) PICTURE_SPARES='$(SPARE_PATTERN_1_4)' PICTURE_DEF=$(1) PICTURE_TITLE='$(3)' \
	PICTURE=$(4) python3 $(PICTURE_SCRIPT_1_4)

# ------------------------------------------------------------------------------
# Pictures
# ------------------------------------------------------------------------------

# The hold list is gathered afresh on every run, so that a stage list that
# has gone stops the picture.
picture_1_4: $(FINAL_1_4)/kajaani_txp.gds
	@mkdir -p $(PICTURE_WORK_1_4) $(dir $(PICTURE_1_4))
	cat $(foreach stage,$(HOLD_STAGES_1_4),$(LAYOUT_1_4)/hold_cells_$(stage).txt) > $(HOLD_CELLS_1_4)
	$(call draw_1_4,$(FINAL_1_4)/kajaani_txp.def,$(HOLD_CELLS_1_4),$(PICTURE_TITLE_1_4),$(PICTURE_WORK_1_4)/release_1_4.png)
	$(call reduce_picture,$(PICTURE_WORK_1_4)/release_1_4.png,$(PICTURE_1_4))

# The placed block at full size, for judging a placement before the tree
# is built. A trial placed with SPARES_OFF is drawn without spare groups.
picture_floorplan_1_4: $(LAYOUT_1_4)/2_place.odb
	@mkdir -p $(dir $(PICTURE_FLOORPLAN_1_4))
	$(call draw_1_4,$(LAYOUT_1_4)/2_place.def,,$(PICTURE_FLOORPLAN_TITLE_1_4),$(PICTURE_FLOORPLAN_1_4),$(if $(SPARES_OFF),1))

# ------------------------------------------------------------------------------
# Damaged inputs
# ------------------------------------------------------------------------------

# Each case must stop the script with its message and leave no picture: a
# hold list with an unknown cell, a hold list that is missing, and the
# routed DEF with its spare cells taken out.
PICTURE_CASES_1_4 := $(PICTURE_WORK_1_4)/cases

# $(call picture_case_1_4,NAME,DEF,HOLD_LIST,MESSAGE)
define picture_case_1_4
	@rm -f $(PICTURE_CASES_1_4)/$(1).png
	@if ( $(call draw_1_4,$(2),$(3),case $(1),$(PICTURE_CASES_1_4)/$(1).png) ) > $(PICTURE_CASES_1_4)/$(1).log 2>&1; then \
		echo "not rejected: $(1)"; exit 1; \
	fi
	@if ! grep -q '$(4)' $(PICTURE_CASES_1_4)/$(1).log || [ -e $(PICTURE_CASES_1_4)/$(1).png ]; then \
		echo "rejected for another reason: $(1)"; cat $(PICTURE_CASES_1_4)/$(1).log; exit 1; \
	fi
	@echo "rejected as expected: $(1)"; sed 's/^/    /' $(PICTURE_CASES_1_4)/$(1).log
endef

picture_cases_1_4: $(FINAL_1_4)/kajaani_txp.gds
	@mkdir -p $(PICTURE_CASES_1_4)
	@cat $(foreach stage,$(HOLD_STAGES_1_4),$(LAYOUT_1_4)/hold_cells_$(stage).txt) > $(PICTURE_CASES_1_4)/hold_cells.txt
	@{ cat $(PICTURE_CASES_1_4)/hold_cells.txt; echo $(UNKNOWN_CELL); } > $(PICTURE_CASES_1_4)/unknown_hold_cell.txt
	@rm -f $(PICTURE_CASES_1_4)/missing_hold_list.txt
	@awk '/^COMPONENTS / { inside = 1 } /^END COMPONENTS/ { inside = 0 } \
		inside && $$1 == "-" && $$2 ~ /^$(SPARE_PATTERN_1_4)/ { taken++; next } { print } \
		END { printf "%d spare cells taken out\n", taken > "/dev/stderr"; exit !taken }' \
		$(FINAL_1_4)/kajaani_txp.def > $(PICTURE_CASES_1_4)/no_spares.def
	$(call picture_case_1_4,unknown_hold_cell,$(FINAL_1_4)/kajaani_txp.def,$(PICTURE_CASES_1_4)/unknown_hold_cell.txt,not in the DEF: .*$(UNKNOWN_CELL))
	$(call picture_case_1_4,missing_hold_list,$(FINAL_1_4)/kajaani_txp.def,$(PICTURE_CASES_1_4)/missing_hold_list.txt,no list of new cells)
	$(call picture_case_1_4,no_spares,$(PICTURE_CASES_1_4)/no_spares.def,$(PICTURE_CASES_1_4)/hold_cells.txt,no spare cells in the DEF)
