#!/usr/bin/env python3
"""Hold-buffer area against its budget, and the worst hold slack at TT in both modes."""

import argparse
import re
from collections import Counter
from pathlib import Path

from targets_common import (InputError, area, classify, common_arguments, constraint_files, database_name,
                            exit_with, read_def_components, read_lef_masters, records, require_end,
                            require_files, run_check, run_timers, spef_words)

# Targets of the specification, section Budgets
HOLD_BUFFER_SHARE = 0.07
HOLD_CORNER = "TT"
MODES = ("func", "shift")

# Hold repair names its cells hold<number>. The HB delay cells are barred
# everywhere else, so any of them is a hold cell too, whatever its name.
HOLD_NAME = re.compile(r"(?:^|/)hold\d+$")
DELAY_CELL = re.compile(r"^HB\d")


def hold_buffers(def_file, masters):
    """Hold cells and standard-cell area of a DEF."""
    components = read_def_components(def_file)
    logic, physical, macros = classify(components, masters, def_file)
    named = {name for name, master in logic if HOLD_NAME.search(name)}
    delay = {name for name, master in logic if DELAY_CELL.match(master)}
    hold = [(name, master) for name, master in logic if name in named or name in delay]
    return {
        "cells": len(logic),
        "cell_area": area(logic, masters),
        "physical": len(physical),
        "macros": len(macros),
        "hold": hold,
        "hold_area": area(hold, masters),
        "named": len(named),
        "delay": len(delay),
        "both": len(named & delay),
        "masters": Counter(master for _, master in hold),
    }


def judge_area(found, report):
    if found["cell_area"] <= 0:
        raise InputError("no standard cells in the database")
    share = found["hold_area"] / found["cell_area"]
    report.figure(share < HOLD_BUFFER_SHARE, "hold-buffer area",
                  f"{share:.2%} of standard-cell area ({found['hold_area']:.2f} of {found['cell_area']:.2f} um2)",
                  f"under {HOLD_BUFFER_SHARE:.0%}")
    masters = ", ".join(f"{count} {master}" for master, count in sorted(found["masters"].items())) or "none"
    report.note(f"hold cells: {len(found['hold'])}, of which {found['named']} named hold<number> by the repair "
                f"and {found['delay']} HB delay cells ({found['both']} both); by master: {masters}")
    report.note(f"standard cells: {found['cells']} logic cells; {found['physical']} tap and filler cells "
                f"and {found['macros']} macros left out")


def parse_hold_log(text, source, corner=HOLD_CORNER):
    """Parasitics, clocks and the worst hold slack of one mode's timer log."""
    require_end(text, source)
    parasitics = records(text, "PARASITICS")
    clocks = records(text, "CLOCKS")
    holds = [fields for fields in records(text, "HOLD") if fields[0] == corner]
    if len(parasitics) != 1 or len(clocks) != 1:
        raise InputError(f"{source}: no PARASITICS or CLOCKS record")
    if len(holds) != 1:
        raise InputError(f"{source}: no HOLD record for {corner}")
    registers = records(text, "REGISTERS")
    if len(registers) != 1 or len(registers[0]) != 3:
        raise InputError(f"{source}: no REGISTERS record")
    try:
        timed, untimed = int(registers[0][0]), int(registers[0][1])
    except ValueError:
        raise InputError(f"{source}: unreadable REGISTERS record {registers[0]}")
    fields = holds[0]
    if fields[1:] == ["none"]:
        raise InputError(f"{source}: no hold check at {corner}, so nothing was timed")
    if len(fields) != 4:
        raise InputError(f"{source}: unreadable HOLD record {fields}")
    try:
        slack = float(fields[1])
        failing = int(fields[3])
    except ValueError:
        raise InputError(f"{source}: unreadable HOLD record {fields}")
    return {"parasitics": parasitics[0][0], "clocks": clocks[0][0], "slack": slack, "endpoint": fields[2],
            "failing": failing, "timed": timed, "untimed": untimed, "untimed_example": registers[0][2]}


def judge_slack(mode, found, report):
    report.figure(found["slack"] >= 0, f"hold {HOLD_CORNER} {mode}",
                  f"worst slack {found['slack']:.1f} ps at {found['endpoint']}, "
                  f"{found['failing']} endpoints at or below 0", "at least 0 ps")
    # In shift a clock gate with its test enable held at 1 would leave the
    # registers behind it with no clock edge, and so out of this count
    example = f", such as {found['untimed_example']}" if found["untimed"] else ""
    report.figure(found["untimed"] == 0, f"hold {HOLD_CORNER} {mode} registers",
                  f"{found['timed']} register clock pins timed, {found['untimed']} without their clock edge{example}",
                  "every register clock pin timed")
    report.note(f"{mode}: propagated clocks ({found['clocks']}); parasitics from {found['parasitics']}")


def check(args, report):
    require_files(args.def_file)
    masters = read_lef_masters(args.lef_dir)
    sdc = constraint_files(args.sdc)
    spef = spef_words(args.spef, args.def_file)
    report.note(f"database {database_name(args.def_file)}")

    judge_area(hold_buffers(args.def_file, masters), report)

    log_dir = Path(args.log_dir)
    jobs = []
    for mode in MODES:
        environment = {
            "LAYOUT_DEF": str(Path(args.def_file).resolve()),
            "SDC_FILE": str(sdc[mode]),
            "TIMING_MODE": mode,
            "SPEF_FILES": " ".join(spef),
            "CLOCK_TREE_BUILT": "1",
            "HOLD_CORNER": HOLD_CORNER,
        }
        jobs.append(("hold_slack.tcl", environment, log_dir / f"hold_{mode}.log"))
    logs = run_timers(jobs, args.threads, args.timeout)
    for mode, text, (_, _, log_path) in zip(MODES, logs, jobs):
        judge_slack(mode, parse_hold_log(text, log_path), report)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="layout DEF after hold repair")
    common_arguments(parser)
    exit_with(run_check(check, parser.parse_args()))


if __name__ == "__main__":
    main()
