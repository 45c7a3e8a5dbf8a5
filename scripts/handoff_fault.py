#!/usr/bin/env python3
# ==============================================================================
# handoff_fault.py : one Liberty arc or one SPEF value of a view moved
# ==============================================================================
import re
import sys

CHECKS = {"setup": "setup_rising", "hold": "hold_rising"}


def liberty(path, pin, related, check, shift):
    """Moves every value of one constraint arc of a pin by shift (ps)."""
    lines = open(path).read().split("\n")
    in_pin = False
    group = None
    changed = []
    for index, line in enumerate(lines):
        match = re.match(r'\s*pin\("([^"]+)"\)', line)
        if match:
            in_pin = match.group(1) == pin
            continue
        if not in_pin:
            continue
        if line.strip() == "timing() {":
            group = {"start": index, "related": None, "type": None}
        elif group is not None and "related_pin" in line:
            group["related"] = line.split('"')[1]
        elif group is not None and "timing_type" in line:
            group["type"] = line.split(":")[1].strip(" ;")
        elif group is not None and line.strip().startswith("values(") \
                and group["related"] == related and group["type"] == CHECKS[check]:
            old = line.split('"')[1]
            new = ", ".join("%.5f" % (float(value) + shift) for value in old.split(","))
            lines[index] = line.replace(old, new)
            changed.append("%s -> %s" % (old, new))
        elif group is not None and line == "      }":
            if changed:
                break
            group = None
    if not changed:
        sys.exit("handoff_fault: no %s arc of pin %s to %s in %s" % (CHECKS[check], pin, related, path))
    open(path, "w").write("\n".join(lines))
    print("FAULT %s: pin %s, %s to %s: %s" % (path, pin, CHECKS[check], related, "; ".join(changed)))


def spef(path, net, added):
    """Adds capacitance (pF) to the first ground capacitance of one net."""
    text = open(path).read().split("\n")
    index_of = None
    for line in text:
        if line.startswith("*D_NET"):
            break
        match = re.match(r"(\*\d+)\s+(\S+)$", line)
        if match and match.group(2).replace("\\", "") == net:
            index_of = match.group(1)
    if index_of is None:
        sys.exit("handoff_fault: net %s is not in the name map of %s" % (net, path))
    in_net = False
    in_caps = False
    for number, line in enumerate(text):
        if line.startswith("*D_NET"):
            in_net = line.split()[1] == index_of
        elif in_net and line.startswith("*CAP"):
            in_caps = True
        elif in_net and in_caps:
            fields = line.split()
            if len(fields) == 3:
                new = "%g" % (float(fields[2]) + added)
                text[number] = " ".join(fields[:2] + [new])
                open(path, "w").write("\n".join(text))
                print("FAULT %s: net %s (%s), cap %s at %s: %s -> %s pF" % (
                    path, net, index_of, fields[0], fields[1], fields[2], new))
                return
    sys.exit("handoff_fault: no ground capacitance of net %s in %s" % (net, path))


def main():
    if sys.argv[1] == "liberty":
        liberty(sys.argv[2], sys.argv[3], sys.argv[4], sys.argv[5], float(sys.argv[6]))
    elif sys.argv[1] == "spef":
        spef(sys.argv[2], sys.argv[3], float(sys.argv[4]))
    else:
        sys.exit("handoff_fault: liberty or spef")


if __name__ == "__main__":
    main()
