# Lockstep runs of two releases

# Run names of a design.json
lockstep_runs = $(shell python3 -c 'import json; \
	print(*[run.split()[0].removeprefix("+test=") for run in json.load(open("$(1)"))["bench"]["plusargs"]])')

# Releases 1.3 and 1.4, at the testbench's own clock period
LOCKSTEP_TARGET := lockstep
LOCKSTEP_DIR ?= $(BUILD)/lockstep
LOCKSTEP_NAMES := 1.3 1.4
LOCKSTEP_BEFORE_SRC ?= $(R13_SRC)
LOCKSTEP_AFTER_SRC ?= $(R14_SRC)
LOCKSTEP_SOURCES := $(R13_DIR)/src.done $(R14_DIR)/src.done
LOCKSTEP_IDS := 0x48530103,0x48530104
LOCKSTEP_PERIOD :=
LOCKSTEP_DELAY :=
LOCKSTEP_READ_STEPS :=
LOCKSTEP_RUNS ?= $(call lockstep_runs,$(R13_DESIGN))
LOCKSTEP_BAD_FAILURE := the 1.4 testbench failed, the traces differ
LOCKSTEP_BAD_REASON := its testbench and its traces
LOCKSTEP_BAD_RESPONSE := not the response to an ID read: 1.3 response 0x18000000000, 1.4 0x18048530104
LOCKSTEP_BAD_LINES := ^(FAIL|pass)  |first difference|not the response

# Releases 1.4 and 1.5, both at release 1.5's clock period
LOCKSTEP15_TARGET := lockstep-15
LOCKSTEP15_DIR ?= $(BUILD)/lockstep15
LOCKSTEP15_NAMES := 1.4 1.5
LOCKSTEP15_BEFORE_SRC ?= $(R15_SRC14)
LOCKSTEP15_AFTER_SRC ?= $(R15_SRC)
LOCKSTEP15_SOURCES := $(R15_DIR)/src14.done $(R15_DIR)/src.done
LOCKSTEP15_IDS := 0x48530104,0x48530105
LOCKSTEP15_PERIOD := 6.667
# Both sources count the ring's timing for 6.667 ns, so every run must pass on both
LOCKSTEP15_PASS := 1
# The holding bank takes the repeater's cycle back, so the outputs keep release
# 1.4's cycles. The two status counters count to and from the last accumulator
# update, which the repeater moves one edge later.
LOCKSTEP15_DELAY ?= 0
LOCKSTEP15_READ_STEPS ?= SWEEP_CYCLES=+1 UPDATE_CYCLES=-1
LOCKSTEP15_RUNS ?= $(call lockstep_runs,$(R14_DESIGN))
LOCKSTEP15_BAD_FAILURE := the verdicts differ or a run did not finish, the traces differ
LOCKSTEP15_BAD_REASON := its verdicts and its traces
LOCKSTEP15_BAD_RESPONSE := after the write of CODE_DATA (0x11) differs: 1.4 0x18000000000, 1.5 0x18048530105
LOCKSTEP15_BAD_LINES := ^(FAIL|pass)  |^ {6}

