#!/usr/bin/env python3
import argparse
import contextlib
import io
import os
import re
import sys
import tempfile

FIELDS = {
    "variant": r"variant (disk|tape)",
    "run": r"run (\S+)",
    "mix": r"mix (\S+)",
    "chains": r"chains (short|long) \(1 to (\d+) CCWs\)",
    "load": r"load (rated|full)",
    "round_trip": r"round trip ([\d.]+) us",
    "window": r"window ([\d.]+) us to ([\d.]+) us",
    "opened": r"exchanges opened (\d+) \(slices (\d+) (\d+) (\d+) (\d+)\)",
    "dispatches": r"dispatches (\d+)",
    "rate": r"rate ([\d.]+) M CCWs/s",
    "offered": r"offered ([\d.]+) M commands/s",
    "loss_ended": r"exchanges ended by a link loss: commands (\d+), dispatches (\d+); the others offered (-?\d+), "
                  r"dispatched (-?\d+)",
    "samples": r"latency samples (\d+)",
    "p50": r"latency p50 ([\d.]+) ns",
    "p99": r"latency p99 ([\d.]+) ns",
    "max": r"latency max ([\d.]+) ns",
    "over": r"latency over 2 us (\d+)",
    "own": r"from own frames: max ([\d.]+) ns, over 2 us (\d+)",
    "front_xoff": r"front XOFF ([\d.]+) us \(([\d.]+)%\)",
    "back_xoff": r"back-end XOFF ([\d.]+) us \(([\d.]+)%\)",
    "front_busy": r"front link in busy ([\d.]+)%, IU frames ([\d.]+)%",
    "back_busy": r"back-end link in busy ([\d.]+)%",
    "retries": r"retries (\d+) \(([\d.]+)% of dispatches\), errors (\d+)",
    "retries_in_xoff": r"retries during back-end XOFF (\d+)",
    "losses": r"link losses front (\d+) back (\d+)",
    "up": r"both links up ([\d.]+) us, rate ([\d.]+) M CCWs/s",
    "clear": r"clear of link-down time: samples (\d+), max ([\d.]+) ns, over 2 us (\d+)",
    "needed": r"from the last IU needed: max ([\d.]+) ns, over 2 us (\d+)",
    "causes": r"over 2 us: behind a later IU of another exchange (\d+), behind earlier CCWs of the device (\d+), neither (\d+)",
    "slow_timing": r"over 2 us: engine clocks since the device's record before, mean ([\d.]+), least (-?\d+); "
                   r"record to pins over the least, mean ([\d.]+) max ([\d.]+) ns",
    "worst": r"worst: (none over 2 us|OX_ID [0-9A-F]{4} k \d+ device \d+, own [\d.]+ ns, rule [\d.]+ ns, needed [\d.]+ ns, "
             r"\d+ dispatches of the device ahead, gap -?[\d.]+ ns, -?\d+ clocks, record to pins [\d.]+ ns over the least)",
    "front_after": r"over 2 us after a front return (\d+), max ([\d.]+) ns, arrived ([\d.]+) to ([\d.]+) us after it",
    "back_after": r"over 2 us after a back-end return (\d+), max ([\d.]+) ns, arrived ([\d.]+) to ([\d.]+) us after it",
    "front_returns": r"front returns (\d+): backlog mean (\d+) max (\d+) CCWs, below (\d+) after mean ([\d.]+) "
                     r"max ([\d.]+) us \((\d+) drained\)",
    "back_returns": r"back-end returns (\d+): backlog mean (\d+) max (\d+) CCWs, below (\d+) after mean ([\d.]+) "
                    r"max ([\d.]+) us \((\d+) drained\)",
    "counters": r"counters: (\d+) read, (\d+) equal, (\d+) within bounds, (\d+) not compared, (\d+) mismatched",
    "trace_pointer": r"trace pointer: start (\d+), end (\d+), words (\d+) \(commands (\d+), data headers (\d+), "
                     r"dispatches (\d+), completions (\d+), statuses (\d+)\), dropped (\d+), seen (\d+), wraps (\d+), "
                     r"(equal|mismatch|not compared, \S.*)",
    "trace_ring": r"trace ring: (\d+) words read, (\d+) match, cycle stamps (agree|disagree) by (\d+) ns, wrapped (yes|no)",
    "histogram": r"histogram \(100 ns bins\)",
}
BIN = re.compile(r"\s+(\d+)-\s*(\d+) ns (\d+)")

