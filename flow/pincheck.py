#!/usr/bin/env python3
import argparse
import json
import re
import sys
from collections import Counter, defaultdict

DEFAULT_IODB = "/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json"
PACKAGE = "CABGA554"

# BANK PLAN
BANK_VCCIO = {0: "3.3", 1: "3.3", 2: "2.5", 3: "2.5", 4: "2.5", 6: "2.5"}
LEFT_RIGHT_BANKS = {2, 3, 6, 7}
TOP_BANKS = {0, 1}
CONFIG_BANK = 8
STANDARD_VCCIO = {"LVCMOS33": "3.3", "LVCMOS25": "2.5", "LVCMOS18": "1.8",
                  "LVCMOS15": "1.5", "LVCMOS12": "1.2", "LVDS": "2.5"}

# INTERFACES
# name: (port pattern, allowed banks, expected pin count)
INTERFACES = {
    "front link": (r"fr_(tx|rx)_", {6}, 20),
    "back-end link": (r"be_(tx|rx)_", {2}, 16),
    "SRAM": (r"sram_", {3, 4}, 62),
    "register port": (r"(qspi_|irq_n$)", TOP_BANKS, 7),
    "clock and reset": (r"(ref_clk|board_rst_n)$", TOP_BANKS, 2),
}
FORWARDED_CLOCKS = {"fr_rx_clk": "PCLKT6_0", "be_rx_clk": "PCLKT2_0"}
REFERENCE_CLOCK = "ref_clk"
LVDS_PAIRS, LVDS_DRIVEN = 36, 18

errors = []


def error(message):
    errors.append(message)


# PORTS FROM THE TOP
def ports_from_sv(path, top):
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    match = re.search(r"\bmodule\s+" + re.escape(top) + r"\b", text)
    if not match:
        raise SystemExit(f"pincheck: module {top} not found in {path}")
    body = text[match.end():]
    if body.lstrip().startswith("#"):
        depth, start = 0, body.index("(")
        for index in range(start, len(body)):
            depth += {"(": 1, ")": -1}.get(body[index], 0)
            if depth == 0:
                body = body[index + 1:]
                break
    start = body.index("(")
    depth = 0
    for index in range(start, len(body)):
        depth += {"(": 1, ")": -1}.get(body[index], 0)
        if depth == 0:
            header = body[start + 1:index]
            break
    ports = {}
    direction = width = None
    declaration = re.compile(
        r"^(?:(input|output|inout)\s+)?(?:(?:logic|wire|reg|var)\s+)?(?:\[(\d+)\s*:\s*(\d+)\]\s*)?(\w+)$")
    for item in header.split(","):
        item = " ".join(item.split())
        if not item:
            continue
        found = declaration.match(item)
        if not found:
            raise SystemExit(f"pincheck: cannot parse port declaration '{item}' in {path}")
        if found.group(1):
            direction = found.group(1)
            width = (int(found.group(2)), int(found.group(3))) if found.group(2) else None
        elif direction is None:
            raise SystemExit(f"pincheck: port '{item}' has no direction in {path}")
        ports[found.group(4)] = (direction, width)
    return ports


def ports_from_json(path, top):
    module = json.load(open(path))["modules"].get(top)
    if module is None:
        raise SystemExit(f"pincheck: module {top} not found in {path}")
    ports = {}
    for name, port in module["ports"].items():
        bits = len(port["bits"])
        ports[name] = (port["direction"], (bits - 1, 0) if bits > 1 else None)
    return ports


def port_bits(ports):
    bits = {}
    for name, (direction, width) in ports.items():
        if width is None:
            bits[name] = direction
        else:
            high, low = width
            for index in range(min(high, low), max(high, low) + 1):
                bits[f"{name}[{index}]"] = direction
    return bits


