# ==============================================================================
# release.mk
# Release 1.3 rebuilt and checked against its hashes
# ==============================================================================

# The routed views of 1.3 as the release build of 97a85f4 wrote them. The
# SPEF is compared without its *DATE line, as for 1.2.
RELEASE_1_3_HASHES ?= runs/release_1_3.sha256
RELEASE_1_3_WORK   := $(BUILD)/release_1_3
RELEASE_1_3_CASE   := tests/cases/flow/release_1_3_altered.sha256

.PHONY: release_1_3_check release_1_3_cases

# $(call release_1_3_hashes,HASHES,WORK_DIR)
define release_1_3_hashes
	rm -rf $(2) && mkdir -p $(2); \
	cp $(FINAL_1_3)/kajaani_txp.def $(FINAL_1_3)/kajaani_txp.v $(2)/ || exit 1; \
	grep -v '^\*DATE ' $(FINAL_1_3)/kajaani_txp.spef > $(2)/kajaani_txp.spef.undated || exit 1; \
	grep -v '^#' $(1) > $(2)/hashes.sha256 || { echo "RELEASE 1.3 FAIL: no hashes in $(1)"; exit 1; }; \
	if ! ( cd $(2) && sha256sum --strict -c hashes.sha256 ); then \
		echo "RELEASE 1.3 FAIL: $(FINAL_1_3) differs from $(1)"; exit 1; \
	fi; \
	echo "RELEASE 1.3 PASS: $(FINAL_1_3) equals $(1)"
endef

release_1_3_check: final_1_3
	@$(call release_1_3_hashes,$(RELEASE_1_3_HASHES),$(RELEASE_1_3_WORK))

release_1_3_cases: final_1_3
	@mkdir -p $(RELEASE_1_3_WORK)_case
	@if ( $(call release_1_3_hashes,$(RELEASE_1_3_CASE),$(RELEASE_1_3_WORK)_case) ) \
		> $(RELEASE_1_3_WORK)_case.log 2>&1; then \
		echo "not rejected: $(RELEASE_1_3_CASE)"; exit 1; \
	fi
	@grep -q '^RELEASE 1.3 FAIL: .* differs from' $(RELEASE_1_3_WORK)_case.log \
		|| { echo "could not run: see $(RELEASE_1_3_WORK)_case.log"; exit 1; }
	@echo "rejected as expected: $(RELEASE_1_3_CASE) ($$(grep -m1 'FAILED$$' $(RELEASE_1_3_WORK)_case.log))"
