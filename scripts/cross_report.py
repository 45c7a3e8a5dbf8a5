#!/usr/bin/env python3
# ==============================================================================
# cross_report.py : cross-partition tables joined into the report
# ==============================================================================
"""Usage: cross_report.py --tables DIR --out DIR --runs SLICE TOP --corners SS FF
          --input "CORNER LABEL=PATH"... --stitch LOG --session CORNER=LOG...
"""

import argparse
import csv
import hashlib
import os
import re
import subprocess
import sys

PATH_HEADER = ["launch_partition", "launch_instance", "launch_pin", "launch_clock",
               "capture_partition", "capture_instance", "capture_pin", "capture_clock",
               "launch_arrival_ps", "capture_arrival_ps"]
TAP_HEADER = ["instance", "clock", "loads", "arrival_ps"]
LEVEL_HEADER = ["clock", "group", "registers", "least_ps", "mean_ps", "most_ps"]
CHECKS = {"SS": ["hold", "setup"], "FF": ["hold"]}
CLASSES = ["slice_to_spine", "spine_to_slice", "partner", "slice_to_slice", "same_slice",
           "spine_to_spine", "port_to_slice", "slice_to_port", "port_to_spine", "spine_to_port"]
CSV_LIMIT = 1.5e6


def fail(message):
    print(f"FAIL  cross_report: {message}")
    sys.exit(1)


# A table without its closing line, or with another count, was cut short
def read_table(path, header):
    if not os.path.isfile(path):
        fail(f"missing table {path}")
    with open(path) as table:
        lines = table.read().split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    if not lines or lines[0].split("\t") != header:
        fail(f"{path}: header is not {' '.join(header)}")
    closing = re.fullmatch(r"# end (\d+) rows", lines[-1]) if len(lines) > 1 else None
    rows = [line.split("\t") for line in lines[1:-1]]
    if not closing or int(closing.group(1)) != len(rows):
        fail(f"{path}: no closing line for {len(rows)} rows, the table is incomplete")
    for row in rows:
        if len(row) != len(header):
            fail(f"{path}: cannot read line {' '.join(row)}")
    return rows


def number(text, where):
    try:
        return float(text)
    except ValueError:
        fail(f"{where}: {text!r} is not a number")


def kind(partition):
    return "slice" if partition.startswith("u_slice") else partition


def path_class(launch, capture):
    if kind(launch) == "slice" and kind(capture) == "slice":
        first, second = int(launch[7:]), int(capture[7:])
        if first == second:
            return "same_slice"
        return "partner" if abs(first - second) == 4 else "slice_to_slice"
    return f"{kind(launch)}_to_{kind(capture)}"


def worst(values):
    values = [value for value in values if value is not None]
    return min(values) if values else None


def show(value):
    return "none" if value is None else f"{value:.1f}"


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()[:12]


def figure(log, name):
    with open(log, errors="replace") as text:
        for line in text:
            words = line.split()
            if len(words) == 3 and words[:2] == ["FIGURE", name]:
                return words[2]
    fail(f"{log}: no figure {name}")


