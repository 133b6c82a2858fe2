#!/usr/bin/env python3
import argparse
import json
import re
import sys

COLUMNS, ROWS, SCALE = 127, 96, 6
BEL = re.compile(r"X(\d+)/Y(\d+)/")

# GROUPS
# First match wins, so the more specific prefixes come first.
GROUPS = [
    ("front link", "u_shell.front_link.", (214, 39, 40)),
    ("back-end link", "u_shell.back_link.", (31, 119, 180)),
    ("SRAM and trace", ("u_shell.sram.", "u_shell.trace_fifo."), (44, 160, 44)),
    ("host port", ("u_shell.qspi.", "u_shell.regs.", "u_shell.counters."), (148, 103, 189)),
    ("other shell", "u_shell.", (140, 86, 75)),
    ("engine slices", "u_engine.g_slice", (255, 127, 14)),
    ("other engine", "u_engine.", (127, 127, 127)),
]
OTHER = ("I/O, constants, carry feeds", (23, 190, 207))


def group_of(name):
    for label, prefixes, colour in GROUPS:
        if name.startswith(prefixes):
            return label, colour
    return OTHER


def main():
    parser = argparse.ArgumentParser(description="Draw the placement of a routed image as SVG, one dot per cell.")
    parser.add_argument("routed")
    parser.add_argument("output")
    args = parser.parse_args()

    top = next(iter(json.load(open(args.routed))["modules"].values()))
    width, height = COLUMNS * SCALE, ROWS * SCALE
    shapes, counts = [], {}
    for name, cell in top["cells"].items():
        found = BEL.match(cell.get("attributes", {}).get("NEXTPNR_BEL", ""))
        if not found:
            continue
        label, colour = group_of(name)
        counts[label] = counts.get(label, 0) + 1
        x, y = int(found.group(1)) * SCALE, int(found.group(2)) * SCALE
        size = SCALE if cell["type"] in ("DP16KD", "EHXPLLL") else 2
        shapes.append(f'<rect x="{x}" y="{y}" width="{size}" height="{size}" fill="rgb{colour}"/>')

    # LEGEND
    for index, (label, colour) in enumerate([(label, colour) for label, _, colour in GROUPS] + [OTHER]):
        top_edge = 10 + index * 18
        shapes.append(f'<rect x="{width + 10}" y="{top_edge}" width="12" height="12" fill="rgb{colour}"/>')
        shapes.append(f'<text x="{width + 28}" y="{top_edge + 11}" font-family="DejaVu Sans" font-size="12">'
                      f'{label} ({counts.get(label, 0)})</text>')

    with open(args.output, "w") as out:
        out.write(f'<svg xmlns="http://www.w3.org/2000/svg" width="{width + 200}" height="{height}">\n')
        out.write(f'<rect x="0" y="0" width="{width + 200}" height="{height}" fill="white"/>\n')
        out.write(f'<rect x="0" y="0" width="{width}" height="{height}" fill="none" stroke="black"/>\n')
        out.write("\n".join(shapes) + "\n</svg>\n")
    print(f"plot_placement: {sum(counts.values())} cells drawn to {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
