# ==============================================================================
# release.mk
# Release 1.2 rebuilt and checked against its hashes
# ==============================================================================

# The routed views of 1.2 as the rebuild of its release commit wrote them.
# The SPEF carries the time of its extraction on its *DATE line, so it is
# compared without that line, as kajaani_txp.spef.undated.
RELEASE_1_2_HASHES ?= runs/release_1_2.sha256
RELEASE_1_2_WORK   := $(BUILD)/release_1_2

.PHONY: release_1_2_check release_1_2_cases

release_1_2_check: final_1_2
	@mkdir -p $(RELEASE_1_2_WORK)
	@cp $(FINAL_1_2)/kajaani_txp.def $(FINAL_1_2)/kajaani_txp.v $(RELEASE_1_2_WORK)/
	@grep -v '^\*DATE ' $(FINAL_1_2)/kajaani_txp.spef > $(RELEASE_1_2_WORK)/kajaani_txp.spef.undated
	@grep -v '^#' $(RELEASE_1_2_HASHES) > $(RELEASE_1_2_WORK)/hashes.sha256
	@cd $(RELEASE_1_2_WORK) && sha256sum --strict -c hashes.sha256 \
		|| { echo "RELEASE 1.2 FAIL: build/final_1_2 differs from $(RELEASE_1_2_HASHES)"; exit 1; }
	@echo "RELEASE 1.2 PASS: build/final_1_2 equals $(RELEASE_1_2_HASHES)"

release_1_2_cases: final_1_2
	@if $(MAKE) --no-print-directory release_1_2_check \
		RELEASE_1_2_HASHES=tests/cases/flow/release_1_2_altered.sha256 > $(BUILD)/release_1_2_case.log 2>&1; then \
		echo "not rejected: tests/cases/flow/release_1_2_altered.sha256"; exit 1; \
	fi
	@echo "rejected as expected: tests/cases/flow/release_1_2_altered.sha256"
