#!/usr/bin/env python3
import argparse
import sys

from shell_cells import shell_placement

SHOWN = 20


def main():
    parser = argparse.ArgumentParser(description="Compare the placed shell cells of two routed images.")
    parser.add_argument("reference", help="routed JSON of the image the lock was taken from")
    parser.add_argument("other", help="routed JSON of the image placed with the lock")
    args = parser.parse_args()

    reference = shell_placement(args.reference)
    other = shell_placement(args.other)
    differences = []
    for key in sorted(set(reference) | set(other)):
        if key not in other:
            differences.append(f"{key}: only in {args.reference}")
        elif key not in reference:
            differences.append(f"{key}: only in {args.other}")
        elif reference[key] != other[key]:
            differences.append(f"{key}: {reference[key][0]} at {reference[key][1]} and {other[key][0]} at {other[key][1]}")

    if differences:
        for line in differences[:SHOWN]:
            print(f"check_shell_identity: DIFFERENT {line}")
        if len(differences) > SHOWN:
            print(f"check_shell_identity: ... {len(differences) - SHOWN} more")
        print(f"check_shell_identity: FAIL, {len(differences)} of {len(reference)} shell cells differ")
        return 1
    print(f"check_shell_identity: PASS, {len(reference)} shell cells on the same BELs in both images")
    return 0


if __name__ == "__main__":
    sys.exit(main())
