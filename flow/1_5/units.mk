# ==============================================================================
# units.mk
# Cell area of each unit for the 1.5 drawing
# ==============================================================================

# Each unit mapped alone for area from the RTL of 1.4, with the units below
# it. The drawing scales the sum to the synthesized netlist.
UNITS_1_5     := txp_clkrst txp_host_if txp_poll_sched txp_slot_arb txp_update txp_hint_if txp_fetch_arb \
                 txp_ring_node txp_cfg
UNIT_AREA_1_5 := $(BUILD)/unit_area_1_5
UNIT_SRC_1_5   = $(filter-out %/kajaani_txp.sv,$(wildcard $(WIDE_SRC)/rtl/*.sv))

.PHONY: unit_areas_1_5

unit_areas_1_5: $(addprefix $(UNIT_AREA_1_5)/,$(addsuffix /area.log,$(UNITS_1_5)))
	@for unit in $(UNITS_1_5); do \
		printf '%-16s %s\n' $$unit "$$(grep -ho 'cells, .*area [0-9.]*' $(UNIT_AREA_1_5)/$$unit/area.log)"; \
	done

$(UNIT_AREA_1_5)/%/area.log: $(WIDE_SRC)/applied
	$(call unit_area,$(@D),$*,$(UNIT_SRC_1_5))