# COUNTER AND TRACE SECTIONS
# One line per register of the map, 16'h0100 to 16'h01B0, and one per trace word fetched.
COUNTER = re.compile(r"counter ([0-9A-F]{4}) ([^:]+): register (\d+), "
                     r"(?:expected (\d+), (equal|mismatch)|expected (\d+) to (\d+), (within|mismatch)"
                     r"|expected at least (\d+), (within|mismatch)|not compared, (\S.*))")
TRACE_WORD = re.compile(r"trace word ([0-9A-F]{5}): (?:[0-9A-F]{16}, sequence \d+, code \d+ RX_ID [0-9A-F]{3} k \d+ "
                        r"cycle \d+, (matches position \d+|no match within \d+)|(not read))")
COUNTER_ADDRESSES = [0x100 + 4 * i for i in range(45)]

RATE_TARGET = 6.0        # M CCWs/s
RATED_SHARE = 0.995      # a paced run must dispatch what was offered
LATENCY_TARGET = 2000.0  # ns
DESIGN_ROUND_TRIP = 10.0 # us


class ParseError(Exception):
    pass


def profile_of(spec, source):
    profile = {"mix": "uniform", "rt": "0", "chains": "short", "load": "full", "us": "200"}
    for part in spec.split("/")[1:]:
        key, _, value = part.partition("=")
        if key not in profile:
            raise ParseError(f"{source}: unknown field {part} in {spec}")
        profile[key] = value
    return profile


def rows(tests, group):
    for line in open(tests):
        fields = line.split()
        if len(fields) < 3 or fields[0].startswith("#") or fields[-1] != group:
            continue
        spec = fields[0]
        profile = profile_of(spec, tests)
        for variant in fields[1:-1]:
            yield variant, spec, profile


def report_name(profile):
    return f"{profile['mix']}-{profile['chains']}-{profile['load']}-rt{profile['rt']}-us{profile['us']}"


def parse_report(path):
    if not os.path.isfile(path):
        raise ParseError(f"{path}: report missing")
    figures = {}
    counters = []
    words = []
    in_histogram = False
    for number, line in enumerate(open(path), 1):
        line = line.rstrip("\n")
        if in_histogram:
            if not BIN.fullmatch(line):
                raise ParseError(f"{path}:{number}: unparsed histogram line: {line}")
            continue
        if line == "counters: not read":
            raise ParseError(f"{path}:{number}: counters not read at the end of the run")
        match = COUNTER.fullmatch(line)
        if match:
            counters.append((number, match.groups()))
            continue
        match = TRACE_WORD.fullmatch(line)
        if match:
            words.append(match.groups())
            continue
        for key, pattern in FIELDS.items():
            match = re.fullmatch(pattern, line)
            if match:
                if key in figures:
                    raise ParseError(f"{path}:{number}: {key} given twice")
                figures[key] = match.groups()
                in_histogram = key == "histogram"
                break
        else:
            raise ParseError(f"{path}:{number}: unparsed line: {line}")
    if "counters" not in figures and not counters:
        raise ParseError(f"{path}: counter section missing")
    # Older reports have no loss_ended line, which only the link-loss mix needs
    needed = [key for key in FIELDS if key != "loss_ended" or figures.get("mix", ("",))[0] == "linkloss"]
    missing = [key for key in needed if key not in figures]
    if missing:
        raise ParseError(f"{path}: missing {', '.join(missing)}")
    figures["counter_lines"] = check_counters(path, counters, figures["counters"])
    figures["trace_words"] = check_trace_words(path, words, figures["trace_ring"])
    # Every judged CCW over 2 us falls in exactly one cause.
    causes = sum(int(value) for value in figures["causes"])
    if causes != int(figures["clear"][2]):
        raise ParseError(f"{path}: causes add up to {causes}, not to the {figures['clear'][2]} judged CCWs over 2 us")
    return figures


