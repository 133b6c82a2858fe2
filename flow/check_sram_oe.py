#!/usr/bin/env python3
import argparse
import json
import re
import subprocess
import sys
import tempfile

# SRAM BUDGET FIGURES (ns)
PERIOD = 8.0
PHASE = 5.7                  # read clock behind the SRAM clock
CO_MIN, CO_MAX = 2.0, 4.5    # I/O register clock to pad, assumed
NET_SKEW = 0.3
TRACE = 0.6
MISMATCH = 0.2
SRAM_SETUP = 1.4
SRAM_HOLD = 0.4
KQHZ_MAX = 3.0
KQLZ_MIN = 1.0
RULE = 0.5

# nextpnr models neither the clock network up to the enable flop nor the pad's
# enable and disable buffer. Both are taken as the I/O registers' clock to pad,
# which holds the same clock network and a like pad buffer.
UNMODELLED_MIN, UNMODELLED_MAX = CO_MIN, CO_MAX

DATA_PINS = 36
MAX_LUTS = 2
NEXTPNR = ["nextpnr-ecp5", "--85k", "--package", "CABGA554", "--speed", "7"]
NEXTPNR_LIMIT = 1800         # s, the full images take about a minute

LOCATE = re.compile(r'^\s*LOCATE\s+COMP\s+"(sram_dq\[(\d+)\])"\s+SITE\s+"([A-Z0-9]+)"\s*;')
INTERCONNECT = re.compile(r"^\s*\(INTERCONNECT (\S+) (\S+) \((\d+):\d+:(\d+)\) \((\d+):\d+:(\d+)\)\)")
INSTANCE = re.compile(r"^\s*\(INSTANCE (\S*)\)")
IOPATH = re.compile(r"^\s*\(IOPATH (\S+) (\S+) \((\d+):\d+:(\d+)\) \((\d+):\d+:(\d+)\)\)")


