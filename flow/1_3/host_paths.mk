# ==============================================================================
# host_paths.mk
# Worst host port paths of 1.1 and the grade at SS
# ==============================================================================

# The final views of 1.1 and of the grade are read as they stand and never
# rebuilt here, so a missing view stops the target. The case 1_1_extracted
# extracts the DEF of 1.1 as sign-off does, into the target's own folder.

HOST_PATHS_DIR := $(BUILD)/host_paths_1_3

# name : DEF : SPEF, or extract : constraints
HOST_PATHS_CASES := \
    1_1_grade:$(FINAL_1_1_DIR)/kajaani_txp.def:$(FINAL_1_1_DIR)/kajaani_txp.spef:constraints_1_3/func.sdc \
    1_1_extracted:$(FINAL_1_1_DIR)/kajaani_txp.def:extract:constraints_1_3/func.sdc \
    1_3_grade:$(FINAL_1_3)/kajaani_txp.def:$(FINAL_1_3)/kajaani_txp.spef:constraints_1_3/func.sdc \
    1_1_release:$(FINAL_1_1_DIR)/kajaani_txp.def:$(FINAL_1_1_DIR)/kajaani_txp.spef:constraints/func.sdc

.PHONY: host_paths_1_3

host_paths_1_3:
	@mkdir -p $(HOST_PATHS_DIR)
	@for entry in $(HOST_PATHS_CASES); do \
		IFS=: read -r name def spef sdc <<< "$$entry"; \
		extract=0; \
		if [ "$$spef" = extract ]; then extract=1; spef=$(HOST_PATHS_DIR)/$$name.spef; fi; \
		for file in $$def $$( [ $$extract = 1 ] || echo $$spef ); do \
			test -s $$file || { echo "host paths: $$file is missing"; exit 1; }; \
		done; \
		CORNER=SS FLOW_SDC=$(FLOW_SDC_1_3) LAYOUT_DIR=$(HOST_PATHS_DIR) \
			HOST_PATHS_LAYOUT=$$def HOST_PATHS_SPEF=$$spef HOST_PATHS_EXTRACT=$$extract \
			HOST_PATHS_SDC=$$sdc HOST_PATHS_OUT=$(HOST_PATHS_DIR)/$$name.rpt \
			$(call lay_out,flow/1_3/host_paths.tcl,$(HOST_PATHS_DIR)/$$name.log); \
		awk -v name=$$name '$$2 == "input" || $$2 == "output" { \
				if (!($$2 in worst) || $$3 + 0 < worst[$$2]) worst[$$2] = $$3 + 0 } \
			END { printf "%-14s worst host input %7.1f ps, output %7.1f ps\n", name, worst["input"], worst["output"] }' \
			$(HOST_PATHS_DIR)/$$name.rpt; \
	done
