# LOOP write in the commit cycle

# Source folder as make rel13-src or rel14-src writes it
LOOP_SRC ?= build/rel13/src
LOOP_DIR ?= build/loop
LOOP_ARGS ?=
LOOP_LOG ?= $(LOOP_DIR)/loop_commit.log
LOOP_SEED ?= 1
LOOP_TB := tests/loop/hoist_sync_loop_tb.sv
LOOP_TOP := hoist_sync_loop_tb
LOOP_PATCH := tests/loop/bad_commit.patch
LOOP_BAD_SRC := $(LOOP_DIR)/bad_commit/src

# The kit's SRAM models as sim.mk takes them; the cell models (clock gate, ties) come from the
# source folder, since release 1.3's revision ties are not in tb/models
LOOP_SRAM_MODELS = $(filter-out $(wildcard tb/models/*.v),$(SIM_MODELS))

# Compile and run the bench on a source folder; a pass ends with the line LOOP PASS.
# Arguments: source folder, plusargs, log. The file list is read when the recipe runs, so
# that the folder may be made by the same recipe.
loop_command = ( set -o pipefail; \
	files=$$(python3 -c 'import json, sys; folder = sys.argv[1]; \
	print(" ".join(folder + "/" + name for name in json.load(open(folder + "/design.json"))["files"]))' $(1)) && \
	$(SIM_TOOL) sim -DFUNCTIONAL --seed $(LOOP_SEED) --top $(LOOP_TOP) $(LOOP_TB) $$files \
	$(LOOP_SRAM_MODELS) $$(ls $(1)/tb/models/*.v) $(2) 2>&1 | tee $(3) ) && \
	test "$$(tail -n 1 $(3))" = "LOOP PASS"

# A run that must fail, with lines that say why. Arguments: name, source folder, plusargs, log,
# a pattern that must be in the log, a pattern that must not be.
loop_expect_fail = echo "== loop-commit-selftest: $(1)"; \
	if ( $(call loop_command,$(2),$(3),$(4)) ) > /dev/null; then \
		echo "loop-commit-selftest: FAIL, $(1) passed, see $(4)" >&2; exit 1; fi; \
	grep -q '^LOOP FAIL$$' $(4) || { echo "loop-commit-selftest: FAIL, $(1) did not end with LOOP FAIL, see $(4)" >&2; exit 1; }; \
	grep -qE '$(5)' $(4) || { echo "loop-commit-selftest: FAIL, $(1) lacks /$(5)/, see $(4)" >&2; exit 1; }; \
	! grep -qE '$(6)' $(4) || { echo "loop-commit-selftest: FAIL, $(1) shows /$(6)/, see $(4)" >&2; exit 1; }; \
	grep -E 'loop-commit: (FAIL|ok    write landed)' $(4) | sed 's/^/    /'; \
	echo "fails as it must: $(1)"

.PHONY: loop-commit loop-commit-selftest

loop-commit:
	@echo "== LOOP.miss_limit written in the estimator's commit cycle, on $(LOOP_SRC)"
	@test -f $(LOOP_SRC)/design.json || { echo "loop-commit: no design.json in $(LOOP_SRC); run make rel13-src" >&2; exit 1; }
	@mkdir -p $(dir $(LOOP_LOG))
	@$(call loop_command,$(LOOP_SRC),$(LOOP_ARGS),$(LOOP_LOG)) || \
		{ echo "loop-commit: FAIL, see $(LOOP_LOG)" >&2; exit 1; }
	@echo "== the same write one cycle early, with the checks that the specification gives for it"
	@$(call loop_command,$(LOOP_SRC),+write_shift=-1 +follow_shift,$(LOOP_DIR)/write_early.log) || \
		{ echo "loop-commit: FAIL, see $(LOOP_DIR)/write_early.log" >&2; exit 1; }

# The bench against an estimator that takes the new limit in the deciding cycle, and against
# writes one cycle before and one after the commit cycle on the unchanged sources:
#   bad RTL        period 3's decision takes the new limit; the write lands in the commit cycle
#   one before     by the specification the new limit decides period 3, and the write misses
#                  the commit cycle
#   one after      by the specification the outputs are those of a write in the commit cycle,
#                  so only the landing check can fail it
loop-commit-selftest:
	@test -f $(LOOP_SRC)/design.json || { echo "loop-commit-selftest: no design.json in $(LOOP_SRC); run make rel13-src" >&2; exit 1; }
	@echo "== loop-commit-selftest: $(LOOP_SRC) copied to $(LOOP_BAD_SRC) and patched with $(LOOP_PATCH)"
	@rm -rf $(LOOP_DIR)/bad_commit
	@mkdir -p $(LOOP_DIR)/bad_commit
	@cp -R $(LOOP_SRC) $(LOOP_BAD_SRC)
	@patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(LOOP_BAD_SRC) < $(LOOP_PATCH) \
		|| { echo "loop-commit-selftest: FAIL, $(LOOP_PATCH) does not apply to $(LOOP_BAD_SRC)" >&2; exit 1; }
	@$(call loop_expect_fail,bad RTL (new limit in the deciding cycle),$(LOOP_BAD_SRC),,$(LOOP_DIR)/bad_commit.log,FAIL  period 3 sync word,FAIL  write landed|bench error)
	@$(call loop_expect_fail,write one cycle before the commit cycle,$(LOOP_SRC),+write_shift=-1,$(LOOP_DIR)/write_before.log,FAIL  period 3 sync word,bench error)
	@grep -q 'FAIL  write landed' $(LOOP_DIR)/write_before.log \
		|| { echo "loop-commit-selftest: FAIL, the landing check passed a write before the commit cycle" >&2; exit 1; }
	@$(call loop_expect_fail,write one cycle after the commit cycle,$(LOOP_SRC),+write_shift=1,$(LOOP_DIR)/write_after.log,FAIL  write landed,FAIL  period|FAIL  STATUS|bench error)
	@echo "loop-commit-selftest: 3 passed, 0 failed"
