# ==============================================================================
# budgets.mk : slice budgets against what the top delivers
# ==============================================================================
# Inputs as for scripts/measure.mk, with MEASURE_BUDGET_SDC and MEASURE_TOP_IR

export MEASURE_BUDGET_SDC MEASURE_BUDGET_PARTS MEASURE_TOP_IR

.PHONY: measure-budgets measure-budgets-bad

measure-budgets:
	scripts/measure_budgets.sh

measure-budgets-bad:
	tests/measure_budgets_bad.sh
