#!/usr/bin/env python3
import argparse
import re
import sys


def read_log(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        return None, str(error)
    return lines, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("logs", nargs="*", help="log files of normal runs")
    parser.add_argument("--expect", action="append", default=[], metavar="LOG:CHECK",
                        help="a bad-input run whose named check must fail")
    args = parser.parse_args()

    passed = failed = 0

    for path in args.logs:
        lines, error = read_log(path)
        if lines is None:
            print(f"FAIL {path}: {error}")
            failed += 1
            continue
        passes = [line for line in lines if line.startswith("PASS ")]
        fails = [line for line in lines if line.startswith("FAIL ")]
        done = any(re.match(r"DONE \S+ \d+ passed, \d+ failed", line) for line in lines)
        exit_line = [line for line in lines if line.startswith("EXIT ")]
        for line in fails:
            print(f"{path}: {line}")
        passed += len(passes)
        failed += len(fails)
        # A run that crashed or timed out before its DONE line is a failure.
        if not done:
            print(f"FAIL {path}: no DONE line, the run did not finish")
            failed += 1
        if exit_line and exit_line[-1] != "EXIT 0":
            print(f"FAIL {path}: {exit_line[-1]}")
            failed += 1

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

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
