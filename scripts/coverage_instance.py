#!/usr/bin/env python3
# ==============================================================================
# coverage_instance.py : line and branch coverage of one slice instance
# ==============================================================================
"""Usage: coverage_instance.py sources INSTANCE OUT_DIR
          coverage_instance.py runs
          coverage_instance.py count INSTANCE OUT_DIR COVERAGE_DAT
          coverage_instance.py compare POINTS POINTS_OTHER
"""

import fnmatch
import json
import os
import re
import sys
import tomllib

DESIGN = "designs/rqs_top.json"
CONFIG = "signoff/rqs_top.toml"
PARTITION = "rqs_slice"
SUFFIX = "_cov"
LINES_PERCENT = 90.0
BRANCHES_PERCENT = 90.0
LINE_KINDS = {"block"}
BRANCH_KINDS = {"if", "else", "elsif", "case", "cond_then", "cond_else"}
POINT_TYPES = {"line", "branch"}
POINT_FIELDS = ("f", "l", "n", "t", "page", "o", "h")


def fail(message):
    print(f"FAIL  coverage_instance: {message}")
    print("coverage_instance: FAIL")
    sys.exit(1)


def read_json(path):
    if not os.path.isfile(path):
        fail(f"missing {path}")
    with open(path) as handle:
        return json.load(handle)


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", lambda found: re.sub(r"[^\n]", " ", found.group(0)), text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def instance_pattern(names):
    alternatives = "|".join(sorted(names, key=len, reverse=True))
    return re.compile(rf"^(\s*)({alternatives})(?=\s*(?:#\s*\(|[A-Za-z_]\w*\s*[\[(]))", re.M)


# ------------------------------------------------------------------------------
# Renamed sources
# ------------------------------------------------------------------------------
def sources(instance, out_dir):
    if not re.fullmatch(r"u_slice[0-7]", instance):
        fail(f"instance {instance!r} is not one of u_slice0 to u_slice7")
    design = read_json(DESIGN)
    files = design["files"]
    bench_files = design["bench"]["files"]
    for path in files + bench_files + design["bench"]["data"]:
        if not os.path.exists(path):
            fail(f"missing design file {path}")

    texts = {}
    defined = {}
    for path in files:
        with open(path) as handle:
            texts[path] = handle.read()
        for name in re.findall(r"^\s*module\s+(\w+)", strip_comments(texts[path]), re.M):
            if name in defined:
                fail(f"module {name} is defined in {defined[name]} and {path}")
            defined[name] = path
    if PARTITION not in defined:
        fail(f"no module {PARTITION} in {DESIGN}'s files")

    # Children of each module, from its own file
    pattern = instance_pattern(defined)
    children = {}
    for name, path in defined.items():
        children[name] = set(found.group(2) for found in pattern.finditer(strip_comments(texts[path])))

    renamed = []
    waiting = [PARTITION]
    while waiting:
        name = waiting.pop()
        if name in renamed:
            continue
        renamed.append(name)
        waiting.extend(sorted(children[name]))
    renamed.sort()

    rtl_dir = os.path.join(out_dir, "rtl")
    os.makedirs(rtl_dir, exist_ok=True)
    for old in os.listdir(rtl_dir):
        os.remove(os.path.join(rtl_dir, old))

    # Renaming keeps every line in place, so a point's line is the design's
    rename = instance_pattern(renamed)
    copies = {}
    for name in renamed:
        path = defined[name]
        text = re.sub(rf"^(\s*module\s+){name}\b", rf"\g<1>{name}{SUFFIX}", texts[path], count=1, flags=re.M)
        text = rename.sub(rf"\g<1>\g<2>{SUFFIX}", text)
        if text.count("\n") != texts[path].count("\n"):
            fail(f"renaming moved the lines of {path}")
        copies[name] = os.path.join(rtl_dir, f"{name}{SUFFIX}.sv")
        with open(copies[name], "w") as handle:
            handle.write(text)

    # Only the chosen instance takes the renamed partition
    top_path = defined[design["top"]]
    top_text, count = re.subn(rf"^(\s*){PARTITION}(\s+{instance}\s*\()", rf"\g<1>{PARTITION}{SUFFIX}\g<2>",
                              texts[top_path], flags=re.M)
    if count != 1:
        fail(f"{top_path}: {count} instances {instance} of {PARTITION}, expected exactly 1")
    top_copy = os.path.join(rtl_dir, os.path.basename(top_path))
    with open(top_copy, "w") as handle:
        handle.write(top_text)

    ordered = []
    for path in files:
        ordered.append(top_copy if path == top_path else path)
        ordered.extend(copies[name] for name in renamed if defined[name] == path)
    with open(os.path.join(out_dir, "sources.txt"), "w") as handle:
        handle.write("\n".join(ordered + bench_files) + "\n")
    with open(os.path.join(out_dir, "modules.tsv"), "w") as handle:
        for name in renamed:
            handle.write(f"{name}{SUFFIX}\t{name}\t{defined[name]}\t{copies[name]}\n")
    print(f"coverage_instance: {len(renamed)} modules renamed for {instance}: {' '.join(renamed)}")


