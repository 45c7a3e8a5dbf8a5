#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# measure_cross_hold.sh : hold on every path between partitions, SS and FF
# ------------------------------------------------------------------------------
# Usage: measure_cross_hold.sh
# Inputs and settings as in scripts/measure_inputs.sh (MEASURE_*).
set -uo pipefail
cd "$(dirname "$0")/.."
source scripts/measure_inputs.sh

mkdir -p "$out_dir"
report=$out_dir/cross_hold.rpt
{
    failed=0
    inputs_failed=0
    prepare_liberty || { echo "FAIL  liberty: cannot write the flop views"; inputs_failed=1; }

    # A slack miss at one corner still lets the next one run
    for corner in $corners; do
        [ "$inputs_failed" -eq 0 ] || break
        if ! flat_inputs "$corner"; then
            inputs_failed=1
            break
        fi
        log=$out_dir/cross_hold_$corner.log
        flat_session scripts/measure_cross_hold.tcl func "$corner" "$log"
        status=$?
        grep -a -E '^(FIGURE|PASS|FAIL) ' "$log"
        if [ "$status" -ne 0 ] || ! grep -a -q '^PASS  cross_hold' "$log"; then
            grep -a -q '^FAIL' "$log" || echo "FAIL  cross_hold $corner: no verdict (exit $status), see $log"
            failed=1
        fi
    done
    if [ "$failed" -eq 0 ] && [ "$inputs_failed" -eq 0 ]; then
        echo "measure_cross_hold: PASS"
    else
        echo "measure_cross_hold: FAIL"
    fi
} | tee "$report"
grep -q '^measure_cross_hold: PASS' "$report"
