# Lockstep runs of releases 1.3 and 1.4

LOCKSTEP_DIR ?= $(BUILD)/lockstep
LOCKSTEP_BEFORE_SRC ?= $(R13_SRC)
LOCKSTEP_AFTER_SRC ?= $(R14_SRC)
LOCKSTEP_IDS := 0x48530103,0x48530104
LOCKSTEP_RUNS ?= $(shell python3 -c 'import json; \
	print(*[run.split()[0].removeprefix("+test=") for run in json.load(open("$(R13_DESIGN)"))["bench"]["plusargs"]])')
LOCKSTEP_COMPARE := python3 scripts/lockstep_compare.py --names 1.3,1.4 --ids $(LOCKSTEP_IDS)
LOCKSTEP_BAD_PATCH := tests/lockstep/bad_result_gate.patch
LOCKSTEP_BAD_DIR := $(LOCKSTEP_DIR)/bad_result_gate

.PHONY: lockstep lockstep-selftest

# The two releases simulate side by side, each building on two threads. A failed
# testbench run still leaves its traces, which are compared for the report.
lockstep: $(R13_DIR)/src.done $(R14_DIR)/src.done
	@echo "== lockstep: $(LOCKSTEP_BEFORE_SRC) and $(LOCKSTEP_AFTER_SRC) through the runs $(LOCKSTEP_RUNS)"
	@mkdir -p $(LOCKSTEP_DIR)
	@start=$$(date +%s); \
	scripts/lockstep_run.sh 1.3 $(LOCKSTEP_BEFORE_SRC) $(LOCKSTEP_DIR)/rel13 $(LOCKSTEP_RUNS) & before=$$!; \
	after_status=0; \
	scripts/lockstep_run.sh 1.4 $(LOCKSTEP_AFTER_SRC) $(LOCKSTEP_DIR)/rel14 $(LOCKSTEP_RUNS) || after_status=$$?; \
	before_status=0; \
	wait $$before || before_status=$$?; \
	echo "== lockstep: both releases simulated in $$(( $$(date +%s) - start )) s, comparing their traces"; \
	compare_status=0; \
	$(LOCKSTEP_COMPARE) --before $(LOCKSTEP_DIR)/rel13/traces --after $(LOCKSTEP_DIR)/rel14/traces \
		$(LOCKSTEP_RUNS) | tee $(LOCKSTEP_DIR)/compare.log || compare_status=$$?; \
	took=$$(( $$(date +%s) - start )); \
	failures=""; \
	[ $$before_status -eq 0 ] || failures="$$failures, the 1.3 testbench failed"; \
	[ $$after_status -eq 0 ] || failures="$$failures, the 1.4 testbench failed"; \
	[ $$compare_status -eq 0 ] || failures="$$failures, the traces differ or could not be compared"; \
	if [ -n "$$failures" ]; then \
		echo "lockstep: FAIL$$failures, in $$took s; see $(LOCKSTEP_DIR)"; \
		exit 1; \
	fi; \
	echo "lockstep: PASS, 1.4 matches 1.3 at every port in every cycle but the ID reads, in $$took s"

# The comparison against spoiled traces, then the whole check against release 1.4 with
# the read data gate of the ring also closed after a write
lockstep-selftest:
	@test -f $(LOCKSTEP_DIR)/rel13/passed -a -f $(LOCKSTEP_DIR)/rel14/passed || \
		{ echo "lockstep-selftest: FAIL, no passing traces in $(LOCKSTEP_DIR); run make lockstep" >&2; exit 1; }
	@echo "== lockstep-selftest: spoiled copies of the traces in $(LOCKSTEP_DIR)"
	@python3 tests/lockstep/spoiled_traces.py --before $(LOCKSTEP_DIR)/rel13/traces \
		--after $(LOCKSTEP_DIR)/rel14/traces --work $(LOCKSTEP_DIR)/spoiled
	@echo "== lockstep-selftest: $(LOCKSTEP_AFTER_SRC) copied to $(LOCKSTEP_BAD_DIR)/src and patched with $(LOCKSTEP_BAD_PATCH)"
	@rm -rf $(LOCKSTEP_BAD_DIR)
	@mkdir -p $(LOCKSTEP_BAD_DIR)
	@cp -R $(LOCKSTEP_AFTER_SRC) $(LOCKSTEP_BAD_DIR)/src
	@patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(LOCKSTEP_BAD_DIR)/src < $(LOCKSTEP_BAD_PATCH) \
		|| { echo "lockstep-selftest: FAIL, $(LOCKSTEP_BAD_PATCH) does not apply" >&2; exit 1; }
	@if $(MAKE) --no-print-directory lockstep LOCKSTEP_AFTER_SRC=$(LOCKSTEP_BAD_DIR)/src LOCKSTEP_DIR=$(LOCKSTEP_BAD_DIR) \
		> $(LOCKSTEP_BAD_DIR)/lockstep.log 2>&1; then \
		echo "lockstep-selftest: FAIL, make lockstep passed the patched RTL, see $(LOCKSTEP_BAD_DIR)/lockstep.log" >&2; exit 1; fi
	@grep -q '^lockstep: FAIL, the 1.4 testbench failed, the traces differ' $(LOCKSTEP_BAD_DIR)/lockstep.log \
		|| { echo "lockstep-selftest: FAIL, the patched RTL did not fail on its testbench and its traces," \
		"see $(LOCKSTEP_BAD_DIR)/lockstep.log" >&2; exit 1; }
	@grep -A 2 '^FAIL  reset_start' $(LOCKSTEP_BAD_DIR)/compare.log \
		| grep -q 'not the response to an ID read: 1.3 response 0x18000000000, 1.4 0x18048530104' \
		|| { echo "lockstep-selftest: FAIL, the ID value after a write in reset_start was not refused," \
		"see $(LOCKSTEP_BAD_DIR)/compare.log" >&2; exit 1; }
	@! grep -E 'cannot parse|no end line|header|out of step' $(LOCKSTEP_BAD_DIR)/compare.log \
		|| { echo "lockstep-selftest: FAIL, the patched RTL failed for a reason of the trace format" >&2; exit 1; }
	@grep -E '^(FAIL|pass)  |first difference|not the response' $(LOCKSTEP_BAD_DIR)/compare.log | sed 's/^/    /'
	@grep -E 'FAIL, the testbench failed|^lockstep: FAIL' $(LOCKSTEP_BAD_DIR)/lockstep.log | sed 's/^/    /'
	@echo "fails as it must: one clock gate enable changed"
	@echo "lockstep-selftest: 2 passed, 0 failed"
