#!/usr/bin/env python3
"""Sums the line coverage of an lcov info file per RTL folder and fails below the bar."""
import collections
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: coverage_summary.py LINES.info RTL_PREFIX PERCENT")
    path, prefix, bar = sys.argv[1], sys.argv[2].rstrip("/") + "/", float(sys.argv[3])
    found = collections.Counter()
    hit = collections.Counter()
    current = None
    with open(path) as info:
        for line in info:
            line = line.strip()
            if line.startswith("SF:"):
                name = line[3:]
                at = name.find(prefix)
                current = name[at:] if at >= 0 else None
            elif line.startswith("DA:") and current:
                count = int(line[3:].split(",")[1])
                folder = current.rsplit("/", 1)[0]
                found[folder] += 1
                hit[folder] += 1 if count > 0 else 0
    if not found:
        sys.exit(f"coverage: no lines under {prefix} in {path}")
    for folder in sorted(found):
        print(f"coverage {folder:16s} {hit[folder]:6d} of {found[folder]:6d} lines, "
              f"{100.0 * hit[folder] / found[folder]:5.1f}%")
    total = 100.0 * sum(hit.values()) / sum(found.values())
    print(f"coverage total {sum(hit.values())} of {sum(found.values())} lines, {total:.1f}% (bar {bar:g}%)")
    sys.exit(0 if total >= bar else 1)


main()