# A check names, under its prefix P: P_TARGET, P_DIR, P_NAMES (older release
# first), P_BEFORE_SRC and P_AFTER_SRC with their src.done files in P_SOURCES,
# P_IDS, P_PERIOD, P_PASS, P_DELAY, P_READ_STEPS, P_RUNS, and for the self-test
# P_BAD_FAILURE, P_BAD_REASON, P_BAD_RESPONSE and P_BAD_LINES, the failure
# and the reset_start response that the patched RTL must show and the lines
# of its comparison that the self-test prints.
# With an empty P_PERIOD the runs keep the testbench's own clock period and
# must pass. With a period, each run goes on to the end of its cases and may
# fail its testbench, and the check passes when both releases finish it with
# the same verdict, first failure line and number of failures. A P_PASS of 1
# also requires every run to pass on both.
# With an empty P_DELAY every port is compared in every cycle. With a delay
# in clk cycles, the profile transfers and sync words are compared in order
# and must come that much later in the newer release, a read of each count
# register in P_READ_STEPS (as SWEEP_CYCLES=+1) must differ by its step in
# both fields, and a first failure that names an output word must name it
# that much later.
define lockstep_check
$(1)_BEFORE_NAME := $$(word 1,$$($(1)_NAMES))
$(1)_AFTER_NAME := $$(word 2,$$($(1)_NAMES))
$(1)_BEFORE_FOLDER = $$($(1)_DIR)/rel$$(subst .,,$$($(1)_BEFORE_NAME))
$(1)_AFTER_FOLDER = $$($(1)_DIR)/rel$$(subst .,,$$($(1)_AFTER_NAME))
$(1)_ARGUMENTS = --names $$($(1)_BEFORE_NAME),$$($(1)_AFTER_NAME) --ids $$($(1)_IDS)
$(1)_SHIFT = $$(if $$($(1)_DELAY),--output-delay $$($(1)_DELAY) $$(addprefix --read-step ,$$($(1)_READ_STEPS)))
$(1)_LISTING = $$($(1)_DIR)/transactions
$(1)_COMPARE = python3 scripts/lockstep_compare.py $$($(1)_ARGUMENTS) $$($(1)_SHIFT) \
	$$(if $$($(1)_DELAY),--listing $$($(1)_LISTING))
$(1)_VERDICTS = python3 scripts/lockstep_verdicts.py $$($(1)_ARGUMENTS) --period $$($(1)_PERIOD) \
	$$(if $$($(1)_DELAY),--output-delay $$($(1)_DELAY))
$(1)_PERIOD_TEXT = $$(if $$($(1)_PERIOD), at $$($(1)_PERIOD) ns on both,)
$(1)_READY = $$(if $$($(1)_PERIOD),$$($(1)_DIR)/matched,$$($(1)_BEFORE_FOLDER)/passed $$($(1)_AFTER_FOLDER)/passed)
$(1)_BAD_PATCH := tests/lockstep/bad_result_gate.patch
$(1)_BAD_DIR = $$($(1)_DIR)/bad_result_gate

.PHONY: $($(1)_TARGET) $($(1)_TARGET)-selftest