# ------------------------------------------------------------------------------
# Bench runs
# ------------------------------------------------------------------------------
# The sign-off bench adds the first clock's period after each entry's plusargs
def runs():
    design = read_json(DESIGN)
    if not os.path.isfile(CONFIG):
        fail(f"missing {CONFIG}")
    with open(CONFIG, "rb") as handle:
        config = tomllib.load(handle)
    if config.get("extra_bench"):
        fail(f"{CONFIG} has [[extra_bench]] entries, which this check does not build")
    period = design["clocks"][0]["period_ns"]
    entries = design["bench"]["plusargs"]
    if not entries:
        fail(f"{DESIGN} lists no bench runs")
    for entry in entries:
        print(f"{entry} +period_ns={period}")


# ------------------------------------------------------------------------------
# Coverage data
# ------------------------------------------------------------------------------
def read_points(path):
    if not os.path.isfile(path):
        fail(f"missing coverage data {path}")
    with open(path, errors="replace") as handle:
        lines = handle.read().split("\n")
    if not lines[0].startswith("# SystemC::Coverage"):
        fail(f"{path}: not a Verilator coverage file")
    points = []
    for number, line in enumerate(lines[1:], start=2):
        if not line:
            continue
        found = re.fullmatch(r"C '\x01(.*)' (\d+)", line)
        if not found:
            fail(f"{path}:{number}: cannot read line {line[:80]!r}")
        fields = dict(item.partition("\x02")[::2] for item in found.group(1).split("\x01"))
        missing = [key for key in POINT_FIELDS if key not in fields]
        if missing:
            fail(f"{path}:{number}: point without {' '.join(missing)}")
        if not fields["l"].isdigit() or not fields["n"].isdigit():
            fail(f"{path}:{number}: cannot read the place {fields['l']}:{fields['n']}")
        if fields["t"] not in POINT_TYPES or fields["o"] not in LINE_KINDS | BRANCH_KINDS:
            fail(f"{path}:{number}: unknown point type {fields['t']} {fields['o']}")
        fields["count"] = int(found.group(2))
        # Verilator names each parameter set of a module NAME__SUFFIX
        fields["module"] = re.sub(r"__.*$", "", fields["page"].partition("/")[2])
        points.append(fields)
    if not points:
        fail(f"{path}: no coverage points")
    return points


def read_source(path, cache):
    if path not in cache:
        with open(path) as handle:
            cache[path] = handle.read().split("\n")
    return cache[path]


def within(hierarchy, scope):
    return hierarchy == scope or hierarchy.startswith(scope + ".")


def percent(pair):
    return 100.0 * pair[1] / pair[0] if pair[0] else 100.0


