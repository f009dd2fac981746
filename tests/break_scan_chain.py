#!/usr/bin/env python3
"""Copy a layout netlist with one scan flop's SI moved to the SI of the flop before it.

That flop then drops out of the chain, which is one flop shorter than its chain list says
and has the opposite polarity.
"""

import argparse
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent / "scripts"))
from scan_chain_include import INSTANCE, PIN, plain, read_chain_list  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=pathlib.Path)
    parser.add_argument("chain_list", type=pathlib.Path)
    parser.add_argument("output", type=pathlib.Path)
    parser.add_argument("--chain", type=int, default=0)
    parser.add_argument("--position", type=int, help="position of the flop to reconnect; by default the first flop "
                        "from the middle of the chain on")
    args = parser.parse_args()

    elements = read_chain_list(args.chain_list).get(args.chain)
    if not elements:
        sys.exit(f"break_scan_chain: no chain {args.chain} in {args.chain_list}")

    def two_flops(index):
        return 1 <= index < len(elements) and elements[index][1] == elements[index - 1][1] == "flop"

    position = args.position
    if position is None:
        position = next((index for index in range(len(elements) // 2, len(elements)) if two_flops(index)), 0)
    if not two_flops(position):
        sys.exit(f"break_scan_chain: chain {args.chain} has no flop after a flop at position {position}")
    target, _, _ = elements[position]
    previous, _, _ = elements[position - 1]

    text = args.netlist.read_text()
    spans = {}
    for match in INSTANCE.finditer(text):
        name = plain(match.group(2))
        if name in (target, previous):
            spans[name] = (match.start(3), match.end(3), dict(PIN.findall(match.group(3))))
    if target not in spans or previous not in spans:
        sys.exit(f"break_scan_chain: {target} or {previous} is not in {args.netlist}")

    bypass = spans[previous][2].get("SI")
    if not bypass:
        sys.exit(f"break_scan_chain: {previous} has no scan input connected")
    start, end, _ = spans[target]
    body, count = re.subn(r"\.SI\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)", lambda _: f".SI({bypass})", text[start:end])
    if count != 1:
        sys.exit(f"break_scan_chain: {target} has {count} SI connections")

    args.output.write_text(text[:start] + body + text[end:])
    print(f"break_scan_chain: chain {args.chain} position {position}: SI of {target} now on {bypass.strip()}, "
          f"the scan input of {previous}")


if __name__ == "__main__":
    main()