# The two releases simulate side by side, each building on two threads. A failed
# testbench run still leaves its traces, which are compared for the report.
$($(1)_TARGET): $($(1)_SOURCES)
	@echo "== $($(1)_TARGET): $$($(1)_BEFORE_SRC) and $$($(1)_AFTER_SRC)$$($(1)_PERIOD_TEXT) through the runs $$($(1)_RUNS)"
	@mkdir -p $$($(1)_DIR)
	@rm -f $$($(1)_DIR)/matched
	@$$(if $$($(1)_DELAY),rm -rf $$($(1)_LISTING),:)
	@start=$$$$(date +%s); \
	period="$$($(1)_PERIOD)"; \
	scripts/lockstep_run.sh $$$${period:+--period $$$$period} $$($(1)_BEFORE_NAME) $$($(1)_BEFORE_SRC) \
		$$($(1)_BEFORE_FOLDER) $$($(1)_RUNS) & before=$$$$!; \
	after_status=0; \
	scripts/lockstep_run.sh $$$${period:+--period $$$$period} $$($(1)_AFTER_NAME) $$($(1)_AFTER_SRC) \
		$$($(1)_AFTER_FOLDER) $$($(1)_RUNS) || after_status=$$$$?; \
	before_status=0; \
	wait $$$$before || before_status=$$$$?; \
	echo "== $($(1)_TARGET): both releases simulated in $$$$(( $$$$(date +%s) - start )) s, comparing their traces"; \
	compare_status=0; \
	$$($(1)_COMPARE) --before $$($(1)_BEFORE_FOLDER)/traces --after $$($(1)_AFTER_FOLDER)/traces \
		$$($(1)_RUNS) | tee $$($(1)_DIR)/compare.log || compare_status=$$$$?; \
	failures=""; \
	if [ -n "$$$$period" ]; then \
		echo "== $($(1)_TARGET): comparing the testbench verdicts of each run"; \
		verdict_status=0; \
		$$($(1)_VERDICTS) --before $$($(1)_BEFORE_FOLDER) --after $$($(1)_AFTER_FOLDER) \
			$$($(1)_RUNS) | tee $$($(1)_DIR)/verdicts.log || verdict_status=$$$$?; \
		verdicts=$$$$(sed -n 's/^verdicts: \(.* on both releases .*\)/\1/p' $$($(1)_DIR)/verdicts.log); \
		[ $$$$before_status -le 1 ] || failures="$$$$failures, the $$($(1)_BEFORE_NAME) runs did not run at $$$$period ns"; \
		[ $$$$after_status -le 1 ] || failures="$$$$failures, the $$($(1)_AFTER_NAME) runs did not run at $$$$period ns"; \
		[ $$$$verdict_status -eq 0 ] || failures="$$$$failures, the verdicts differ or a run did not finish"; \
	else \
		[ $$$$before_status -eq 0 ] || failures="$$$$failures, the $$($(1)_BEFORE_NAME) testbench failed"; \
		[ $$$$after_status -eq 0 ] || failures="$$$$failures, the $$($(1)_AFTER_NAME) testbench failed"; \
	fi; \
	took=$$$$(( $$$$(date +%s) - start )); \
	[ $$$$compare_status -eq 0 ] || failures="$$$$failures, the traces differ or could not be compared"; \
	if [ -n "$$($(1)_PASS)" ]; then \
		[ $$$$before_status -eq 0 ] || failures="$$$$failures, the $$($(1)_BEFORE_NAME) testbench failed"; \
		[ $$$$after_status -eq 0 ] || failures="$$$$failures, the $$($(1)_AFTER_NAME) testbench failed"; \
	fi; \
	shifted=$$$$(sed -n 's/^compare: shift: //p' $$($(1)_DIR)/compare.log); \
	[ -z "$$($(1)_DELAY)" ] || [ $$$$compare_status -ne 0 ] || [ -n "$$$$shifted" ] || failures="$$$$failures, the comparison states no shift"; \
	if [ -n "$$$$failures" ]; then \
		echo "$($(1)_TARGET): FAIL$$$$failures, in $$$$took s; see $$($(1)_DIR)"; \
		exit 1; \
	fi; \
	touch $$($(1)_DIR)/matched; \
	if [ -n "$$($(1)_DELAY)" ]; then \
		echo "$($(1)_TARGET): PASS by transaction at $$$$period ns, $$$$shifted, with the inputs equal in every cycle," \
			"and every run has the same verdict, number of failures and first failure on both ($$$$verdicts)," \
			"in $$$$took s; each transaction is listed in $$($(1)_LISTING)"; \
	elif [ -n "$$$$period" ]; then \
		echo "$($(1)_TARGET): PASS, $$($(1)_AFTER_NAME) matches $$($(1)_BEFORE_NAME) at every port in every cycle" \
			"but the ID reads at $$$$period ns, and every run has the same verdict and first failure on both" \
			"($$$$verdicts), in $$$$took s"; \
	else \
		echo "$($(1)_TARGET): PASS, $$($(1)_AFTER_NAME) matches $$($(1)_BEFORE_NAME) at every port in every cycle" \
			"but the ID reads, in $$$$took s"; \
	fi

