#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# cross_report.sh : report of every path across the slice boundary
# ------------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

report_dir=${CROSS_REPORT_OUT:-build/handoff/cross_partition}
export MEASURE_OUT=$report_dir/work
source scripts/measure_inputs.sh
corners="SS FF"
slice_run=${CROSS_REPORT_SLICE_RUN:-}
top_run=${CROSS_REPORT_TOP_RUN:-}
tables=$out_dir/tables

fail() {
    echo "FAIL  cross_report: $*"
    echo "cross_report: FAIL"
    exit 1
}

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------
# Every file is checked before any session starts. A missing SPEF fails here
# instead of being extracted from the database, as this report reads final
# data only.
[ -n "$slice_run" ] && [ -n "$top_run" ] ||
    fail "name the runs of the data (CROSS_REPORT_SLICE_RUN, CROSS_REPORT_TOP_RUN)"
for file in "$slice_netlist" "$slice_parasitics" "$top_netlist" "$top_parasitics"; do
    [ -s "$file" ] || fail "missing input $file"
done
for corner in $corners; do
    for variable in MEASURE_SLICE_SPEF_$corner MEASURE_TOP_SPEF_$corner; do
        if [ -n "${!variable:-}" ] && [ ! -s "${!variable}" ]; then
            fail "corner $corner: missing input ${!variable} ($variable)"
        fi
    done
    for vt in LVT RVT SLVT; do
        for group in AO INVBUF OA SIMPLE; do
            compgen -G "$lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2[12]*.lib*" > /dev/null ||
                fail "corner $corner: no Liberty view asap7sc7p5t_${group}_${vt}_${corner} in $lib_dir"
        done
        [ -s "$lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib" ] ||
            fail "corner $corner: no Liberty view asap7sc7p5t_SEQ_${vt}_${corner} in $lib_dir"
    done
done
for sram in fakeregfile_128x64 fakeram7_256x32; do
    [ -s "$lib_dir/$sram.lib" ] || fail "no Liberty view $sram in $lib_dir"
done

mkdir -p "$tables"
rm -f "$tables"/*.tsv "$report_dir"/cross_partition.*
prepare_liberty || fail "cannot write the flop views"

# ------------------------------------------------------------------------------
# One session a corner
# ------------------------------------------------------------------------------
# SS carries setup and hold, FF hold only. Both run side by side, on two
# threads and one.
declare -A pids
inputs=()
for corner in $corners; do
    flat_inputs "$corner" > "$out_dir/inputs_$corner.log" || fail "$(grep -m1 FAIL "$out_dir/inputs_$corner.log")"
    cat "$out_dir/inputs_$corner.log"
done
for corner in $corners; do
    if [ "$corner" = SS ]; then
        checks="hold setup" threads=2
    else
        checks=hold threads=1
    fi
    flat_inputs "$corner" > /dev/null || fail "corner $corner: inputs changed while the report ran"
    inputs+=(--input "$corner slice netlist=$slice_used" --input "$corner slice parasitics=$slice_spef"
        --input "$corner top netlist=$top_used" --input "$corner top parasitics=$top_spef")
    CROSS_REPORT_CHECKS=$checks CROSS_REPORT_TABLES=$tables CROSS_REPORT_DEPTH=${CROSS_REPORT_DEPTH:-64} \
        flat_session scripts/cross_report.tcl func "$corner" "$out_dir/session_$corner.log" &
    pids[$corner]=$!
done

failed=0
for corner in $corners; do
    wait "${pids[$corner]}"
    status=$?
    log=$out_dir/session_$corner.log
    grep -a -E '^(FIGURE|PASS|FAIL) ' "$log"
    if [ "$status" -ne 0 ] || ! grep -a -q "^PASS  cross_report $corner" "$log"; then
        grep -a -q '^FAIL' "$log" || echo "FAIL  cross_report $corner: no verdict (exit $status), see $log"
        failed=1
    fi
done
[ "$failed" -eq 0 ] || fail "a corner's session failed, no report written"

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
python3 scripts/cross_report.py --tables "$tables" --out "$report_dir" \
    --runs "$slice_run" "$top_run" --corners $corners \
    "${inputs[@]}" \
    --stitch "$out_dir/parasitics/boundary_SS.log" \
    --session SS="$out_dir/session_SS.log" --session FF="$out_dir/session_FF.log"
status=$?
if [ "$status" -eq 0 ]; then
    echo "cross_report: PASS"
else
    echo "cross_report: FAIL"
fi
exit "$status"