# LPF
def parse_lpf(path):
    locates, iobufs, frequencies, banks = defaultdict(list), defaultdict(list), [], {}
    text = open(path).read()
    statements, pending, pending_line = [], "", 0
    for number, line in enumerate(text.splitlines(), 1):
        line = re.sub(r"(#|//).*", "", line)
        if not line.strip():
            continue
        if not pending.strip():
            pending_line = number
        pending += " " + line
        while ";" in pending:
            statement, pending = pending.split(";", 1)
            statements.append((pending_line, statement.split()))
            pending_line = number
    if pending.strip():
        error(f"{path}:{pending_line}: statement without a closing ';'")

    for number, words in statements:
        where = f"{path}:{number}"
        unquote = lambda word: word.strip('"')
        if len(words) == 5 and words[0] == "LOCATE" and words[1] == "COMP" and words[3] == "SITE":
            locates[unquote(words[2])].append((unquote(words[4]), where))
        elif len(words) >= 4 and words[0] == "IOBUF" and words[1] == "PORT" and all("=" in w for w in words[3:]):
            iobufs[unquote(words[2])].append((dict(w.split("=", 1) for w in words[3:]), where))
        elif len(words) == 5 and words[0] == "FREQUENCY" and words[1] in ("PORT", "NET") \
                and re.fullmatch(r"[0-9.]+", words[3]) and words[4].upper() == "MHZ":
            frequencies.append((words[1], unquote(words[2]), float(words[3]), where))
        elif len(words) == 5 and words[0] == "BANK" and words[1].isdigit() and words[2] == "VCCIO" \
                and words[4] == "V":
            if int(words[1]) in banks:
                error(f"{where}: second VCCIO for bank {words[1]}")
            banks[int(words[1])] = words[3]
        else:
            error(f"{where}: unparsed LPF statement '{' '.join(words)}'")
    return locates, iobufs, frequencies, banks


# DEVICE
def load_pins(path):
    try:
        iodb = json.load(open(path))
    except OSError as problem:
        raise SystemExit(f"pincheck: cannot read the device database: {problem}")
    metadata = {(m["col"], m["row"], m["pio"]): m for m in iodb["pio_metadata"]}
    pins = {}
    for pin, location in iodb["packages"][PACKAGE].items():
        key = (location["col"], location["row"], location["pio"])
        meta = metadata.get(key)
        if meta is None:
            raise SystemExit(f"pincheck: no metadata for pin {pin} in {path}")
        pins[pin] = {"key": key, "bank": meta["bank"], "pio": location["pio"],
                     "function": meta.get("function", "")}
    by_key = {info["key"]: pin for pin, info in pins.items()}
    return pins, by_key


