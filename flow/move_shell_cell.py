#!/usr/bin/env python3
import argparse
import json
import sys

from shell_cells import is_shell


def main():
    parser = argparse.ArgumentParser(description="Copy a routed image with one shell flip-flop moved to a free BEL.")
    parser.add_argument("routed")
    parser.add_argument("output")
    args = parser.parse_args()

    design = json.load(open(args.routed))
    top = next(iter(design["modules"].values()))
    used = {cell["attributes"].get("NEXTPNR_BEL") for cell in top["cells"].values()}
    for name, cell in sorted(top["cells"].items()):
        if cell["type"] != "TRELLIS_FF" or not is_shell(name) or name.startswith("$"):
            continue
        bel = cell["attributes"]["NEXTPNR_BEL"]
        head, slot = bel.rsplit(".", 1)
        for other in ("FF0", "FF1"):
            target = f"{head}.{other}"
            if other != slot and target not in used:
                cell["attributes"]["NEXTPNR_BEL"] = target
                json.dump(design, open(args.output, "w"))
                print(f"move_shell_cell: {name} moved from {bel} to {target} in {args.output}")
                return 0
    raise SystemExit("move_shell_cell: found no shell flip-flop with a free neighbour BEL")


if __name__ == "__main__":
    sys.exit(main())
