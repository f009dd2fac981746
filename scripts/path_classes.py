#!/usr/bin/env python3
"""Failing setup paths of a timing report, grouped into classes.

Reads a report of scripts/path_report.tcl (full paths with clock expansion, one
path per endpoint) and groups the paths under a slack bound by the unit of their
startpoint and endpoint (the first part of the register's name). For each class
it prints the number of endpoints, the worst slack, the depth of the worst path
(cells on its data path), the share of its data path's cells in each threshold
class (L, R, SL) and the share of its data path delay spent in wires.

    path_classes.py REPORT [--below PS] [--clock core_clk]

Exit status 2 if the report can't be read: no path, a path without its slack or
data arrival, or a line of a data path that doesn't parse.
"""

import argparse
import re
import sys
from collections import defaultdict

HEADER = re.compile(r"^Startpoint: (\S+)")
ENDPOINT = re.compile(r"^Endpoint: (\S+)")
GROUP = re.compile(r"^Path Group: (.+)$")
LINE = re.compile(r"^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+) ([\^v]) (\S+) \((\S+)\)$")
PORT = re.compile(r"^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+) ([\^v]) (\S+) \((in|out)\)$")
ARRIVAL = re.compile(r"^\s+(-?\d+\.\d+)\s+data arrival time$")
SLACK = re.compile(r"^\s+(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)$")
FLAVOUR = re.compile(r"_ASAP7_75t_(L|R|SL)$")
# Lines ahead of the data arrival that carry no pin of the path
KNOWN = [re.compile(pattern) for pattern in (
    r"^$", r"^\s+\(.*\)?$", r"^\(.*\)$", r"^Path Type: (max|min)$", r"^\s*Delay\s+Time\s+Description$", r"^-+$",
    r"^\s*-?\d+\.\d+\s+-?\d+\.\d+\s+clock \S+ \((rise|fall) edge\)$",
    r"^\s*-?\d+\.\d+\s+-?\d+\.\d+\s+clock source latency$",
    r"^\s*-?\d+\.\d+\s+-?\d+\.\d+\s+clock network delay \((propagated|ideal)\)$",
    r"^\s*-?\d+\.\d+\s+-?\d+\.\d+ [\^v] input external delay$",
)]
CLOCK_PIN = re.compile(r"/(CLK|CK)$")


class ReportError(Exception):
    pass


def unit(name):
    """The unit of a register or port: u_tag_tracker, g_rx_lane[3].u_rx_lane, or the port."""
    name = name.split("/")[0]
    parts = name.split(".")
    if len(parts) == 1:
        return "port" if not name.startswith("u_") else name
    head = parts[0]
    if head.startswith("g_") and len(parts) > 2:
        head = re.sub(r"\[\d+\]", "[*]", head) + "." + parts[1]
    return head


def parse(text):
    paths = []
    current = None
    for number, line in enumerate(text.splitlines(), 1):
        match = HEADER.match(line)
        if match:
            if current is not None:
                raise ReportError(f"line {number}: a path starts before the last one has its slack")
            current = {"start": match.group(1), "end": None, "group": None, "lines": [],
                       "arrival": None, "in_data": False, "seen_launch": False}
            continue
        if current is None:
            continue
        match = ENDPOINT.match(line)
        if match:
            current["end"] = match.group(1)
            continue
        match = GROUP.match(line)
        if match:
            current["group"] = match.group(1).strip()
            continue
        if current["arrival"] is None:
            cell = LINE.match(line)
            port = PORT.match(line)
            if cell:
                current["lines"].append((float(cell.group(1)), cell.group(4), cell.group(5)))
                continue
            if port:
                current["lines"].append((float(port.group(1)), port.group(4), port.group(5)))
                continue
            match = ARRIVAL.match(line)
            if match:
                current["arrival"] = float(match.group(1))
                continue
            if not any(pattern.match(line.strip() if pattern.pattern.startswith("^(") else line) for pattern in KNOWN):
                raise ReportError(f"line {number}: not read: {line.strip()}")
            continue
        match = SLACK.match(line)
        if match:
            if current["end"] is None or current["group"] is None or current["arrival"] is None:
                raise ReportError(f"line {number}: a path without its endpoint, group or data arrival")
            current["slack"] = float(match.group(1))
            paths.append(current)
            current = None
    if current is not None:
        raise ReportError("the report ends inside a path")
    if not paths:
        raise ReportError("no path in the report")
    return paths


def data_path(path):
    """(cells, wire delay, cell delay) of the data path: from the launch clock pin on."""
    lines = path["lines"]
    launch = None
    for index, (_, pin, _) in enumerate(lines):
        if CLOCK_PIN.search(pin):
            launch = index
    if launch is None:
        # an input port starts the data path: after the port's own line
        for index, (_, pin, master) in enumerate(lines):
            if master == "in" and not pin.endswith("clk"):
                launch = index
        if launch is None:
            launch = 0
    cells = []
    wire = 0.0
    cell_delay = 0.0
    for delay, pin, master in lines[launch + 1:]:
        if master in ("in", "out"):
            wire += delay
            continue
        instance = pin.rsplit("/", 1)[0]
        if cells and cells[-1][0] == instance:
            cell_delay += delay
        else:
            # the increment at a cell's first pin is the wire into it
            if cells or lines[launch][1].rsplit("/", 1)[0] != instance:
                wire += delay
            else:
                cell_delay += delay
            cells.append((instance, master))
    # the launching register itself
    first = lines[launch][1].rsplit("/", 1)[0] if lines else None
    return [c for c in cells if c[0] != first], wire, cell_delay


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("report")
    parser.add_argument("--below", type=float, default=0.0, help="slack bound in ps (default 0: failing)")
    parser.add_argument("--clock", default="core_clk", help="path group to classify")
    args = parser.parse_args()
    try:
        with open(args.report) as handle:
            paths = parse(handle.read())
    except (OSError, ReportError) as error:
        print(f"FAIL: {args.report}: {error}")
        return 2
    chosen = [p for p in paths if p["group"] == args.clock and p["slack"] < args.below]
    groups = defaultdict(list)
    for path in chosen:
        groups[(unit(path["start"]), unit(path["end"]))].append(path)
    total = sum(1 for p in paths if p["group"] == args.clock)
    print(f"{len(chosen)} of {total} {args.clock} endpoints in the report under {args.below:+.1f} ps, "
          f"in {len(groups)} classes")
    print(f"{'from':34} {'to':30} {'ends':>5} {'worst':>7} {'depth':>5} {'L%':>4} {'R%':>4} {'SL%':>4} {'wire%':>5}")
    rows = []
    for (start, end), members in groups.items():
        worst = min(members, key=lambda p: p["slack"])
        cells, wire, cell_delay = data_path(worst)
        if not cells:
            print(f"FAIL: no cell on the data path of {worst['start']} to {worst['end']}")
            return 2
        counts = defaultdict(int)
        for _, master in cells:
            match = FLAVOUR.search(master)
            counts[match.group(1) if match else "other"] += 1
        share = lambda key: 100.0 * counts[key] / len(cells)
        wire_share = 100.0 * wire / (wire + cell_delay) if wire + cell_delay > 0 else 0.0
        rows.append((worst["slack"], start, end, len(members), len(cells), share("L"), share("R"),
                     share("SL"), wire_share))
    for slack, start, end, ends, depth, l, r, sl, wire in sorted(rows):
        print(f"{start:34} {end:30} {ends:5d} {slack:7.1f} {depth:5d} {l:4.0f} {r:4.0f} {sl:4.0f} {wire:5.0f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