def check_counters(path, lines, summary):
    """Every register of the map once, each verdict true to its numbers and the summary true to the lines."""
    addresses = [int(groups[0], 16) for _, groups in lines]
    if addresses != COUNTER_ADDRESSES:
        absent = [f"{a:04X}" for a in COUNTER_ADDRESSES if a not in addresses]
        raise ParseError(f"{path}: counter lines do not cover the register map once in order"
                         + (f" (missing {', '.join(absent)})" if absent else ""))
    tally = {"equal": 0, "within": 0, "not compared": 0, "mismatch": 0}
    entries = []
    for number, (address, name, value, equal, equal_verdict, low, high, range_verdict, least, least_verdict,
                 reason) in lines:
        value = int(value)
        if reason is not None:
            verdict, holds = "not compared", None
        elif equal is not None:
            verdict, holds = equal_verdict, value == int(equal)
        elif low is not None:
            verdict, holds = range_verdict, int(low) <= value <= int(high)
        else:
            verdict, holds = least_verdict, value >= int(least)
        if holds is not None and holds != (verdict != "mismatch"):
            raise ParseError(f"{path}:{number}: counter {address} says {verdict} against its own numbers")
        tally[verdict] += 1
        entries.append({"address": address, "name": name, "verdict": verdict, "reason": reason})
    read, equal, within, uncompared, mismatched = (int(value) for value in summary)
    if (read, equal, within, uncompared, mismatched) != (len(lines), tally["equal"], tally["within"],
                                                        tally["not compared"], tally["mismatch"]):
        raise ParseError(f"{path}: counter summary {summary} does not match its {len(lines)} lines {tally}")
    return entries


def check_trace_words(path, words, summary):
    read, matched = int(summary[0]), int(summary[1])
    found = sum(1 for _, result, _ in words if result and result.startswith("matches"))
    if (read, matched) != (len(words), found):
        raise ParseError(f"{path}: trace ring says {read} words and {matched} matches, the lines give {len(words)} and {found}")
    if read == 0:
        raise ParseError(f"{path}: no trace word read back")
    return words


def counter_misses(figures):
    misses = []
    wrong = [e["name"] for e in figures["counter_lines"] if e["verdict"] == "mismatch"]
    if wrong:
        misses.append(f"counters mismatch: {', '.join(wrong)}")
    if figures["trace_pointer"][11] == "mismatch":
        misses.append("trace pointer mismatch")
    unmatched = int(figures["trace_ring"][0]) - int(figures["trace_ring"][1])
    if unmatched:
        misses.append(f"{unmatched} trace words unmatched")
    if figures["trace_ring"][2] != "agree":
        misses.append(f"trace cycle stamps disagree by {figures['trace_ring'][3]} ns")
    return misses


def counter_summary(figures):
    counts = figures["counters"]
    ring = figures["trace_ring"]
    pointer = figures["trace_pointer"][11].split(",")[0]
    wrap = ", wrapped" if ring[4] == "yes" else ""
    return (f"{counts[1]} equal, {counts[2]} within, {counts[3]} not compared, {counts[4]} mismatched; "
            f"trace pointer {pointer}, {ring[1]} of {ring[0]} words{wrap}")


def log_result(path):
    if not os.path.isfile(path):
        raise ParseError(f"{path}: log missing")
    for line in open(path):
        match = re.match(r"TEST \S+ (disk|tape) seed \d+: (PASS|FAIL)", line)
        if match:
            return match.group(2), line.strip()
    raise ParseError(f"{path}: no TEST line")


