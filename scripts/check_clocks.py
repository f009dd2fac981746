#!/usr/bin/env python3
"""Skew and insertion delay of the five clock trees, at every corner in both modes."""

import argparse
import re
from pathlib import Path

from targets_common import (CORNERS, InputError, common_arguments, constraint_files, database_name, exit_with,
                            records, require_end, require_files, run_check, run_timers, spef_words)

# Targets of the specification, section Budgets
SKEW_PS = 60.0
INSERTION_PS = 380.0
MODES = ("func", "shift")

# Each tree starts at the clock mux that picks the functional or the scan clock
TREES = ("core_clk", "phy_rx_clk", "phy_tx_clk", "afu_clk", "reg_clk")
ROOT_NET = "u_{}_mux.clk_out"

# One line of report_arrival: the source clock and edge, then the early and
# late arrival of a rise and of a fall at the pin ("---" where there is none)
ARRIVAL = re.compile(r"^\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)$")
# Newer timers put the arrival over all clocks ahead of those, without a clock
ALL_CLOCKS = re.compile(r"^r \S+:\S+ f \S+:\S+$")


def parse_arrival(text, source):
    """{(clock, edge): (rise or None, fall or None)}, each a pair of early and late arrivals."""
    found = {}
    for segment in filter(None, (part.strip() for part in text.split(" ; "))):
        if ALL_CLOCKS.match(segment):
            continue
        match = ARRIVAL.match(segment)
        if not match:
            raise InputError(f"{source}: unreadable arrival '{segment}'")
        clock, edge, *times = match.groups()
        pairs = []
        for early, late in (times[0:2], times[2:4]):
            if early == "---" or late == "---":
                pairs.append(None)
                continue
            try:
                pairs.append((float(early), float(late)))
            except ValueError:
                raise InputError(f"{source}: unreadable arrival '{segment}'")
        found[(clock, edge)] = tuple(pairs)
    return found


def latency(arrival, clock, rise_time):
    """Latency of the clock's rising edge at a pin, midway between early and late, so without the OCV derate."""
    pairs = arrival.get((clock, "^"))
    if not pairs:
        return None
    # A pin behind an inverting tree sees the rising source edge as a fall
    pair = pairs[0] or pairs[1]
    if pair is None:
        return None
    return (pair[0] + pair[1]) / 2 - rise_time


def field_count(fields, count, tag, source):
    if len(fields) != count:
        raise InputError(f"{source}: unreadable {tag} record {fields}")
    return fields


def parse_clock_log(text, source):
    require_end(text, source)
    corners = records(text, "CORNERS")
    if len(corners) != 1:
        raise InputError(f"{source}: no CORNERS record")
    corners = corners[0]
    parasitics = records(text, "PARASITICS")
    if len(parasitics) != 1:
        raise InputError(f"{source}: no PARASITICS record")
    clocks = {}
    for fields in records(text, "CLOCK"):
        name, rise = field_count(fields, 2, "CLOCK", source)
        clocks[name] = float(rise)
    if not clocks:
        raise InputError(f"{source}: no clocks")
    registers = {}
    for fields in records(text, "REGISTER"):
        clock, pin = field_count(fields, 2, "REGISTER", source)
        registers.setdefault(clock, set()).add(pin)
    roots = {}
    for fields in records(text, "ROOT"):
        tree, net, count = field_count(fields, 3, "ROOT", source)
        roots[tree] = (net, int(count))
    sinks = {tree: [] for tree in roots}
    for fields in records(text, "SINK"):
        tree, kind, pin = field_count(fields, 3, "SINK", source)
        if tree not in sinks or kind not in ("register", "macro", "gate"):
            raise InputError(f"{source}: unreadable SINK record {fields}")
        sinks[tree].append((pin, kind))
    behind = {}
    for fields in records(text, "BEHIND"):
        tree, pin, gate = field_count(fields, 3, "BEHIND", source)
        if (gate, "gate") not in sinks.get(tree, []) or pin not in {name for name, _ in sinks[tree]}:
            raise InputError(f"{source}: BEHIND record {fields} names no sink and gate of {tree}")
        behind[pin] = gate
    others = {}
    for fields in records(text, "OTHER"):
        tree, pin, master = field_count(fields, 3, "OTHER", source)
        others.setdefault(tree, []).append((pin, master))
    arrivals = {}
    for fields in records(text, "ARRIVAL"):
        if len(fields) == 2:
            fields.append("")
        corner, pin, arrival = field_count(fields, 3, "ARRIVAL", source)
        arrivals[(corner, pin)] = parse_arrival(arrival, source)

    missing = [tree for tree in TREES if tree not in roots]
    if missing:
        raise InputError(f"{source}: no ROOT record for {', '.join(missing)}")
    for tree, (net, count) in roots.items():
        if count != len(sinks[tree]):
            raise InputError(f"{source}: {tree} states {count} sinks, {len(sinks[tree])} listed")
        for pin, kind in sinks[tree]:
            timed = [pin, gate_input(pin)] if kind == "gate" else [pin]
            for corner in corners:
                for name in timed:
                    if (corner, name) not in arrivals:
                        raise InputError(f"{source}: no arrival of {name} at {corner}")
    return {"corners": corners, "parasitics": parasitics[0][0], "clocks": clocks, "registers": registers, "roots": roots, "sinks": sinks,
            "behind": behind, "others": others, "arrivals": arrivals}


