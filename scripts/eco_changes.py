#!/usr/bin/env python3
"""Instance changes of a level's ECO, from the table that flow/eco.tcl writes.

Usage: python3 scripts/eco_changes.py LEVEL CHANGES_TSV OUTPUT
"""

import re
import sys
from collections import Counter
from pathlib import Path

COLUMNS = ["instance", "start_master", "final_master", "start_x", "start_y", "start_orientation",
           "final_x", "final_y", "final_orientation", "cause", "connections"]
ORIENTATIONS = {"R0", "R90", "R180", "R270", "MX", "MY", "MXR90", "MYR90"}
CAUSES = {"banned", "repair", "port_skew"}
COMMAND = "make eco-changes"


def read_table(level, path):
    problems = []
    if not path.is_file():
        return None, [f"{path} is missing"]
    lines = path.read_text().splitlines()
    header = re.match(r"^# (\S+): (\d+) instances changed$", lines[0]) if lines else None
    if not header:
        return None, [f"{path} line 1: not the ECO's header line"]
    if header.group(1) != level:
        problems.append(f"line 1: the table is of {header.group(1)}, not {level}")
    if len(lines) < 2 or lines[1].split("\t") != COLUMNS:
        return None, problems + [f"line 2: columns are not {' '.join(COLUMNS)}"]

    rows = []
    seen = set()
    for number, line in enumerate(lines[2:], 3):
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            problems.append(f"line {number}: {len(fields)} fields, not {len(COLUMNS)}")
            continue
        row = dict(zip(COLUMNS, fields))
        name = row["instance"]
        if not name or name in seen:
            problems.append(f"line {number}: instance '{name}' is empty or repeated")
        seen.add(name)
        sides = []
        for side in ("start", "final"):
            values = [row[f"{side}_{key}"] for key in ("master", "x", "y", "orientation")]
            if values == ["-"] * 4:
                sides.append(None)
                continue
            master, x, y, orientation = values
            if not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", master):
                problems.append(f"line {number}: {side} master '{master}' is not a cell name")
            if not all(re.fullmatch(r"-?\d+(\.\d+)?", value) for value in (x, y)):
                problems.append(f"line {number}: {side} location '{x} {y}' is not a number pair")
            if orientation not in ORIENTATIONS:
                problems.append(f"line {number}: {side} orientation '{orientation}' is unknown")
            sides.append(values)
        if row["connections"] != "-":
            for item in row["connections"].split("; "):
                if not re.fullmatch(r"\S+ \S+ > \S+", item):
                    problems.append(f"line {number}: connection '{item}' is not 'PIN START_NET > FINAL_NET'")
            if None in sides:
                problems.append(f"line {number}: {name} is added or removed, so it has no reconnected pins")
        if sides == [None, None]:
            problems.append(f"line {number}: {name} has neither a start nor a final cell")
        elif sides[0] == sides[1] and row["connections"] == "-":
            problems.append(f"line {number}: {name} is unchanged")
        if row["cause"] not in CAUSES:
            problems.append(f"line {number}: cause '{row['cause']}' is not one of {sorted(CAUSES)}")
        elif row["cause"] == "banned" and (sides[0] is None or sides[1] is None or sides[0][0] == sides[1][0]):
            problems.append(f"line {number}: {name} is marked banned but no master was replaced")
        rows.append(row)
    if len(lines) - 2 != int(header.group(2)):
        problems.append(f"the header counts {header.group(2)} instances, the table holds {len(lines) - 2} rows")
    return rows, problems


def vt_base(master):
    match = re.fullmatch(r"(.*)_ASAP7_75t_(L|R|SL)", master)
    return match.group(1) if match else None