def count(instance, out_dir, coverage_path):
    modules_path = os.path.join(out_dir, "modules.tsv")
    if not os.path.isfile(modules_path):
        fail(f"missing {modules_path}, so the sources were not generated")
    modules = {}
    with open(modules_path) as handle:
        for line in handle.read().split("\n"):
            if line:
                renamed, original, design_path, copy_path = line.split("\t")
                modules[renamed] = (original, design_path, os.path.normpath(copy_path))
    originals = {entry[0] for entry in modules.values()}

    if not os.path.isfile(CONFIG):
        fail(f"missing {CONFIG}")
    with open(CONFIG, "rb") as handle:
        exclusions = tomllib.load(handle).get("coverage", {}).get("exclude", [])
    for entry in exclusions:
        if "signal" in entry:
            fail(f"{CONFIG}: the toggle exclusion of {entry['module']} has no line or branch to act on")

    # One place per source point, over all instances of a module, as the
    # sign-off counts them. The same points of the original modules hold the
    # other slices' counts.
    scope = f"rqs_tb.dut.{instance}"
    places = {}
    others = {}
    for point in read_points(coverage_path):
        module = point["module"]
        kind = point["o"]
        group = "lines" if kind in LINE_KINDS else "branches"
        if module in modules:
            original, design_path, copy_path = modules[module]
            if os.path.normpath(point["f"]) != copy_path:
                fail(f"point of {module} in {point['f']}, not in its renamed copy")
            if not within(point["h"], scope):
                fail(f"point of {module} at {design_path}:{point['l']} lies in {point['h']}, outside {scope}")
            key = (original, int(point["l"]), int(point["n"]), kind)
            place = places.setdefault(key, {"file": design_path, "group": group, "count": 0,
                                            "lines": [int(point["l"])]})
            place["count"] += point["count"]
            start = point.get("S", "").split("-")[0]
            if start.isdigit() and int(start) not in place["lines"]:
                place["lines"].append(int(start))
        elif module in originals:
            if within(point["h"], scope):
                fail(f"point of the original {module} at {point['f']}:{point['l']} lies in {point['h']}")
            key = (module, int(point["l"]), int(point["n"]), kind)
            others[key] = others.get(key, 0) + point["count"]
        elif within(point["h"], scope):
            fail(f"module {module} in {point['h']} was not renamed")
    if not places:
        fail(f"{coverage_path} holds no point of the renamed modules")

    # Exclusions act on missed points only, as on the sign-off's uncovered list
    cache = {}
    excluded = set()
    print(f"Exclusions of {CONFIG}")
    for entry in exclusions:
        targets = [key for key in places if fnmatch.fnmatch(key[0], entry["module"])]
        if not targets:
            print(f"  {entry['module']:<16} not in {instance}'s modules")
            continue
        matched = []
        for key in targets:
            place = places[key]
            if place["count"] > 0:
                continue
            source = read_source(place["file"], cache)
            texts = [source[line - 1] for line in place["lines"] if 0 < line <= len(source)]
            if "text" not in entry or any(text in line for text in entry["text"] for line in texts):
                matched.append(key)
        if not matched:
            fail(f"the exclusion of {entry['module']} {entry.get('text', [])} matches no missed point of {instance}")
        excluded.update(matched)
        print(f"  {entry['module']:<16} {len(matched):>3} points   {entry['reason']}")
    print()

    # Table of the modules
    totals = {"lines": [0, 0], "branches": [0, 0]}
    table = {}
    for key, place in places.items():
        if key in excluded:
            continue
        figures = table.setdefault(key[0], {"lines": [0, 0], "branches": [0, 0]})
        hit = 1 if place["count"] > 0 else 0
        for pair in (figures[place["group"]], totals[place["group"]]):
            pair[0] += 1
            pair[1] += hit

    def row(name, figures):
        shown = [f"{percent(pair):>6.1f}" if pair[0] else f"{'-':>6}" for pair in (figures["lines"], figures["branches"])]
        lines, branches = figures["lines"], figures["branches"]
        return (f"{name:<16} {lines[0]:>6} {lines[1]:>6} {shown[0]}   "
                f"{branches[0]:>8} {branches[1]:>6} {shown[1]}")

    header = f"{'module':<16} {'lines':>6} {'hit':>6} {'%':>6}   {'branches':>8} {'hit':>6} {'%':>6}"
    print(f"Coverage of {instance}, Verilator line points (block) and branch points")
    print(f"(if, else, elsif, case, cond_then, cond_else), excluded points left out")
    print(header)
    print("-" * len(header))
    for module in sorted(table):
        print(row(module, table[module]))
    print("-" * len(header))
    print(row("total", totals))
    print()

    # Every point, and the missed ones with their source line
    missed = []
    elsewhere = []
    with open(os.path.join(out_dir, "points.tsv"), "w") as points_file:
        for key in sorted(places, key=lambda item: (places[item]["file"], item[1], item[2], item[3])):
            place = places[key]
            state = "excluded" if key in excluded else ("hit" if place["count"] > 0 else "missed")
            source = read_source(place["file"], cache)
            text = source[key[1] - 1].strip() if 0 < key[1] <= len(source) else ""
            other = others.get(key, 0)
            points_file.write(f"{place['file']}:{key[1]}\t{key[2]}\t{place['group']}\t{key[3]}\t"
                              f"{place['count']}\t{other}\t{state}\t{text}\n")
            if state == "missed":
                line = f"{place['file']}:{key[1]}  {key[3]:<9} {text}"
                missed.append(line)
                if other > 0:
                    elsewhere.append(f"{line}   ({other} hits elsewhere)")
    with open(os.path.join(out_dir, "missed.txt"), "w") as handle:
        handle.write("".join(line + "\n" for line in missed))
    print(f"Points missed in {instance}: {len(missed)}")
    for line in missed:
        print(f"  {line}")
    print(f"Of these, hit in other instances of their modules: {len(elsewhere)}")
    for line in elsewhere:
        print(f"  {line}")
    print()

    below = []
    if percent(totals["lines"]) < LINES_PERCENT:
        below.append(f"lines {percent(totals['lines']):.1f}% < {LINES_PERCENT:.0f}%")
    if percent(totals["branches"]) < BRANCHES_PERCENT:
        below.append(f"branches {percent(totals['branches']):.1f}% < {BRANCHES_PERCENT:.0f}%")
    if below:
        fail(f"{instance} {', '.join(below)}")
    print(f"coverage_instance: PASS ({instance} lines {percent(totals['lines']):.1f}%, "
          f"branches {percent(totals['branches']):.1f}%)")