def gate_input(output):
    """The clock pin of a clock gate, from its output pin."""
    return output.rsplit("/", 1)[0] + "/CLK"


def tree_clock(tree, clocks):
    """The clock that drives a tree in this mode: its own, or the one clock of the mode."""
    if tree in clocks:
        return tree
    if len(clocks) == 1:
        return next(iter(clocks))
    raise InputError(f"no clock of its own, nor a single clock, drives {tree}")


def judge_mode(mode, parsed, report):
    clocks = parsed["clocks"]
    corners = parsed["corners"]
    if sorted(corners) != sorted(CORNERS):
        raise InputError(f"{mode}: corners {' '.join(corners)}, want {' '.join(CORNERS)}")

    # Coverage: the register pins that the walk finds below the trees of a
    # clock are exactly those that the timer clocks with it, and each sink
    # has an arrival. The walk passes through clock gates. The SRAM views
    # mark some write clocks as no register clock, so a macro pin counts on
    # either side without being asked for on the other.
    driving = {tree: tree_clock(tree, clocks) for tree in TREES}
    in_trees = {pin for tree in TREES for pin, kind in parsed["sinks"][tree] if kind != "gate"}
    macro_pins = {pin for tree in TREES for pin, kind in parsed["sinks"][tree] if kind == "macro"}
    outside = []
    strangers = []
    for clock in sorted(set(driving.values())):
        walked = {pin for tree in TREES if driving[tree] == clock for pin, kind in parsed["sinks"][tree]
                  if kind == "register"}
        clocked = parsed["registers"].get(clock, set())
        outside += sorted(clocked - walked - macro_pins)
        strangers += sorted(walked - clocked)
    latencies = {}
    unclocked = []
    for tree in TREES:
        clock = driving[tree]
        for pin, kind in parsed["sinks"][tree]:
            for corner in corners:
                value = latency(parsed["arrivals"][(corner, pin)], clock, clocks[clock])
                if value is None:
                    unclocked.append(pin)
                else:
                    latencies.setdefault((tree, corner, kind), []).append((value, pin))
    unclocked = sorted(set(unclocked))
    gated = [pin for pin in parsed["behind"] if pin in in_trees]
    gates = {pin for tree in TREES for pin, kind in parsed["sinks"][tree] if kind == "gate"}
    faults = outside + strangers + unclocked
    report.figure(not faults, f"{mode} tree walk",
                  f"{len(in_trees)} clock pins below the five roots ({len(gated)} behind {len(gates)} clock gates), "
                  f"{len(outside)} clocked register pins outside them, {len(strangers)} that the timer doesn't clock "
                  f"with their tree's clock, {len(unclocked)} without an arrival of their clock"
                  + (f", such as {faults[0]}" if faults else ""),
                  "the walk's register pins equal to the timer's, each with an arrival")
    judge_gates(mode, parsed, driving, report)
    for tree, loads in sorted(parsed["others"].items()):
        report.note(f"{mode} {tree}: {len(loads)} loads on the tree that are neither buffers nor clock pins, "
                    f"such as {loads[0][0]} ({loads[0][1]})")

    # Skew and insertion of each tree
    for tree in TREES:
        label = f"{mode} {tree} tree" + ("" if driving[tree] == tree else f" on {driving[tree]}")
        for corner in corners:
            values = sorted(latencies.get((tree, corner, "register"), []))
            if not values:
                report.figure(False, f"{label} {corner} insertion", "no register clock pin reached",
                              f"under {INSERTION_PS:.0f} ps")
                report.figure(False, f"{label} {corner} skew", "no register clock pin reached",
                              f"under {SKEW_PS:.0f} ps")
                continue
            (low, early_pin), (high, late_pin) = values[0], values[-1]
            report.figure(high < INSERTION_PS, f"{label} {corner} insertion", f"{high:.1f} ps at {late_pin}",
                          f"under {INSERTION_PS:.0f} ps")
            macros = sorted(latencies.get((tree, corner, "macro"), []))
            macro_text = (f"; {len(macros)} macro clock pins at {macros[0][0]:.1f} to {macros[-1][0]:.1f} ps "
                          f"left out" if macros else "")
            report.figure(high - low < SKEW_PS, f"{label} {corner} skew",
                          f"{high - low:.1f} ps ({low:.1f} to {high:.1f} ps over {len(values)} register "
                          f"clock pins{macro_text})", f"under {SKEW_PS:.0f} ps")

    # In shift the trees reach their leaves at different times, and the
    # lockup latches between them take that spread
    if len(set(driving.values())) == 1 and len(clocks) == 1:
        clock = next(iter(clocks))
        for corner in corners:
            values = [value for tree in TREES for value, _ in latencies.get((tree, corner, "register"), [])]
            if values:
                report.note(f"{mode} {clock} {corner} over all five trees: {min(values):.1f} to {max(values):.1f} ps, "
                            f"a spread of {max(values) - min(values):.1f} ps between trees (no target)")


