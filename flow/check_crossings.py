#!/usr/bin/env python3
import argparse
import json
import re
import sys
from collections import defaultdict

SETTLE_BOUND = 3.0       # ns, first to second flop of a synchronizer
RESET_PORTS = ("LSR",)
MARK = "ficon_sync"
FIRST_STAGE = re.compile(r"(^|\.)(meta(\[\d+\])?|stage\[0\])$")


def clock_of(event):
    if not event or not event.startswith(("posedge ", "negedge ")):
        return None
    return event.split(" ", 1)[1]


def main():
    parser = argparse.ArgumentParser(description="Check the routed delay of every clock-crossing net.")
    parser.add_argument("report", help="nextpnr JSON report written with --detailed-timing-report")
    parser.add_argument("--netlist", required=True, help="routed JSON netlist, for the marked synchronizer flops")
    parser.add_argument("--log", help="nextpnr log, for the derived clock constraints")
    parser.add_argument("--related", action="append", default=[],
                        help="FROM:TO:NS for clocks of one PLL, matched as substrings of the clock names")
    parser.add_argument("--label", default="")
    args = parser.parse_args()

    try:
        report = json.load(open(args.report))
    except (OSError, ValueError) as problem:
        raise SystemExit(f"check_crossings: cannot read {args.report}: {problem}")
    nets = report.get("detailed_net_timings")
    if not nets:
        raise SystemExit(f"check_crossings: {args.report} has no detailed net timings")
    periods = {name: 1000.0 / figures["constraint"] for name, figures in report.get("fmax", {}).items()}

    # MARKED SYNCHRONIZERS
    # Synthesis puts ficon_sync on the first flop of every synchronizer, and
    # the list is taken from the netlist, so a synchronizer is found whatever
    # its nets are called.
    try:
        modules = json.load(open(args.netlist))["modules"]
    except (OSError, ValueError, KeyError) as problem:
        raise SystemExit(f"check_crossings: cannot read the netlist {args.netlist}: {problem}")
    tops = [module for module in modules.values() if "top" in module.get("attributes", {})] or list(modules.values())
    if len(tops) != 1:
        raise SystemExit(f"check_crossings: {args.netlist} has no single top module")
    marked = {name for name, cell in tops[0].get("cells", {}).items() if MARK in cell.get("attributes", {})}
    for line in open(args.log) if args.log else []:
        found = re.search(r"Derived frequency constraint of ([0-9.]+) MHz for net (\S+)", line) or \
            re.search(r"constraining clock net '([^']+)' to ([0-9.]+) MHz", line)
        if found and found.re.pattern.startswith("Derived"):
            periods.setdefault(found.group(2), 1000.0 / float(found.group(1)))
        elif found:
            periods.setdefault(found.group(1), 1000.0 / float(found.group(2)))
    related = []
    for rule in args.related:
        source, target, bound = rule.split(":")
        related.append((source, target, float(bound)))

    # CROSSING NETS
    # A net whose driver and sink sit in different clocks is the first hop of a
    # crossing. A reset asserted into another clock is asynchronous and its
    # release goes through that clock's own synchronizer, so LSR is left out.
    pairs = defaultdict(lambda: {"nets": 0, "worst": 0.0, "bound": None, "over": []})
    receivers = set()
    for net in nets:
        source = clock_of(net.get("event"))
        for end in net.get("endpoints", []):
            target = clock_of(end.get("event"))
            if source is None or target is None or source == target or end["port"] in RESET_PORTS:
                continue
            if source not in periods or target not in periods:
                raise SystemExit(f"check_crossings: clock {source} or {target} has no constraint in the report")
            bound = min(periods[source], periods[target])
            for from_part, to_part, related_bound in related:
                if from_part in source and to_part in target:
                    bound = related_bound
            delay = max(end["delay"])
            pair = pairs[(source, target)]
            pair["nets"] += 1
            pair["worst"] = max(pair["worst"], delay)
            pair["bound"] = bound if pair["bound"] is None else min(pair["bound"], bound)
            if delay > bound:
                pair["over"].append(f"{net['net']} to {end['cell']}.{end['port']} {delay:.2f} ns")
            receivers.add(end["cell"])

    # SYNCHRONIZER HOPS
    # The hop from each marked first flop to the next flop must stay under the
    # settle bound, reset synchronizers included. A register that captures held
    # or FIFO data is timed by the router's own setup check instead. A marked
    # flop without a timed hop, and a first-stage name on an unmarked flop,
    # each fail the check.
    settle = {"nets": 0, "worst": 0.0, "over": []}
    synchronizers = set()
    unmarked = []
    for net in nets:
        if clock_of(net.get("event")) is None:
            continue
        if net["driver"] not in marked:
            if FIRST_STAGE.search(net["net"]):
                unmarked.append(f"{net['net']} from {net['driver']}")
            continue
        hops = [end for end in net.get("endpoints", []) if clock_of(end.get("event")) is not None]
        if not hops:
            continue
        synchronizers.add(net["driver"])
        for end in hops:
            delay = max(end["delay"])
            settle["nets"] += 1
            settle["worst"] = max(settle["worst"], delay)
            if delay > SETTLE_BOUND:
                settle["over"].append(f"{net['net']} to {end['cell']}.{end['port']} {delay:.2f} ns")
    missing = sorted(marked - synchronizers)
    captures = receivers - synchronizers

    label = args.label or args.report
    failures = 0
    for (source, target), pair in sorted(pairs.items()):
        verdict = "over" if pair["over"] else "ok"
        print(f"check_crossings: {label}: {source} -> {target}: {pair['nets']} nets, worst {pair['worst']:.2f} ns, "
              f"bound {pair['bound']:.2f} ns, {verdict}")
        for line in pair["over"][:5]:
            print(f"check_crossings: {label}:   {line}")
        failures += len(pair["over"])
    print(f"check_crossings: {label}: synchronizer hops: {settle['nets']} from {len(synchronizers)} of {len(marked)} "
          f"marked first flops, worst {settle['worst']:.2f} ns, bound {SETTLE_BOUND:.2f} ns, "
          f"and {len(captures)} capture registers left to setup timing")
    for line in settle["over"][:10]:
        print(f"check_crossings: {label}:   {line}")
    failures += len(settle["over"])
    for name in missing:
        print(f"check_crossings: {label}:   marked synchronizer {name} has no timed hop in the report")
    for line in unmarked:
        print(f"check_crossings: {label}:   first-stage net {line} is not marked {MARK}")
    if missing or unmarked:
        print(f"check_crossings: {label}: FAIL, {len(missing)} marked synchronizers missing from the report, "
              f"{len(unmarked)} unmarked")
        return 1
    if not pairs or not synchronizers:
        print(f"check_crossings: {label}: FAIL, no crossing nets or no synchronizer found")
        return 1
    if failures:
        print(f"check_crossings: {label}: FAIL, {failures} nets over their bound")
        return 1
    print(f"check_crossings: {label}: PASS, {sum(pair['nets'] for pair in pairs.values())} crossing nets "
          f"over {len(pairs)} clock pairs within their bounds")
    return 0


if __name__ == "__main__":
    sys.exit(main())
