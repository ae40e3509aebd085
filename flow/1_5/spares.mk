# ==============================================================================
# spares.mk
# Spare cell checks and hand-off list of 1.5
# ==============================================================================

# The checks of 1.4 on the final stage of 1.5. The distances and cases go
# beside the hand-off, so that the layout folder is only read.
SPARE_STAGE_1_5 ?= $(FINAL_1_5_STAGE)
SPARE_LIST_1_5   = $(LAYOUT_1_5)/spares.txt
SPARE_WORK_1_5   = $(HANDOFF_1_5)/spare_check
SPARE_CASES_1_5  = $(SPARE_WORK_1_5)/cases

.PHONY: spare_check_1_5 spare_cases_1_5 spare_list_1_5

# ------------------------------------------------------------------------------
# Spare check
# ------------------------------------------------------------------------------

# The list that placement wrote is the reference for every later stage.
spare_check_1_5:
	@mkdir -p $(SPARE_WORK_1_5)
	python3 scripts/spare_check.py $(LAYOUT_1_5)/$(SPARE_STAGE_1_5).def $(SPARE_LIST_1_5) \
		--distances $(SPARE_WORK_1_5)/spare_distances_$(SPARE_STAGE_1_5).txt

spare_cases_1_5:
	tests/cases/spares/run.sh $(LAYOUT_1_5)/$(SPARE_STAGE_1_5).def $(SPARE_LIST_1_5) $(SPARE_CASES_1_5)

# ------------------------------------------------------------------------------
# Hand-off list
# ------------------------------------------------------------------------------

# Written only when the final DEF passes the check.
spare_list_1_5: $(FINAL_1_5)/kajaani_txp.gds
	@mkdir -p $(HANDOFF_1_5)
	python3 scripts/spare_check.py $(FINAL_1_5)/kajaani_txp.def $(SPARE_LIST_1_5) --handoff $(HANDOFF_1_5)/spares.csv
