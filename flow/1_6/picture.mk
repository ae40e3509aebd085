# ==============================================================================
# picture.mk
# Pictures of the routed block of 1.6 and its change
# ==============================================================================

# The release picture is that of 1.5 drawn from the DEF of 1.6, where the
# used spares still match the spare pattern. The change picture marks the
# used spares and every net that differs from the DEF of 1.5.
PICTURE_WORK_1_6 ?= $(BUILD)/picture_1_6
PICTURE_1_6      ?= doc/images/release_1_6.png
ECO_PICTURE_1_6  ?= $(PICTURE_WORK_1_6)/eco_1_6.png
HOLD_CELLS_1_6    = $(PICTURE_WORK_1_6)/hold_cells.txt

PICTURE_TITLE_1_6     := kajaani_txp 1.6, hold cells and spare cells
ECO_PICTURE_TITLE_1_6 := kajaani_txp 1.6, spare cells used and nets changed in metal

.PHONY: picture_1_6 picture_cases_1_6 eco_picture_1_6 eco_picture_cases_1_6

# $(call draw_eco_1_6,DEF,USED,PICTURE)
draw_eco_1_6 = $(PYTHON_EXE) scripts/eco_picture_1_6.py --def $(1) --reference $(FINAL_1_5)/kajaani_txp.def \
	--used $(2) --title '$(ECO_PICTURE_TITLE_1_6)' --out $(3)

# ------------------------------------------------------------------------------
# Pictures
# ------------------------------------------------------------------------------

picture_1_6: $(HANDOFF_1_6_FROM)
	@mkdir -p $(PICTURE_WORK_1_6) $(dir $(PICTURE_1_6))
	cat $(foreach stage,$(HOLD_STAGES_1_5),$(LAYOUT_1_5)/hold_cells_$(stage).txt) > $(HOLD_CELLS_1_6)
	$(call draw_1_5,$(FINAL_1_6)/kajaani_txp.def,$(HOLD_CELLS_1_6),$(PICTURE_TITLE_1_6),$(PICTURE_WORK_1_6)/release_1_6.png)
	$(call reduce_picture,$(PICTURE_WORK_1_6)/release_1_6.png,$(PICTURE_1_6))

# The script reduces the picture itself, so only the size limit is checked.
eco_picture_1_6: $(HANDOFF_1_6_FROM)
	@mkdir -p $(PICTURE_WORK_1_6) $(dir $(ECO_PICTURE_1_6))
	$(call draw_eco_1_6,$(FINAL_1_6)/kajaani_txp.def,$(SPARES_USED_1_6),$(ECO_PICTURE_1_6))
	@size=$$(( ($$(stat -c %s $(ECO_PICTURE_1_6)) + 1023) / 1024 )); \
	if [ $$size -gt $(PICTURE_LIMIT_KB) ]; then \
		rm -f $(ECO_PICTURE_1_6); echo "PICTURE FAIL: $(ECO_PICTURE_1_6) is $$size KB, over $(PICTURE_LIMIT_KB) KB"; exit 1; \
	fi

# ------------------------------------------------------------------------------
# Damaged inputs
# ------------------------------------------------------------------------------

# The cases of 1.5 on the DEF of 1.6: an unknown hold cell, a missing hold
# list, the spare cells taken out and an L for the die area
PICTURE_CASES_1_6 := $(PICTURE_WORK_1_6)/cases

# $(call picture_case_1_6,NAME,DEF,HOLD_LIST,MESSAGE)
define picture_case_1_6
	@rm -f $(PICTURE_CASES_1_6)/$(1).png
	@if ( $(call draw_1_5,$(2),$(3),case $(1),$(PICTURE_CASES_1_6)/$(1).png) ) > $(PICTURE_CASES_1_6)/$(1).log 2>&1; then \
		echo "not rejected: $(1)"; exit 1; \
	fi
	@if ! grep -q '$(4)' $(PICTURE_CASES_1_6)/$(1).log || [ -e $(PICTURE_CASES_1_6)/$(1).png ]; then \
		echo "rejected for another reason: $(1)"; cat $(PICTURE_CASES_1_6)/$(1).log; exit 1; \
	fi
	@echo "rejected as expected: $(1)"; sed 's/^/    /' $(PICTURE_CASES_1_6)/$(1).log
endef

