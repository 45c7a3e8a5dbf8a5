#!/usr/bin/env python3
# ==============================================================================
# measure_doctor_spef.py : copy of top parasitics with one planted fault
# ==============================================================================
"""Usage: measure_doctor_spef.py IN.spef OUT.spef late_tap INSTANCE
          measure_doctor_spef.py IN.spef OUT.spef late_register PATTERN...
          measure_doctor_spef.py IN.spef OUT.spef slow_net INSTANCE PORT_PREFIX
          measure_doctor_spef.py IN.spef OUT.spef drop_net

late_tap puts 10 Mohm between the top's clock wire and INSTANCE's clk pin.
late_register does the same at the CLK pin of the first flop whose name
matches a PATTERN (glob, tried in order). slow_net puts 100 Mohm on every
resistor of the first net that reaches a pin of INSTANCE whose name starts
with PORT_PREFIX. drop_net leaves out the first spine net that a cell drives
into at least one cell input.
"""

import fnmatch
import re
import sys

UNITS = {"OHM": 1.0, "KOHM": 1e3, "MOHM": 1e6}
FAULTS = ("late_tap", "late_register", "slow_net", "drop_net")


# A name as the netlist spells it, without the SPEF's escapes
def plain(name):
    return re.sub(r"\\(.)", r"\1", name).replace("|", "/")


def main():
    if len(sys.argv) < 4 or sys.argv[3] not in FAULTS:
        raise SystemExit(__doc__)
    source, target, fault = sys.argv[1:4]
    if fault == "drop_net":
        drop_net(source, target)
        return
    if len(sys.argv) < 5 or (fault == "slow_net" and len(sys.argv) < 6):
        raise SystemExit(__doc__)

    lines = open(source).read().split("\n")
    ohms = 1.0
    names = {}
    for line in lines:
        words = line.split()
        if len(words) >= 3 and words[0] == "*R_UNIT":
            ohms = float(words[1]) * UNITS[words[2].upper()]
        elif len(words) == 2 and re.fullmatch(r"\*\d+", words[0]):
            names[words[0]] = plain(words[1])
        elif words and words[0] == "*D_NET":
            break

    if fault == "late_register":
        instance = clocked_register(lines, names, sys.argv[4:])
        pin_name = "CLK"
    else:
        instance = sys.argv[4]
        pin_name = "clk"
    prefix = sys.argv[5] if fault == "slow_net" else ""

    # A pin of the instance, by name or through the name map
    def on_instance(node):
        owner, colon, pin = node.partition(":")
        owner = names.get(owner, plain(owner))
        if not colon or owner != instance:
            return False
        return pin.startswith(prefix) if fault == "slow_net" else pin == pin_name

    value = (1e8 if fault == "slow_net" else 1e7) / ohms
    changed = 0
    in_net = False
    target_net = False
    section = ""
    for index, line in enumerate(lines):
        words = line.split()
        if not words:
            continue
        if words[0] == "*D_NET":
            in_net = True
            target_net = False
            section = ""
        elif words[0] in ("*CONN", "*CAP", "*RES"):
            section = words[0]
        elif words[0] == "*END":
            if target_net and fault == "slow_net" and changed:
                break
            in_net = False
        elif in_net and section == "*CONN" and words[0] == "*I" and on_instance(words[1]):
            target_net = True
        elif in_net and section == "*RES" and len(words) == 4:
            if fault != "slow_net" and (on_instance(words[1]) or on_instance(words[2])):
                lines[index] = f"{words[0]} {words[1]} {words[2]} {value:g}"
                changed += 1
            elif fault == "slow_net" and target_net:
                lines[index] = f"{words[0]} {words[1]} {words[2]} {value:g}"
                changed += 1

    if not changed:
        raise SystemExit(f"{source}: no resistor found for {fault} on {instance}")
    open(target, "w").write("\n".join(lines))
    print(f"doctor_spef: {fault} on {instance}, {changed} resistors set to {value:g} x {ohms:g} ohm")


# Flops only: a clock gate's CLK pin would move every register behind it
def clocked_register(lines, names, patterns):
    flops = []
    for line in lines:
        words = line.split()
        if len(words) < 5 or words[0] != "*I" or words[2] != "I" or "*D" not in words:
            continue
        owner, _, pin = words[1].partition(":")
        cell = words[words.index("*D") + 1]
        if pin == "CLK" and not cell.startswith("ICG"):
            flops.append(names.get(owner, plain(owner)))
    for pattern in patterns:
        for name in flops:
            if fnmatch.fnmatchcase(name, pattern):
                return name
    raise SystemExit(f"no flop's CLK pin in the parasitics matches {' '.join(patterns)}")


def drop_net(source, target):
    lines = open(source).read().split("\n")
    start = None
    for index, line in enumerate(lines):
        words = line.split()
        if not words:
            continue
        if words[0] == "*D_NET":
            start = index
            driven = loaded = boundary = False
        elif start is not None and words[0] == "*I" and len(words) >= 3:
            driven = driven or words[2] == "O"
            loaded = loaded or words[2] == "I"
            boundary = boundary or words[-1] == "rqs_slice"
        elif start is not None and words[0] == "*END":
            if driven and loaded and not boundary:
                name = lines[start].split()[1]
                open(target, "w").write("\n".join(lines[:start] + lines[index + 1:]))
                print(f"doctor_spef: drop_net left out net {name}")
                return
            start = None
    raise SystemExit(f"{source}: no net from a cell output to a cell input")


if __name__ == "__main__":
    main()
