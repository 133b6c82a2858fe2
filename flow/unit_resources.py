#!/usr/bin/env python3
"""Count the cells of each unit in a routed nextpnr-ecp5 design or a joined Yosys netlist."""
import argparse
import collections
import json
import sys

# UNITS
# Cells are named after their hierarchy, and nextpnr's own cells (constants,
# carry feeds) are counted under the unit of the cell they were packed with
# when their name says so, and as "other" otherwise.
UNITS = [
    ("u_engine.g_slice[0].u_slice", "slice 0"),
    ("u_engine.g_slice[1].u_slice", "slice 1"),
    ("u_engine.g_slice[2].u_slice", "slice 2"),
    ("u_engine.g_slice[3].u_slice", "slice 3"),
    ("u_engine.u_classifier", "classifier"),
    ("u_engine.u_scheduler", "dispatch scheduler"),
    ("u_engine.u_status", "status builder"),
    ("u_engine.u_park", "park and retry manager"),
    ("u_engine", "engine links, trace and top"),
    ("u_shell.front_link", "front link endpoint"),
    ("u_shell.back_link", "back-end link endpoint"),
    ("u_shell.sram", "SRAM controller"),
    ("u_shell", "host port, clocks, resets, monitors"),
]


def unit_of(name):
    for prefix, label in UNITS:
        if name.startswith(prefix + ".") or name.startswith(prefix + "_"):
            return label
    return "pins and other"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("routed")
    args = parser.parse_args()

    modules = json.load(open(args.routed))["modules"]
    tops = [m for m in modules if m == "top" or modules[m].get("attributes", {}).get("top")]
    if len(tops) != 1:
        print(f"unit_resources: {args.routed} has {len(tops)} top modules")
        return 1
    cells = modules[tops[0]]["cells"]
    counts = collections.defaultdict(collections.Counter)
    for name, cell in cells.items():
        kind = cell["type"]
        unit = unit_of(name)
        # A joined netlist before packing has LUT4, CCU2C (two LUTs) and TRELLIS_DPR16X4 (four LUTs as RAM).
        if kind == "LUT4":
            counts[unit]["LUT4"] += 1
        elif kind == "CCU2C":
            counts[unit]["LUT4"] += 2
        elif kind == "TRELLIS_DPR16X4":
            counts[unit]["LUT RAM"] += 4
        elif kind == "TRELLIS_COMB":
            mode = cell["parameters"].get("MODE", "LOGIC")
            counts[unit]["LUT4" if mode != "DPRAM" else "LUT RAM"] += 1
        elif kind == "TRELLIS_FF":
            counts[unit]["FF"] += 1
        elif kind == "DP16KD":
            counts[unit]["DP16KD"] += 1
    if not counts:
        print(f"unit_resources: no cells in {args.routed}")
        return 1

    columns = ["LUT4", "LUT RAM", "FF", "DP16KD"]
    total = collections.Counter()
    print("| Unit | " + " | ".join(columns) + " |")
    print("|---|" + "---:|" * len(columns))
    for _, label in UNITS + [(None, "pins and other")]:
        if label not in counts:
            continue
        total.update(counts[label])
        print(f"| {label} | " + " | ".join(f"{counts[label][c]:,}" for c in columns) + " |")
    print("| total | " + " | ".join(f"{total[c]:,}" for c in columns) + " |")
    return 0


if __name__ == "__main__":
    sys.exit(main())
