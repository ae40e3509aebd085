# ==============================================================================
# release.mk
# Release 1.4 rebuilt and checked against its hashes
# ==============================================================================

# The routed views, spare list and hand-off views of 1.4 as the release
# build of 3fa3803 wrote them. Each SPEF is compared without its *DATE line,
# as for 1.2, and the GDS is left out.
RELEASE_1_4_HASHES ?= runs/release_1_4.sha256
RELEASE_1_4_WORK   := $(BUILD)/release_1_4
RELEASE_1_4_CASE   := tests/cases/flow/release_1_4_altered.sha256

RELEASE_1_4_FINAL   := kajaani_txp.def kajaani_txp.v spares.csv
RELEASE_1_4_HANDOFF := kajaani_txp.lef kajaani_txp.def kajaani_txp.v $(notdir $(HANDOFF_1_4_SDCS) $(HANDOFF_1_4_LIBS))

.PHONY: release_1_4_check release_1_4_cases

# The files are read through links named as in the hash list.
# $(call release_1_4_hashes,HASHES,WORK_DIR)
define release_1_4_hashes
	rm -rf $(2) && mkdir -p $(2)/final_1_4 $(2)/handoff_1_4; \
	for file in $(RELEASE_1_4_FINAL); do ln -s $(abspath $(FINAL_1_4))/$$file $(2)/final_1_4/; done; \
	for file in $(RELEASE_1_4_HANDOFF); do ln -s $(abspath $(HANDOFF_1_4))/$$file $(2)/handoff_1_4/; done; \
	for folder in final_1_4:$(FINAL_1_4) handoff_1_4:$(HANDOFF_1_4); do \
		grep -v '^\*DATE ' $${folder#*:}/kajaani_txp.spef > $(2)/$${folder%%:*}/kajaani_txp.spef.undated \
			|| { echo "RELEASE 1.4 FAIL: cannot read $${folder#*:}/kajaani_txp.spef"; exit 1; }; \
	done; \
	grep -v '^#' $(1) > $(2)/hashes.sha256 || { echo "RELEASE 1.4 FAIL: no hashes in $(1)"; exit 1; }; \
	if ! ( cd $(2) && sha256sum --strict -c hashes.sha256 ); then \
		echo "RELEASE 1.4 FAIL: $(FINAL_1_4) or $(HANDOFF_1_4) differs from $(1)"; exit 1; \
	fi; \
	echo "RELEASE 1.4 PASS: $(FINAL_1_4) and $(HANDOFF_1_4) equal $(1)"
endef

release_1_4_check: final_1_4 spare_list_1_4 $(HANDOFF_1_4_FILES)
	@$(call release_1_4_hashes,$(RELEASE_1_4_HASHES),$(RELEASE_1_4_WORK))

release_1_4_cases: final_1_4 spare_list_1_4 $(HANDOFF_1_4_FILES)
	@if ( $(call release_1_4_hashes,$(RELEASE_1_4_CASE),$(RELEASE_1_4_WORK)_case) ) \
		> $(RELEASE_1_4_WORK)_case.log 2>&1; then \
		echo "not rejected: $(RELEASE_1_4_CASE)"; exit 1; \
	fi
	@grep -q '^RELEASE 1.4 FAIL: .* differs from' $(RELEASE_1_4_WORK)_case.log \
		|| { echo "could not run: see $(RELEASE_1_4_WORK)_case.log"; exit 1; }
	@echo "rejected as expected: $(RELEASE_1_4_CASE) ($$(grep -m1 'FAILED$$' $(RELEASE_1_4_WORK)_case.log))"
