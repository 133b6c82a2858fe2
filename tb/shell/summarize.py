#!/usr/bin/env python3
import argparse
import os
import re
import sys


def read_log(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        return None, str(error)
    return lines, None


def read_known(path):
    known = {}
    problems = []
    lines, error = read_log(path)
    if lines is None:
        return known, [error]
    for line in lines:
        if not line.strip() or line.startswith("#"):
            continue
        name, _, reason = line.partition(" ")
        if "/" not in name or not reason.strip():
            problems.append(f"{path}: entry {name} needs bench/check and a reason")
            continue
        known[name] = reason.strip()
    return known, problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("logs", nargs="*", help="log files of normal runs")
    parser.add_argument("--expect", action="append", default=[], metavar="LOG:CHECK",
                        help="a bad-input run whose named check must fail")
    parser.add_argument("--known", metavar="FILE",
                        help="known misses, one bench/check and its reason a line")
    args = parser.parse_args()

    passed = failed = known_count = 0
    known = {}
    if args.known:
        known, problems = read_known(args.known)
        for problem in problems:
            print(f"FAIL {problem}")
            failed += 1
    benches = {}

    for path in args.logs:
        lines, error = read_log(path)
        if lines is None:
            print(f"FAIL {path}: {error}")
            failed += 1
            continue
        bench = os.path.basename(path)
        bench = bench[:-4] if bench.endswith(".log") else bench
        passes = [line for line in lines if line.startswith("PASS ")]
        fails = [line for line in lines if line.startswith("FAIL ")]
        done = any(re.match(r"DONE \S+ \d+ passed, \d+ failed", line) for line in lines)
        exit_line = [line for line in lines if line.startswith("EXIT ")]
        benches[bench] = ({line.split()[1] for line in passes if len(line.split()) > 1},
                          {line.split()[1] for line in fails if len(line.split()) > 1})
        for line in fails:
            name = f"{bench}/{line.split()[1]}" if len(line.split()) > 1 else ""
            if name in known:
                print(f"KNOWN {path}: {line}")
                known_count += 1
            else:
                print(f"{path}: {line}")
                failed += 1
        passed += len(passes)
        # A run that crashed or timed out before its DONE line is a failure.
        if not done:
            print(f"FAIL {path}: no DONE line, the run did not finish")
            failed += 1
        if exit_line and exit_line[-1] != "EXIT 0":
            print(f"FAIL {path}: {exit_line[-1]}")
            failed += 1

    # A listed check must have run and failed, so that the list follows the RTL.
    for name, reason in sorted(known.items()):
        bench, _, check = name.partition("/")
        if bench not in benches:
            print(f"FAIL {name}: listed as a known miss, but {bench} was not run")
            failed += 1
        elif check in benches[bench][0] and check not in benches[bench][1]:
            print(f"FAIL {name}: passes but is listed as a known miss")
            failed += 1
        elif check not in benches[bench][1]:
            print(f"FAIL {name}: listed as a known miss, but the check did not run")
            failed += 1
        else:
            print(f"known miss {name}: {reason}")

    for item in args.expect:
        path, _, check = item.partition(":")
        lines, error = read_log(path)
        if lines is None:
            print(f"FAIL {path}: {error}")
            failed += 1
            continue
        done = any(line.startswith("DONE ") for line in lines)
        caught = any(line.startswith(f"FAIL {check}") for line in lines)
        if done and caught:
            print(f"PASS {path}: {check} failed on the bad input")
            passed += 1
        else:
            print(f"FAIL {path}: {check} did not fail on the bad input")
            failed += 1

    print(f"{passed} passed, {failed} failed" + (f", {known_count} known" if args.known else ""))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
