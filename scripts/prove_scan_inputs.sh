#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# prove_scan_inputs.sh : proof for the func SDC's setup false path from the
# scan inputs
# ------------------------------------------------------------------------------
# Usage: scripts/prove_scan_inputs.sh [SLICE_NETLIST] [TOP_NETLIST] [REPORT]
# Two parts, both must pass:
# 1. From the Liberty: for every scan flop master that a scan input reaches,
#    the next state at SE = 0 is the same for SI = 0 and SI = 1 (D and SI
#    over all four values).
# 2. scripts/prove_scan_inputs.tcl on the flat netlists: each scan input
#    reaches buffers and inverters only, and ends only at SI pins of scan
#    flops whose SE the func case analysis holds at 0.
set -uo pipefail
cd "$(dirname "$0")/.."

slice=${1:-build/rqs_slice/views/rqs_slice.v}
top=${2:-build/rqs_top/final.v}
report=${3:-build/prove/scan_inputs.rpt}
lib_dir=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/lib/NLDM
mkdir -p "$(dirname "$report")"

for file in "$slice" "$top"; do
    if [ ! -f "$file" ]; then
        echo "FAIL  prove_scan_inputs: missing $file"
        exit 1
    fi
done

PROVE_SLICE_NETLIST=$slice PROVE_TOP_NETLIST=$top PROVE_REPORT=$report \
    timeout 1800 sta -no_init -exit scripts/prove_scan_inputs.tcl > "${report%.rpt}.log" 2>&1
status=$?
if [ ! -s "$report" ] || ! grep -q '^FIGURE failures' "$report"; then
    echo "FAIL  prove_scan_inputs: the sta session ended ($status) without its report, see ${report%.rpt}.log"
    exit 1
fi
masters=$(sed -n 's/^MASTERS //p' "$report")
if [ -z "$masters" ]; then
    echo "FAIL  prove_scan_inputs: no scan flop master found"
    status=1
fi

# Next state of each master at SE = 0, from the SS Liberty of its threshold
libs=${PROVE_SEQ_LIBS:-$(ls "$lib_dir"/asap7sc7p5t_SEQ_*VT_SS_nldm_220123.lib)}
python3 - "$masters" $libs >> "$report" <<'PY' || status=1
import itertools, re, sys
masters = sys.argv[1].split()
text = {}
for path in sys.argv[2:]:
    with open(path) as handle:
        for chunk in handle.read().split('\n  cell (')[1:]:
            match = re.search(r'next_state : "([^"]+)"', chunk)
            if match:
                text[chunk.split(')', 1)[0]] = match.group(1)
failed = 0
for master in masters:
    if master not in text:
        print(f"FAIL  {master}: no next_state found in the Liberty")
        failed += 1
        continue
    expression = text[master]
    python = expression.replace('!', ' not ').replace('*', ' and ').replace('+', ' or ')
    names = sorted(set(re.findall(r'[A-Za-z_]\w*', expression)))
    if set(names) != {'D', 'SE', 'SI'}:
        print(f"FAIL  {master}: next_state '{expression}' names {names}")
        failed += 1
        continue
    for d in (0, 1):
        values = {si: bool(eval(python, {}, {'D': bool(d), 'SE': False, 'SI': bool(si)})) for si in (0, 1)}
        if values[0] != values[1]:
            print(f"FAIL  {master}: next_state '{expression}' depends on SI at SE = 0, D = {d}")
            failed += 1
    if not failed:
        print(f"NEXT  {master}: '{expression}' independent of SI at SE = 0")
sys.exit(1 if failed else 0)
PY

failures=$(grep -c '^FAIL' "$report")
if [ "$status" -ne 0 ] || [ "$failures" -gt 0 ]; then
    echo "FAIL  prove_scan_inputs: $failures failures, see $report"
    grep -m5 '^FAIL' "$report"
    exit 1
fi
echo "PASS  prove_scan_inputs: $(sed -n 's/^FIGURE scan_inputs //p' "$report") scan inputs, $(sed -n 's/^FIGURE chain_heads //p' "$report") chain heads with SE at 0, masters $masters; see $report"