def judge(group, profile, figures):
    misses = []
    rate = float(figures["rate"][0])
    if group == "rate-rt":
        if float(profile["rt"]) <= DESIGN_ROUND_TRIP and rate < RATE_TARGET:
            misses.append(f"rate {rate:.3f} below {RATE_TARGET}")
        return misses, "not judged"
    # Pacing offers exactly 6 M commands a second, so one command more or less in the window
    # moves the rate by the window's resolution. A paced run must be offered the rated load
    # and dispatch what it was offered, each within RATED_SHARE.
    floor = RATE_TARGET * (RATED_SHARE if profile["load"] == "rated" else 1.0)
    if profile["load"] == "rated" and profile["mix"] != "linkloss":
        offered = float(figures["offered"][0])
        if offered < RATE_TARGET * RATED_SHARE:
            misses.append(f"offered {offered:.3f} below {RATE_TARGET * RATED_SHARE:.3f} (credits held the channel back)")
        floor = offered * RATED_SHARE
    # Links are down about half of a link-loss run, so its rate is taken over the time both are up.
    # At the rated load the engine must dispatch what it was offered, less the commands of the
    # exchanges that the link losses ended, since the specification ends those without dispatch.
    if profile["mix"] == "linkloss":
        rate = float(figures["up"][1])
    if profile["mix"] == "linkloss" and profile["load"] == "rated":
        offered, dispatched = int(figures["loss_ended"][2]), int(figures["loss_ended"][3])
        if dispatched < offered * RATED_SHARE:
            misses.append(f"dispatched {dispatched} of {offered} commands offered outside link-loss endings")
    elif rate < floor:
        misses.append(f"rate {rate:.3f} below {floor:.3f}")
    if float(figures["back_xoff"][0]) > 0:
        return misses, "not judged"
    worst = float(figures["max"][0])
    # A CCW that waited while a link was down or training is excluded, as the back-end's own waits are.
    if profile["mix"] == "linkloss":
        worst = float(figures["clear"][1])
    if worst > LATENCY_TARGET:
        misses.append(f"latency max {worst:.0f} ns over {LATENCY_TARGET:.0f}")
    return misses, "judged"


def table(group, entries):
    lines = []
    for variant in ("disk", "tape"):
        chosen = [e for e in entries if e["variant"] == variant]
        if not chosen:
            continue
        lines.append(f"\n### {variant}\n")
        lines.append("| Mix | Chains | Load | Round trip (us) | Rate (M/s) | p50 (ns) | p99 (ns) | Max (ns) "
                     "| Over 2 us | Max after last IU needed (ns) | Front XOFF (us) | Back-end XOFF (us) | Front in, IU frames "
                     "| Exchanges per slice | Counters and trace | Result |")
        lines.append("|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|")
        for e in chosen:
            f = e["figures"]
            if f is None:
                lines.append(f"| {e['profile']['mix']} | {e['profile']['chains']} | {e['profile']['load']} "
                             f"| {e['profile']['rt']} | | | | | | | | | | | | {e['result']} |")
                continue
            slices = " / ".join(f["opened"][1:])
            over = f"{f['over'][0]} of {f['samples'][0]}"
            lines.append(f"| {f['mix'][0]} | {f['chains'][0]} | {f['load'][0]} | {float(f['round_trip'][0]):g} "
                         f"| {float(f['rate'][0]):.3f} | {float(f['p50'][0]):,.0f} | {float(f['p99'][0]):,.0f} "
                         f"| {float(f['max'][0]):,.0f} | {over} | {float(f['needed'][0]):,.0f} | {float(f['front_xoff'][0]):,.1f} "
                         f"| {float(f['back_xoff'][0]):,.1f} | {float(f['front_busy'][1]):.1f}% | {slices} "
                         f"| {counter_summary(f)} | {e['result']} |")
    # Counters that a row could not compare, each with its reason
    uncompared = {}
    for e in entries:
        if e["figures"] is None:
            continue
        for counter in e["figures"]["counter_lines"]:
            if counter["verdict"] == "not compared":
                key = (counter["address"], counter["name"], counter["reason"])
                uncompared.setdefault(key, []).append(f"{e['variant']} {e['profile']['mix']} {e['profile']['load']} "
                                                      f"rt {e['profile']['rt']}")
    if uncompared:
        lines.append("\n### Counters not compared\n")
        lines.append("| Counter | Reason | Rows |")
        lines.append("|---|---|---|")
        for (address, name, reason), where in sorted(uncompared.items()):
            rows_text = "every row" if len(where) == len([e for e in entries if e["figures"]]) else ", ".join(where)
            lines.append(f"| {address} {name} | {reason} | {rows_text} |")
    return "\n".join(lines) + "\n"


