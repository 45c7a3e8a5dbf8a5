#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# coverage_instance.sh : line and branch coverage of one slice instance
# ------------------------------------------------------------------------------
# Usage: coverage_instance.sh [INSTANCE] [OUT_DIR] [RUN_LIST]
# RUN_LIST holds one line of plusargs a run (the bad-input test uses a short one).
set -uo pipefail
cd "$(dirname "$0")/.."

instance=${1:-u_slice4}
out_dir=${2:-build/coverage_mirror/$instance}
run_list=${3:-}
helper=scripts/coverage_instance.py

fail() {
    echo "FAIL  coverage_instance: $*"
    echo "coverage_instance: FAIL"
    exit 1
}

# ------------------------------------------------------------------------------
# Tools and inputs
# ------------------------------------------------------------------------------
for tool in verilator verilator_coverage python3 timeout; do
    command -v "$tool" > /dev/null || fail "missing tool $tool"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set, so the flop cell models cannot be found"
model_files="tb/fakeregfile_128x64.sv tb/fakeram7_256x32.sv $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
for file in $model_files; do
    [ -s "$file" ] || fail "missing model $file"
done

start=$SECONDS
mkdir -p "$out_dir"
rm -f "$out_dir/merged.dat" "$out_dir/points.tsv" "$out_dir/missed.txt"
python3 "$helper" sources "$instance" "$out_dir" || fail "cannot write the renamed sources"

if [ -z "$run_list" ]; then
    run_list=$out_dir/runs.txt
    python3 "$helper" runs > "$run_list" || fail "cannot read the bench runs"
fi
[ -s "$run_list" ] || fail "empty or missing run list $run_list"

# ------------------------------------------------------------------------------
# Bench build
# ------------------------------------------------------------------------------
# Only the RTL carries counters: the bench, the macro models and the cells are
# left out, which also keeps their points out of the merged data.
printf '%s\n' '`verilator_config' 'coverage_off -file "tb/*"' "coverage_off -file \"$FLOW_HOME/*\"" \
    > "$out_dir/coverage.vlt"

# The bench's main process becomes one C++ function of more than 25 MB, which
# gcc did not finish in 40 minutes at Verilator's -Os. At -O0 the build takes
# about a minute and the runs stay within a few minutes. The model runs on one
# thread and each run is a process of its own, so the counts do not depend on
# how many runs go side by side.
echo "coverage_instance: building the bench with line coverage in $out_dir/obj"
rm -rf "$out_dir/obj"
if ! verilator --binary --timing --coverage-line -j 4 --threads 1 -Wno-fatal \
        -MAKEFLAGS OPT_FAST=-O0 -MAKEFLAGS OPT_SLOW=-O0 \
        --top-module rqs_tb -Mdir "$out_dir/obj" -o Vrqs_tb "$out_dir/coverage.vlt" \
        $model_files $(cat "$out_dir/sources.txt") > "$out_dir/build.log" 2>&1; then
    tail -30 "$out_dir/build.log"
    fail "bench build, log in $out_dir/build.log"
fi
[ -x "$out_dir/obj/Vrqs_tb" ] || fail "no bench binary after the build"
echo "coverage_instance: build took $((SECONDS - start)) s"

# ------------------------------------------------------------------------------
# Bench runs
# ------------------------------------------------------------------------------
run_dir=$out_dir/runs
rm -rf "$run_dir"
mkdir -p "$run_dir"
mapfile -t runs < <(grep -v '^[[:space:]]*$' "$run_list")
names=()
for plusargs in "${runs[@]}"; do
    names+=("$(echo "$plusargs" | sed 's/ *+period_ns=[^ ]*//; s/^ *+//; s/ +/,/g')")
done
[ "$(printf '%s\n' "${names[@]}" | sort -u | wc -l)" -eq "${#names[@]}" ] ||
    fail "two runs of $run_list have the same name"

run_bench() {
    local name=$1 plusargs=$2 begin=$SECONDS
    timeout 900 "$out_dir/obj/Vrqs_tb" $plusargs "+verilator+coverage+file+$run_dir/$name.dat" \
        > "$run_dir/$name.log" 2>&1
    echo "$? $((SECONDS - begin))" > "$run_dir/$name.status"
}

runs_start=$SECONDS
jobs=4
for i in "${!runs[@]}"; do
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
        wait -n
    done
    run_bench "${names[$i]}" "${runs[$i]}" &
done
wait

# A run passes as in the sign-off bench: BENCH PASS as the last bench line,
# no failure message and a clean exit. Verilator's own closing lines start
# with a dash and are skipped.
failed=0
for i in "${!runs[@]}"; do
    name=${names[$i]}
    status=missing
    seconds=-
    [ -s "$run_dir/$name.status" ] && read -r status seconds < "$run_dir/$name.status"
    last=$(grep -v '^- ' "$run_dir/$name.log" | grep -v '^[[:space:]]*$' | tail -1)
    verdict=pass
    if [ "$status" != 0 ]; then
        verdict="exit status $status"
    elif [ "$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL\|%Error\|Assertion failed' "$run_dir/$name.log"; then
        verdict="no BENCH PASS ($last)"
    elif [ ! -s "$run_dir/$name.dat" ]; then
        verdict="no coverage data"
    fi
    printf "  %-22s %5s s  %s\n" "$name" "$seconds" "$verdict"
    [ "$verdict" = pass ] || failed=$((failed + 1))
done
echo "coverage_instance: ${#runs[@]} runs took $((SECONDS - runs_start)) s at $jobs side by side"
[ "$failed" -eq 0 ] || fail "$failed of ${#runs[@]} runs failed, logs in $run_dir"

# ------------------------------------------------------------------------------
# Merge and count
# ------------------------------------------------------------------------------
verilator_coverage -write "$out_dir/merged.dat" "$run_dir"/*.dat > "$out_dir/merge.log" 2>&1 ||
    fail "verilator_coverage could not merge, log in $out_dir/merge.log"
echo "coverage_instance: wall time $((SECONDS - start)) s"
echo
python3 "$helper" count "$instance" "$out_dir" "$out_dir/merged.dat"
