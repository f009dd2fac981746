#!/usr/bin/env python3
"""Hold a placed DEF and the layout settings to the floorplan and scan targets."""

import argparse
import os
import re
import sys
from pathlib import Path

# Targets of the specification, section Budgets
UTILIZATION = 0.63
UTILIZATION_TOLERANCE = 0.03
ASPECT_RATIO = 1.5
ASPECT_TOLERANCE = 0.02
HALO_UM = 2.0
TOP_SIGNAL_LAYER = 7
SUPPLY_LAYERS = {"M8", "M9"}
# Longest landing patch of a supply via stack below M8 (the widest M9 strap)
PATCH_UM = 0.99

# Pins by interface: edge, and the half of that edge or None for the whole
PIN_RULES = [
    ("phy_rx_lane_", "east", "upper"),
    ("phy_tx_lane_", "east", "lower"),
    ("afu_rx_", "west", "upper"),
    ("afu_tx_", "west", "lower"),
    ("cfg_", "north", None),
    ("scan_", "south", None),
]
HORIZONTAL_PIN_LAYERS = {"M4", "M6"}
VERTICAL_PIN_LAYERS = {"M5", "M7"}

# Clock pins: edge, and where along it as a share of the edge
CLOCK_PINS = {
    "core_clk": ("south", 0.0, 0.15),
    "afu_clk": ("west", 0.45, 0.55),
    "reg_clk": ("north", 0.45, 0.55),
}
# The PHY clocks sit at the centre of their lane pins, within this share
PHY_CLOCK_PINS = {"phy_rx_clk": "phy_rx_lane_", "phy_tx_clk": "phy_tx_lane_"}
PHY_CLOCK_TOLERANCE = 0.1

# Macro groups: instance path, and the quarter of the core that holds
# their centre (x and y as shares of the core)
MACRO_GROUPS = {
    "u_rx_elastic_fifo": ((0.5, 1.0), (0.5, 1.0)),
    "u_rx_queues": ((0.0, 0.5), (0.5, 1.0)),
    "u_tx_queues": ((0.0, 0.5), (0.0, 0.5)),
    "u_replay_buffer": ((0.25, 0.75), (0.0, 0.5)),
    "u_tx_fifo": ((0.5, 1.0), (0.0, 0.5)),
}
# Pins of every macro lie on its west edge in N, and on its east edge in FN.
# That edge must face a channel at least this wide.
MACRO_PIN_EDGE = {"N": "west", "FN": "east"}
CHANNEL_UM = 10.0
# Macro pins sit 0.012 um above a multiple of the M4 track pitch, like the
# tracks, so a macro's origin lies on that pitch
M4_PITCH_UM = 0.048

# Scan chains: count, and how far a chain's flop count may stray from the
# mean (1%, or 2 flops where that is more)
SCAN_CHAINS = 16
CHAIN_BALANCE = 0.01
MAIN_CLOCK = "core_clk"
TREES = ("core_clk", "phy_rx_clk", "phy_tx_clk", "afu_clk", "reg_clk")

PLAIN_FLOP = re.compile(r"^(DFFHQN|DFFASRHQN)x\d")
SCAN_FLOP = re.compile(r"^SDFHx\d")
# Spare cells for metal-only ECOs. Their flops stay plain and out of the
# chains, because their clock pins are tied low until an ECO takes them.
SPARE = re.compile(r"^spare_")


class Report:
    def __init__(self):
        self.misses = 0

    def item(self, ok, name, text):
        print(f"{'ok  ' if ok else 'MISS'} {name}: {text}")
        if not ok:
            self.misses += 1


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        master = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[master] = (float(words[1]), float(words[3]))
                master = None
    return sizes


