# ==============================================================================
# spares.mk
# Spare cell checks and hand-off list of 1.4
# ==============================================================================

LAYOUT_1_4  ?= $(BUILD)/layout_1_4
FINAL_1_4   ?= $(BUILD)/final_1_4
SPARE_STAGE ?= 2_place

SPARE_LIST_1_4  = $(LAYOUT_1_4)/spares.txt
SPARE_CASES_1_4 = $(BUILD)/spare_cases_1_4

.PHONY: spare_check_1_4 spare_cases_1_4 spare_list_1_4

# ------------------------------------------------------------------------------
# Spare check
# ------------------------------------------------------------------------------

# The list that placement wrote is the reference for every later stage.
spare_check_1_4:
	python3 scripts/spare_check.py $(LAYOUT_1_4)/$(SPARE_STAGE).def $(SPARE_LIST_1_4) \
		--distances $(LAYOUT_1_4)/spare_distances_$(SPARE_STAGE).txt

spare_cases_1_4:
	tests/cases/spares/run.sh $(LAYOUT_1_4)/$(SPARE_STAGE).def $(SPARE_LIST_1_4) $(SPARE_CASES_1_4)

spare_list_1_4:
	python3 scripts/spare_check.py $(FINAL_1_4)/kajaani_txp.def $(SPARE_LIST_1_4) \
		--handoff $(FINAL_1_4)/spares.csv