# The comparison against spoiled traces, with a period also against spoiled run
# logs, then the whole check against the newer release with the read data gate
# of the ring also closed after a write
$($(1)_TARGET)-selftest:
	@for file in $$($(1)_READY); do \
		test -f $$$$file || { echo "$($(1)_TARGET)-selftest: FAIL, no passing traces in $$($(1)_DIR);" \
			"run make $($(1)_TARGET)" >&2; exit 1; }; \
	done
	@echo "== $($(1)_TARGET)-selftest: spoiled copies of the traces in $$($(1)_DIR)"
	@python3 tests/lockstep/spoiled_traces.py --before $$($(1)_BEFORE_FOLDER)/traces \
		--after $$($(1)_AFTER_FOLDER)/traces --work $$($(1)_DIR)/spoiled $$($(1)_ARGUMENTS) $$($(1)_SHIFT)
	@if [ -n "$$($(1)_PERIOD)" ]; then \
		echo "== $($(1)_TARGET)-selftest: spoiled copies of the run logs in $$($(1)_DIR)"; \
		python3 tests/lockstep/spoiled_verdicts.py --before $$($(1)_BEFORE_FOLDER) --after $$($(1)_AFTER_FOLDER) \
			--work $$($(1)_DIR)/spoiled_verdicts $$($(1)_ARGUMENTS) --period $$($(1)_PERIOD) \
			$$(if $$($(1)_DELAY),--output-delay $$($(1)_DELAY)); \
	fi
	@echo "== $($(1)_TARGET)-selftest: $$($(1)_AFTER_SRC) copied to $$($(1)_BAD_DIR)/src and patched with $$($(1)_BAD_PATCH)"
	@rm -rf $$($(1)_BAD_DIR)
	@mkdir -p $$($(1)_BAD_DIR)
	@cp -R $$($(1)_AFTER_SRC) $$($(1)_BAD_DIR)/src
	@patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $$($(1)_BAD_DIR)/src < $$($(1)_BAD_PATCH) \
		|| { echo "$($(1)_TARGET)-selftest: FAIL, $$($(1)_BAD_PATCH) does not apply" >&2; exit 1; }
	@if $$(MAKE) --no-print-directory $($(1)_TARGET) $(1)_AFTER_SRC=$$($(1)_BAD_DIR)/src $(1)_DIR=$$($(1)_BAD_DIR) \
		> $$($(1)_BAD_DIR)/$($(1)_TARGET).log 2>&1; then \
		echo "$($(1)_TARGET)-selftest: FAIL, make $($(1)_TARGET) passed the patched RTL," \
			"see $$($(1)_BAD_DIR)/$($(1)_TARGET).log" >&2; exit 1; fi
	@grep -q '^$($(1)_TARGET): FAIL, $$($(1)_BAD_FAILURE)' $$($(1)_BAD_DIR)/$($(1)_TARGET).log \
		|| { echo "$($(1)_TARGET)-selftest: FAIL, the patched RTL did not fail on $$($(1)_BAD_REASON)," \
		"see $$($(1)_BAD_DIR)/$($(1)_TARGET).log" >&2; exit 1; }
	@sed -n '/^FAIL  reset_start$$$$/,/^[^ ]/p' $$($(1)_BAD_DIR)/compare.log \
		| grep -qF '$$($(1)_BAD_RESPONSE)' \
		|| { echo "$($(1)_TARGET)-selftest: FAIL, the ID value after a write in reset_start was not refused," \
		"see $$($(1)_BAD_DIR)/compare.log" >&2; exit 1; }
	@! grep -E 'cannot parse|no end line|header|out of step' $$($(1)_BAD_DIR)/compare.log \
		|| { echo "$($(1)_TARGET)-selftest: FAIL, the patched RTL failed for a reason of the trace format" >&2; exit 1; }
	@grep -E '$$($(1)_BAD_LINES)' $$($(1)_BAD_DIR)/compare.log | sed 's/^/    /'
	@if [ -n "$$($(1)_PERIOD)" ]; then \
		grep -E '^FAIL  |^      |on both releases' $$($(1)_BAD_DIR)/verdicts.log | sed 's/^/    /'; \
	fi
	@grep -E 'FAIL, the testbench failed|^$($(1)_TARGET): FAIL' $$($(1)_BAD_DIR)/$($(1)_TARGET).log | sed 's/^/    /'
	@echo "fails as it must: one clock gate enable changed"
	@echo "$($(1)_TARGET)-selftest: $$(if $$($(1)_PERIOD),3,2) passed, 0 failed"
endef

$(eval $(call lockstep_check,LOCKSTEP))
$(eval $(call lockstep_check,LOCKSTEP15))