def read_settings(paths):
    settings = {}
    for path in paths:
        for line in Path(path).read_text().splitlines():
            match = re.match(r"^set (\w+) (.+)$", line.strip())
            if match:
                settings[match.group(1)] = match.group(2).strip().strip("{}").split()
    return settings


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    return match.group(1) if match else ""


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

    # The core is the outline of the rows, one row height above the last
    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY \d+ STEP (\d+) \d+", text, re.M):
        x, y, count, step = (int(v) for v in match.groups())
        rows.append((x, y, x + count * step))
    core = None
    if rows:
        heights = sorted({row[1] for row in rows})
        row_height = min((b - a for a, b in zip(heights, heights[1:])), default=0)
        core = [min(r[0] for r in rows) / units, heights[0] / units,
                max(r[2] for r in rows) / units, (heights[-1] + row_height) / units]

    components = []
    for statement in section(text, "COMPONENTS").split(";"):
        match = re.search(r"- (\S+) (\S+).*?\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)",
                          statement, re.S)
        if match:
            name, master, _, x, y, orient = match.groups()
            components.append((unescape(name), master, int(x) / units, int(y) / units, orient))
        elif re.search(r"- (\S+) (\S+)", statement):
            name, master = re.search(r"- (\S+) (\S+)", statement).groups()
            components.append((unescape(name), master, None, None, None))

    pins = []
    for statement in section(text, "PINS").split(";"):
        match = re.search(r"- (\S+) \+ NET", statement)
        if not match:
            continue
        layer = re.search(r"\+ LAYER (\S+)", statement)
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", statement)
        pins.append((unescape(match.group(1)), layer.group(1) if layer else None,
                     (int(place.group(2)) / units, int(place.group(3)) / units) if place else None))

    supply_wires = []
    for match in re.finditer(r"(?:ROUTED|NEW) (\S+) (\d+)(?: \+ SHAPE (\S+))? \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)",
                             section(text, "SPECIALNETS")):
        layer, width, shape, x0, y0, x1, y1 = match.groups()
        x0, y0 = int(x0) / units, int(y0) / units
        x1 = x0 if x1 == "*" else int(x1) / units
        y1 = y0 if y1 == "*" else int(y1) / units
        supply_wires.append((layer, int(width) / units, shape, x0, y0, x1, y1))

    signal_layers = set(re.findall(r"(?:ROUTED|NEW) (M\d+)", section(text, "NETS")))
    return die, core, components, pins, supply_wires, signal_layers


def layer_number(name):
    match = re.match(r"^M(\d+)$", name or "")
    return int(match.group(1)) if match else None


def top_of_range(value):
    # "M2-M7" or "M7"
    return layer_number(value.split("-")[-1])


