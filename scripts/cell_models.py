#!/usr/bin/env python3
"""Write the kit's standard-cell Verilog models once for each threshold-voltage flavour."""

import argparse
import fnmatch
import pathlib
import re
import sys

FLAVOURS = ("R", "L", "SL")
MODULE = re.compile(r"^module\s+(\w+)_ASAP7_75t_R\b.*?^endmodule\b", re.M | re.S)
PRIMITIVE = re.compile(r"^primitive\s+\w+.*?^endprimitive\b", re.M | re.S)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("model_dir", type=pathlib.Path, help="the platform's verilog/stdcell folder")
    parser.add_argument("output", type=pathlib.Path)
    parser.add_argument("--netlist", type=pathlib.Path, help="fail when a cell of this netlist has no model")
    parser.add_argument("--only", help="write only the cells whose names match this pattern, as ICG*")
    parser.add_argument("--output-delay", type=float, default=0.0,
                        help="delay in ns on the outputs of flops and latches")
    args = parser.parse_args()

    sources = sorted(args.model_dir.glob("asap7sc7p5t_*.v")) + [args.model_dir / "empty.v"]
    missing = [str(path) for path in sources if not path.is_file()]
    if missing or len(sources) < 2:
        sys.exit(f"cell_models: missing model files in {args.model_dir}: {missing or 'asap7sc7p5t_*.v'}")

    primitives = {}
    modules = {}
    for path in sources:
        text = path.read_text()
        for match in PRIMITIVE.finditer(text):
            name = match.group(0).split()[1].split("(")[0]
            primitives.setdefault(name, match.group(0))
        for match in MODULE.finditer(text):
            modules.setdefault(match.group(1), match.group(0))
    if args.only:
        modules = {base: body for base, body in modules.items() if fnmatch.fnmatchcase(base, args.only)}
    if not modules or not primitives:
        sys.exit(f"cell_models: no modules or primitives found in {args.model_dir}"
                 + (f" for {args.only}" if args.only else ""))

    lines = ["`timescale 1ns/10ps", ""]
    lines += [body + "\n" for body in primitives.values()]

    # Without path delays a flop behind more clock buffers than its neighbour sees the edge
    # some delta cycles later, after the neighbour's output has moved. A small delay on flop
    # and latch outputs lets every clock edge land first, as it would with an ideal clock.
    if args.output_delay > 0:
        delay = f"buf #({args.output_delay:g}) "
        delayed = 0
        for base, body in modules.items():
            modules[base] = (body.replace("buf (QN, int_fwire_IQN);", delay + "(QN, int_fwire_IQN);")
                             .replace("buf (Q, int_fwire_IQ);", delay + "(Q, int_fwire_IQ);"))
            delayed += modules[base] != body
        if delayed == 0:
            sys.exit(f"cell_models: found no flop or latch output to delay in {args.model_dir}")

    for base, body in modules.items():
        for flavour in FLAVOURS:
            lines += ["`celldefine", body.replace(f"{base}_ASAP7_75t_R", f"{base}_ASAP7_75t_{flavour}", 1),
                      "`endcelldefine", ""]
    args.output.write_text("\n".join(lines))

    if args.netlist:
        known = {f"{base}_ASAP7_75t_{flavour}" for base in modules for flavour in FLAVOURS}
        used = set(re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s", args.netlist.read_text(), re.M))
        lacking = sorted(used - known)
        if lacking:
            sys.exit(f"cell_models: no model for {len(lacking)} cells of {args.netlist}: {' '.join(lacking[:10])}")

    print(f"cell_models: {len(modules)} cells in {len(FLAVOURS)} flavours, {len(primitives)} primitives")


if __name__ == "__main__":
    main()
