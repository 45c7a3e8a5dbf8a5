#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# measure_flat_timing.sh : setup and hold across both levels, flat
# ------------------------------------------------------------------------------
# Usage: measure_flat_timing.sh
# Inputs and settings as in scripts/measure_inputs.sh (MEASURE_*).
set -uo pipefail
cd "$(dirname "$0")/.."
source scripts/measure_inputs.sh

mkdir -p "$out_dir"
report=$out_dir/flat_timing.rpt
failed=0
{
    inputs_failed=0
    prepare_liberty || { echo "FAIL  liberty: cannot write the flop views"; inputs_failed=1; }

    # A slack miss at one corner still lets the next one run
    for corner in $corners; do
        [ "$inputs_failed" -eq 0 ] || break
        if ! flat_inputs "$corner"; then
            inputs_failed=1
            break
        fi
        for mode in $modes; do
            log=$out_dir/flat_timing_${mode}_$corner.log
            flat_session scripts/measure_flat_timing.tcl "$mode" "$corner" "$log"
            status=$?
            grep -a -E '^(FIGURE|PASS|FAIL) ' "$log"
            if [ "$status" -ne 0 ] || ! grep -a -q '^PASS  hold' "$log"; then
                grep -a -q '^FAIL' "$log" || echo "FAIL  flat $mode $corner: no verdict (exit $status), see $log"
                failed=1
            fi
        done
    done
    if [ "$failed" -eq 0 ] && [ "$inputs_failed" -eq 0 ]; then
        echo "measure_flat_timing: PASS"
    else
        echo "measure_flat_timing: FAIL"
    fi
} | tee "$report"
grep -q '^measure_flat_timing: PASS' "$report"
