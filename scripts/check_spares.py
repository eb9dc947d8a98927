#!/usr/bin/env python3
"""Spare cell groups of a placed DEF: content, ties, fixed places and their reach over the rows."""

import argparse
import math
import re
import sys
from collections import Counter, defaultdict

from check_floorplan import ParseError, Report, read_def, read_lef, row_boxes, row_height_of

LEVELS = ("mdet_tile", "mdet")

# Every point of the rows must lie within this distance of a group's middle.
REACH_UM = 40.0
# Points are taken along both edges of every row at this step.
SAMPLE_UM = 0.5

GROUP = re.compile(r"^(spare_\d+_\d+)_")
TIE = re.compile(r"^TIE(LO|HI)")
# Kinds that every group holds, by cell name, with their least count
KINDS = [("NAND2", r"^NAND2x", 1), ("NOR2", r"^NOR2x", 1), ("INV", r"^INVx", 1), ("BUF", r"^BUFx", 1),
         ("AOI", r"^AOI\d", 1), ("OAI", r"^OAI\d", 1), ("flop", r"^SDFH", 2), ("TIELO", r"^TIELO", 1),
         ("TIEHI", r"^TIEHI", 1)]


def kind_of(master):
    for kind, pattern, _ in KINDS:
        if re.match(pattern, master):
            return kind
    return "other"


def spares_of(design):
    """The DEF's spare cells as {instance: (group, master, x_um, y_um, status, orient)}."""
    found = {}
    for name, component in design.components.items():
        match = GROUP.match(name)
        if match:
            found[name] = (match.group(1), component.master, component.x / design.dbu, component.y / design.dbu,
                           component.status, component.orient)
    return found


def read_map(path):
    """A spare map as {instance: (group, master, x_um, y_um)}."""
    found = {}
    header = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if header is None:
                header = fields
                if header != ["instance", "group", "cell", "x_um", "y_um"]:
                    raise ParseError(f"{path}:{number}: header {fields} is not instance, group, cell, x_um, y_um")
                continue
            if len(fields) not in (5, 6):
                raise ParseError(f"{path}:{number}: {len(fields)} fields, not 5 or 6")
            found[fields[0]] = (fields[1], fields[2], float(fields[3]), float(fields[4]))
    if header is None:
        raise ParseError(f"{path}: no header")
    return found


def write_map(path, level, def_path, spares, used):
    with open(path, "w") as handle:
        handle.write(f"# Spare cells of {level}, from {def_path}, written by scripts/check_spares.py.\n")
        handle.write("# x_um and y_um give each cell's lower left corner.\n")
        if used:
            handle.write("# used names what an ECO connected the cell to, and - marks a cell still free.\n")
            handle.write("instance\tgroup\tcell\tx_um\ty_um\tused\n")
        else:
            handle.write("instance\tgroup\tcell\tx_um\ty_um\n")
        for name in sorted(spares):
            group, master, x, y = spares[name][:4]
            line = f"{name}\t{group}\t{master}\t{x:.3f}\t{y:.3f}"
            if used:
                line += "\t" + (used[name] if name in used else "-")
            handle.write(line + "\n")


def read_used(path):
    """An ECO's list of used spare cells as {instance: text}, from its instance, net, load and purpose columns."""
    found = {}
    with open(path) as handle:
        rows = [line.rstrip("\n").split("\t") for line in handle if line.strip() and not line.startswith("#")]
    if not rows or rows[0] != ["instance", "net", "load", "purpose"]:
        raise ParseError(f"{path}: no header instance, net, load, purpose")
    for number, fields in enumerate(rows[1:], 2):
        if len(fields) != 4:
            raise ParseError(f"{path}:{number}: {len(fields)} fields, not 4")
        found.setdefault(fields[0], []).append((fields[1], fields[2], fields[3]))
    if not found:
        raise ParseError(f"{path}: no used cell")
    return found


