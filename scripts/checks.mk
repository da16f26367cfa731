# OWN CHECKS
# Targets that signoff does not measure. Each script prints one PASS or FAIL
# line and keeps the rows of its misses in build/checks/rows/. The rows are
# joined into build/checks/pending_rows.txt for signoff/pending.

CHECKS_DIR := build/checks
OWN_CHECKS := utilization clock_targets scan_shift_sim four_state_sim power_figures gated_flops soft_reset_timing bench_predictors

JOIN_ROWS = mkdir -p $(CHECKS_DIR)/rows; \
	find $(CHECKS_DIR)/rows -name '*.txt' | sort | xargs cat /dev/null > $(CHECKS_DIR)/pending_rows.txt; \
	echo "pending rows: $$(grep -c . $(CHECKS_DIR)/pending_rows.txt) in $(CHECKS_DIR)/pending_rows.txt"

# The rows are joined whatever the script's result.
define own_check
	@status=0; scripts/$(1) || status=$$?; $(JOIN_ROWS); exit $$status
endef

.PHONY: own-checks utilization clock-targets scan-sim four-state power-figures gated-flops soft-reset-timing bench-predictors pending-rows

utilization:
	$(call own_check,utilization)

clock-targets:
	$(call own_check,clock_targets)

scan-sim:
	$(call own_check,scan_shift_sim)

four-state:
	$(call own_check,four_state_sim)

power-figures:
	$(call own_check,power_figures)

gated-flops:
	$(call own_check,gated_flops)

soft-reset-timing:
	$(call own_check,soft_reset_timing)

bench-predictors:
	$(call own_check,bench_predictors)

# Every check runs even after a failure, so that all misses are listed.
own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  scripts/$$check || failed="$$failed $$check"; \
	done; \
	$(JOIN_ROWS); \
	if [ -n "$$failed" ]; then echo "own-checks: FAIL$$failed"; exit 1; fi; \
	echo "own-checks: PASS"

pending-rows:
	@$(JOIN_ROWS)

# Power split of the final database by unit, clock subtree and register group,
# with the SAIF windows of the last power-figures run. A report, not a check.
.PHONY: power-split
power-split:
	SPLIT_ODB=build/flow/6_final.odb SPLIT_SPEF=build/flow/6_final.typ.spef \
	SPLIT_RUNS="workload $(CHECKS_DIR)/power/workload.saif static $(CHECKS_DIR)/power/static.saif still $(CHECKS_DIR)/power/still.saif idle $(CHECKS_DIR)/power/idle.saif" \
	SPLIT_OUT=$(CHECKS_DIR)/power/split.tsv openroad -no_init -no_splash -exit -threads 4 scripts/power_split.tcl

# Interface slacks of the final database for the tables of doc/integration.rst:
# func setup (slow) and hold (fast) per interface, and the tester inputs' hold
# in shift mode. A report, not a check.
.PHONY: interface-timing
interface-timing:
	scripts/interface_timing $(abspath build/flow)
