#!/usr/bin/env python3
import argparse
import hashlib
import json
import sys

HEADER = "# shell netlist sha256 "


# The digest covers what placement depends on: the shell module's ports, cells
# with their types, parameters and connections, and its net names. Attributes
# are left out, since source positions change with every edit of a comment.
def netlist_digest(path, top="shell"):
    try:
        modules = json.load(open(path))["modules"]
    except (OSError, ValueError, KeyError) as problem:
        raise SystemExit(f"shell_digest: cannot read the shell netlist {path}: {problem}")
    if top not in modules:
        raise SystemExit(f"shell_digest: {path} has no module {top}")
    module = modules[top]
    content = {
        "ports": module.get("ports", {}),
        "cells": {name: {key: cell.get(key, {}) for key in ("type", "parameters", "port_directions", "connections")}
                  for name, cell in module.get("cells", {}).items()},
        "nets": {name: net["bits"] for name, net in module.get("netnames", {}).items()},
    }
    return hashlib.sha256(json.dumps(content, sort_keys=True).encode()).hexdigest()


def lock_digest(path):
    try:
        lines = open(path).readlines()
    except OSError as problem:
        raise SystemExit(f"shell_digest: cannot read the lock {path}: {problem}")
    for line in lines:
        if line.startswith(HEADER):
            return line[len(HEADER):].strip()
        if not line.startswith("#"):
            break
    return None


def check(lock, netlist):
    recorded = lock_digest(lock)
    if recorded is None:
        raise SystemExit(f"shell_digest: {lock} records no shell netlist digest, so it cannot be matched to {netlist}")
    actual = netlist_digest(netlist)
    if recorded != actual:
        raise SystemExit(f"shell_digest: the shell netlist {netlist} ({actual[:16]}) differs from the one "
                         f"{lock} was taken from ({recorded[:16]}), so the lock must be taken again")
    return actual


def main():
    parser = argparse.ArgumentParser(description="Digest of a shell netlist, or its check against a lock.")
    parser.add_argument("netlist", help="synthesized shell netlist (JSON)")
    parser.add_argument("--lock", help="placement lock whose recorded digest must match")
    args = parser.parse_args()
    if args.lock:
        digest = check(args.lock, args.netlist)
        print(f"shell_digest: {args.netlist} matches {args.lock} ({digest[:16]})")
    else:
        print(netlist_digest(args.netlist))
    return 0


if __name__ == "__main__":
    sys.exit(main())
