#!/usr/bin/env python3
"""Turn the layout's scan chain list into the include of the scan shift testbench.

The chain list holds one scan element a line, as `CHAIN POSITION KIND INSTANCE CLOCK`, with
KIND flop or lockup and positions counted from scan_in. Lines starting with '#' and blank
lines are skipped, and any other line is an error.

A chain's length is the number of its flops, since a lockup latch passes its data in the
same cycle. Its polarity is read from the netlist: the path of every element's scan input
is followed back through buffers, inverters and unlisted latches to the cell or port that
drives it, and every inverter and QN output on the way inverts the data once. Where that
path does not end at the listed predecessor, the script says so and leaves the verdict to
the simulation.
"""

import argparse
import pathlib
import re
import sys

CHAINS = 16
KINDS = ("flop", "lockup")
MAX_NOTES = 5
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|[^=\s]+)\s*=\s*(\\\S+\s|[^;\s]+)\s*;", re.M)
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", re.M)
MODULE_OUTPUTS = re.compile(r"^module\s+(\w+)\s*\(.*?\);(.*?)^endmodule", re.M | re.S)


def plain(name):
    """An instance or net name without Verilog escapes or the layout's backslashes."""
    return name.strip().replace("\\", "")


def flavourless(cell):
    return re.sub(r"_ASAP7_75t_\w+$", "", cell)


def is_flop(cell):
    return re.match(r"(SDF|DFF)", flavourless(cell)) is not None


def is_latch(cell):
    return re.match(r"(DHL|DLL)", flavourless(cell)) is not None


def read_outputs(models):
    outputs = {}
    for match in MODULE_OUTPUTS.finditer(models.read_text()):
        names = set()
        for line in re.findall(r"^\s*output\s+([^;]+);", match.group(2), re.M):
            names.update(part.strip() for part in line.split(","))
        outputs[match.group(1)] = names
    if not outputs:
        sys.exit(f"scan_chain_include: no cell models in {models}")
    return outputs


def read_netlist(path, outputs):
    text = path.read_text()
    cells = {}
    pins = {}
    drivers = {}
    for match in PORT.finditer(text):
        direction, high, low, name = match.groups()
        if direction != "input":
            continue
        if high is None:
            drivers[name] = ("port", name)
        else:
            for bit in range(int(low), int(high) + 1):
                drivers[f"{name}[{bit}]"] = ("port", f"{name}[{bit}]")
    for match in ASSIGN.finditer(text):
        drivers[plain(match.group(1))] = ("assign", plain(match.group(2)))
    for match in INSTANCE.finditer(text):
        cell, name, body = match.group(1), plain(match.group(2)), match.group(3)
        if cell in ("module", "input", "output", "wire"):
            continue
        cells[name] = cell
        connections = {}
        for pin, net in PIN.findall(body):
            if net:
                connections[pin] = plain(net)
                if pin in outputs.get(cell, ()):
                    drivers[plain(net)] = (name, pin)
        pins[name] = connections
    if not cells:
        sys.exit(f"scan_chain_include: no cell instances in {path}")
    return cells, pins, drivers


def read_chain_list(path):
    """Elements of each chain in shift order, as (instance, kind, line number)."""
    chains = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) != 5 or not words[0].isdigit() or not words[1].isdigit() or words[2] not in KINDS:
            sys.exit(f"scan_chain_include: {path}:{number}: not a chain line: {line.strip()}")
        chain, position = int(words[0]), int(words[1])
        elements = chains.setdefault(chain, {})
        if position in elements:
            sys.exit(f"scan_chain_include: {path}:{number}: chain {chain} position {position} given twice")
        elements[position] = (plain(words[3]), words[2], number)
    for chain, elements in chains.items():
        if sorted(elements) != list(range(len(elements))):
            sys.exit(f"scan_chain_include: {path}: chain {chain} has gaps in its positions")
    return {chain: [elements[position] for position in sorted(elements)] for chain, elements in chains.items()}


