#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# measure_budgets.sh : slice budgets against what the top delivers
# ------------------------------------------------------------------------------
# Usage: measure_budgets.sh
# Inputs and settings as in scripts/measure_inputs.sh (MEASURE_*), with
# MEASURE_BUDGET_SDC, MEASURE_TOP_IR (the top sign-off's drop analysis) and
# MEASURE_BUDGET_PARTS (pins paths supply, all by default).
set -uo pipefail
cd "$(dirname "$0")/.."
source scripts/measure_inputs.sh
corners=SS
budget_sdc=${MEASURE_BUDGET_SDC:-constraints/rqs_slice_budget_func.sdc}
ir_dir=${MEASURE_TOP_IR:-build/signoff/rqs_top/ir}
parts=${MEASURE_BUDGET_PARTS:-pins paths supply}

# One sta session of measure_budgets.tcl; the last item it checks shows
# that it ran to the end
budget_session() {
    local part=$1 last=$2
    local log=$out_dir/budgets_${part}_SS.log
    MEASURE_BUDGET_PART=$part MEASURE_BUDGET_SDC=$budget_sdc MEASURE_SLICE_VIEW_LIB=$slice_view_lib \
        flat_session scripts/measure_budgets.tcl func SS "$log"
    local status=$?
    grep -a -E '^(FIGURE|PASS|FAIL) ' "$log"
    if ! grep -a -q -E "^(PASS|FAIL)  $last" "$log"; then
        grep -a -q '^FAIL' "$log" || echo "FAIL  budgets $part: no verdict (exit $status), see $log"
        return 1
    fi
    return "$status"
}

# Static drop at each slice's supply pins, against the top's share
supply_drop() {
    local limit volts net instance
    limit=$(sed -n 's/^ir_drop_pct *= *\([0-9.]*\).*/\1/p' signoff/rqs_top.limits.toml)
    volts=$(sed -n 's/^Supply voltage *: *\([0-9.e+-]*\) V.*/\1/p' "$ir_dir/VDD.log" 2>/dev/null)
    if [ -z "$limit" ] || [ -z "$volts" ]; then
        echo "FAIL  supply drop: no top limit in signoff/rqs_top.limits.toml or no supply voltage in $ir_dir/VDD.log"
        return 1
    fi
    local status=0
    for net in VDD VSS; do
        if [ ! -f "$ir_dir/$net.voltage.csv" ]; then
            echo "FAIL  supply drop $net: no $ir_dir/$net.voltage.csv"
            status=1
            continue
        fi
        for instance in $instances; do
            awk -F, -v net="$net" -v instance="$instance" -v volts="$volts" -v limit="$limit" '
                $1 == instance && $2 == net {
                    drop = (net == "VDD") ? volts - $6 : $6
                    if (count == 0 || drop > worst) worst = drop
                    count++
                }
                END {
                    if (count == 0) { printf "FAIL  supply drop %s %s: no node of the slice\n", instance, net; exit 1 }
                    percent = 100 * worst / volts
                    printf "FIGURE supply_drop_%s_%s_pct %.2f\n", instance, net, percent
                    printf "%s  supply drop %s %s: %.1f mV, %.2f%% (top share %.1f%%)\n", \
                        (percent <= limit ? "PASS" : "FAIL"), instance, net, 1000 * worst, percent, limit
                    exit (percent <= limit ? 0 : 1)
                }' "$ir_dir/$net.voltage.csv" || status=1
        done
    done
    return $status
}

mkdir -p "$out_dir"
report=$out_dir/budgets.rpt
{
    failed=0
    echo "NOTE  budgets from $budget_sdc, slice view $slice_view_lib"
    if [ ! -f "$budget_sdc" ] || [ ! -f "$slice_view_lib" ]; then
        echo "FAIL  budgets: missing $budget_sdc or $slice_view_lib"
        failed=1
    elif ! prepare_liberty; then
        echo "FAIL  liberty: cannot write the flop views"
        failed=1
    elif ! flat_inputs SS; then
        failed=1
    else
        for part in $parts; do
            case $part in
                pins)   budget_session pins "tap spread" || failed=1 ;;
                paths)  budget_session paths "share u_slice7 ring_reset" || failed=1 ;;
                supply) ;;
                *)      echo "FAIL  budgets: no part $part"; failed=1 ;;
            esac
        done
    fi
    case " $parts " in
        *" supply "*) supply_drop || failed=1 ;;
    esac
    if [ "$failed" -eq 0 ]; then
        echo "measure_budgets: PASS"
    else
        echo "measure_budgets: FAIL"
    fi
} | tee "$report"
grep -q '^measure_budgets: PASS' "$report"
