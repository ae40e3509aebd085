# ==============================================================================
# picture.mk
# Picture of the routed block of 1.7
# ==============================================================================

# The release picture of 1.5, drawn from the DEF and hold lists of 1.7
PICTURE_1_7       ?= doc/images/release_1_7.png
PICTURE_TITLE_1_7 := kajaani_txp 1.7, hold cells and spare cells
HOLD_CELLS_1_7     = $(PICTURE_WORK_1_7)/hold_cells.txt

.PHONY: picture_1_7 picture_cases_1_7

picture_1_7: final_1_7
	@mkdir -p $(PICTURE_WORK_1_7) $(dir $(PICTURE_1_7))
	cat $(foreach stage,$(HOLD_STAGES_1_5),$(LAYOUT_1_7)/hold_cells_$(stage).txt) > $(HOLD_CELLS_1_7)
	$(call draw_1_5,$(FINAL_1_7)/kajaani_txp.def,$(HOLD_CELLS_1_7),$(PICTURE_TITLE_1_7),$(PICTURE_WORK_1_7)/release_1_7.png)
	$(call reduce_picture,$(PICTURE_WORK_1_7)/release_1_7.png,$(PICTURE_1_7))

# The cases of 1.5 on the DEF of 1.7: an unknown hold cell, a missing hold
# list, the spare cells taken out and an L for the die area
picture_cases_1_7: final_1_7
	@$(call on_1_7,picture_cases_1_5)