# ------------------------------------------------------------------------------
# Comparison of two instances
# ------------------------------------------------------------------------------
def read_states(path):
    if not os.path.isfile(path):
        fail(f"missing {path}")
    states = {}
    with open(path) as handle:
        for line in handle.read().split("\n"):
            if line:
                place, column, group, kind, hits, other, state, text = line.split("\t", 7)
                states[(place, column, kind)] = (state, hits, text)
    if not states:
        fail(f"{path} holds no points")
    return states


def compare(first_path, second_path):
    first = read_states(first_path)
    second = read_states(second_path)
    if set(first) != set(second):
        fail(f"{first_path} and {second_path} hold different points")
    only = [key for key in sorted(first) if first[key][0] == "missed" and second[key][0] == "hit"]
    print(f"Points missed in {first_path} and hit in {second_path}: {len(only)}")
    for key in only:
        print(f"  {key[0]}  {key[2]:<9} hits {second[key][1]:>6}  {first[key][2]}")


def main():
    arguments = sys.argv[1:]
    command = arguments[0] if arguments else ""
    if command == "sources" and len(arguments) == 3:
        sources(arguments[1], arguments[2])
    elif command == "runs" and len(arguments) == 1:
        runs()
    elif command == "count" and len(arguments) == 4:
        count(arguments[1], arguments[2], arguments[3])
    elif command == "compare" and len(arguments) == 3:
        compare(arguments[1], arguments[2])
    else:
        print(__doc__.strip())
        sys.exit(2)


if __name__ == "__main__":
    main()