class CannotRun(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def split_pin(text):
    cell, port = unescape(text).rsplit("/", 1)
    return cell, port


def load_sites(path):
    sites = {}
    try:
        for line in open(path):
            found = LOCATE.match(line)
            if found:
                sites[found.group(1)] = found.group(3)
    except OSError as problem:
        raise CannotRun(f"cannot read {path}: {problem}")
    if len(sites) != DATA_PINS:
        raise CannotRun(f"{path} places {len(sites)} SRAM data pins, not {DATA_PINS}")
    return sites


def load_design(path):
    try:
        modules = json.load(open(path))["modules"]
    except (OSError, ValueError, KeyError) as problem:
        raise CannotRun(f"cannot read {path}: {problem}")
    tops = [module for module in modules.values() if "top" in module.get("attributes", {})] or list(modules.values())
    if len(tops) != 1:
        raise CannotRun(f"{path} has no single top module")
    top = tops[0]
    if not str(top.get("settings", {}).get("route", "0")).strip("0"):
        raise CannotRun(f"{path} is not a routed design")
    return top


# ENABLE PATHS
# Each pad's T input is followed back through single-input LUTs (the packer's
# inverter) to the flop that drives it.
def enable_paths(top, sites, net_name):
    cells = top["cells"]
    drivers = {}
    for name, cell in cells.items():
        for port, bits in cell["connections"].items():
            if cell.get("port_directions", {}).get(port) == "output" and len(bits) == 1:
                drivers[bits[0]] = (name, port)
    pads = {}
    for name, cell in cells.items():
        if cell["type"] != "TRELLIS_IO":
            continue
        bits = cell["connections"].get("B", [])
        for port, figures in top["ports"].items():
            for index, bit in enumerate(figures["bits"]):
                if bits == [bit] and f"{port}[{index}]" in sites:
                    pads[f"{port}[{index}]"] = name
    missing = sorted(set(sites) - set(pads), key=lambda pin: int(pin[8:-1]))
    if missing:
        raise CannotRun(f"{len(pads)} of {DATA_PINS} SRAM data pads found, none for {', '.join(missing)}")

    paths = {}
    flops = set()
    for pin, pad in pads.items():
        cell = cells[pad]
        site = cell.get("attributes", {}).get("LOC")
        if site != sites[pin]:
            raise CannotRun(f"{pin} is on {site}, the LPF puts it on {sites[pin]}")
        bits = cell["connections"].get("T", [])
        if len(bits) != 1 or not isinstance(bits[0], int):
            raise CannotRun(f"{pin} has no output enable on its T input")
        sink = (pad, "T")
        hops = []
        while True:
            if bits[0] not in drivers:
                raise CannotRun(f"the enable of {pin} has no driver")
            driver = drivers[bits[0]]
            hops.append((driver, sink))
            kind = cells[driver[0]]["type"]
            if kind == "TRELLIS_FF" and driver[1] == "Q":
                break
            inputs = [port for port, bits in cells[driver[0]]["connections"].items()
                      if bits and cells[driver[0]].get("port_directions", {}).get(port) == "input"]
            if kind != "TRELLIS_COMB" or driver[1] != "F" or inputs not in (["A"], ["B"], ["C"], ["D"]) \
                    or len(hops) > MAX_LUTS:
                raise CannotRun(f"the enable of {pin} comes from {driver[0]}.{driver[1]} ({kind}), "
                                "not from a flop through single-input LUTs")
            sink = (driver[0], inputs[0])
            bits = cells[driver[0]]["connections"][inputs[0]]
        flops.add(driver[0])
        paths[pin] = list(reversed(hops))

    # A net left unrouted would get an estimate from nextpnr, not its delay
    routed = {net["bits"][0] for net in top["netnames"].values()
              if len(net["bits"]) == 1 and net.get("attributes", {}).get("ROUTING")}
    for pin, path in paths.items():
        for driver, sink in path:
            if cells[driver[0]]["connections"][driver[1]][0] not in routed:
                raise CannotRun(f"the net from {driver[0]}.{driver[1]} to {pin} is not routed")

    if len(flops) != 1:
        raise CannotRun(f"the data pads' enables come from {len(flops)} flops: {', '.join(sorted(flops))}")
    flop = flops.pop()
    names = {name for name, net in top["netnames"].items() if net["bits"] == cells[flop]["connections"]["Q"]}
    if net_name not in names:
        raise CannotRun(f"no net {net_name}: the data pads' enable flop drives {', '.join(sorted(names)) or 'an unnamed net'}")

    # The budget counts the enable from the same clock edge as the data pins'
    # I/O registers, so the flop must share their clock.
    clock = cells[flop]["connections"].get("CLK")
    for pin, pad in pads.items():
        bits = cells[pad]["connections"].get("IOLDO", [])
        register = drivers.get(bits[0])[0] if len(bits) == 1 and bits[0] in drivers else None
        if register is None or cells[register]["type"] != "IOLOGIC":
            raise CannotRun(f"{pin} has no output register in its I/O cell")
        if cells[register]["connections"].get("CLK") != clock:
            raise CannotRun(f"the enable flop {flop} and the output register of {pin} have different clocks")
    return flop, cells[flop].get("attributes", {}).get("NEXTPNR_BEL", "unplaced"), pads, paths


# NEXTPNR DELAYS
# nextpnr writes its own cell and routed net delays to an SDF file, each as
# min:typ:max for rise and for fall, in ps.
def nextpnr_delays(routed, lpf, cells, arcs):
    with tempfile.TemporaryDirectory(prefix="check_sram_oe.") as folder:
        command = NEXTPNR + ["--json", routed, "--lpf", lpf, "--no-pack", "--no-place", "--no-route",
                             "--sdf", f"{folder}/routed.sdf", "-q", "-l", f"{folder}/nextpnr.log"]
        try:
            result = subprocess.run(command, capture_output=True, text=True, timeout=NEXTPNR_LIMIT)
        except (OSError, subprocess.TimeoutExpired) as problem:
            raise CannotRun(f"nextpnr did not run: {problem}")
        log = open(f"{folder}/nextpnr.log").read() if result.returncode == 0 else result.stderr
        if result.returncode != 0 or "Program finished normally." not in log:
            tail = " | ".join(log.strip().splitlines()[-3:])
            raise CannotRun(f"nextpnr failed on {routed} (exit {result.returncode}): {tail}")

        nets = {}
        paths = {}
        instance = None
        try:
            sdf = open(f"{folder}/routed.sdf")
        except OSError as problem:
            raise CannotRun(f"nextpnr wrote no SDF: {problem}")
        for line in sdf:
            found = INTERCONNECT.match(line)
            if found:
                arc = (split_pin(found.group(1)), split_pin(found.group(2)))
                if arc in arcs:
                    figures = [int(value) for value in found.groups()[2:]]
                    nets[arc] = (min(figures[0], figures[2]) / 1000, max(figures[1], figures[3]) / 1000)
                continue
            found = INSTANCE.match(line)
            if found:
                instance = unescape(found.group(1))
                continue
            found = IOPATH.match(line)
            if found and instance in cells:
                figures = [int(value) for value in found.groups()[2:]]
                paths[(instance, found.group(1), found.group(2))] = \
                    (min(figures[0], figures[2]) / 1000, max(figures[1], figures[3]) / 1000)
    return nets, paths


def clocks(count):
    return f"{count} clock" + ("" if count == 1 else "s")


def margins(oe_min, oe_max, lead, read_gap, write_gap):
    bus_free = PHASE + CO_MAX + TRACE + 3 * PERIOD + KQHZ_MAX + TRACE
    enable_rise = (read_gap + 3 - lead) * PERIOD
    return [
        ("first write setup", f"{PHASE + CO_MIN + lead * PERIOD - NET_SKEW - MISMATCH - SRAM_SETUP:.1f} - t_oe(max)",
         PHASE + CO_MIN + lead * PERIOD - oe_max - NET_SKEW - MISMATCH - SRAM_SETUP),
        ("read to write", f"{enable_rise:.1f} + t_oe(min) - {bus_free:.1f}", enable_rise + oe_min - bus_free),
        ("write to read", f"{PHASE + CO_MIN + KQLZ_MIN + write_gap * PERIOD:.1f} - t_oe(max)",
         PHASE + CO_MIN + KQLZ_MIN + write_gap * PERIOD - oe_max),
        ("last write hold", f"t_oe(min) - {PHASE + CO_MAX + NET_SKEW + MISMATCH + SRAM_HOLD - PERIOD:.1f}",
         PERIOD + oe_min - PHASE - CO_MAX - NET_SKEW - MISMATCH - SRAM_HOLD),
    ]


def main():
    parser = argparse.ArgumentParser(description="Time the SRAM data pads' output enable in a routed design.")
    parser.add_argument("routed", help="routed JSON written by nextpnr --write")
    parser.add_argument("--lpf", required=True)
    parser.add_argument("--net", default="u_shell.dq_oe", help="the enable flop's output net")
    parser.add_argument("--lead", type=int, required=True,
                        help="SRAM clocks the enable rises ahead of the first write data")
    parser.add_argument("--read-gap", type=int, required=True, help="idle command clocks from a read to a write")
    parser.add_argument("--write-gap", type=int, required=True, help="idle command clocks from a write to a read")
    parser.add_argument("--label", default="")
    args = parser.parse_args()
    label = args.label or args.routed

    try:
        sites = load_sites(args.lpf)
        top = load_design(args.routed)
        flop, bel, pads, paths = enable_paths(top, sites, args.net)
        arcs = {hop for path in paths.values() for hop in path}
        logic = {flop} | {driver[0] for path in paths.values() for driver, _ in path}
        nets, cell_paths = nextpnr_delays(args.routed, args.lpf, logic, arcs)

        delays = {}
        for pin, path in paths.items():
            total_min, total_max = cell_paths.get((flop, "CLK", "Q"), (None, None))
            if total_min is None:
                raise CannotRun(f"nextpnr gives no clock to out for {flop}")
            for driver, sink in path:
                if (driver, sink) not in nets:
                    raise CannotRun(f"nextpnr gives no routed delay from {'.'.join(driver)} to {'.'.join(sink)}")
                route_min, route_max = nets[(driver, sink)]
                total_min, total_max = total_min + route_min, total_max + route_max
                if sink[1] != "T":
                    lut = cell_paths.get((sink[0], sink[1], "F"))
                    if lut is None:
                        raise CannotRun(f"nextpnr gives no delay from {sink[0]}.{sink[1]} to F")
                    total_min, total_max = total_min + lut[0], total_max + lut[1]
            delays[pin] = (total_min, total_max)
    except CannotRun as problem:
        print(f"check_sram_oe: {label}: ERROR {problem}")
        print(f"check_sram_oe: {label}: FAIL, cannot run")
        return 2

    # REPORT
    print(f"check_sram_oe: {label}: enable flop {flop} on {bel}, clock to out {cell_paths[(flop, 'CLK', 'Q')][1]:.2f} ns")
    print(f"{'pin':<12} {'site':<5} {'pad':<15} {'min ns':>7} {'max ns':>7}")
    for pin in sorted(delays, key=lambda name: int(name[8:-1])):
        attributes = top["cells"][pads[pin]].get("attributes", {})
        print(f"{pin:<12} {sites[pin]:<5} {attributes.get('NEXTPNR_BEL', ''):<15} "
              f"{delays[pin][0]:7.2f} {delays[pin][1]:7.2f}")
    fastest = min(delays, key=lambda pin: delays[pin][0])
    slowest = max(delays, key=lambda pin: delays[pin][1])
    routed_min, routed_max = delays[fastest][0], delays[slowest][1]
    oe_min, oe_max = routed_min + UNMODELLED_MIN, routed_max + UNMODELLED_MAX
    print(f"check_sram_oe: {label}: flop to T {routed_min:.2f} ns ({fastest}) to {routed_max:.2f} ns ({slowest}), "
          f"t_oe {oe_min:.2f} to {oe_max:.2f} ns with {UNMODELLED_MIN:.1f} to {UNMODELLED_MAX:.1f} ns assumed "
          "for the clock network and the pad")
    print(f"check_sram_oe: {label}: enable rises {clocks(args.lead)} ahead of the first write data, "
          f"{clocks(args.read_gap)} idle from a read to a write, {clocks(args.write_gap)} from a write to a read")
    short = []
    for name, formula, value in margins(oe_min, oe_max, args.lead, args.read_gap, args.write_gap):
        print(f"check_sram_oe: {label}: {name:<17} {formula:<28} {value:6.2f} ns")
        if value < RULE:
            short.append(f"{name} {value:.2f} ns")
    if short:
        print(f"check_sram_oe: {label}: FAIL, {', '.join(short)} below the {RULE} ns rule")
        return 1
    print(f"check_sram_oe: {label}: PASS, every margin at least {RULE} ns (t_oe {oe_min:.2f} to {oe_max:.2f} ns)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
