#!/usr/bin/env python3
"""List the worst endpoints of one clock in a routed nextpnr-ecp5 design."""
import argparse
import collections
import json
import re
import sys

# nextpnr prints one critical path per clock. Its report (--report with
# --detailed-timing-report) gives the arrival time at every sink pin of every
# net, for each launching clock, so every endpoint can be ranked from it.
# Setup times are those its ECP5 model gave on our critical paths.
LSR_SETUP = 0.356
SEQUENTIAL_PORTS = {
    "TRELLIS_FF": re.compile(r"^(DI|M|CE|LSR)$"),
    "DP16KD": re.compile(r"^(AD|DI|CE|WE|CS|OCE|RST)[AB]"),
    "TRELLIS_COMB": re.compile(r"^(WD|WAD\d|WRE)$"),
}
TOLERANCE = 0.01


def capture_clock(cell, port):
    if cell["type"] == "TRELLIS_FF":
        return "CLK"
    if cell["type"] == "DP16KD":
        return "CLK" + port[len(port.rstrip("0123456789")) - 1]
    return "WCK"


def unit_of(cell):
    parts = cell.split(".")
    if parts[0] == "u_engine" and len(parts) > 2:
        return ".".join(parts[:3]) if parts[1].startswith("g_") else ".".join(parts[:2])
    if parts[0] == "u_shell" and len(parts) > 2:
        return ".".join(parts[:2])
    return parts[0]


def group_of(cell):
    name = re.sub(r"(_TRELLIS_FF_Q|_LUT4_Z|\$DPRAM_COMB).*$", "", cell)
    name = re.sub(r"\.memory\.\d+\.\d+$", ".memory", name)
    return re.sub(r"\[\d+\]|_\d+$", "", name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("routed")
    parser.add_argument("report")
    parser.add_argument("--clock", default="eng_clk")
    parser.add_argument("--period", type=float, required=True, help="ns")
    parser.add_argument("--count", type=int, default=10)
    parser.add_argument("--log", help="nextpnr log whose critical path the result must match")
    args = parser.parse_args()

    design = json.load(open(args.routed))
    cells = design["modules"]["top"]["cells"]
    names = {}
    for name, net in design["modules"]["top"]["netnames"].items():
        for bit in net["bits"]:
            if isinstance(bit, int) and (bit not in names or not net.get("hide_name", 0)):
                names[bit] = name

    def clock_net(cell, port):
        bits = cell["connections"].get(port, [])
        return names.get(bits[0], "") if bits and isinstance(bits[0], int) else ""

    # ARRIVAL AT EVERY SINK PIN
    event = "posedge " + args.clock
    arrival = {}
    source_of = {}
    for net in json.load(open(args.report))["detailed_net_timings"]:
        if net["event"] != event:
            continue
        for end in net["endpoints"]:
            pin = (end["cell"], end["port"])
            if pin not in arrival or max(end["delay"]) > arrival[pin]:
                arrival[pin] = max(end["delay"])
                source_of[pin] = (net["driver"], net["port"], net["net"])
    if not arrival:
        print(f"top_paths: the report has no net timing launched by {args.clock}")
        return 1

    # CONNECTIVITY
    driver = {}
    for name, cell in cells.items():
        for port, direction in cell["port_directions"].items():
            bits = cell["connections"].get(port, [])
            if direction == "output" and bits and isinstance(bits[0], int):
                driver[bits[0]] = name

    # END POINTS OF THE SAME CLOCK
    ends = []
    for (cell_name, port), time in arrival.items():
        cell = cells.get(cell_name)
        if cell is None:
            print(f"top_paths: {cell_name} is in the report but not in {args.routed}")
            return 1
        pattern = SEQUENTIAL_PORTS.get(cell["type"])
        if pattern is None or not pattern.match(port):
            continue
        if cell["type"] == "TRELLIS_COMB" and cell["parameters"].get("MODE") != "DPRAM":
            continue
        if clock_net(cell, capture_clock(cell, port)) != args.clock:
            continue
        ends.append((time + (LSR_SETUP if port == "LSR" else 0.0), cell_name, port))
    if not ends:
        print(f"top_paths: no endpoint captured by {args.clock}")
        return 1
    ends.sort(reverse=True)

    # CHECK AGAINST NEXTPNR
    if args.log:
        reported = None
        for line in open(args.log):
            found = re.search(r"Max frequency for clock +'%s': ([0-9.]+) MHz" % re.escape(args.clock), line)
            if found:
                reported = 1000.0 / float(found.group(1))
        if reported is None:
            print(f"top_paths: {args.log} gives no frequency for {args.clock}")
            return 1
        if abs(ends[0][0] - reported) > TOLERANCE * reported:
            print(f"top_paths: worst endpoint {ends[0][0]:.2f} ns differs from nextpnr's {reported:.2f} ns")
            return 1

    # INPUT CONE
    # The report holds arrival times at register inputs only, so the path
    # itself is not traced. The cone of each endpoint is walked back to its
    # launching registers instead, and the units they belong to are listed.
    def cone(cell_name, port):
        starts = collections.Counter()
        levels = 0
        frontier = [(cell_name, port)]
        visited = set()
        while frontier:
            following = []
            for name, pin in frontier:
                bits = cells[name]["connections"].get(pin, [])
                if not bits or not isinstance(bits[0], int) or bits[0] not in driver:
                    continue
                source = driver[bits[0]]
                if source in visited:
                    continue
                visited.add(source)
                kind = cells[source]["type"]
                if kind in ("TRELLIS_COMB", "TRELLIS_RAMW"):
                    for in_port, direction in cells[source]["port_directions"].items():
                        if direction == "input" and in_port not in ("WCK", "WRE", "WD") and not in_port.startswith("WAD"):
                            following.append((source, in_port))
                elif kind in ("TRELLIS_FF", "DP16KD"):
                    starts[unit_of(source)] += 1
            if following:
                levels += 1
            frontier = following
        return starts, levels

    # REPORT
    print(f"{'':3} {'arrival':>8} {'slack':>7}  endpoint (one per register group)")
    seen = set()
    shown = 0
    for time, cell, port in ends:
        group = group_of(cell)
        if group in seen:
            continue
        seen.add(group)
        shown += 1
        starts, levels = cone(cell, port)
        sources = ", ".join(f"{unit} {count}" for unit, count in starts.most_common(6))
        print(f"{shown:2d}. {time:8.2f} {args.period - time:7.2f}  {cell}.{port}")
        print(f"     cone of {levels} LUT levels at most, launched from {sources}")
        if shown == args.count:
            break
    return 0


if __name__ == "__main__":
    sys.exit(main())
