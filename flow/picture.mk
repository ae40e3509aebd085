# ==============================================================================
# picture.mk
# Floorplan pictures of a routed DEF for the README
# ==============================================================================

PICTURE_SCRIPT   := scripts/floorplan_picture.py
PICTURE_WORK     := $(BUILD)/picture
PICTURE_LIMIT_KB := 150

CHANGE_PICTURE_DEF   ?= $(BUILD)/final_1_1/kajaani_txp.def
CHANGE_NEW_CELLS     ?= $(BUILD)/change/new_cells.txt
CHANGE_PICTURE       ?= doc/images/release_1_1.png
CHANGE_PICTURE_TITLE ?= kajaani_txp 1.1, cells added by the change

FLOORPLAN_PICTURE_DEF   ?= $(BUILD)/final/kajaani_txp.def
FLOORPLAN_PICTURE       ?= doc/images/floorplan_1_0.png
FLOORPLAN_PICTURE_TITLE ?= kajaani_txp 1.0 floorplan

.PHONY: change_picture change_picture_cases floorplan_picture

# The README copy keeps 32 colours, as the other pictures do. One over the
# size limit is removed, so that it cannot be committed by mistake.
# $(call reduce_picture,FULL,COPY)
define reduce_picture
	convert $(1) -colors 32 PNG8:$(2)
	@size=$$(( ($$(stat -c %s $(2)) + 1023) / 1024 )); \
	if [ $$size -gt $(PICTURE_LIMIT_KB) ]; then \
		rm -f $(2); \
		echo "PICTURE FAIL: $(2) is $$size KB, over $(PICTURE_LIMIT_KB) KB"; exit 1; \
	fi; \
	echo "picture: $(2), $$size KB"
endef

# ------------------------------------------------------------------------------
# Pictures
# ------------------------------------------------------------------------------

# PICTURE_NO_NEW_CELLS is cleared, so that a value left in the environment
# cannot draw the change without its cells.
change_picture:
	@mkdir -p $(PICTURE_WORK) $(dir $(CHANGE_PICTURE))
	PICTURE_NO_NEW_CELLS= PICTURE_DEF=$(CHANGE_PICTURE_DEF) PICTURE_NEW_CELLS=$(CHANGE_NEW_CELLS) \
		PICTURE_TITLE='$(CHANGE_PICTURE_TITLE)' PICTURE=$(PICTURE_WORK)/change.png \
		python3 $(PICTURE_SCRIPT)
	$(call reduce_picture,$(PICTURE_WORK)/change.png,$(CHANGE_PICTURE))

floorplan_picture:
	@mkdir -p $(PICTURE_WORK) $(dir $(FLOORPLAN_PICTURE))
	PICTURE_NO_NEW_CELLS=1 PICTURE_DEF=$(FLOORPLAN_PICTURE_DEF) \
		PICTURE_TITLE='$(FLOORPLAN_PICTURE_TITLE)' PICTURE=$(PICTURE_WORK)/floorplan.png \
		python3 $(PICTURE_SCRIPT)
	$(call reduce_picture,$(PICTURE_WORK)/floorplan.png,$(FLOORPLAN_PICTURE))

# ------------------------------------------------------------------------------
# Damaged lists
# ------------------------------------------------------------------------------

PICTURE_CASES := $(PICTURE_WORK)/cases
UNKNOWN_CELL  := u_poll_sched.no_such_cell

# A case passes when the script stops with the expected message and leaves
# no picture.
# $(call picture_case,NAME,LIST,MESSAGE)
define picture_case
	@rm -f $(PICTURE_CASES)/$(1).png
	@if PICTURE_NO_NEW_CELLS= PICTURE_DEF=$(CHANGE_PICTURE_DEF) PICTURE_NEW_CELLS=$(2) \
		PICTURE=$(PICTURE_CASES)/$(1).png python3 $(PICTURE_SCRIPT) > $(PICTURE_CASES)/$(1).log 2>&1; then \
		echo "not rejected: $(1)"; exit 1; \
	fi
	@if ! grep -q '$(3)' $(PICTURE_CASES)/$(1).log || [ -e $(PICTURE_CASES)/$(1).png ]; then \
		echo "rejected for another reason: $(1)"; cat $(PICTURE_CASES)/$(1).log; exit 1; \
	fi
	@echo "rejected as expected: $(1)"; sed 's/^/    /' $(PICTURE_CASES)/$(1).log
endef

# The unknown cell is added to the real list, so the case cannot run
# without it.
change_picture_cases:
	@mkdir -p $(PICTURE_CASES)
	@if [ ! -s $(CHANGE_NEW_CELLS) ]; then \
		echo "PICTURE CASES FAIL: no list of new cells $(CHANGE_NEW_CELLS) to damage"; exit 1; \
	fi
	@{ cat $(CHANGE_NEW_CELLS); echo $(UNKNOWN_CELL); } > $(PICTURE_CASES)/unknown_cell.txt
	@: > $(PICTURE_CASES)/empty_list.txt
	@rm -f $(PICTURE_CASES)/missing_list.txt
	$(call picture_case,unknown_cell,$(PICTURE_CASES)/unknown_cell.txt,not in the DEF: .*$(UNKNOWN_CELL))
	$(call picture_case,empty_list,$(PICTURE_CASES)/empty_list.txt,is empty)
	$(call picture_case,missing_list,$(PICTURE_CASES)/missing_list.txt,no list of new cells)