def check(tests, group, directory, output):
    entries = []
    failures = 0
    for variant, spec, profile in rows(tests, group):
        name = report_name(profile)
        report = os.path.join(directory, f"rate-{variant}-{name}.txt")
        log = os.path.join(directory, f"logs-{group}", f"{variant}-{spec.replace('/', '-')}.log")
        entry = {"variant": variant, "profile": profile, "figures": None}
        try:
            outcome, line = log_result(log)
            entry["figures"] = parse_report(report)
            misses, latency = judge(group, profile, entry["figures"])
            misses += counter_misses(entry["figures"])
            if outcome != "PASS":
                misses.insert(0, "test failed")
            notes = misses + (["latency not judged (back-end XOFF)"] if latency == "not judged" and group == "rate-mix" else [])
            if "retry" in profile["mix"]:
                f = entry["figures"]
                notes.append(f"{float(f['retries'][1]):.2f}% retried, {f['retries_in_xoff'][0]} retries during back-end XOFF")
            if profile["mix"] == "linkloss":
                up = entry["figures"]["up"]
                clear = entry["figures"]["clear"]
                notes.append(f"{float(up[1]):.3f} M/s over {float(up[0]):,.0f} us with both links up, "
                             f"max {float(clear[1]):,.0f} ns and {clear[2]} over 2 us of {clear[0]} clear of link-down time")
            entry["result"] = "; ".join(notes) if notes else "meets"
            if misses:
                failures += 1
                print(f"MISS   {variant}:{name}: {entry['result']}")
            else:
                print(f"MEETS  {variant}:{name}: {entry['result']}")
        except (ParseError, ValueError) as error:
            entry["result"] = "no figures"
            failures += 1
            print(f"ERROR  {variant}:{name}: {error}")
        entries.append(entry)
    if not entries:
        print(f"no rows in group {group}")
        return 1
    text = table(group, entries)
    if output:
        with open(output, "w") as out:
            out.write(text)
    else:
        sys.stdout.write(text)
    print(f"{group}: {len(entries) - failures} meet, {failures} missed or without figures")
    return 1 if failures else 0


GOOD = """variant disk
run uniform-short-rated-rt10
mix uniform
chains short (1 to 8 CCWs)
load rated
round trip 10.0 us
window 186.1 us to 386.1 us
exchanges opened 300 (slices 75 75 75 75)
dispatches 1200
rate 6.000 M CCWs/s
offered 6.000 M commands/s
latency samples 1200
latency p50 800.0 ns
latency p99 900.0 ns
latency max 950.0 ns
latency over 2 us 0
from own frames: max 950.0 ns, over 2 us 0
front XOFF 0.0 us (0.00%)
back-end XOFF 0.0 us (0.00%)
front link in busy 61.00%, IU frames 58.00%
back-end link in busy 60.00%
retries 0 (0.00% of dispatches), errors 0
retries during back-end XOFF 0
link losses front 0 back 0
both links up 200.0 us, rate 6.000 M CCWs/s
clear of link-down time: samples 1200, max 950.0 ns, over 2 us 0
from the last IU needed: max 950.0 ns, over 2 us 0
over 2 us: behind a later IU of another exchange 0, behind earlier CCWs of the device 0, neither 0
over 2 us: engine clocks since the device's record before, mean 0.0, least -1; record to pins over the least, mean 0.0 max 0.0 ns
worst: none over 2 us
over 2 us after a front return 0, max 0.0 ns, arrived 0.0 to 0.0 us after it
over 2 us after a back-end return 0, max 0.0 ns, arrived 0.0 to 0.0 us after it
front returns 0: backlog mean 0 max 0 CCWs, below 32 after mean 0.0 max 0.0 us (0 drained)
back-end returns 0: backlog mean 0 max 0 CCWs, below 32 after mean 0.0 max 0.0 us (0 drained)
COUNTERS
trace pointer: start 0, end 4100, words 4100 (commands 1200, data headers 100, dispatches 1200, completions 1200, statuses 400), dropped 0, seen 4100, wraps 0, equal
trace word 01002: 30A1000300001234, sequence 4098, code 3 RX_ID 0A1 k 3 cycle 4660, matches position 4097
trace word 01003: 50A1000300001240, sequence 4099, code 5 RX_ID 0A1 k 3 cycle 4672, matches position 4099
trace ring: 2 words read, 2 match, cycle stamps agree by 40 ns, wrapped no
histogram (100 ns bins)
    800-  900 ns 1100
    900- 1000 ns 100
"""


