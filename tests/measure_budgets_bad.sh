#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# measure_budgets_bad.sh : the budget measurement rejects bad inputs
# ------------------------------------------------------------------------------
# Usage: tests/measure_budgets_bad.sh
# MEASURE_GOOD_REPORT names a report of the same inputs to stand for the
# unchanged run, which is then skipped.
set -uo pipefail
cd "$(dirname "$0")/.."

work=${MEASURE_OUT:-build/measure}/bad/budgets
rm -rf "$work"
mkdir -p "$work"
export MEASURE_CORNERS=SS
export MEASURE_OUT=$work/good
source scripts/measure_inputs.sh

figure=clock_pin_transition_u_slice5_clk_ps
passed=0
failed=0

figure_of() {
    sed -n "s/^FIGURE $figure \([-0-9.]*\).*/\1/p" "$1" | head -1
}

# Unchanged inputs
good_report=${MEASURE_GOOD_REPORT:-$work/good.log}
if [ -z "${MEASURE_GOOD_REPORT:-}" ]; then
    scripts/measure_budgets.sh > "$good_report" 2>&1
fi
good=$(figure_of "$good_report")
if [ -z "$good" ]; then
    echo "unchanged inputs: no figure $figure, see $good_report"
    echo "$passed passed, 1 failed"
    exit 1
fi
if grep -q '^measure_budgets: PASS' "$good_report"; then
    echo "unchanged inputs: pass, $figure $good"
else
    echo "unchanged inputs: fail too ($(grep -c '^FAIL' "$good_report") FAIL lines, $figure $good), so the test shows the fault moving the figure past its budget"
fi

# Late tap: 10 Mohm between the top's clock wire and u_slice5's clk pin
if ! prepare_liberty || ! level_inputs top SS > "$work/inputs.log"; then
    echo "no top parasitics to doctor: $(cat "$work/inputs.log")"
    echo "$passed passed, 1 failed"
    exit 1
fi
if ! python3 tests/measure_doctor_spef.py "$spef" "$work/top_doctored.spef" late_tap u_slice5 > "$work/doctor.log" 2>&1; then
    echo "could not write the doctored copy: $(tail -1 "$work/doctor.log")"
    echo "$passed passed, 1 failed"
    exit 1
fi
MEASURE_OUT=$work/bad MEASURE_TOP_SPEF_SS=$work/top_doctored.spef MEASURE_TOP_NETLIST=$netlist \
    MEASURE_BUDGET_PARTS=pins scripts/measure_budgets.sh > "$work/bad.log" 2>&1
status=$?
bad=$(figure_of "$work/bad.log")
moved=$(python3 -c "print(int(float('${bad:-nan}') > float('$good') + 100))")
if [ "$status" -ne 0 ] && [ "$moved" = 1 ] && grep -q '^FAIL  clock pin transition u_slice5/clk' "$work/bad.log"; then
    echo "late_tap: fails, as it must ($figure $bad against $good)"
    passed=$((passed + 1))
else
    echo "late_tap: exit $status, $figure ${bad:-missing} against $good, but must fail at u_slice5/clk"
    failed=$((failed + 1))
fi

# A run on one bad input must fail; the words after the label are its settings
must_fail() {
    local label=$1 log=$work/$2.log
    shift 2
    if env "$@" scripts/measure_budgets.sh > "$log" 2>&1; then
        echo "$label: passes, but must fail"
        failed=$((failed + 1))
    else
        echo "$label: fails, as it must ($(grep -m1 '^FAIL' "$log"))"
        passed=$((passed + 1))
    fi
}

grep -v '^set clock_pin_transition' "${MEASURE_BUDGET_SDC:-constraints/rqs_slice_budget_func.sdc}" > "$work/budget_cut.sdc"

must_fail "missing parasitics" missing \
    MEASURE_OUT=$work/missing MEASURE_TOP_SPEF_SS=$work/none.spef MEASURE_BUDGET_PARTS=pins
must_fail "budget without clock pin transition" cut \
    MEASURE_OUT=$work/cut MEASURE_BUDGET_SDC=$work/budget_cut.sdc MEASURE_BUDGET_PARTS=pins
must_fail "missing drop analysis" no_ir \
    MEASURE_OUT=$work/no_ir MEASURE_TOP_IR=$work/none MEASURE_BUDGET_PARTS=supply

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