def main():
    parser = argparse.ArgumentParser(description="Check the LPF against the device database and the top ports.")
    parser.add_argument("--lpf", required=True)
    parser.add_argument("--top", default="ficon_top")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--sv", help="SystemVerilog file with the top module")
    source.add_argument("--json", help="synthesized Yosys JSON netlist")
    parser.add_argument("--iodb", default=DEFAULT_IODB)
    args = parser.parse_args()

    ports = ports_from_sv(args.sv, args.top) if args.sv else ports_from_json(args.json, args.top)
    bits = port_bits(ports)
    locates, iobufs, frequencies, banks = parse_lpf(args.lpf)
    pins, by_key = load_pins(args.iodb)

    # EVERY PORT ONCE
    for name in sorted(set(locates) | set(iobufs)):
        if name not in bits:
            error(f"LPF names '{name}', which is not a port of {args.top}")
    for name in bits:
        if len(locates.get(name, [])) != 1:
            error(f"port '{name}' has {len(locates.get(name, []))} LOCATE statements, expected 1")
        if len(iobufs.get(name, [])) != 1:
            error(f"port '{name}' has {len(iobufs.get(name, []))} IOBUF statements, expected 1")

    # PINS AND STANDARDS
    owner = {}
    bank_supply = defaultdict(set)
    placed = {}
    for name, direction in bits.items():
        if len(locates.get(name, [])) != 1 or len(iobufs.get(name, [])) != 1:
            continue
        (pin, where), (settings, _) = locates[name][0], iobufs[name][0]
        if pin not in pins:
            error(f"{where}: '{name}' on {pin}, which is not a {PACKAGE} pin")
            continue
        info = pins[pin]
        standard = settings.get("IO_TYPE")
        if standard not in STANDARD_VCCIO:
            error(f"'{name}' has IO_TYPE {standard}, which this check does not know")
            continue
        placed[name] = (pin, info, standard)
        claimed = [pin]
        if standard == "LVDS":
            if info["pio"] not in ("A", "C"):
                error(f"LVDS port '{name}' on {pin}, a complement ({info['pio']}) pin")
            else:
                col, row, pio = info["key"]
                complement = by_key.get((col, row, chr(ord(pio) + 1)))
                if complement is None:
                    error(f"LVDS port '{name}' on {pin} has no bonded complement pin")
                else:
                    claimed.append(complement)
            if direction == "output" and (info["pio"] != "A" or info["bank"] not in LEFT_RIGHT_BANKS):
                error(f"LVDS output '{name}' on {pin} (bank {info['bank']}, {info['pio']}): "
                      "true LVDS outputs are on A/B pairs of left and right banks only")
            if direction == "inout":
                error(f"LVDS port '{name}' is bidirectional")
        for used in claimed:
            if used in owner:
                error(f"pin {used} is used by both '{owner[used]}' and '{name}'")
            owner[used] = name
        if info["bank"] == CONFIG_BANK:
            error(f"'{name}' on {pin} is in the configuration bank")
        bank_supply[info["bank"]].add((STANDARD_VCCIO[standard], name))

    # BANK VCCIO
    for bank, uses in sorted(bank_supply.items()):
        levels = {level for level, _ in uses}
        if len(levels) > 1:
            detail = ", ".join(f"{name} {level} V" for level, name in sorted(uses))
            error(f"bank {bank} mixes supplies: {detail}")
        if bank not in banks:
            error(f"bank {bank} is used but has no BANK VCCIO statement")
        elif levels and banks[bank] not in levels:
            error(f"bank {bank} VCCIO {banks[bank]} V does not suit its ports ({', '.join(sorted(levels))} V)")
        if bank not in BANK_VCCIO:
            error(f"bank {bank} is not in the bank plan")
    for bank, level in banks.items():
        if BANK_VCCIO.get(bank) != level:
            error(f"bank {bank} VCCIO {level} V, the bank plan says {BANK_VCCIO.get(bank)} V")

    # CLOCK PINS
    for name, function in FORWARDED_CLOCKS.items():
        if name in placed and placed[name][1]["function"] != function:
            error(f"forwarded clock '{name}' on {placed[name][0]} ({placed[name][1]['function'] or 'no clock function'}), "
                  f"expected {function}")
    if REFERENCE_CLOCK in placed:
        pin, info, _ = placed[REFERENCE_CLOCK]
        if not re.fullmatch(r"[UL][LR]C_GPLL\dT_IN", info["function"]) or info["bank"] not in TOP_BANKS:
            error(f"'{REFERENCE_CLOCK}' on {pin} ({info['function'] or 'plain pin'}, bank {info['bank']}) "
                  "is not a top-edge PLL input pin")
    for kind, target, _, where in frequencies:
        if kind == "PORT" and target not in ports:
            error(f"{where}: FREQUENCY on '{target}', which is not a port")
    for name in list(FORWARDED_CLOCKS) + [REFERENCE_CLOCK]:
        if not any(kind == "PORT" and target == name for kind, target, _, _ in frequencies):
            error(f"clock port '{name}' has no FREQUENCY constraint")

    # INTERFACE COUNTS AND SIDES
    covered = set()
    for interface, (pattern, allowed, count) in INTERFACES.items():
        members = [name for name in bits if re.match(pattern, name)]
        covered.update(members)
        if len(members) != count:
            error(f"{interface}: {len(members)} ports, expected {count}")
        for name in members:
            if name in placed and placed[name][1]["bank"] not in allowed:
                error(f"{interface}: '{name}' on {placed[name][0]} in bank {placed[name][1]['bank']}, "
                      f"expected bank {' or '.join(map(str, sorted(allowed)))}")
    for name in bits:
        if name not in covered:
            error(f"port '{name}' belongs to no interface of the pin plan")
    lvds = [name for name in placed if placed[name][2] == "LVDS"]
    driven = [name for name in lvds if bits[name] == "output"]
    if len(lvds) != LVDS_PAIRS or len(driven) != LVDS_DRIVEN:
        error(f"{len(lvds)} LVDS pairs with {len(driven)} driven, expected {LVDS_PAIRS} with {LVDS_DRIVEN} driven")

    if errors:
        for message in errors:
            print(f"pincheck: ERROR {message}")
        print(f"pincheck: FAIL, {len(errors)} errors in {args.lpf}")
        return 1
    per_bank = Counter(info["bank"] for _, info, _ in placed.values())
    summary = ", ".join(f"bank {bank} {count}" for bank, count in sorted(per_bank.items()))
    print(f"pincheck: PASS, {len(bits)} ports on {len(owner)} pins ({summary}), "
          f"{len(lvds)} LVDS pairs with {len(driven)} driven")
    return 0


if __name__ == "__main__":
    sys.exit(main())