def middles(spares, macros):
    """Middle of each group's extent, in um."""
    extents = {}
    for group, master, x, y in (entry[:4] for entry in spares.values()):
        if master not in macros:
            raise ParseError(f"no LEF for {master}")
        right, top = x + macros[master].width, y + macros[master].height
        if group in extents:
            x0, y0, x1, y1 = extents[group]
            extents[group] = (min(x0, x), min(y0, y), max(x1, right), max(y1, top))
        else:
            extents[group] = (x, y, right, top)
    return {group: ((x0 + x1) / 2, (y0 + y1) / 2) for group, (x0, y0, x1, y1) in extents.items()}


def farthest(design, centres):
    """The row point farthest from its nearest group middle, as (distance, x, y), in um."""
    height = row_height_of(design)
    bins = defaultdict(list)
    for x, y in centres:
        bins[(int(x // REACH_UM), int(y // REACH_UM))].append((x, y))
    worst = (0.0, 0.0, 0.0)
    for x0, y0, x1, y1 in row_boxes(design, height):
        x0, y0, x1, y1 = (value / design.dbu for value in (x0, y0, x1, y1))
        steps = max(1, math.ceil((x1 - x0) / SAMPLE_UM))
        for y in (y0, y1):
            for step in range(steps + 1):
                x = x0 + (x1 - x0) * step / steps
                near = [centre for dx in (-1, 0, 1) for dy in (-1, 0, 1)
                        for centre in bins.get((int(x // REACH_UM) + dx, int(y // REACH_UM) + dy), ())]
                distance = min((math.hypot(x - cx, y - cy) for cx, cy in near), default=math.inf)
                if distance > REACH_UM:
                    distance = min(math.hypot(x - cx, y - cy) for cx, cy in centres)
                if distance > worst[0]:
                    worst = (distance, x, y)
    return worst


def check_used(report, design, spares, used):
    """Each used cell is a spare whose net reaches the listed load; it then leaves the wiring rule."""
    wrong = []
    for name, uses in sorted(used.items()):
        if name not in spares:
            wrong.append(f"{name} is not a spare cell")
            continue
        for net, load, _purpose in uses:
            instance, _, pin = load.rpartition("/")
            connections = design.nets.get(net, [])
            if not any(member == name for member, _ in connections):
                wrong.append(f"{name} is not on net {net}")
            elif (instance, pin) not in connections:
                wrong.append(f"net {net} does not reach {load}")
    report.item(not wrong, "spares used", f"{len(used)} of {len(spares)} cells: " + ", ".join(sorted(used))
                + (f", first fault: {wrong[0]}" if wrong else ""), "each listed cell a spare whose net reaches its load")


def check_wiring(report, design, spares, macros, used):
    """Spare inputs on their group's ties, outputs open, ties loading their own group alone."""
    pins_of = defaultdict(list)
    for net, connections in design.nets.items():
        for instance, pin in connections:
            pins_of[instance].append((pin, net))
    wrong = []
    listed = {load for uses in used.values() for _net, load, _purpose in uses}
    for name, (group, master, *_rest) in sorted(spares.items()):
        if name in used:
            continue
        directions = {pin: entry["direction"] for pin, entry in macros[master].pins.items()
                      if entry["use"] not in ("POWER", "GROUND")}
        connected = dict(pins_of.get(name, []))
        for pin, direction in directions.items():
            net = connected.get(pin)
            others = [(instance, other) for instance, other in design.nets.get(net, [])
                      if (instance, other) != (name, pin) and f"{instance}/{other}" not in listed]
            if TIE.match(master) or direction != "INPUT":
                strangers = [instance for instance, _ in others if spares.get(instance, ("",))[0] != group]
                if strangers:
                    wrong.append(f"{name}/{pin} drives {strangers[0]}")
                elif not TIE.match(master) and others:
                    wrong.append(f"{name}/{pin} drives {others[0][0]}")
            else:
                ties = [instance for instance, _ in others
                        if instance in spares and spares[instance][0] == group and TIE.match(spares[instance][1])]
                if net is None or len(ties) != 1 or len(others) != len(
                        [1 for instance, _ in others if spares.get(instance, ("",))[0] == group]):
                    wrong.append(f"{name}/{pin} is not tied in its group")
    report.item(not wrong, "spare inputs tied, outputs open",
                f"{len(spares) - len(used) - len({item.split('/')[0] for item in wrong})} of {len(spares) - len(used)} cells"
                + (f", first fault: {wrong[0]}" if wrong else ""),
                "every input on its group's tie, every output open")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=LEVELS)
    parser.add_argument("def_path", metavar="DEF")
    parser.add_argument("lefs", nargs="+", metavar="LEF")
    parser.add_argument("--map", help="take the groups from this spare map, and compare it with the DEF")
    parser.add_argument("--write-map", help="write the DEF's spare map here")
    parser.add_argument("--used", help="an ECO's list of the spare cells that it used, which the map then marks")
    args = parser.parse_args()

    report = Report()
    try:
        macros = {}
        for path in args.lefs:
            read_lef(path, macros)
        design = read_def(args.def_path, want_nets=True)
        if design.name != args.level:
            raise ParseError(f"{args.def_path} holds {design.name}, not {args.level}")
        if not {"COMPONENTS", "NETS", "ROWS"} <= design.sections:
            raise ParseError(f"{args.def_path}: no COMPONENTS, NETS or ROW statements")
        spares = spares_of(design)
        missing = sorted({entry[1] for entry in spares.values() if entry[1] not in macros})
        if missing:
            raise ParseError(f"no LEF for {missing[0]}")

        groups = defaultdict(Counter)
        for group, master, *_rest in spares.values():
            groups[group][kind_of(master)] += 1
        report.item(bool(groups), "spare groups", f"{len(groups)} groups, {len(spares)} cells", "at least one group")
        content = {tuple(sorted(counts.items())) for counts in groups.values()}
        short = sorted(group for group, counts in groups.items()
                       if any(counts[kind] < least for kind, _, least in KINDS) or counts["other"])
        first = groups[min(groups)] if groups else Counter()
        report.item(groups and len(content) == 1 and not short, "spare group content",
                    ", ".join(f"{counts} {kind}" for kind, counts in sorted(first.items()))
                    + (f"; {len(content)} different contents" if len(content) > 1 else "")
                    + (f"; {short[0]} lacks a kind" if short else ""),
                    "the same content in every group, two flops and one or more of each other kind")

        loose = sorted(name for name, entry in spares.items() if entry[4] != "FIXED")
        report.item(not loose, "spares fixed", f"{len(spares) - len(loose)} of {len(spares)}"
                    + (f", first not: {loose[0]}" if loose else ""), "every spare cell FIXED")
        used = read_used(args.used) if args.used else {}
        if used:
            check_used(report, design, spares, used)
        check_wiring(report, design, spares, macros, used)

        placed = {name: entry[:4] for name, entry in spares.items()}
        source = placed
        if args.map:
            source = read_map(args.map)
            differ = sorted(name for name in set(source) | set(placed)
                            if name not in source or name not in placed
                            or source[name][:2] != placed[name][:2]
                            or abs(source[name][2] - placed[name][2]) > 0.001
                            or abs(source[name][3] - placed[name][3]) > 0.001)
            report.item(not differ, "map against the layout", f"{len(differ)} cells differ"
                        + (f", such as {differ[0]}" if differ else ""), "every spare cell as placed")
        centres = list(middles(source, macros).values())
        if not centres:
            raise ParseError("no spare group to measure from")
        distance, x, y = farthest(design, centres)
        report.item(distance <= REACH_UM, "spare coverage",
                    f"farthest row point {distance:.1f} um from a group middle, at {x:.1f} {y:.1f} um "
                    f"({len(centres)} groups{', from ' + args.map if args.map else ''})",
                    f"at most {REACH_UM:.0f} um")
        if args.write_map:
            write_map(args.write_map, args.level, args.def_path, placed,
                      {name: "; ".join(f"{net} to {load}" for net, load, _ in uses) for name, uses in used.items()})
    except (OSError, ParseError, ValueError, KeyError, IndexError) as error:
        report.item(False, "input", str(error), "a readable DEF with rows, nets and spare cells, and the LEFs")
    print("SPARES FAIL" if report.failed else "SPARES PASS")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
