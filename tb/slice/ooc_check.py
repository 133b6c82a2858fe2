#!/usr/bin/env python3
import json
import sys


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: ooc_check.py TARGET_MHZ REPORT.json [REPORT.json ...]")
    target = float(sys.argv[1])
    failed = False
    print(f"{'report':40} {'fmax MHz':>9} {'LUT4+RAM':>9} {'FF':>6} {'DP16KD':>7}")
    for path in sys.argv[2:]:
        try:
            report = json.load(open(path))
            fmax = report["fmax"]["clk"]["achieved"]
            use = report["utilization"]
            comb = use["TRELLIS_COMB"]["used"]
            ff = use["TRELLIS_FF"]["used"]
            bram = use["DP16KD"]["used"]
        except (OSError, ValueError, KeyError) as error:
            print(f"{path}: unreadable report ({error})")
            failed = True
            continue
        verdict = "meets" if fmax >= target else "MISSES"
        print(f"{path:40} {fmax:9.2f} {comb:9d} {ff:6d} {bram:7d}  {verdict} {target:.0f} MHz")
        if fmax < target:
            failed = True
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
