#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# cross_report_bad.sh : the cross-partition report rejects bad inputs
# ------------------------------------------------------------------------------
# CROSS_REPORT_GOOD_LOG names a passing log of scripts/cross_report.sh on the
# same inputs, to stand for the unchanged run, which is then skipped.
set -uo pipefail
cd "$(dirname "$0")/.."

work=${CROSS_REPORT_OUT:-build/handoff/cross_partition}/bad
rm -rf "$work"
mkdir -p "$work"
export CROSS_REPORT_SLICE_RUN=${CROSS_REPORT_SLICE_RUN:-unnamed} CROSS_REPORT_TOP_RUN=${CROSS_REPORT_TOP_RUN:-unnamed}
export MEASURE_OUT=$work/inputs
source scripts/measure_inputs.sh

passed=0
failed=0

# ------------------------------------------------------------------------------
# Unchanged inputs
# ------------------------------------------------------------------------------
good_log=${CROSS_REPORT_GOOD_LOG:-$work/good.log}
if [ -z "${CROSS_REPORT_GOOD_LOG:-}" ]; then
    CROSS_REPORT_OUT=$work/good scripts/cross_report.sh > "$good_log" 2>&1
fi
if grep -q '^cross_report: PASS' "$good_log"; then
    echo "unchanged inputs: pass ($(grep -m1 '^cross_report: [0-9]' "$good_log" | cut -d' ' -f2-))"
else
    echo "unchanged inputs: fail, see $good_log"
    echo "$passed passed, 1 failed"
    exit 1
fi

# ------------------------------------------------------------------------------
# One boundary net left out of the top parasitics
# ------------------------------------------------------------------------------
# The first net that reaches a data pin of a slice instance is dropped. The
# joined boundary nets are built from the top's, so the flat net keeps only
# the slice's own part and its driver is left partly annotated.
doctored=$work/top_dropped.spef
awk -v note="$work/doctor.log" '
    /^\*NAME_MAP/ { names = 1 }
    /^\*D_NET/    { names = 0; inside = 1; block = ""; hit = 0 }
    names && NF == 2 { name[$1] = $2 }
    inside {
        block = block $0 "\n"
        if ($1 == "*I" && $NF == "rqs_slice") {
            split($2, parts, ":")
            if (parts[2] != "clk" && parts[2] != "ring_clk") {
                hit = 1
                pin = name[parts[1]] "/" parts[2]
            }
        }
        if ($1 == "*END") {
            inside = 0
            if (hit && !dropped) {
                dropped = 1
                split(block, first, " ")
                print "dropped net " name[first[2]] " at " pin > note
                next
            }
            printf "%s", block
        }
        next
    }
    { print }
    END { if (!dropped) { print "no boundary net found" > note; exit 1 } }
' "$top_parasitics" > "$doctored"
if [ $? -ne 0 ] || [ ! -s "$doctored" ]; then
    echo "could not write the doctored copy: $(cat "$work/doctor.log" 2>/dev/null)"
    failed=$((failed + 1))
else
    CROSS_REPORT_OUT=$work/dropped MEASURE_TOP_SPEF=$doctored MEASURE_TOP_NETLIST=$top_netlist \
        scripts/cross_report.sh > "$work/dropped.log" 2>&1
    status=$?
    unannotated=$(sed -n 's/^FIGURE \(unannotated\|partially_annotated\)_drivers_func_SS \([0-9]*\).*/\2/p' "$work/dropped.log" |
        awk '{ sum += $1 } END { print sum + 0 }')
    if [ "$status" -ne 0 ] && [ "$unannotated" -ge 1 ] && [ ! -f "$work/dropped/cross_partition.rst" ]; then
        echo "dropped boundary net: fails, as it must ($(cat "$work/doctor.log"); $(grep -m1 '^FAIL  parasitics' "$work/dropped.log" | sed 's/: *$//'))"
        passed=$((passed + 1))
    else
        echo "dropped boundary net: exit $status, $unannotated drivers without full parasitics, but must fail without a report"
        failed=$((failed + 1))
    fi
fi

# ------------------------------------------------------------------------------
# FF corner missing
# ------------------------------------------------------------------------------
# A copy of the platform's Liberty folder without its FF views
platform=$work/flow/platforms/asap7/lib/NLDM
mkdir -p "$platform"
for file in "$lib_dir"/*; do
    case $(basename "$file") in
        *_FF_*) ;;
        *) ln -s "$(realpath "$file")" "$platform/" ;;
    esac
done
FLOW_HOME=$(realpath "$work/flow") CROSS_REPORT_OUT=$work/no_ff scripts/cross_report.sh > "$work/no_ff.log" 2>&1
status=$?
if [ "$status" -ne 0 ] && grep -q '^FAIL  cross_report: corner FF' "$work/no_ff.log" &&
    [ ! -f "$work/no_ff/cross_partition.rst" ]; then
    echo "FF corner missing: fails, as it must ($(grep -m1 '^FAIL' "$work/no_ff.log"))"
    passed=$((passed + 1))
else
    echo "FF corner missing: exit $status, but must fail on corner FF without a report"
    failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
