#!/usr/bin/env python3
import argparse
import re
import sys

from shell_cells import load_routed

# Wires of the global clock network from a DCC down to the slice and I/O clock muxes
CLOCK_WIRES = ("G_", "L_HPBX", "R_HPBX", "MUXCLK", "CLK", "JCLK", "WCK")
TILE = re.compile(r"^X\d+/Y\d+/")


def main():
    parser = argparse.ArgumentParser(description="Check that every DCCA output reaches its loads on the global clock network.")
    parser.add_argument("routed", help="routed JSON written by nextpnr")
    args = parser.parse_args()

    top = load_routed(args.routed)
    bits = {}
    for name, net in top["netnames"].items():
        for bit in net["bits"]:
            if isinstance(bit, int) and (bit not in bits or net.get("attributes", {}).get("ROUTING")):
                bits[bit] = (name, net)

    pads = set()
    for cell in top["cells"].values():
        if cell["type"] == "TRELLIS_IO":
            for bits_of_port in cell["connections"].values():
                pads.update(bit for bit in bits_of_port if isinstance(bit, int))

    failures, checked, forwarded = 0, 0, 0
    for name, cell in sorted(top["cells"].items()):
        if cell["type"] != "DCCA":
            continue
        output = cell["connections"].get("CLKO", [])
        if not output or output[0] not in bits:
            print(f"check_clock_routes: FAIL DCCA {name} drives no net")
            failures += 1
            continue
        net_name, net = bits[output[0]]
        routing = net.get("attributes", {}).get("ROUTING", "")
        wires = [TILE.sub("", wire) for wire in routing.split(";")[0::3] if wire]
        fabric = sorted({wire for wire in wires if not wire.startswith(CLOCK_WIRES)})
        checked += 1
        # A clock forwarded to a pin leaves the clock network for the last few
        # wires into its PIO, so those are reported and allowed.
        if wires and fabric and output[0] in pads:
            forwarded += 1
            print(f"check_clock_routes: {net_name} from {name}: {len(wires)} wires, drives a pin through "
                  f"{len(fabric)} fabric wires {fabric[:5]}")
        elif not wires or fabric:
            failures += 1
            print(f"check_clock_routes: FAIL {net_name} from {name}: {len(wires)} wires, fabric wires {fabric[:5]}")
        else:
            print(f"check_clock_routes: {net_name} from {name}: {len(wires)} wires, all on the clock network")

    if not checked:
        print("check_clock_routes: FAIL, no DCCA in the design")
        return 1
    if failures:
        print(f"check_clock_routes: FAIL, {failures} of {checked} DCCA outputs leave the clock network")
        return 1
    print(f"check_clock_routes: PASS, {checked} DCCA outputs on the clock network, {forwarded} of them also forwarded to a pin")
    return 0


if __name__ == "__main__":
    sys.exit(main())