def classify(row):
    start, final = row["start_master"], row["final_master"]
    kinds = []
    if start == "-":
        return ["added"]
    if final == "-":
        return ["removed"]
    if start != final:
        if row["cause"] == "banned":
            kinds.append("banned cell replaced")
        elif vt_base(start) is not None and vt_base(start) == vt_base(final):
            kinds.append("Vt swap")
        else:
            kinds.append("resized")
    start_place = [row[key] for key in ("start_x", "start_y", "start_orientation")]
    final_place = [row[key] for key in ("final_x", "final_y", "final_orientation")]
    if start_place != final_place:
        kinds.append("moved")
    if row["connections"] != "-":
        kinds.append("reconnected")
    return kinds


def location(row, side):
    if row[f"{side}_master"] == "-":
        return "-"
    return f"{row[f'{side}_x']} {row[f'{side}_y']} {row[f'{side}_orientation']}"


def table(headings, rows):
    widths = [max(len(str(item)) for item in column) for column in zip(headings, *rows)]
    lines = ["  ".join(str(item).ljust(width) for item, width in zip(line, widths)).rstrip()
             for line in [headings, ["-" * width for width in widths], *rows]]
    return lines


def report(level, source, rows):
    kinds = Counter(kind for row in rows for kind in classify(row))
    swapped = [row for row in rows if row["start_master"] not in ("-", row["final_master"]) and row["final_master"] != "-"]
    lines = [f"Generated by scripts/eco_changes.py from {source} ({COMMAND}). Do not edit by hand.", "",
             f"{level}: instance changes of the late kit update ECO against the level's stock-kit final database", ""]

    summary = [
        ["added", kinds["added"]],
        ["removed", kinds["removed"]],
        ["swapped (master changed)", len(swapped)],
        ["  banned cell replaced", kinds["banned cell replaced"]],
        ["  Vt swap", kinds["Vt swap"]],
        ["  resized", kinds["resized"]],
        ["moved", kinds["moved"]],
        ["reconnected", kinds["reconnected"]],
        ["instances changed", len(rows)],
    ]
    lines += table(["Change", "Instances"], summary) + [""]

    swaps = Counter((row["start_master"], row["final_master"], row["cause"]) for row in swapped)
    if swaps:
        lines += ["Swaps by master"] + table(
            ["Count", "Start master", "Final master", "Cause"],
            [[count, start, final, cause] for (start, final, cause), count in sorted(swaps.items(), key=lambda item: (-item[1], item[0]))]) + [""]
    for kind, column in (("added", "final_master"), ("removed", "start_master")):
        masters = Counter(row[column] for row in rows if classify(row) == [kind])
        if masters:
            lines += [f"{kind.capitalize()} by master"] + table(
                ["Count", "Master"], [[count, master] for master, count in sorted(masters.items(), key=lambda item: (-item[1], item[0]))]) + [""]

    reconnected = [row for row in rows if row["connections"] != "-"]
    if reconnected:
        lines += ["Reconnected pins (pin, start net > final net)"] + table(
            ["Instance", "Cause", "Pins"],
            [[row["instance"], row["cause"], row["connections"]] for row in reconnected]) + [""]

    lines += ["Instances (locations in um: x, y, orientation)"] + table(
        ["Change", "Instance", "Start master", "Final master", "Start location", "Final location"],
        [[", ".join(classify(row)), row["instance"], row["start_master"], row["final_master"],
          location(row, "start"), location(row, "final")] for row in rows])
    return "\n".join(lines) + "\n"


def main():
    if len(sys.argv) != 4:
        raise SystemExit(__doc__)
    level, source, output = sys.argv[1], Path(sys.argv[2]), Path(sys.argv[3])
    rows, problems = read_table(level, source)
    if problems:
        for problem in problems[:20]:
            print(f"FAIL: {problem}")
        if len(problems) > 20:
            print(f"... and {len(problems) - 20} more")
        count = f"{len(problems)} problem{'s' if len(problems) > 1 else ''}"
        print(f"eco_changes {level}: FAIL, {count} in {source}, {output} left as it was")
        return 1

    # The report is replaced only whole, so a failed run leaves the committed one as it was.
    partial = output.with_name(output.name + ".new")
    partial.write_text(report(level, source, rows))
    partial.replace(output)
    print(f"eco_changes {level}: {len(rows)} instances changed, written to {output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