picture_cases_1_6: $(HANDOFF_1_6_FROM)
	@mkdir -p $(PICTURE_CASES_1_6)
	@cat $(foreach stage,$(HOLD_STAGES_1_5),$(LAYOUT_1_5)/hold_cells_$(stage).txt) > $(PICTURE_CASES_1_6)/hold_cells.txt
	@{ cat $(PICTURE_CASES_1_6)/hold_cells.txt; echo $(UNKNOWN_CELL); } > $(PICTURE_CASES_1_6)/unknown_hold_cell.txt
	@rm -f $(PICTURE_CASES_1_6)/missing_hold_list.txt
	@awk '/^COMPONENTS / { inside = 1 } /^END COMPONENTS/ { inside = 0 } \
		inside && $$1 == "-" && $$2 ~ /^$(SPARE_PATTERN_1_5)/ { taken++; next } { print } \
		END { printf "%d spare cells taken out\n", taken > "/dev/stderr"; exit !taken }' \
		$(FINAL_1_6)/kajaani_txp.def > $(PICTURE_CASES_1_6)/no_spares.def
	@awk '/^DIEAREA/ && NF == 10 { x = int($$7 / 2); y = int($$8 / 2); \
			$$0 = sprintf("DIEAREA ( 0 0 ) ( %d 0 ) ( %d %d ) ( %d %d ) ( %d %d ) ( 0 %d ) ;", \
				$$7, $$7, y, x, y, x, $$8, $$8); cut = 1 } { print } \
		END { exit !cut }' $(FINAL_1_6)/kajaani_txp.def > $(PICTURE_CASES_1_6)/l_outline.def
	$(call picture_case_1_6,unknown_hold_cell,$(FINAL_1_6)/kajaani_txp.def,$(PICTURE_CASES_1_6)/unknown_hold_cell.txt,not in the DEF: .*$(UNKNOWN_CELL))
	$(call picture_case_1_6,missing_hold_list,$(FINAL_1_6)/kajaani_txp.def,$(PICTURE_CASES_1_6)/missing_hold_list.txt,no list of new cells)
	$(call picture_case_1_6,no_spares,$(PICTURE_CASES_1_6)/no_spares.def,$(PICTURE_CASES_1_6)/hold_cells.txt,no spare cells in the DEF)
	$(call picture_case_1_6,l_outline,$(PICTURE_CASES_1_6)/l_outline.def,$(PICTURE_CASES_1_6)/hold_cells.txt,the die area is no rectangle)
	@rm -f $(PICTURE_CASES_1_6)/no_spares.def $(PICTURE_CASES_1_6)/l_outline.def

# The change picture must stop on a used spare that the DEF does not hold,
# and on the DEF of 1.5 given as that of 1.6, where no net differs.
# $(call eco_picture_case_1_6,NAME,DEF,USED,MESSAGE)
define eco_picture_case_1_6
	@rm -f $(PICTURE_CASES_1_6)/$(1).png
	@if ( $(call draw_eco_1_6,$(2),$(3),$(PICTURE_CASES_1_6)/$(1).png) ) > $(PICTURE_CASES_1_6)/$(1).log 2>&1; then \
		echo "not rejected: $(1)"; exit 1; \
	fi
	@if ! grep -q '$(4)' $(PICTURE_CASES_1_6)/$(1).log || [ -e $(PICTURE_CASES_1_6)/$(1).png ]; then \
		echo "rejected for another reason: $(1)"; cat $(PICTURE_CASES_1_6)/$(1).log; exit 1; \
	fi
	@echo "rejected as expected: $(1) ($$(grep -m1 'eco picture' $(PICTURE_CASES_1_6)/$(1).log))"
endef

eco_picture_cases_1_6: $(HANDOFF_1_6_FROM)
	@mkdir -p $(PICTURE_CASES_1_6)
	@{ grep '^#' $(SPARES_USED_1_6); grep -v '^#' $(SPARES_USED_1_6) | head -n 1; \
	   echo 'unknown,spare_g99_99_none_1,,,,,,'; } > $(PICTURE_CASES_1_6)/unknown_spare.csv
	$(call eco_picture_case_1_6,unknown_spare,$(FINAL_1_6)/kajaani_txp.def,$(PICTURE_CASES_1_6)/unknown_spare.csv,used spare not in the DEF: spare_g99_99_none_1)
	$(call eco_picture_case_1_6,unchanged_def,$(FINAL_1_5)/kajaani_txp.def,$(SPARES_USED_1_6),no net of .* differs from)