def good_counters(special=None):
    """The counter section of the good report, with the lines of special put in by address."""
    lines = {address: f"counter {address:04X} event {address:04X}: register 0, expected 0, equal" for address in COUNTER_ADDRESSES}
    lines[0x100] = "counter 0100 inbound IU accepted by the classifier: register 2500, expected 2500, equal"
    lines[0x108] = "counter 0108 exchange parked: register 3, not compared, whether an exchange waited in the park is not seen"
    lines[0x150] = "counter 0150 command queued: register 900, expected 300 to 1200, within"
    lines[0x168] = "counter 0168 credit event: register 700, expected at least 650, within"
    lines.update(special or {})
    tally = {"equal": 0, "within": 0, "not compared": 0, "mismatch": 0}
    for line in lines.values():
        tally[next(v for v in ("mismatch", "not compared", "within", "equal") if v in line)] += 1
    body = "\n".join(lines[address] for address in sorted(lines))
    return (f"{body}\ncounters: {len(lines)} read, {tally['equal']} equal, {tally['within']} within bounds, "
            f"{tally['not compared']} not compared, {tally['mismatch']} mismatched")


def with_counters(report, special=None, summary=None):
    section = good_counters(special)
    if summary is not None:
        section = section.rsplit("\n", 1)[0] + "\n" + summary
    return report.replace("COUNTERS", section)


# A report written by the testbench itself, so that the parser is held to the real format
REAL_SPEC = "rate_uniform/mix=uniform/rt=10/chains=short/load=full/us=500"
REAL_REPORT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "tests", "cases", "rate_report_uniform.txt")


LOSS_SPEC = "rate_uniform/mix=linkloss/rt=10/chains=short/load=rated/us=200"
LOSS_LINE = "exchanges ended by a link loss: commands 300, dispatches 20; the others offered 1200, dispatched 1200"


