#!/usr/bin/env python3
"""Clock gates of a gate-level netlist: the registers behind each gate, by bank.

Fails when a gate drives no register, when a gate's SE does not come from the scan_en port, or
when a gate stands in front of a synchronizer stage or another gate.
"""

import argparse
import collections
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
GATE = re.compile(r"^ICGx")
REGISTER = re.compile(r"^(DFF|SDF|ASYNC|DHL|DLL)")
REPEATER = re.compile(r"^(BUF|HB|CKBUF)")
SYNCHRONIZER_STAGE = re.compile(r"\.(meta|q|held)(\$|\[|$)")


def clean(name):
    return name.strip().lstrip("\\").strip()


def read_netlist(text):
    cells = {}
    for match in INSTANCE.finditer(text):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        pins = {pin: clean(net) for pin, net in PIN.findall(body)}
        cells[clean(name)] = (master, pins)
    return cells


def bank_of(gate):
    """A bank's name: the gate's path without its own name and loop indices."""
    path = re.sub(r"\.u_icg$", "", gate)
    path = re.sub(r"\.u_gate(_\w+)?$", lambda m: "." + m.group(1)[1:] if m.group(1) else "", path)
    return re.sub(r"\[\d+\]", "[*]", path).replace(".gate_", ".")


def report(cells, scan_enable):
    loads = collections.defaultdict(list)
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            loads[net].append((name, master, pin))

    # The net a repeater chain starts from
    driver_of = {}
    for name, (master, pins) in cells.items():
        if REPEATER.match(master) and "A" in pins and "Y" in pins:
            driver_of[pins["Y"]] = pins["A"]

    def source(net):
        seen = set()
        while net in driver_of and net not in seen:
            seen.add(net)
            net = driver_of[net]
        return net

    gates = sorted(name for name, (master, _) in cells.items() if GATE.match(master))
    faults = []
    rows = []
    for gate in gates:
        master, pins = cells[gate]
        registers = []
        front = [pins.get("GCLK", "")]
        seen = set()
        while front:
            net = front.pop()
            if not net or net in seen:
                continue
            seen.add(net)
            for load, load_master, pin in loads[net]:
                if REPEATER.match(load_master) and pin == "A":
                    front.append(cells[load][1].get("Y", ""))
                elif GATE.match(load_master) and pin == "CLK":
                    faults.append(f"{gate} drives the gate {load}")
                elif REGISTER.match(load_master) and pin == "CLK":
                    registers.append(load)
                    if SYNCHRONIZER_STAGE.search(load):
                        faults.append(f"{gate} drives the synchronizer stage {load}")
        if not registers:
            faults.append(f"{gate} drives no register")
        if source(pins.get("SE", "")) != scan_enable:
            faults.append(f"{gate} has SE on {pins.get('SE') or 'nothing'}, not on {scan_enable}")
        rows.append((gate, len(registers)))
    return rows, faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--scan-enable", default="scan_en")
    args = parser.parse_args()

    cells = read_netlist(open(args.netlist).read())
    if not cells:
        sys.exit(f"clock_gate_report: no cells read from {args.netlist}")
    register_count = sum(1 for master, _ in cells.values() if REGISTER.match(master) and not master.startswith("DLL"))
    rows, faults = report(cells, args.scan_enable)

    banks = collections.OrderedDict()
    for gate, count in rows:
        bank = banks.setdefault(bank_of(gate), [0, 0])
        bank[0] += 1
        bank[1] += count
    print(f"{'bank':56} {'gates':>6} {'registers':>10} {'per gate':>9}")
    for bank, (gates, count) in banks.items():
        print(f"{bank:56} {gates:6d} {count:10d} {count / gates:9.1f}")
    gated = sum(count for _, count in rows)
    share = 100.0 * gated / register_count if register_count else 0.0
    print(f"gates {len(rows)}, registers behind gates {gated} of {register_count} ({share:.1f}%)")
    for fault in faults:
        print(f"FAULT {fault}")
    print("FAIL" if faults or not rows else "PASS")
    return 1 if faults or not rows else 0


if __name__ == "__main__":
    sys.exit(main())
