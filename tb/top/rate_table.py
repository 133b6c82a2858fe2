#!/usr/bin/env python3
import argparse
import bisect
import contextlib
import io
import math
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
    "judged": r"clear of back-end XOFF and link-down time: samples (\d+), max ([\d.]+) ns, over 2 us (\d+)",
    "less_xoff": r"less back-end XOFF time: samples (\d+), max ([\d.]+) ns, over 2 us (\d+)",
    "spans": r"back-end XOFF spans (\d+), CCWs listed (\d+)",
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

# BACK-END XOFF SECTION
SPAN = re.compile(r"back-end XOFF span ([\d.]+) ns(?: to ([\d.]+) ns|, still on)")
LISTED = re.compile(r"CCW over 2 us: start ([\d.]+) ns, dispatch ([\d.]+) ns")

RATE_TARGET = 6.0        # M CCWs/s
RATED_SHARE = 0.995      # a paced run must dispatch what was offered
LATENCY_TARGET = 2000.0  # ns
DESIGN_ROUND_TRIP = 10.0 # us


class ParseError(Exception):
    pass


def profile_of(spec, source):
    profile = {"mix": "uniform", "rt": "0", "chains": "short", "load": "full", "us": "200", "seed": ""}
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
    name = f"{profile['mix']}-{profile['chains']}-{profile['load']}-rt{profile['rt']}-us{profile['us']}"
    return name + (f"-seed{profile['seed']}" if profile["seed"] else "")


def parse_report(path):
    if not os.path.isfile(path):
        raise ParseError(f"{path}: report missing")
    figures = {}
    counters = []
    words = []
    spans = []
    listed = []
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
        match = SPAN.fullmatch(line)
        if match:
            spans.append((float(match.group(1)), float(match.group(2)) if match.group(2) else math.inf))
            continue
        match = LISTED.fullmatch(line)
        if match:
            listed.append((float(match.group(1)), float(match.group(2))))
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
    # Older reports have no loss_ended line, which only the link-loss mix needs, and no XOFF
    # section, which only a run with back-end XOFF needs.
    mix = figures.get("mix", ("",))[0]
    xoff = "back_xoff" in figures and float(figures["back_xoff"][0]) > 0
    optional = {"loss_ended": mix != "linkloss", "judged": not xoff, "less_xoff": not xoff, "spans": not xoff}
    missing = [key for key in FIELDS if key not in figures and not optional.get(key, False)]
    if missing:
        raise ParseError(f"{path}: missing {', '.join(missing)}")
    figures["counter_lines"] = check_counters(path, counters, figures["counters"])
    figures["trace_words"] = check_trace_words(path, words, figures["trace_ring"])
    if "spans" in figures:
        check_xoff(path, figures, spans, listed)
    # Every judged CCW over 2 us falls in exactly one cause.
    judged = figures["judged"] if "judged" in figures else figures["clear"]
    causes = sum(int(value) for value in figures["causes"])
    if causes != int(judged[2]):
        raise ParseError(f"{path}: causes add up to {causes}, not to the {judged[2]} judged CCWs over 2 us")
    return figures


def overlaps(spans, ends, start, end):
    """Spans start and end in order, so only the first one ending after the start can overlap."""
    index = bisect.bisect_right(ends, start)
    return index < len(spans) and spans[index][0] < end


