#!/usr/bin/env bash
# ==============================================================================
# handoff_test.sh  Final-stage slack reproduced from the hand-off views alone
# ==============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."
source scripts/handoff_jobs.sh

views=${HANDOFF_DIR:-build/handoff}
out=${HANDOFF_TEST_OUT:-build/handoff_test}
parts=${HANDOFF_TEST_PARTS-rqs_slice rqs_top layout}
jobs=${HANDOFF_JOBS:-3}
slice_reports=build/rqs_slice/reports
top_report=build/rqs_top/reports/final_slacks.rpt
tolerance=1.0

rm -rf "$out"
mkdir -p "$out/logs"
log_dir=$out/logs
failed=0

has() {
    [[ " $parts " == *" $1 "* ]]
}

# ------------------------------------------------------------------------------
# Views and references present
# ------------------------------------------------------------------------------
needed=()
for corner in slow typical fast; do
    needed+=(rqs_slice/rqs_slice_$corner.lib rqs_slice/rqs_slice_${corner}_min.lib rqs_slice/rqs_slice_$corner.spef
             rqs_slice/rqs_slice_func_$corner.sdc rqs_slice/rqs_slice_shift_$corner.sdc)
done
needed+=(rqs_slice/rqs_slice.lef rqs_slice/rqs_slice.v rqs_slice/rqs_slice.gds
         rqs_top/rqs_top.lef rqs_top/rqs_top.v rqs_top/rqs_top.gds
         rqs_top/rqs_top_slow.spef rqs_top/rqs_top_fast.spef
         rqs_top/rqs_top_func.sdc rqs_top/rqs_top_shift.sdc)
for file in "${needed[@]}"; do
    if [ ! -f "$views/$file" ]; then
        echo "FAIL  missing view $views/$file"
        failed=1
    fi
done
for file in $slice_reports/final_slow.rpt $slice_reports/final_typical.rpt $slice_reports/final_fast.rpt $top_report; do
    if [ ! -f "$file" ]; then
        echo "FAIL  missing final-stage report $file"
        failed=1
    fi
done
if [ "$failed" -ne 0 ]; then
    echo "handoff_test: FAIL"
    exit 1
fi

# The written constraints must stand without the sign-off helper procedures
helpers=$(grep -l -E '^\s*source\b|at_mean_arrival|mean_clock_arrival|clock_arrival::' "$views"/rqs_*/*.sdc)
if [ -n "$helpers" ]; then
    echo "FAIL  SDC views that call a helper: $helpers"
    failed=1
fi

# ------------------------------------------------------------------------------
# Sessions
# ------------------------------------------------------------------------------
timing() {
    env HANDOFF_VIEWS="$views" HANDOFF_LEVEL=$1 HANDOFF_MODE=$2 HANDOFF_CORNERS="$3" HANDOFF_TIMED=$4 \
        HANDOFF_PORTS="$out/$1_ports.txt" sta -threads 1 -no_init -exit flow/handoff/test_timing.tcl
}

if has rqs_slice; then
    for corner in slow typical fast; do
        job rqs_slice_func_$corner timing rqs_slice func $corner 1
        job rqs_slice_shift_$corner timing rqs_slice shift $corner 0
    done
fi
if has rqs_top; then
    job rqs_top_func timing rqs_top func "slow fast" 1
    job rqs_top_shift timing rqs_top shift "slow fast" 0
fi
if has layout; then
    job abstracts env HANDOFF_VIEWS="$views" HANDOFF_OUT="$out" \
        openroad -threads 1 -no_init -exit flow/handoff/test_abstracts.tcl
    job gds "$PYTHON_EXE" scripts/handoff_gds.py "$views/rqs_slice/rqs_slice.gds" "$views/rqs_top/rqs_top.gds"
fi
finish || failed=1
grep -h -a -E '^(FAIL|READ|NOTE|LEF|LIB|GDS|PASS)' "$log_dir"/*.log
grep -h -a '^PATH' "$log_dir"/*.log > "$out/paths.txt"

# ------------------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------------------
same_names() {
    if [ -f "$1" ] && [ -f "$2" ] && cmp -s "$1" "$2"; then
        echo "PASS  $3: $(wc -l < "$1") names alike"
    else
        echo "FAIL  $3: the names differ or a list is missing ($1, $2)"
        failed=1
    fi
}
if has layout && has rqs_slice; then
    same_names "$out/rqs_slice_ports.txt" "$out/rqs_slice_lef_pins.txt" "rqs_slice netlist ports and LEF pins"
    for corner in slow typical fast; do
        same_names "$out/rqs_slice_ports.txt" "$out/rqs_slice_${corner}_lib_pins.txt" "rqs_slice netlist ports and $corner Liberty pins"
    done
fi
if has layout && has rqs_top; then
    same_names "$out/rqs_top_ports.txt" "$out/rqs_top_lef_pins.txt" "rqs_top netlist ports and LEF pins"
fi

# ------------------------------------------------------------------------------
# Slack against the final stage
# ------------------------------------------------------------------------------
# Slice: the views stage's summary of each corner. Top: the final stage's
# summary, whose slow and fast corners are SS and FF.
reference() {
    local level=$1 corner=$2 check=$3
    if [ "$level" = rqs_slice ]; then
        awk -v corner=$corner -v check=$check '$1 == corner && $2 == "setup" { print (check == "setup" ? $4 : $8) }' \
            "$slice_reports/final_$corner.rpt"
    else
        awk -v corner=$corner -v check=$check '$1 == "final:" && $2 == corner { print (check == "setup" ? $4 : $7) }' \
            "$top_report"
    fi
}

compared=()
has rqs_slice && compared+=("rqs_slice slow" "rqs_slice typical" "rqs_slice fast")
has rqs_top && compared+=("rqs_top slow" "rqs_top fast")
printf '%-10s %-8s %-6s %10s %10s %10s\n' level corner check final views difference
for entry in "${compared[@]}"; do
    read -r level corner <<< "$entry"
    for check in setup hold; do
        final=$(reference "$level" "$corner" "$check")
        view=$(grep -h -a "^FIGURE $level func $corner $check " "$log_dir"/*.log | awk '{ print $6 }')
        if [ -z "$final" ] || [ -z "$view" ]; then
            echo "FAIL  $level $corner $check: no figure to compare (final '${final}', views '${view}')"
            failed=1
            continue
        fi
        verdict=$(awk -v a="$final" -v b="$view" -v limit=$tolerance \
            'BEGIN { d = b - a; printf "%.3f %s", d, (d <= limit && d >= -limit) ? "PASS" : "FAIL" }')
        read -r difference result <<< "$verdict"
        printf '%-10s %-8s %-6s %10.1f %10.3f %10s  %s\n' "$level" "$corner" "$check" "$final" "$view" "$difference" "$result"
        [ "$result" = PASS ] || failed=1
    done
done

if [ "$failed" -eq 0 ]; then
    echo "handoff_test: PASS"
else
    echo "handoff_test: FAIL"
fi
exit $failed
