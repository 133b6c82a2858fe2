#!/usr/bin/env python3
import argparse
import json
import re
import sys

FMAX = re.compile(r"Max frequency for clock\s+'([^']+)': ([0-9.]+) MHz \((PASS|FAIL) at ([0-9.]+) MHz\)")


def main():
    parser = argparse.ArgumentParser(description="Judge one routed nextpnr run from its log and report.")
    parser.add_argument("log")
    parser.add_argument("--report", help="JSON report written by nextpnr --report")
    parser.add_argument("--expect", default="", help="comma-separated clock targets in MHz that must all be constrained")
    parser.add_argument("--label", default="")
    args = parser.parse_args()

    try:
        lines = open(args.log).read().splitlines()
    except OSError as problem:
        raise SystemExit(f"check_timing: cannot read {args.log}: {problem}")
    problems = []
    routed = [index for index, line in enumerate(lines) if "Routing complete." in line]
    if not routed:
        problems.append("the log has no completed routing")
    after = lines[routed[-1]:] if routed else []

    clocks = {}
    for line in after:
        found = FMAX.search(line)
        if found:
            clocks[found.group(1)] = (float(found.group(2)), float(found.group(4)), found.group(3))
    for name, (achieved, target, verdict) in sorted(clocks.items()):
        if verdict != "PASS" or achieved < target:
            problems.append(f"clock {name} reaches {achieved:.2f} MHz against {target:.2f} MHz")
    # EXPECTED CLOCKS
    # The internal clocks take derived constraints, so a wrong PLL or divider
    # setting shows up here as a missing target.
    targets = sorted(target for _, target, _ in clocks.values())
    for wanted in [float(value) for value in args.expect.split(",") if value]:
        match = next((target for target in targets if abs(target - wanted) <= wanted * 0.001), None)
        if match is None:
            problems.append(f"no clock is constrained to {wanted:g} MHz")
        else:
            targets.remove(match)

    for line in lines:
        if "Hold/min time violation" in line or "does not exist in design, ignoring clock constraint" in line \
                or line.startswith("ERROR"):
            problems.append(line.strip())
    if not any("Program finished normally." in line for line in lines):
        problems.append("nextpnr did not finish normally")

    if args.report:
        try:
            report = json.load(open(args.report))
        except (OSError, ValueError) as problem:
            report = None
            problems.append(f"cannot read {args.report}: {problem}")
        if report is not None and set(report.get("fmax", {})) != set(clocks):
            problems.append("the report and the log list different clocks")

    label = args.label or args.log
    summary = ", ".join(f"{name} {achieved:.1f}/{target:.1f}" for name, (achieved, target, _) in sorted(clocks.items()))
    if problems:
        for problem in problems:
            print(f"check_timing: {label}: ERROR {problem}")
        print(f"check_timing: {label}: FAIL ({summary})")
        return 1
    print(f"check_timing: {label}: PASS, {len(clocks)} clocks met, no hold violation reported ({summary})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