def check_xoff(path, figures, spans, listed):
    """The judged CCWs over 2 us, drawn again from the spans and the CCWs listed."""
    span_count, listed_count = (int(value) for value in figures["spans"])
    if (span_count, listed_count) != (len(spans), len(listed)):
        raise ParseError(f"{path}: XOFF section says {span_count} spans and {listed_count} CCWs, the lines give "
                         f"{len(spans)} and {len(listed)}")
    if float(figures["back_xoff"][0]) > 0 and not spans:
        raise ParseError(f"{path}: back-end XOFF in the window without its spans")
    if "judged" not in figures:
        raise ParseError(f"{path}: XOFF section without the judged CCWs")
    samples, worst, over = int(figures["judged"][0]), float(figures["judged"][1]), int(figures["judged"][2])
    clear_samples, clear_over = int(figures["clear"][0]), int(figures["clear"][2])
    if "less_xoff" not in figures or int(figures["less_xoff"][0]) != clear_samples:
        raise ParseError(f"{path}: the CCWs less their XOFF time are not those clear of link-down time")
    if not spans:
        if (samples, over) != (clear_samples, clear_over) or abs(worst - float(figures["clear"][1])) > 0.05:
            raise ParseError(f"{path}: no back-end XOFF span, but the judged CCWs differ from those clear of link-down time")
        return
    if len(listed) != clear_over:
        raise ParseError(f"{path}: {len(listed)} CCWs listed, not the {clear_over} over 2 us clear of link-down time")
    if any(a[0] > b[0] or a[1] > b[1] for a, b in zip(spans, spans[1:])):
        raise ParseError(f"{path}: back-end XOFF spans out of order")
    ends = [last for _, last in spans]
    judged = [end - start for start, end in listed if not overlaps(spans, ends, start, end)]
    if len(judged) != over:
        raise ParseError(f"{path}: the XOFF spans leave {len(judged)} judged CCWs over 2 us, the report says {over}")
    if judged and abs(max(judged) - worst) > 0.15:
        raise ParseError(f"{path}: the worst judged CCW over 2 us takes {max(judged):.1f} ns, the report says {worst:.1f} ns")
    if not judged and worst > LATENCY_TARGET:
        raise ParseError(f"{path}: no judged CCW over 2 us, but the judged maximum is {worst:.1f} ns")
    if samples > clear_samples or samples - over > clear_samples - clear_over:
        raise ParseError(f"{path}: {samples} judged CCWs ({over} over 2 us) out of {clear_samples} clear of link-down time "
                         f"({clear_over} over 2 us)")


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
        return misses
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
    # A CCW whose wait overlaps back-end XOFF, or the time a link is down or training, is left out.
    # A row that leaves out every CCW cannot be judged, so it misses.
    judged = figures["samples"][0], figures["max"][0]
    if profile["mix"] == "linkloss":
        judged = figures["clear"][:2]
    if "spans" in figures and int(figures["spans"][0]) > 0:
        judged = figures["judged"][:2]
    samples, worst = int(judged[0]), float(judged[1])
    if samples == 0:
        misses.append("latency not judged, no CCW clear of back-end XOFF and link-down time")
    elif worst > LATENCY_TARGET:
        misses.append(f"latency max {worst:.0f} ns over {LATENCY_TARGET:.0f}")
    return misses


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
            mix = f["mix"][0] + (f", seed {e['profile']['seed']}" if e["profile"]["seed"] else "")
            lines.append(f"| {mix} | {f['chains'][0]} | {f['load'][0]} | {float(f['round_trip'][0]):g} "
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
            misses = judge(group, profile, entry["figures"])
            misses += counter_misses(entry["figures"])
            if outcome != "PASS":
                misses.insert(0, "test failed")
            notes = list(misses)
            f = entry["figures"]
            if "spans" in f and int(f["spans"][0]) > 0:
                judged = f["judged"]
                less = f["less_xoff"]
                notes.append(f"{judged[0]} of {f['clear'][0]} CCWs clear of back-end XOFF, max {float(judged[1]):,.0f} ns, "
                             f"{judged[2]} over 2 us; less their XOFF time, max {float(less[1]):,.0f} ns and {less[2]} over 2 us "
                             f"(not judged)")
            if "retry" in profile["mix"]:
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
clear of back-end XOFF and link-down time: samples 1200, max 950.0 ns, over 2 us 0
less back-end XOFF time: samples 1200, max 950.0 ns, over 2 us 0
back-end XOFF spans 0, CCWs listed 0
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
XOFF_SPEC = "rate_uniform/mix=retry_xoff/rt=10/chains=short/load=rated/us=200"

# Two CCWs over 2 us, one waiting into the first XOFF span and one out of it, both left out.
XOFF_SECTION = """back-end XOFF spans 2, CCWs listed 2
back-end XOFF span 200000.0 ns to 250000.0 ns
back-end XOFF span 300000.0 ns, still on
CCW over 2 us: start 201000.0 ns, dispatch 203995.0 ns
CCW over 2 us: start 249000.0 ns, dispatch 251100.0 ns"""
# A CCW that arrived after the first span ended and waited in the engine before the second
LATE_CCW = "CCW over 2 us: start 260000.0 ns, dispatch 262400.0 ns"


def xoff_report(good, listed=(), judged="samples 1100, max 1500.0 ns, over 2 us 0", spans=XOFF_SECTION, neither=0):
    over = 2 + len(listed)
    section = spans.replace("CCWs listed 2", f"CCWs listed {over}") + "".join("\n" + line for line in listed)
    return (good.replace("run uniform-short-rated-rt10", "run retry_xoff-short-rated-rt10")
            .replace("mix uniform", "mix retry_xoff")
            .replace("latency max 950.0 ns", "latency max 2995.0 ns")
            .replace("latency over 2 us 0", f"latency over 2 us {over}")
            .replace("back-end XOFF 0.0 us (0.00%)", "back-end XOFF 50.0 us (25.00%)")
            .replace("clear of link-down time: samples 1200, max 950.0 ns, over 2 us 0",
                     f"clear of link-down time: samples 1200, max 2995.0 ns, over 2 us {over}")
            .replace("clear of back-end XOFF and link-down time: samples 1200, max 950.0 ns, over 2 us 0",
                     f"clear of back-end XOFF and link-down time: {judged}")
            .replace("back-end XOFF spans 0, CCWs listed 0", section)
            .replace("device 0, neither 0", f"device 0, neither {neither}"))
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
        "XOFF, every CCW over 2 us waited on it": (xoff_report(good), "PASS", 0, "1100 of 1200 CCWs clear of back-end XOFF",
                                                   XOFF_SPEC, "rate-mix"),
        "XOFF, a CCW clear of it over 2 us": (xoff_report(good, [LATE_CCW], "samples 1100, max 2400.0 ns, over 2 us 1", neither=1),
                                              "PASS", 1, "latency max 2400 ns over 2000", XOFF_SPEC, "rate-mix"),
        "XOFF, judged figure hides a CCW clear of it": (xoff_report(good, [LATE_CCW]), "PASS", 1,
                                                        "the XOFF spans leave 1 judged CCWs over 2 us, the report says 0",
                                                        XOFF_SPEC, "rate-mix"),
        "XOFF, judged maximum against the listed CCWs": (xoff_report(good, [LATE_CCW], "samples 1100, max 2100.0 ns, over 2 us 1",
                                                                     neither=1), "PASS", 1, "takes 2400.0 ns, the report says 2100.0",
                                                         XOFF_SPEC, "rate-mix"),
        "XOFF, a CCW over 2 us not listed": (xoff_report(good).replace("CCWs listed 2", "CCWs listed 1")
                                             .replace("CCW over 2 us: start 249000.0 ns, dispatch 251100.0 ns\n", ""),
                                             "PASS", 1, "1 CCWs listed, not the 2 over 2 us", XOFF_SPEC, "rate-mix"),
        "XOFF without its spans": (xoff_report(good, spans="back-end XOFF spans 0, CCWs listed 0",
                                               judged="samples 1200, max 2995.0 ns, over 2 us 2", neither=2).replace(
                                                   "CCWs listed 2", "CCWs listed 0"),
                                   "PASS", 1, "without its spans", XOFF_SPEC, "rate-mix"),
        "XOFF without its section": (xoff_report(good).replace("back-end XOFF spans 2, CCWs listed 2\n", ""), "PASS", 1,
                                     "missing spans", XOFF_SPEC, "rate-mix"),
        "XOFF over every CCW": (xoff_report(good, judged="samples 0, max 0.0 ns, over 2 us 0"), "PASS", 1,
                                "latency not judged, no CCW clear", XOFF_SPEC, "rate-mix"),
        "XOFF, causes of the CCWs it left out": (xoff_report(good, neither=2), "PASS", 1, "causes add up to 2, not to the 0",
                                                 XOFF_SPEC, "rate-mix"),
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