def table(lines, header, rows, widths=None):
    lines += ["", ".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for row in [header] + rows:
        for index, cell in enumerate(row):
            text = str(cell) if str(cell) != "" else "\\-"
            lines.append(f"   {'*' if index == 0 else ' '} - {text}")
    lines.append("")


def section(lines, title):
    lines += ["", title, "=" * len(title), ""]


def main():
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("--tables", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--runs", nargs=2, required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--input", action="append", default=[])
    parser.add_argument("--stitch", required=True)
    parser.add_argument("--session", action="append", default=[])
    options = parser.parse_args()
    slice_run, top_run = options.runs
    sessions = dict(item.split("=", 1) for item in options.session)

    # --------------------------------------------------------------------------
    # Corner tables
    # --------------------------------------------------------------------------
    for corner in CHECKS:
        if corner not in options.corners or corner not in sessions:
            fail(f"corner {corner} missing, the report needs {' and '.join(CHECKS)}")
    paths, taps, levels = {}, {}, {}
    for corner, checks in CHECKS.items():
        header = PATH_HEADER + [f"{check}_ps" for check in checks]
        where = f"{options.tables}/paths_{corner}.tsv"
        found = {}
        for row in read_table(where, header):
            key = (row[1], row[2], row[5], row[6])
            if key in found:
                fail(f"{where}: pair {key[0]}/{key[1]} -> {key[2]}/{key[3]} listed twice")
            record = dict(zip(header, row))
            for check in checks:
                text = record[f"{check}_ps"]
                record[check] = None if text == "none" else number(text, where)
            for end in ("launch", "capture"):
                text = record[f"{end}_arrival_ps"]
                if (text == "port") != (record[f"{end}_partition"] == "port"):
                    fail(f"{where}: {end} arrival {text} at partition {record[f'{end}_partition']}")
                record[f"{end}_arrival"] = None if text == "port" else number(text, where)
            found[key] = record
        if not found:
            fail(f"{where}: no path")
        paths[corner] = found
        taps[corner] = {(row[0], row[1]): number(row[3], corner) for row in
                        read_table(f"{options.tables}/taps_{corner}.tsv", TAP_HEADER)}
        levels[corner] = {(row[0], row[1]): row for row in
                          read_table(f"{options.tables}/levels_{corner}.tsv", LEVEL_HEADER)}

    # Every pair with a hold check at SS has one at FF, and no other
    slow, fast = paths["SS"], paths["FF"]
    slow_hold = {key for key, record in slow.items() if record["hold"] is not None}
    fast_hold = {key for key, record in fast.items() if record["hold"] is not None}
    for name, extra in (("SS", slow_hold - fast_hold), ("FF", fast_hold - slow_hold)):
        if extra:
            key = sorted(extra)[0]
            fail(f"{len(extra)} pairs with hold at {name} only, first {key[0]}/{key[1]} -> {key[2]}/{key[3]}")
    if set(taps["SS"]) != set(taps["FF"]) or set(levels["SS"]) != set(levels["FF"]):
        fail("the corners list other taps or register groups")

    # --------------------------------------------------------------------------
    # Rows
    # --------------------------------------------------------------------------
    rows = []
    for key, record in slow.items():
        launch, capture = record["launch_arrival"], record["capture_arrival"]
        rows.append({
            "class": path_class(record["launch_partition"], record["capture_partition"]),
            "launch": record["launch_partition"], "capture": record["capture_partition"],
            "launch_instance": key[0], "launch_pin": key[1], "launch_clock": record["launch_clock"],
            "capture_instance": key[2], "capture_pin": key[3], "capture_clock": record["capture_clock"],
            "launch_arrival": launch, "capture_arrival": capture,
            "skew": None if launch is None or capture is None else capture - launch,
            "hold_SS": record["hold"], "hold_FF": fast[key]["hold"] if key in fast else None,
            "setup_SS": record["setup"]})
    unknown = {row["class"] for row in rows} - set(CLASSES)
    if unknown:
        fail(f"paths of an unknown class: {' '.join(sorted(unknown))}")
    rows.sort(key=lambda row: (CLASSES.index(row["class"]),
                               row["hold_SS"] if row["hold_SS"] is not None else float("inf"),
                               row["launch_instance"], row["capture_instance"]))

    os.makedirs(options.out, exist_ok=True)
    csv_path = os.path.join(options.out, "cross_partition.csv")
    columns = ["class", "launch_instance", "launch_pin", "launch_clock", "capture_instance", "capture_pin",
               "capture_clock", "launch_arrival_ps", "capture_arrival_ps", "skew_ps",
               "hold_SS_ps", "hold_FF_ps", "setup_SS_ps"]
    with open(csv_path, "w", newline="") as listing:
        writer = csv.writer(listing, lineterminator="\n")
        writer.writerow([f"# Generated by make cross-report (scripts/cross_report.sh) from runs {slice_run} and {top_run}"])
        writer.writerow(columns)
        for row in rows:
            arrivals = ["" if row[name] is None else f"{row[name]:.1f}"
                        for name in ("launch_arrival", "capture_arrival", "skew")]
            writer.writerow([row["class"], row["launch_instance"], row["launch_pin"], row["launch_clock"],
                             row["capture_instance"], row["capture_pin"], row["capture_clock"], *arrivals,
                             show(row["hold_SS"]), show(row["hold_FF"]), show(row["setup_SS"])])
    csv_size = os.path.getsize(csv_path)

    # --------------------------------------------------------------------------
    # Summaries
    # --------------------------------------------------------------------------
    class_rows = []
    for name in CLASSES:
        members = [row for row in rows if row["class"] == name]
        if not members:
            continue
        skews = [row["skew"] for row in members if row["skew"] is not None]
        class_rows.append([name.replace("_", " "), len(members),
                           show(worst(row["hold_SS"] for row in members)),
                           show(worst(row["hold_FF"] for row in members)),
                           show(worst(row["setup_SS"] for row in members)),
                           show(min(skews)) if skews else "", show(max(skews)) if skews else "",
                           sum(row["hold_SS"] is None for row in members),
                           sum(row["setup_SS"] is None for row in members)])

    instances = sorted({row[side] for row in rows for side in ("launch", "capture")
                        if row[side].startswith("u_slice")}, key=lambda name: int(name[7:]))
    slice_rows = []
    for instance in instances:
        members = [row for row in rows if instance in (row["launch"], row["capture"])]
        slice_rows.append([instance,
                           sum(row["launch"] == instance and row["class"] == "slice_to_spine" for row in members),
                           sum(row["capture"] == instance and row["class"] == "spine_to_slice" for row in members),
                           sum(row["class"] == "partner" for row in members),
                           sum(row["class"] not in ("slice_to_spine", "spine_to_slice", "partner") for row in members),
                           show(worst(row["hold_SS"] for row in members)),
                           show(worst(row["hold_FF"] for row in members)),
                           show(worst(row["setup_SS"] for row in members))])

    worst_rows = []
    for name in CLASSES:
        members = [row for row in rows if row["class"] == name]
        for check in ("hold_SS", "hold_FF", "setup_SS"):
            timed = [row for row in members if row[check] is not None]
            if timed:
                row = min(timed, key=lambda item: item[check])
                worst_rows.append([name.replace("_", " "), check.replace("_", " at "), show(row[check]),
                                   f"``{row['launch_instance']}/{row['launch_pin']}``".replace("``/", "``"),
                                   f"``{row['capture_instance']}/{row['capture_pin']}``".replace("``/", "``")])

    tap_rows = []
    for instance in sorted({name for name, _ in taps["SS"]}, key=lambda name: int(name[7:])):
        tap_rows.append([instance] + [show(taps[corner][(instance, clock)])
                                      for clock in ("clk", "ring_clk") for corner in ("SS", "FF")])
    spread_row = ["spread"]
    for clock in ("clk", "ring_clk"):
        for corner in ("SS", "FF"):
            values = [time for (instance, name), time in taps[corner].items() if name == clock]
            spread_row.append(show(max(values) - min(values)))
    tap_rows.append(spread_row)

    level_rows = []
    group_names = {"spine": "spine registers", "slices": "registers inside the slices",
                   "sram": "SRAM clock pins"}
    for clock in ("clk", "ring_clk"):
        for group in group_names:
            if (clock, group) not in levels["SS"]:
                continue
            slow_row, fast_row = levels["SS"][(clock, group)], levels["FF"][(clock, group)]
            least, most = number(slow_row[3], "levels"), number(slow_row[5], "levels")
            level_rows.append([clock, group_names[group], slow_row[2], slow_row[3], slow_row[4], slow_row[5],
                               show(most - least), fast_row[3], fast_row[5]])
    balanced = [levels["SS"][("clk", group)] for group in ("spine", "slices") if ("clk", group) in levels["SS"]]
    if len(balanced) != 2:
        fail("no clk registers of the spine or of the slices")
    insertion = max(number(row[5], "levels") for row in balanced)
    skew = insertion - min(number(row[3], "levels") for row in balanced)

    # --------------------------------------------------------------------------
    # Figures of the sessions
    # --------------------------------------------------------------------------
    with open(options.stitch) as log:
        stitch = log.read().strip()
    joined = re.search(r"(\d+) boundary nets over (\d+) instances", stitch)
    if not joined:
        fail(f"{options.stitch}: cannot read the joined boundary nets")
    annotation = {}
    for corner in CHECKS:
        for item in ("unannotated_drivers", "partially_annotated_drivers", "unloaded_drivers"):
            annotation[corner, item] = int(figure(sessions[corner], f"{item}_func_{corner}"))
        if annotation[corner, "unannotated_drivers"] or annotation[corner, "partially_annotated_drivers"]:
            fail(f"corner {corner}: parasitics incomplete")
    unchecked = int(figure(sessions["SS"], "cross_report_unchecked_SS"))
    if unchecked != sum(row["hold_SS"] is None for row in rows) + sum(row["setup_SS"] is None for row in rows):
        fail("the pairs without a check differ from the session's count")

    missed = [row for row in rows for check in ("hold_SS", "hold_FF") if row[check] is not None and row[check] < 0]
    commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True).stdout.strip()
    changed = subprocess.run(["git", "status", "--porcelain", "--", "scripts/cross_report.sh",
                              "scripts/cross_report.tcl", "scripts/cross_report.py"],
                             capture_output=True, text=True).stdout.strip()
    if not commit:
        fail("no git commit for the generator")
    generator = f"commit {commit}" + (", with uncommitted changes to the generator" if changed else "")

    # --------------------------------------------------------------------------
    # Document
    # --------------------------------------------------------------------------
    title = f"Cross-partition timing of runs {slice_run} and {top_run}"
    lines = ["..", "   " + "=" * 74, "   cross_partition.rst",
             "   Paths, arrivals and slack across the slice boundary", "   " + "=" * 74, "",
             "#" * len(title), title, "#" * len(title), ""]
    lines += [
        f"Rockfowl-RQS places the hardened slice ``rqs_slice`` {len(instances)} times around the spine of "
        f"``rqs_top``. This report lists every timing path that crosses a slice pin, with its clock "
        f"arrivals, skew and slack, and the clock insertion at each slice tap and at the registers of each "
        f"level. It is generated by ``make cross-report`` (``scripts/cross_report.sh``, ``.tcl`` and "
        f"``.py``, {generator}) from the final data of slice run {slice_run} and top run {top_run}, and "
        f"every figure in it is computed from that data."]

    section(lines, "1 Inputs")
    lines.append("Both levels are timed flat in OpenSTA, with both netlists and their extracted parasitics "
                 "read together. The following files were read (the digest is the start of each file's SHA-256).")
    input_rows = []
    for item in options.input:
        label, path = item.split("=", 1)
        corner, name = label.split(" ", 1)
        if not os.path.isfile(path):
            fail(f"missing input {path}")
        input_rows.append([corner, name, f"``{path}``", f"{os.path.getsize(path):,}", digest(path)])
    table(lines, ["Corner", "Input", "File", "Bytes", "Digest"], input_rows)
    lines.append(f"The boundary nets of the two levels are joined at the slice pins ({joined.group(1)} nets "
                 f"over {joined.group(2)} instances). Every loaded driver is annotated at both corners:")
    table(lines, ["Corner", "Unannotated", "Partially annotated", "Without load"],
          [[corner, annotation[corner, "unannotated_drivers"], annotation[corner, "partially_annotated_drivers"],
            annotation[corner, "unloaded_drivers"]] for corner in CHECKS])

    section(lines, "2 Method")
    lines += [
        "The functional SDC of the top is read with every clock propagated through the trees of both levels. "
        "Cells and nets are derated by 5% early and late, and the SRAMs, whose views are typical only, by "
        "10%. The SDC's clock uncertainty applies. Hold is timed at SS and FF, setup at SS.",
        "",
        "A path is one pair of launch and capture pins whose timing path passes through a slice pin other "
        "than ``clk`` and ``ring_clk``. Every distinct path to each endpoint through those pins is listed, "
        "and each pair keeps its worst slack. The report stops if an endpoint reaches the listing depth, or "
        "if a pair lacks a check that the timer, asked for that pair alone, still finds. The class follows "
        "from the partitions of the two pins. A partner path runs between mirrored slices, whose indices "
        "differ by four.",
        "",
        "A clock arrival is the latency at the register's clock pin at SS, midway between early and late, "
        "as the port budgets measure it. The skew is the capture arrival minus the launch arrival, so a "
        "positive skew takes from hold. A top port has no arrival, and its skew is left empty."]

    section(lines, "3 Paths by class")
    lines.append(f"The table gives the count and the worst slack of each class, in ps. A column of pairs "
                 f"without a check counts those whose check the SDC removes ({unchecked} in all).")
    table(lines, ["Class", "Paths", "Hold SS", "Hold FF", "Setup SS", "Least skew", "Most skew",
                  "No hold", "No setup"], class_rows)
    if missed:
        lines.append(f"Hold is missed on {len(missed)} path checks, worst {show(worst(row['hold_SS'] for row in missed))} ps.")
    else:
        lines.append(f"Hold is met at SS and FF on every one of the {len(rows)} paths that has a hold check.")

    section(lines, "4 Paths by slice instance")
    lines.append("Each slice's paths are counted by direction, and its worst slacks are over every path that "
                 "launches or captures in it, in ps. Other paths run to a slice that is not the partner (the "
                 "configuration ring) or to a top port.")
    table(lines, ["Instance", "To spine", "From spine", "Partner", "Other", "Hold SS", "Hold FF", "Setup SS"],
          slice_rows)

    section(lines, "5 Worst paths")
    lines.append("The worst path of each class and check is given by its launch and capture pins.")
    table(lines, ["Class", "Check", "Slack (ps)", "Launch", "Capture"], worst_rows, widths=[12, 8, 8, 36, 36])

    section(lines, "6 Clock taps")
    lines.append("A tap is the ``clk`` or ``ring_clk`` pin of a slice instance. Its arrival is the earliest "
                 "at the loads of the slice's own clock net next to the pin, in ps.")
    table(lines, ["Instance", "clk SS", "clk FF", "ring_clk SS", "ring_clk FF"], tap_rows)

    section(lines, "7 Clock insertion by level")
    lines.append(f"The registers of each level are grouped as the insertion measurement groups them. The "
                 f"SRAM clock pins are clocked early on purpose and stand apart. Over the clk registers of "
                 f"the spine and the slices, the output port registers included, the insertion at SS is "
                 f"{insertion:.1f} ps and the skew {skew:.1f} ps.")
    table(lines, ["Clock", "Registers", "Count", "SS least", "SS mean", "SS most", "SS spread",
                  "FF least", "FF most"], level_rows)

    section(lines, "8 Listing")
    if csv_size <= CSV_LIMIT:
        lines.append(f"Every path stands in ``cross_partition.csv`` beside this report ({len(rows)} rows, "
                     f"{csv_size:,} bytes), one row a path, sorted by class and hold slack at SS. A slack of "
                     f"``none`` marks a check that the SDC removes, and an empty arrival a top port.")
    else:
        lines.append(f"The listing of {len(rows)} paths takes {csv_size:,} bytes, too many to keep beside this "
                     f"report, and stays in the build folder as ``cross_partition.csv``.")
    lines.append("")

    with open(os.path.join(options.out, "cross_partition.rst"), "w") as document:
        document.write("\n".join(lines))
    print(f"cross_report: {len(rows)} paths, {len(class_rows)} classes, {len(instances)} slices, "
          f"{'hold met' if not missed else f'{len(missed)} hold misses'}, {options.out}/cross_partition.rst")
    if missed:
        fail(f"hold missed on {len(missed)} path checks")


if __name__ == "__main__":
    main()
