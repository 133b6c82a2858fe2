#!/usr/bin/env python3
import argparse
import collections
import re
import sys

# UNITS
UNITS = [
    ("link endpoint", r"rtl/link/[a-z0-9_]+\.sv"),
    ("SRAM controller", r"rtl/shell/shell_sram\.sv"),
    ("shell", r"rtl/shell/[a-z0-9_]+\.sv"),
    ("classifier", r"rtl/engine/(iu_classifier|classifier_free_list)\.sv"),
    ("slice", r"rtl/engine/(engine_slice|slice_[a-z]+|secded72)\.sv"),
    ("scheduler", r"rtl/engine/dispatch_scheduler\.sv"),
    ("status builder", r"rtl/engine/status_builder\.sv"),
    ("park and retry manager", r"rtl/engine/park_retry_manager\.sv"),
    ("engine cells", r"rtl/engine/eng_(ecc|fifo|ram|skid|trace)\.sv"),
    ("top", r"rtl/(top/ficon_top|engine/engine|pkg/ficon_pkg)\.sv"),
]


class InfoError(Exception):
    pass


def unit_of(path):
    for unit, pattern in UNITS:
        if re.fullmatch(pattern, path):
            return unit
    return None


def read_info(path, lines, toggles):
    """Adds the DA and BRDA records of one lcov file under rtl/ to lines and toggles."""
    try:
        text = open(path).read().splitlines()
    except OSError as error:
        raise InfoError(f"{path}: {error.strerror}")
    source = None
    records = 0
    for number, line in enumerate(text, 1):
        where = f"{path}:{number}"
        if line.startswith("SF:"):
            name = line[3:]
            at = name.find("rtl/")
            source = name[at:] if at >= 0 else None
            if source and not unit_of(source):
                raise InfoError(f"{where}: {source} belongs to no unit")
            records += 1
        elif line == "end_of_record":
            source = None
        elif m := re.fullmatch(r"DA:(\d+),(\d+)", line):
            if source:
                key = (source, int(m[1]))
                lines[key] = max(lines.get(key, 0), int(m[2]))
        elif m := re.fullmatch(r"BRDA:(\d+),(\d+),(\d+),(\d+|-)", line):
            if source and toggles is not None:
                key = (source, int(m[1]), int(m[2]), int(m[3]))
                toggles[key] = max(toggles.get(key, 0), 0 if m[4] == "-" else int(m[4]))
        elif re.fullmatch(r"(TN|FN|FNDA|FNF|FNH|BRF|BRH|LF|LH):.*", line) or not line.strip():
            pass
        else:
            raise InfoError(f"{where}: unparsed line '{line[:60]}'")
    if records == 0:
        raise InfoError(f"{path}: no source file records")


def ranges(numbers):
    """Folds sorted line numbers into 'a-b' ranges."""
    out = []
    for n in numbers:
        if out and n == out[-1][1] + 1:
            out[-1][1] = n
        else:
            out.append([n, n])
    return ", ".join(f"{a}" if a == b else f"{a}-{b}" for a, b in out)


def percent(hit, total):
    return 100.0 * hit / total if total else 0.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--line", action="append", required=True, help="lcov file of line or branch points")
    parser.add_argument("--toggle", action="append", default=[], help="lcov file of toggle points")
    parser.add_argument("--bar", type=float, required=True, help="least line coverage of every unit, percent")
    parser.add_argument("--uncovered", action="store_true", help="list the lines never reached")
    parser.add_argument("--markdown", action="store_true", help="print the unit table in Markdown")
    args = parser.parse_args()

    lines, toggles = {}, {}
    try:
        for path in args.line:
            read_info(path, lines, None)
        for path in args.toggle:
            read_info(path, {}, toggles)
    except InfoError as error:
        sys.exit(f"coverage: {error}")
    if not lines:
        sys.exit("coverage: no RTL lines in the line inputs")
    if args.toggle and not toggles:
        sys.exit("coverage: no RTL toggle points in the toggle inputs")

    # PER FILE
    line_found, line_hit = collections.Counter(), collections.Counter()
    toggle_found, toggle_hit = collections.Counter(), collections.Counter()
    missed = collections.defaultdict(list)
    for (source, number), count in lines.items():
        line_found[source] += 1
        if count:
            line_hit[source] += 1
        else:
            missed[source].append(number)
    for (source, *_), count in toggles.items():
        toggle_found[source] += 1
        toggle_hit[source] += 1 if count else 0

    # PER UNIT
    files = collections.defaultdict(set)
    for source in set(line_found) | set(toggle_found):
        files[unit_of(source)].add(source)
    status = 0
    rows = []
    for unit, _ in UNITS:
        if not files[unit]:
            print(f"coverage: unit {unit} has no points in the inputs")
            status = 1
            continue
        found = sum(line_found[s] for s in files[unit])
        hit = sum(line_hit[s] for s in files[unit])
        tfound = sum(toggle_found[s] for s in files[unit])
        thit = sum(toggle_hit[s] for s in files[unit])
        below = found == 0 or percent(hit, found) < args.bar
        status |= below
        rows.append((unit, hit, found, thit, tfound, below))
        if not args.markdown:
            print(f"{unit:24s} lines {hit:6d} of {found:6d} {percent(hit, found):6.1f}%   "
                  f"toggles {thit:7d} of {tfound:7d} {percent(thit, tfound):6.1f}%"
                  f"{'   BELOW ' + format(args.bar, 'g') + '%' if below else ''}")
            for source in sorted(files[unit]):
                print(f"  {source:38s} lines {line_hit[source]:6d} of {line_found[source]:6d} "
                      f"{percent(line_hit[source], line_found[source]):6.1f}%   toggles {toggle_hit[source]:7d} of "
                      f"{toggle_found[source]:7d} {percent(toggle_hit[source], toggle_found[source]):6.1f}%")

    if args.markdown:
        print("| Unit | Lines hit | Line coverage | Toggle points hit | Toggle coverage |")
        print("|---|---|---|---|---|")
        for unit, hit, found, thit, tfound, below in rows:
            print(f"| {unit} | {hit:,} of {found:,} | {percent(hit, found):.1f}% | "
                  f"{thit:,} of {tfound:,} | {percent(thit, tfound):.1f}% |")

    if args.uncovered:
        for source in sorted(missed):
            print(f"uncovered {source}: {ranges(sorted(missed[source]))}")

    hit, found = sum(line_hit.values()), sum(line_found.values())
    thit, tfound = sum(toggle_hit.values()), sum(toggle_found.values())
    print(f"coverage total: lines {hit} of {found}, {percent(hit, found):.1f}%; "
          f"toggles {thit} of {tfound}, {percent(thit, tfound):.1f}%; "
          f"{'every unit at' if not status else 'FAIL, a unit below'} {args.bar:g}% of lines")
    sys.exit(status)


main()
