#!/usr/bin/env python3
"""Wire estimate against extraction, net by net.

Usage: python3 scripts/wire_estimate_check.py ESTIMATE.spef EXTRACTED.spef

ESTIMATE.spef is global route's estimate of a checkpoint (flow/estimate_spef.tcl) and
EXTRACTED.spef the route's extraction of the same design. For the nets in both, it prints
the ratio of extracted to estimated wire capacitance and of the sum of segment resistances,
by size of the estimate, with their medians. A net that is in one file only is counted, not
compared. It fails when either file has no nets or the two share none.
"""

import re
import statistics
import sys

UNITS = {"FF": 1e-15, "PF": 1e-12, "OHM": 1.0, "KOHM": 1e3}


def load(path):
    names = {}
    nets = {}
    c_unit = r_unit = None
    name = None
    section = None
    with open(path) as stream:
        for line in stream:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                c_unit = float(value) * UNITS[unit.upper()]
                continue
            if line.startswith("*R_UNIT"):
                value, unit = line.split()[1:3]
                r_unit = float(value) * UNITS[unit.upper()]
                continue
            if line.startswith("*D_NET"):
                fields = line.split()
                name, section = fields[1], None
                capacitance, resistance = float(fields[2]) * c_unit, 0.0
                continue
            if name is None:
                match = re.match(r"^\*(\d+) (\S+)$", line)
                if match:
                    names["*" + match.group(1)] = match.group(2)
                continue
            if line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                nets[names.get(name, name)] = (capacitance, resistance)
                name = None
            elif section == "res":
                fields = line.split()
                if len(fields) == 4:
                    resistance += float(fields[3]) * r_unit
    if c_unit is None or r_unit is None or not nets:
        raise SystemExit(f"FAIL: {path}: no units or no nets")
    return nets


def main():
    if len(sys.argv) != 3:
        raise SystemExit(__doc__)
    estimate, extracted = load(sys.argv[1]), load(sys.argv[2])
    common = [net for net in estimate if net in extracted and estimate[net][0] > 0]
    if not common:
        raise SystemExit("FAIL: the two files share no net")
    print(f"nets: {len(estimate)} estimated, {len(extracted)} extracted, {len(common)} compared")
    print(f"{'estimate (fF)':>14} {'nets':>7} {'C ratio':>8} {'R ratio':>8}")
    bins = [(0, 2), (2, 5), (5, 10), (10, 20), (20, 50), (50, 1e9)]
    for low, high in bins:
        group = [net for net in common if low <= estimate[net][0] * 1e15 < high]
        if not group:
            continue
        c_ratio = statistics.median(extracted[net][0] / estimate[net][0] for net in group)
        with_r = [net for net in group if estimate[net][1] > 0]
        r_ratio = statistics.median(extracted[net][1] / estimate[net][1] for net in with_r) if with_r else float("nan")
        label = f"{low:g}-{high:g}" if high < 1e9 else f"{low:g}-"
        print(f"{label:>14} {len(group):7d} {c_ratio:8.3f} {r_ratio:8.3f}")
    total_estimate = sum(estimate[net][0] for net in common)
    total_extracted = sum(extracted[net][0] for net in common)
    print(f"total wire capacitance: extracted / estimated = {total_extracted / total_estimate:.3f}")


if __name__ == "__main__":
    main()