def trace(net, cells, pins, drivers, listed):
    """Follows a scan path back to its source: (source, inversions, lockup latches passed)."""
    inversions = 0
    latches = 0
    for _ in range(10000):
        if net not in drivers:
            return f"undriven net {net}", inversions, latches
        source, pin = drivers[net]
        if source == "port":
            return pin, inversions, latches
        if source == "assign":
            net = pin
            continue
        cell = flavourless(cells[source])
        if is_flop(cell) or (is_latch(cell) and source in listed):
            return source, inversions + (pin == "QN"), latches
        if is_latch(cell):
            latches += 1
            net = pins[source].get("D")
        elif cell.startswith(("BUF", "HB")):
            net = pins[source].get("A")
        elif cell.startswith(("INV", "CKINV")):
            inversions += 1
            net = pins[source].get("A")
        else:
            return f"{source} ({cells[source]})", inversions, latches
        if net is None:
            return f"open input of {source}", inversions, latches
    return f"loop at {net}", inversions, latches


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("chain_list", type=pathlib.Path)
    parser.add_argument("netlist", type=pathlib.Path)
    parser.add_argument("--models", type=pathlib.Path, required=True, help="cell models, for output pin names")
    parser.add_argument("--output", type=pathlib.Path, required=True)
    args = parser.parse_args()

    for path in (args.chain_list, args.netlist, args.models):
        if not path.is_file():
            sys.exit(f"scan_chain_include: no file {path}")

    chains = read_chain_list(args.chain_list)
    if sorted(chains) != list(range(CHAINS)):
        sys.exit(f"scan_chain_include: {args.chain_list} names chains {sorted(chains)}, not 0 to {CHAINS - 1}")
    cells, pins, drivers = read_netlist(args.netlist, read_outputs(args.models))

    lengths = []
    polarities = []
    notes = 0
    for chain in range(CHAINS):
        elements = chains[chain]
        if not elements:
            sys.exit(f"scan_chain_include: chain {chain} has no elements")
        listed = {name for name, _, _ in elements}
        unknown = [f"{name} (line {number})" for name, _, number in elements if name not in cells]
        if unknown:
            sys.exit(f"scan_chain_include: chain {chain}: not in the netlist: {', '.join(unknown[:5])}")
        wrong = [f"{name} ({kind}, {cells[name]})" for name, kind, _ in elements
                 if not (is_flop if kind == "flop" else is_latch)(cells[name])]
        if wrong:
            sys.exit(f"scan_chain_include: chain {chain}: kind does not match the cell: {', '.join(wrong[:5])}")

        inversions = 0
        lockups = sum(kind == "lockup" for _, kind, _ in elements)
        expected = f"scan_in[{chain}]"
        chain_notes = []
        for name, kind, number in elements:
            scan_input = pins[name].get("SI" if is_flop(cells[name]) else "D")
            if scan_input is None:
                chain_notes.append(f"{name} has no scan input connected")
                expected = name
                continue
            source, inverted, passed = trace(scan_input, cells, pins, drivers, listed)
            inversions += inverted
            lockups += passed
            if source != expected:
                chain_notes.append(f"line {number}: scan input of {name} comes from {source}, not {expected}")
            expected = name
        source, inverted, passed = trace(f"scan_out[{chain}]", cells, pins, drivers, listed)
        inversions += inverted
        lockups += passed
        if source != expected:
            chain_notes.append(f"scan_out[{chain}] comes from {source}, not {expected}")
        for note in chain_notes[:MAX_NOTES]:
            print(f"note: chain {chain}: {note}")
        if len(chain_notes) > MAX_NOTES:
            print(f"note: chain {chain}: {len(chain_notes) - MAX_NOTES} more notes")
        notes += len(chain_notes)

        flops = sum(kind == "flop" for _, kind, _ in elements)
        lengths.append(flops)
        polarities.append(inversions % 2)
        print(f"chain {chain}: {flops} flops, {lockups} lockup latches, "
              f"{'inverting' if inversions % 2 else 'not inverting'}")

    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text(
        f"// Written by scripts/scan_chain_include.py from {args.chain_list} and {args.netlist}\n"
        f"localparam int CHAIN_LENGTH [{CHAINS}] = '{{{', '.join(map(str, lengths))}}};\n"
        f"localparam bit CHAIN_INVERTS [{CHAINS}] = '{{{', '.join(map(str, polarities))}}};\n")
    print(f"scan_chain_include: {sum(lengths)} flops in {CHAINS} chains, {notes} notes, written to {args.output}")


if __name__ == "__main__":
    main()
