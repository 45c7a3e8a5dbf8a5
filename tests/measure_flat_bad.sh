#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# measure_flat_bad.sh : a flat measurement rejects doctored parasitics
# ------------------------------------------------------------------------------
# Usage: tests/measure_flat_bad.sh flat_timing|insertion|port_skew|cross_hold|clock_pins
# Runs at SS in func only. MEASURE_GOOD_REPORT names a report of the same
# inputs to stand for the unchanged run, which is then skipped.
set -uo pipefail
cd "$(dirname "$0")/.."

# Instance names of the output port registers
port_registers="u_egress_head/dsp_valid* u_egress_head/gen_dispatch*out_msg* u_egress_head/cpl_ready*
    u_ingress_head/ing_ready*"

item=${1:-}
script=$item
case $item in
    flat_timing) fault="slow_net u_slice0 stl_out_entry"; figure=setup_slack_func_SS_ps; worse=lower ;;
    insertion)   fault="late_tap u_slice5";               figure=tap_spread_ps;          worse=higher ;;
    port_skew)   fault="late_register $port_registers";   figure=skew_ps;                worse=higher
                 script=insertion ;;
    cross_hold)  fault="late_tap u_slice4";               figure=cross_hold_worst_SS_ps; worse=lower ;;
    clock_pins)  fault="late_tap u_slice2";               figure=clock_pin_transition_worst_ps; worse=higher
                 script=insertion ;;
    *) echo "usage: $0 flat_timing|insertion|port_skew|cross_hold|clock_pins"; exit 2 ;;
esac

work=${MEASURE_OUT:-build/measure}/bad/$item
rm -rf "$work"
mkdir -p "$work"
export MEASURE_CORNERS=SS MEASURE_MODES=func
export MEASURE_OUT=$work/good
source scripts/measure_inputs.sh

passed=0
failed=0

figure_of() {
    sed -n "s/^FIGURE $figure \([-0-9.]*\).*/\1/p" "$1" | head -1
}

# Unchanged inputs
good_report=${MEASURE_GOOD_REPORT:-$work/good.log}
if [ -z "${MEASURE_GOOD_REPORT:-}" ]; then
    scripts/measure_$script.sh > "$good_report" 2>&1
fi
good=$(figure_of "$good_report")
if [ -z "$good" ]; then
    echo "unchanged inputs: no figure $figure, see $good_report"
    echo "$passed passed, 1 failed"
    exit 1
fi
if grep -q "^measure_$script: PASS" "$good_report"; then
    echo "unchanged inputs: pass, $figure $good"
else
    echo "unchanged inputs: fail too ($figure $good), so the test shows the fault moving the figure past the limit"
fi

# Doctored top parasitics, with the netlist that they name
if ! prepare_liberty || ! level_inputs top SS > "$work/inputs.log"; then
    echo "no top parasitics to doctor: $(cat "$work/inputs.log")"
    echo "$passed passed, 1 failed"
    exit 1
fi
# The fault's words are split but never expanded as file names
set -f
python3 tests/measure_doctor_spef.py "$spef" "$work/top_doctored.spef" $fault > "$work/doctor.log" 2>&1
status=$?
set +f
if [ "$status" -ne 0 ]; then
    echo "could not write the doctored copy: $(tail -1 "$work/doctor.log")"
    echo "$passed passed, 1 failed"
    exit 1
fi
MEASURE_OUT=$work/bad MEASURE_TOP_SPEF_SS=$work/top_doctored.spef MEASURE_TOP_NETLIST=$netlist \
    scripts/measure_$script.sh > "$work/bad.log" 2>&1
status=$?
bad=$(figure_of "$work/bad.log")
moved=$(python3 -c "import sys; good, bad = float('$good'), float('${bad:-nan}'); print(int(bad < good - 100 if '$worse' == 'lower' else bad > good + 100))")
if [ "$status" -ne 0 ] && [ "$moved" = 1 ]; then
    echo "${fault%% *}: fails, as it must ($figure $bad against $good, $(cut -d' ' -f2- "$work/doctor.log"))"
    passed=$((passed + 1))
else
    echo "${fault%% *}: exit $status, $figure ${bad:-missing} against $good, but must fail with the figure $worse"
    failed=$((failed + 1))
fi

# One spine net without parasitics
if ! python3 tests/measure_doctor_spef.py "$spef" "$work/top_dropped.spef" drop_net > "$work/drop.log" 2>&1; then
    echo "could not write the copy without a net: $(tail -1 "$work/drop.log")"
    failed=$((failed + 1))
else
    MEASURE_OUT=$work/dropped MEASURE_TOP_SPEF_SS=$work/top_dropped.spef MEASURE_TOP_NETLIST=$netlist \
        scripts/measure_$script.sh > "$work/dropped.log" 2>&1
    status=$?
    unannotated=$(sed -n 's/^FIGURE unannotated_drivers_func_SS \([0-9]*\).*/\1/p' "$work/dropped.log" | head -1)
    if [ "$status" -ne 0 ] && [ "${unannotated:-0}" -ge 1 ] && grep -q '^FAIL  parasitics func SS' "$work/dropped.log"; then
        echo "drop_net: fails, as it must ($unannotated loaded drivers unannotated, $(cut -d' ' -f5- "$work/drop.log"))"
        passed=$((passed + 1))
    else
        echo "drop_net: exit $status, ${unannotated:-no} unannotated drivers, but the parasitics check must fail"
        failed=$((failed + 1))
    fi
fi

# Missing parasitics
if MEASURE_OUT=$work/missing MEASURE_TOP_SPEF_SS=$work/none.spef scripts/measure_$script.sh > "$work/missing.log" 2>&1; then
    echo "missing parasitics: passes, but must fail"
    failed=$((failed + 1))
else
    echo "missing parasitics: fails, as it must ($(grep -m1 '^FAIL' "$work/missing.log"))"
    passed=$((passed + 1))
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
