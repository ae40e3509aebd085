# ==============================================================================
# release.mk
# Release 1.5 checked against the hashes of run 81
# ==============================================================================

# The metal-only stage of 1.6 names synthesized nets of 1.5, which hold only
# in a build equal to the release, so it starts from a build that passes
# this check. The SPEFs are compared without their *DATE lines and the GDS
# is left out, as for 1.4. 1.5 keeps its spare list in the hand-off folder.
# The work folders lie under hashes_1_6, with the other folders of 1.6.
RELEASE_1_5_HASHES ?= runs/release_1_5.sha256
RELEASE_1_5_WORK   := $(BUILD)/hashes_1_6/release_1_5
RELEASE_1_5_CASE   := tests/cases/flow/release_1_5_altered.sha256

RELEASE_1_5_FINAL   := kajaani_txp.def kajaani_txp.v
RELEASE_1_5_HANDOFF := kajaani_txp.lef kajaani_txp.def kajaani_txp.v spares.csv \
                       $(notdir $(HANDOFF_1_5_SDCS) $(HANDOFF_1_5_LIBS))

.PHONY: release_1_5_check release_1_5_cases

# The files are read through links named as in the hash list.
# $(call release_1_5_hashes,HASHES,WORK_DIR)
define release_1_5_hashes
	rm -rf $(2) && mkdir -p $(2)/final_1_5 $(2)/handoff_1_5; \
	for file in $(RELEASE_1_5_FINAL); do ln -s $(abspath $(FINAL_1_5))/$$file $(2)/final_1_5/; done; \
	for file in $(RELEASE_1_5_HANDOFF); do ln -s $(abspath $(HANDOFF_1_5))/$$file $(2)/handoff_1_5/; done; \
	for folder in final_1_5:$(FINAL_1_5) handoff_1_5:$(HANDOFF_1_5); do \
		grep -v '^\*DATE ' $${folder#*:}/kajaani_txp.spef > $(2)/$${folder%%:*}/kajaani_txp.spef.undated \
			|| { echo "RELEASE 1.5 FAIL: cannot read $${folder#*:}/kajaani_txp.spef"; exit 1; }; \
	done; \
	grep -v '^#' $(1) > $(2)/hashes.sha256 || { echo "RELEASE 1.5 FAIL: no hashes in $(1)"; exit 1; }; \
	if ! ( cd $(2) && sha256sum --strict -c hashes.sha256 ); then \
		echo "RELEASE 1.5 FAIL: $(FINAL_1_5) or $(HANDOFF_1_5) differs from $(1)"; exit 1; \
	fi; \
	echo "RELEASE 1.5 PASS: $(FINAL_1_5) and $(HANDOFF_1_5) equal $(1)"
endef

release_1_5_check: $(FINAL_1_5)/kajaani_txp.gds $(HANDOFF_1_5_FILES)
	@$(call release_1_5_hashes,$(RELEASE_1_5_HASHES),$(RELEASE_1_5_WORK))

release_1_5_cases: $(FINAL_1_5)/kajaani_txp.gds $(HANDOFF_1_5_FILES)
	@mkdir -p $(dir $(RELEASE_1_5_WORK))
	@if ( $(call release_1_5_hashes,$(RELEASE_1_5_CASE),$(RELEASE_1_5_WORK)_case) ) \
		> $(RELEASE_1_5_WORK)_case.log 2>&1; then \
		echo "not rejected: $(RELEASE_1_5_CASE)"; exit 1; \
	fi
	@grep -q '^RELEASE 1.5 FAIL: .* differs from' $(RELEASE_1_5_WORK)_case.log \
		|| { echo "could not run: see $(RELEASE_1_5_WORK)_case.log"; exit 1; }
	@echo "rejected as expected: $(RELEASE_1_5_CASE) ($$(grep -m1 'FAILED$$' $(RELEASE_1_5_WORK)_case.log))"
