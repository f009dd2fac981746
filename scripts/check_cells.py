#!/usr/bin/env python3
"""Share of SLVT cells among the standard cells of a DEF or a gate netlist."""

import argparse
from collections import Counter

from targets_common import (FLAVOUR, InputError, area, classify, common_arguments, database_name, exit_with,
                            read_def_components, read_lef_masters, read_netlist_instances, run_check)

# Target of the specification, section Budgets
SLVT_SHARE = 0.28

FLAVOUR_NAMES = {"L": "LVT", "R": "RVT", "SL": "SLVT"}


def read_instances(path):
    if path.endswith(".def"):
        return read_def_components(path)
    if path.endswith(".v"):
        return read_netlist_instances(path)
    raise InputError(f"{path}: give a .def or a .v file")


def flavours(cells, masters, source):
    """Count and area of the logic cells by threshold voltage."""
    counts = Counter()
    areas = Counter()
    for name, master in cells:
        match = FLAVOUR.search(master)
        if not match:
            raise InputError(f"{source}: {master} has no threshold voltage suffix")
        counts[match.group(1)] += 1
        areas[match.group(1)] += area([(name, master)], masters)
    return counts, areas


def judge(counts, areas, physical, macros, report):
    total = sum(counts.values())
    if total == 0:
        raise InputError("no standard cells")
    share = counts["SL"] / total
    report.figure(share <= SLVT_SHARE, "SLVT cells", f"{share:.1%} of standard cells ({counts['SL']} of {total})",
                  f"at most {SLVT_SHARE:.0%}")
    total_area = sum(areas.values())
    report.note("by flavour: " + ", ".join(
        f"{FLAVOUR_NAMES[key]} {counts[key]} cells ({counts[key] / total:.1%}), {areas[key]:.1f} um2 "
        f"({areas[key] / total_area:.1%} of area)" for key in ("L", "R", "SL")))
    report.note(f"counted: logic cells with a _L, _R or _SL master; {physical} tap and filler cells "
                f"and {macros} macros left out")


def check(args, report):
    masters = read_lef_masters(args.lef_dir)
    instances = read_instances(args.design)
    report.note(f"database {database_name(args.design)}")
    logic, physical, macros = classify(instances, masters, args.design)
    counts, areas = flavours(logic, masters, args.design)
    judge(counts, areas, len(physical), len(macros), report)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="layout DEF or flat gate netlist (.v)")
    common_arguments(parser, timing=False)
    exit_with(run_check(check, parser.parse_args()))


if __name__ == "__main__":
    main()