def macro_box(component, sizes):
    name, master, x, y, orient = component
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlaps(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def synchronizer_parents(components, stages):
    """Instances whose registers all carry synchronizer stage names, the first among them."""
    names = {}
    for name, master, *_ in components:
        if PLAIN_FLOP.match(master) or SCAN_FLOP.match(master):
            cut = max(name.rfind("."), name.rfind("/"))
            stage = re.match(r"[A-Za-z_][A-Za-z0-9_]*", name[cut + 1:])
            names.setdefault(name[:cut], set()).add(stage.group(0) if stage else "")
    return {parent for parent, found in names.items() if stages[0] in found and found <= set(stages)}


def check(args):
    report = Report()
    settings = read_settings(args.settings)
    die, core, components, pins, supply_wires, signal_layers = read_def(args.def_file)
    lef_dir = Path(args.lef_dir)
    sizes = read_lef_sizes(sorted(lef_dir.glob("asap7sc7p5t_28_*_1x_220121a.lef"))
                           + sorted(lef_dir.glob("fake*.lef")))

    # Settings
    for key, want in (("utilization", UTILIZATION), ("aspect_ratio", ASPECT_RATIO), ("halo", HALO_UM)):
        value = settings.get(key)
        ok = value is not None and abs(float(value[0]) - want) < 1e-9
        report.item(ok, f"setting {key}", f"{value[0] if value else 'missing'} (target {want})")
    for key in ("signal_layers", "clock_layers"):
        value = settings.get(key)
        top = top_of_range(value[0]) if value else None
        report.item(top is not None and top <= TOP_SIGNAL_LAYER, f"setting {key}",
                    f"{value[0] if value else 'missing'} (top at most M{TOP_SIGNAL_LAYER})")
    value = set(settings.get("supply_layers", []))
    report.item(value == SUPPLY_LAYERS, "setting supply_layers",
                f"{' '.join(sorted(value)) or 'missing'} (exactly {' '.join(sorted(SUPPLY_LAYERS))})")
    for key, allowed in (("pin_layers_horizontal", HORIZONTAL_PIN_LAYERS),
                         ("pin_layers_vertical", VERTICAL_PIN_LAYERS)):
        value = set(settings.get(key, []))
        report.item(bool(value) and value <= allowed, f"setting {key}",
                    f"{' '.join(sorted(value)) or 'missing'} (within {' '.join(sorted(allowed))})")

    if core is None:
        report.item(False, "core", "the DEF has no rows")
        return report
    core_width = core[2] - core[0]
    core_height = core[3] - core[1]
    unplaced = [c[0] for c in components if c[2] is None]
    report.item(not unplaced, "placement", f"{len(unplaced)} unplaced instances"
                + (f", such as {unplaced[0]}" if unplaced else ""))
    components = [c for c in components if c[2] is not None]
    unknown = sorted({c[1] for c in components if c[1] not in sizes})
    report.item(not unknown, "masters", f"{len(unknown)} without a LEF size" + (f": {unknown[:3]}" if unknown else ""))
    components = [c for c in components if c[1] in sizes]

    # Outline and utilization
    aspect = core_width / core_height
    report.item(abs(aspect / ASPECT_RATIO - 1) <= ASPECT_TOLERANCE, "aspect",
                f"core {core_width:.2f} x {core_height:.2f} um, {aspect:.3f}:1 "
                f"(target {ASPECT_RATIO}:1 within {ASPECT_TOLERANCE:.0%})")
    macros = [c for c in components if c[1].startswith("fake")]
    cells = [c for c in components if not c[1].startswith("fake")]
    macro_area = sum(sizes[c[1]][0] * sizes[c[1]][1] for c in macros)
    cell_area = sum(sizes[c[1]][0] * sizes[c[1]][1] for c in cells)
    utilization = (macro_area + cell_area) / (core_width * core_height)
    report.item(abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE, "utilization",
                f"{utilization:.1%} ({len(cells)} cells {cell_area:.0f} um2, {len(macros)} macros "
                f"{macro_area:.0f} um2, core {core_width * core_height:.0f} um2; "
                f"target {UTILIZATION:.0%} +- {UTILIZATION_TOLERANCE * 100:.0f} points)")

    # Macros: groups, orientation, channels, halos
    boxes = {c[0]: macro_box(c, sizes) for c in macros}
    for path, (x_range, y_range) in MACRO_GROUPS.items():
        members = [c for c in macros if c[0].startswith(path + ".") or c[0].startswith(path + "/")]
        if not members:
            report.item(False, f"group {path}", "no macros")
            continue
        centre_x = sum((boxes[c[0]][0] + boxes[c[0]][2]) / 2 for c in members) / len(members)
        centre_y = sum((boxes[c[0]][1] + boxes[c[0]][3]) / 2 for c in members) / len(members)
        share_x = (centre_x - core[0]) / core_width
        share_y = (centre_y - core[1]) / core_height
        ok = x_range[0] <= share_x <= x_range[1] and y_range[0] <= share_y <= y_range[1]
        report.item(ok, f"group {path}", f"{len(members)} macros, centre at {share_x:.2f}, {share_y:.2f} "
                    f"of the core (x in {x_range}, y in {y_range})")
    grouped = [c for c in macros if any(c[0].startswith(p + ".") or c[0].startswith(p + "/") for p in MACRO_GROUPS)]
    report.item(len(grouped) == len(macros), "macro groups", f"{len(macros) - len(grouped)} macros outside the groups")

    facing = 0
    for name, master, x, y, orient in macros:
        box = boxes[name]
        edge = MACRO_PIN_EDGE.get(orient)
        if edge is None:
            report.item(False, f"orientation {name}", f"{orient}, only N or FN keep the pins on an east or west edge")
            continue
        if edge == "east":
            channel = (box[2], box[1], box[2] + CHANNEL_UM, box[3])
        else:
            channel = (box[0] - CHANNEL_UM, box[1], box[0], box[3])
        inside = channel[0] >= core[0] - 1e-6 and channel[2] <= core[2] + 1e-6
        blocked = [other for other, other_box in boxes.items() if other != name and overlaps(channel, other_box)]
        ok = inside and not blocked
        text = f"{orient}, pins face {edge}"
        if not inside:
            text += ", onto the core edge"
        if blocked:
            text += f", onto {blocked[0]}"
        if ok:
            facing += 1
        else:
            report.item(False, f"orientation {name}", text)
    if facing == len(macros):
        report.item(True, "macro orientation", f"{facing} macros in N or FN with a {CHANNEL_UM:.0f} um channel at their pins")

    off_track = [c[0] for c in macros if round(c[3] * 1000) % round(M4_PITCH_UM * 1000) != 0]
    report.item(not off_track, "macro tracks", f"{len(off_track)} macros with pins off the M4 tracks"
                + (f", such as {off_track[0]}" if off_track else ""))

    crossing = 0
    example = ""
    for name, box in boxes.items():
        for other, other_box in boxes.items():
            if other < name and overlaps(box, other_box):
                crossing += 1
                example = f"{name} and {other}"
    report.item(crossing == 0, "macro overlap", f"{crossing} overlapping pairs {example}")

    intrusions = 0
    example = ""
    halo_boxes = [(b[0] - HALO_UM, b[1] - HALO_UM, b[2] + HALO_UM, b[3] + HALO_UM) for b in boxes.values()]
    names = list(boxes)
    for name, master, x, y, orient in cells:
        width, height = sizes[master]
        box = (x, y, x + width, y + height)
        for index, halo in enumerate(halo_boxes):
            if overlaps(box, halo):
                intrusions += 1
                example = f", such as {name} beside {names[index]}"
                break
    report.item(intrusions == 0, "halos", f"{intrusions} cells within {HALO_UM} um of a macro{example}")

    # Pins
    sides = {}
    misses = {}
    for name, layer, place in pins:
        if place is None or layer is None:
            continue
        x, y = place
        distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        side = min(distances, key=distances.get)
        sides[name] = (side, x, y, layer)
    unplaced_pins = [p[0] for p in pins if p[2] is None and p[0] not in ("VDD", "VSS")]
    report.item(not unplaced_pins, "pins placed", f"{len(unplaced_pins)} without a place")
    middle = (die[1] + die[3]) / 2
    for prefix, edge, half in PIN_RULES:
        members = {name: value for name, value in sides.items() if name.startswith(prefix)}
        wrong = [name for name, (side, x, y, layer) in members.items()
                 if side != edge or (half == "upper" and y < middle) or (half == "lower" and y > middle)]
        where = edge + (f", {'north' if half == 'upper' else 'south'} half" if half else "")
        report.item(bool(members) and not wrong, f"pins {prefix}*",
                    f"{len(members)} pins, {len(wrong)} off the {where}" + (f", such as {wrong[0]}" if wrong else ""))
    bad_layers = [name for name, (side, x, y, layer) in sides.items() if name not in ("VDD", "VSS")
                  and layer not in (HORIZONTAL_PIN_LAYERS if side in ("east", "west") else VERTICAL_PIN_LAYERS)]
    report.item(not bad_layers, "pin layers", f"{len(bad_layers)} pins on a layer that does not fit their edge"
                + (f", such as {bad_layers[0]} on {sides[bad_layers[0]][3]}" if bad_layers else ""))
    for name, (edge, low, high) in CLOCK_PINS.items():
        if name not in sides:
            report.item(False, f"pin {name}", "missing")
            continue
        side, x, y, layer = sides[name]
        share = (x - die[0]) / (die[2] - die[0]) if edge in ("north", "south") else (y - die[1]) / (die[3] - die[1])
        report.item(side == edge and low <= share <= high, f"pin {name}",
                    f"{side} edge at {share:.2f} of it (want {edge}, {low} to {high})")
    for name, prefix in PHY_CLOCK_PINS.items():
        group = [value[2] for key, value in sides.items() if key.startswith(prefix)]
        if name not in sides or not group:
            report.item(False, f"pin {name}", "missing, or no lane pins")
            continue
        side, x, y, layer = sides[name]
        centre = (min(group) + max(group)) / 2
        offset = abs(y - centre) / (die[3] - die[1])
        report.item(side == "east" and offset <= PHY_CLOCK_TOLERANCE, f"pin {name}",
                    f"{side} edge, {offset:.1%} of the height from the centre of its lane pins")

    # Layers
    high = sorted(layer for layer in signal_layers if (layer_number(layer) or 0) > TOP_SIGNAL_LAYER)
    report.item(not high, "signal wires", f"layers {' '.join(sorted(signal_layers)) or 'none yet'}")
    # Below M8 only the rails outside the macros and the landing patches of
    # the via stacks are allowed. A patch is a fill shape no longer than the
    # widest stack, so a strap drawn as fill still counts as a strap.
    stray = 0
    over_macros = 0
    patches = 0
    example = ""
    for layer, width, shape, x0, y0, x1, y1 in supply_wires:
        number = layer_number(layer)
        if number is None or layer in SUPPLY_LAYERS:
            continue
        box = (min(x0, x1) - width / 2, min(y0, y1) - width / 2, max(x0, x1) + width / 2, max(y0, y1) + width / 2)
        if shape == "DRCFILL" and max(box[2] - box[0], box[3] - box[1]) <= PATCH_UM + 1e-6:
            patches += 1
            continue
        on_macro = any(overlaps(box, b) for b in boxes.values())
        if number <= 2 and shape == "FOLLOWPIN" and not on_macro:
            continue
        stray += 1
        over_macros += on_macro
        if on_macro or not example:
            example = f", such as one on {layer} at {x0:.2f}, {y0:.2f}"
    straps = sorted({w[0] for w in supply_wires if w[0] in SUPPLY_LAYERS and w[2] != "DRCFILL"})
    report.item(stray == 0 and straps == sorted(SUPPLY_LAYERS), "supply wires",
                f"straps on {' '.join(straps) or 'none'}, {patches} via stack patches, {stray} wires below M8 "
                f"other than the rails, {over_macros} of them over macros{example}")

    # Scan flops
    stages = settings.get("synchronizer_stages", ["meta", "q", "held"])
    parents = synchronizer_parents(components, stages)
    scan = [c for c in cells if SCAN_FLOP.match(c[1])]
    plain = [c for c in cells if PLAIN_FLOP.match(c[1])]
    kept = [c for c in plain if c[0][:max(c[0].rfind("."), c[0].rfind("/"))] in parents]
    spare_flops = [c for c in plain if SPARE.match(c[0])]
    others = [c for c in plain if c not in kept and c not in spare_flops]
    share = len(scan) / max(len(scan) + len(plain) - len(spare_flops), 1)
    report.item(bool(scan) and not others, "scan flops",
                f"{len(scan)} scan flops, {share:.1%} of {len(scan) + len(plain) - len(spare_flops)}; {len(kept)} "
                f"synchronizer flops in {len(parents)} synchronizers; {len(others)} other plain flops"
                + (f", such as {others[0][0]}" if others else ""))
    spares = [c for c in cells if SPARE.match(c[0])]
    scan_spares = [c for c in scan if SPARE.match(c[0])]
    report.item(not scan_spares, "spare cells",
                f"{len(spares)} cells {sum(sizes[c[1]][0] * sizes[c[1]][1] for c in spares):.1f} um2 with "
                f"{len(spare_flops)} plain flops, {len(scan_spares)} scan flops"
                + (f", such as {scan_spares[0][0]}" if scan_spares else ""))

    if args.chains:
        check_chains(report, args.chains, {unescape(c[0]) for c in scan}, {unescape(c[0]) for c in plain})
    return report


def check_chains(report, path, scan_names, plain_names):
    """Chains: count, balance, one place for every scan flop, lockups at every change of clock."""
    chains = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        if len(words) != 5 or words[2] not in ("flop", "lockup") or not words[0].isdigit():
            report.item(False, "chain list", f"line {number} is not 'chain position kind instance clock': {line}")
            return
        chains.setdefault(int(words[0]), []).append((int(words[1]), words[2], words[3], words[4]))

    report.item(sorted(chains) == list(range(SCAN_CHAINS)), "chain count",
                f"{len(chains)} chains, numbered {min(chains, default='-')} to {max(chains, default='-')}"
                f" (want 0 to {SCAN_CHAINS - 1})")

    lengths = {chain: sum(1 for item in items if item[1] == "flop") for chain, items in chains.items()}
    mean = sum(lengths.values()) / max(len(lengths), 1)
    spread = max(lengths.values(), default=0) - min(lengths.values(), default=0)
    report.item(spread <= max(2, CHAIN_BALANCE * mean), "chain balance",
                f"{min(lengths.values(), default=0)} to {max(lengths.values(), default=0)} flops a chain")

    seen = {}
    bad_crossings = []
    for chain, items in sorted(chains.items()):
        items.sort()
        previous = None
        for position, kind, name, clock in items:
            if kind == "flop":
                seen[name] = seen.get(name, 0) + 1
                if previous and previous[1] == "flop" and previous[3] != clock:
                    bad_crossings.append(f"chain {chain} at {position}: {previous[3]} to {clock} without a lockup")
            elif previous is None or previous[3] != clock or MAIN_CLOCK not in (clock, next_clock(items, position)):
                bad_crossings.append(f"chain {chain} at {position}: lockup on {clock} after "
                                     f"{previous[3] if previous else 'the scan input'}")
            previous = (position, kind, name, clock)
    report.item(not bad_crossings, "chain crossings",
                f"{len(bad_crossings)} bad changes of clock" + (f", such as {bad_crossings[0]}" if bad_crossings else ""))

    # The chain list names each cell's tree as the walk from the five roots
    # found it, through clock gates. A cell that it did not reach has none.
    treeless = [f"{name} ({clock})" for items in chains.values() for _, _, name, clock in items if clock not in TREES]
    report.item(not treeless, "chain clocks",
                f"{len(treeless)} chain cells on none of the five trees"
                + (f", such as {treeless[0]}" if treeless else ""))

    missing = sorted(scan_names - set(seen))
    twice = sorted(name for name, count in seen.items() if count > 1)
    strangers = sorted(set(seen) - scan_names)
    plain_in = sorted(set(seen) & plain_names)
    report.item(not (missing or twice or strangers), "chain members",
                f"{len(seen)} flops in chains; {len(missing)} scan flops left out, {len(twice)} twice, "
                f"{len(strangers)} not scan flops of this layout ({len(plain_in)} plain)"
                + (f", such as {(missing + twice + strangers)[0]}" if missing or twice or strangers else ""))


def next_clock(items, position):
    later = [item[3] for item in items if item[0] > position and item[1] == "flop"]
    return later[0] if later else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="placed DEF")
    parser.add_argument("--settings", action="append", required=True,
                        help="layout settings (Tcl), may be repeated")
    parser.add_argument("--chains", help="scan chain list of the layout (chain position kind instance clock)")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/lef"),
                        help="folder of the kit's LEF files")
    args = parser.parse_args()
    for path in [args.def_file, args.lef_dir] + args.settings + ([args.chains] if args.chains else []):
        if not Path(path).exists():
            print(f"MISS input: {path} does not exist")
            return 2
    report = check(args)
    print(f"{'FAIL' if report.misses else 'PASS'}: {report.misses} misses")
    return 1 if report.misses else 0


if __name__ == "__main__":
    sys.exit(main())
