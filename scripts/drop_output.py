#!/usr/bin/env python3
"""Copy a flat gate netlist with one output port turned into an inner wire."""

import argparse
import re
import sys


def drop_output(text, top, port):
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
    if not header:
        raise ValueError(f"no module {top}")
    ports = [name.strip() for name in header.group(1).split(",")]
    if port not in ports:
        raise ValueError(f"module {top} has no port {port}")
    ports.remove(port)
    start, end = header.span(1)
    text = text[:start] + ",\n    ".join(ports) + text[end:]

    declaration = re.compile(r"^(\s*)output(\s+\[[^\]]+\])?\s+" + re.escape(port) + r"\s*;", re.M)
    text, count = declaration.subn(lambda match: f"{match.group(1)}wire{match.group(2) or ''} {port};", text)
    if count != 1:
        raise ValueError(f"found {count} output declarations of {port}, expected one")
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("port")
    parser.add_argument("--top", default="weaver_tldl")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    try:
        with open(args.netlist) as source:
            text = drop_output(source.read(), args.top, args.port)
    except (OSError, ValueError) as error:
        print(f"drop_output: {error}", file=sys.stderr)
        return 1
    with open(args.output, "w") as target:
        target.write(text)
    print(f"{args.output}: {args.port} is an inner wire")
    return 0


if __name__ == "__main__":
    sys.exit(main())