def self_test():
    spec = "rate_uniform/mix=uniform/rt=10/chains=short/load=rated/us=200"
    good = with_counters(GOOD)
    linkloss = (good.replace("run uniform-short-rated-rt10", "run linkloss-short-rated-rt10")
                .replace("mix uniform", "mix linkloss")
                .replace("offered 6.000 M commands/s", "offered 6.000 M commands/s\n" + LOSS_LINE))
    real = open(REAL_REPORT).read() if os.path.isfile(REAL_REPORT) else None
    mismatch = {0x10C: "counter 010C busy status: register 7, expected 6, mismatch"}
    cases = {
        "good": (good, "PASS", 0, None),
        "report of a real run": (real, "PASS", 0, None, REAL_SPEC, "rate-rt"),
        "real run with a counter mismatch": (real and real.replace("register 5781, expected 5781, equal",
                                                                   "register 5781, expected 5780, mismatch", 1)
                                             .replace("31 equal", "30 equal").replace("0 mismatched", "1 mismatched"),
                                             "PASS", 1, "counters mismatch: dispatch record to the back-end",
                                             REAL_SPEC, "rate-rt"),
        "counter mismatch": (with_counters(GOOD, mismatch), "PASS", 1, "counters mismatch: busy status"),
        "counter out of its bounds": (with_counters(GOOD, {0x150: "counter 0150 command queued: register 1300, "
                                                                  "expected 300 to 1200, mismatch"}), "PASS", 1, "counters mismatch: command queued"),
        "counter below its least": (with_counters(GOOD, {0x168: "counter 0168 credit event: register 600, "
                                                                "expected at least 650, mismatch"}), "PASS", 1, "counters mismatch: credit event"),
        "counter section missing": (GOOD.replace("COUNTERS\n", ""), "PASS", 1, "counter section missing"),
        "counters not read": (GOOD.replace("COUNTERS", "counters: not read"), "PASS", 1, "counters not read"),
        "counter summary hides a mismatch": (with_counters(GOOD, mismatch, "counters: 45 read, 42 equal, "
                                                           "2 within bounds, 1 not compared, 0 mismatched"), "PASS", 1, "does not match its 45 lines"),
        "counter verdict against its numbers": (with_counters(GOOD, {0x10C: "counter 010C busy status: register 7, "
                                                                     "expected 6, equal"}), "PASS", 1, "says equal against its own numbers"),
        "counter missing from the map": (with_counters(GOOD).replace("counter 0124 event 0124: register 0, expected 0, equal\n", ""),
                                         "PASS", 1, "missing 0124"),
        "counter not compared without a reason": (with_counters(GOOD, {0x108: "counter 0108 exchange parked: register 3, "
                                                                       "not compared, "}), "PASS", 1, "unparsed line: counter 0108"),
        "trace pointer mismatch": (good.replace("wraps 0, equal", "wraps 0, mismatch"), "PASS", 1, "trace pointer mismatch"),
        "trace word unmatched": (good.replace("cycle 4672, matches position 4099", "cycle 4672, no match within 1024")
                                 .replace("2 words read, 2 match", "2 words read, 1 match"), "PASS", 1, "1 trace words unmatched"),
        "trace ring count against its lines": (good.replace("2 words read, 2 match", "3 words read, 3 match"), "PASS", 1, "the lines give 2 and 2"),
        "trace cycle stamps disagree": (good.replace("stamps agree by 40 ns", "stamps disagree by 9000 ns"), "PASS", 1, "cycle stamps disagree by 9000 ns"),
        "trace section missing": (good.replace("trace ring: 2 words read, 2 match, cycle stamps agree by 40 ns, wrapped no\n", ""),
                                  "PASS", 1, "missing trace_ring"),
        "missing figure": (good.replace("latency p99 900.0 ns\n", ""), "PASS", 1, "missing p99"),
        "unparsed line": (good.replace("latency max 950.0 ns", "latency max 950.0 ns (target 2000)"), "PASS", 1, "unparsed line: latency max"),
        "not a number": (good.replace("rate 6.000", "rate nan"), "PASS", 1, "unparsed line: rate nan"),
        "bad histogram": (good + "garbage\n", "PASS", 1, "unparsed histogram line"),
        "failed test": (good, "FAIL", 1, "test failed"),
        "missed latency": (good.replace("latency max 950.0 ns", "latency max 2950.0 ns"), "PASS", 1, "latency max 2950 ns over 2000"),
        "no report": (None, "PASS", 1, "report missing"),
        "causes do not add up": (good.replace("another exchange 0,", "another exchange 3,"), "PASS", 1, "causes add up to 3"),
        "link loss": (linkloss, "PASS", 0, None, LOSS_SPEC, "rate-mix"),
        "link loss with commands lost": (linkloss.replace("offered 1200, dispatched 1200", "offered 1200, dispatched 1150"),
                                         "PASS", 1, "dispatched 1150 of 1200 commands offered", LOSS_SPEC, "rate-mix"),
        "link loss without its endings": (linkloss.replace(LOSS_LINE + "\n", ""), "PASS", 1, "missing loss_ended",
                                          LOSS_SPEC, "rate-mix"),
    }
    # Each bad report must fail the row for its own reason, so its message is checked as well.
    wrong = 0
    for name, (report, outcome, expected, text, *row) in cases.items():
        row_spec, group = row if row else (spec, "rate-mix")
        profile = profile_of(row_spec, "self-test")
        with tempfile.TemporaryDirectory() as directory:
            tests = os.path.join(directory, "tests.txt")
            with open(tests, "w") as out:
                out.write(f"{row_spec} disk {group}\n")
            os.makedirs(os.path.join(directory, f"logs-{group}"))
            with open(os.path.join(directory, f"logs-{group}", "disk-" + row_spec.replace("/", "-") + ".log"), "w") as out:
                out.write(f"TEST rate_uniform disk seed 1: {outcome} (0 errors, 400.0 us)\n")
            if report is not None:
                with open(os.path.join(directory, f"rate-disk-{report_name(profile)}.txt"), "w") as out:
                    out.write(report)
            printed = io.StringIO()
            with contextlib.redirect_stdout(printed):
                status = check(tests, group, directory, os.path.join(directory, "table.md"))
        sys.stdout.write(printed.getvalue())
        right = status == expected and (text is None or text in printed.getvalue())
        verdict = "as expected" if right else "WRONG"
        wrong += not right
        print(f"self-test {name}: exit {status}, {verdict}")
    print(f"rate parser self-test: {len(cases) - wrong} of {len(cases)} as expected")
    return 1 if wrong else 0


def main():
    parser = argparse.ArgumentParser(description="Rate run reports to tables, failing on a missing figure or a missed target")
    parser.add_argument("--tests", default="tb/top/tests.txt")
    parser.add_argument("--group")
    parser.add_argument("--dir", default="build/tb")
    parser.add_argument("--out")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    if args.self_test:
        return self_test()
    if not args.group:
        parser.error("--group is required")
    try:
        return check(args.tests, args.group, args.dir, args.out)
    except ParseError as error:
        print(f"ERROR  {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