def judge_gates(mode, parsed, driving, report):
    """Each register behind a gate arrives after the gate's output, so the gate's delay is in its insertion."""
    clocks = parsed["clocks"]
    tree_of = {pin: tree for tree in TREES for pin, _ in parsed["sinks"][tree]}
    gates = sorted(pin for tree in TREES for pin, kind in parsed["sinks"][tree] if kind == "gate")
    if not gates:
        report.note(f"{mode}: no clock gates in the trees")
        return
    delays = []
    early = []
    for corner in parsed["corners"]:
        for gate in gates:
            clock = driving[tree_of[gate]]
            output = latency(parsed["arrivals"][(corner, gate)], clock, clocks[clock])
            clock_pin = latency(parsed["arrivals"][(corner, gate_input(gate))], clock, clocks[clock])
            if output is not None and clock_pin is not None and corner == "SS":
                delays.append(output - clock_pin)
        for pin, gate in parsed["behind"].items():
            clock = driving[tree_of[pin]]
            register = latency(parsed["arrivals"][(corner, pin)], clock, clocks[clock])
            output = latency(parsed["arrivals"][(corner, gate)], clock, clocks[clock])
            if register is not None and output is not None and register < output:
                early.append(f"{pin} at {corner}")
    delay_text = f"{min(delays):.1f} to {max(delays):.1f} ps at SS" if delays else "no delay measured at SS"
    report.figure(not early and bool(delays), f"{mode} clock gates",
                  f"{len(gates)} gates ({delay_text}) with {len(parsed['behind'])} sinks behind them, "
                  f"{len(early)} sinks ahead of their gate's output" + (f", such as {early[0]}" if early else ""),
                  "every sink behind a gate after its output")


def check(args, report):
    require_files(args.def_file)
    sdc = constraint_files(args.sdc)
    spef = spef_words(args.spef, args.def_file)
    report.note(f"database {database_name(args.def_file)}")
    report.note("latency: clock pin to register clock pin, midway between early and late arrival; "
                "insertion is the largest latency of a tree, skew the largest less the smallest; "
                "macro clock pins hang on early taps and are left out")

    log_dir = Path(args.log_dir)
    jobs = []
    for mode in MODES:
        environment = {
            "LAYOUT_DEF": str(Path(args.def_file).resolve()),
            "SDC_FILE": str(sdc[mode]),
            "TIMING_MODE": mode,
            "SPEF_FILES": " ".join(spef),
            "CLOCK_TREE_BUILT": "0",
            "CORNERS": " ".join(CORNERS),
            "TREES": " ".join(TREES),
            "ROOT_NETS": " ".join(ROOT_NET.format(tree) for tree in TREES),
        }
        jobs.append(("clock_latency.tcl", environment, log_dir / f"clocks_{mode}.log"))
    logs = run_timers(jobs, args.threads, args.timeout)
    for mode, text, (_, _, log_path) in zip(MODES, logs, jobs):
        parsed = parse_clock_log(text, log_path)
        report.note(f"{mode}: parasitics from {parsed['parasitics']}")
        judge_mode(mode, parsed, report)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="layout DEF after clock tree synthesis")
    common_arguments(parser)
    exit_with(run_check(check, parser.parse_args()))


if __name__ == "__main__":
    main()
