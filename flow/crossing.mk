# ==============================================================================
# crossing.mk
# Clock insertion, skew and crossing-path report
# ==============================================================================

.PHONY: clock_report

# Insertion delay and skew of the routed clocks, one corner a session.
clock_report: $(LAYOUT_DIR)/5_route.odb
	@status=0; for corner in SS FF; do \
		( CORNER=$$corner LAYOUT_DB=$(LAYOUT_DIR)/5_route.odb LAYOUT_SPEF=$(LAYOUT_DIR)/5_route.spef \
			$(call lay_out,scripts/clock_report.tcl,$(LAYOUT_DIR)/clock_$$corner.log) ) > /dev/null || status=1; \
		grep -A13 '^clock report' $(LAYOUT_DIR)/clock_$$corner.log; \
	done; exit $$status
