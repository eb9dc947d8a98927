#!/usr/bin/env python3
"""Targets of the specification that sign-off does not measure, from the flow's DEFs and the floorplan check."""

import argparse
import math
import re
import sys
from collections import deque
from pathlib import Path

from check_floorplan import ParseError, Report, read_def, read_lef, row_boxes, row_height_of

TILE = "mdet_tile"
SLVT_LIMIT_PCT = 35.0
TILE_UTILIZATION_PCT = 58
# Spare cells of the tile, as a share of its cell area, stay below this.
TILE_SPARE_LIMIT_PCT = 0.5
SPARE = re.compile(r"^spare_\d+_\d+_")

FLAVOR = re.compile(r"_ASAP7_75t_(L|R|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLOP = re.compile(r"^(SDF|DFF)")
CLOCK_GATE = re.compile(r"^ICG")
# Cells that pass the clock from A to Y
REPEATER = re.compile(r"^(BUF|HB\d|INV|CKINV|CKBUF)")

# Items of the floorplan check that stand for targets here, by level
FLOORPLAN_ITEMS = {
    TILE: [("standard-cell utilization", "tile utilization")],
    "mdet": [("outline ratio", "outline ratio"), ("channels between tiles", "channels between tiles")],
}


def latest(candidates):
    for path in candidates:
        if Path(path).is_file():
            return path
    raise ParseError(f"none of {', '.join(candidates)} exists")


def cell_counts(design):
    """Standard cells and SLVT cells of a level, taps, fillers and spares aside, its tiles and its spares."""
    cells = slvt = tiles = spares = 0
    for name, component in design.components.items():
        if component.master == TILE:
            tiles += 1
            continue
        flavor = FLAVOR.search(component.master)
        if not flavor or PHYSICAL.match(component.master):
            continue
        if SPARE.match(name):
            spares += 1
            continue
        cells += 1
        slvt += flavor.group(1) == "SL"
    if cells == 0:
        raise ParseError("no standard cells")
    return cells, slvt, tiles, spares


def spare_figures(design, macros):
    """Groups and area of the spares, the cell area and the rows' area, in um2, as the floorplan check counts them."""
    groups = set()
    spare_area = cell_area = 0.0
    for name, component in design.components.items():
        master = macros.get(component.master)
        if master is None:
            raise ParseError(f"no LEF for {component.master}")
        if not master.klass.startswith("CORE") or re.search(r"SPACER|DECAP|FILL", master.klass):
            continue
        area = master.width * master.height
        cell_area += area
        if SPARE.match(name):
            spare_area += area
            groups.add(tuple(name.split("_")[1:3]))
    rows = sum((x1 - x0) * (y1 - y0) for x0, y0, x1, y1 in row_boxes(design, row_height_of(design))) / design.dbu ** 2
    if not rows:
        raise ParseError("no rows")
    return len(groups), spare_area, cell_area, rows


def spare_items(report, name, level, design, macros, spares):
    groups, spare_area, cell_area, _ = spare_figures(design, macros)
    share = 100.0 * spare_area / cell_area
    figure = f"{spares} cells in {groups} groups, {spare_area:.1f} um2, {share:.2f}% of {cell_area:.0f} um2 of cells"
    if level == TILE:
        report.item(groups > 0 and share < TILE_SPARE_LIMIT_PCT, f"spare cells, {name}", figure,
                    f"groups present, below {TILE_SPARE_LIMIT_PCT}% of the cell area")
    else:
        report.item(groups > 0, f"spare cells, {name}", figure, "groups present")


def utilization_item(report, path, macros):
    """The tile's utilization with its spares, on the DEF that the floorplan check reads."""
    try:
        design = read_def(path)
        if design.name != TILE:
            raise ParseError(f"{path} holds {design.name}, not {TILE}")
        groups, _, cell_area, rows = spare_figures(design, macros)
        utilization = 100.0 * cell_area / rows
        report.item(groups > 0 and math.floor(utilization + 0.5) == TILE_UTILIZATION_PCT, "tile utilization with spares",
                    f"{utilization:.2f}% ({cell_area:.0f} of {rows:.0f} um2 of rows, {groups} spare groups, {path})",
                    f"rounds to {TILE_UTILIZATION_PCT}%")
    except (OSError, ParseError, ValueError, KeyError, IndexError) as error:
        report.item(False, "tile utilization with spares", str(error), "a readable DEF of the tile")


def gated_flops(design):
    """Clock gates and the flops behind them, through the clock buffers."""
    pins_of = {}
    for net, connections in design.nets.items():
        for instance, pin in connections:
            pins_of[(instance, pin)] = net
    masters = {name: component.master for name, component in design.components.items()}
    gates = [name for name, master in masters.items() if CLOCK_GATE.match(master)]
    pending = deque(pins_of[(gate, "GCLK")] for gate in gates if (gate, "GCLK") in pins_of)
    seen = set()
    gated = set()
    while pending:
        net = pending.popleft()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in design.nets.get(net, []):
            master = masters.get(instance, "")
            if FLOP.match(master) and pin == "CLK":
                gated.add(instance)
            elif REPEATER.match(master) and pin == "A" and (instance, "Y") in pins_of:
                pending.append(pins_of[(instance, "Y")])
            elif CLOCK_GATE.match(master) and pin == "CLK" and (instance, "GCLK") in pins_of:
                pending.append(pins_of[(instance, "GCLK")])
    flops = sum(1 for name, master in masters.items() if FLOP.match(master) and not SPARE.match(name))
    return len(gates), len(gated), flops


def relay(report, level, path, def_path):
    """The floorplan check's own lines for the targets it measures."""
    items = FLOORPLAN_ITEMS[level]
    try:
        if not Path(path).is_file():
            raise ParseError(f"no floorplan check output {path}")
        if Path(path).stat().st_mtime < Path(def_path).stat().st_mtime:
            raise ParseError(f"{path} is older than {def_path}")
        lines = Path(path).read_text().splitlines()
        if not lines or lines[-1] not in ("FLOORPLAN PASS", "FLOORPLAN FAIL"):
            raise ParseError(f"{path} has no verdict")
    except (OSError, ParseError) as error:
        for _, name in items:
            report.item(False, name, str(error), "the floorplan check's figure")
        return
    for item, name in items:
        found = [line for line in lines if re.match(rf"(PASS|FAIL) {re.escape(item)}: ", line)]
        if len(found) != 1:
            report.item(False, name, f"{path} has {len(found)} lines for {item}", "the floorplan check's figure")
            continue
        verdict, figure = found[0].split(" ", 1)
        report.item(verdict == "PASS", name, figure.split(": ", 1)[1] + ", floorplan check", "its limit")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tile-def", nargs="+", required=True, help="the tile's DEFs, latest stage first")
    parser.add_argument("--top-def", nargs="+", required=True, help="the top's DEFs, latest stage first")
    parser.add_argument("--floorplan-tile", nargs=2, required=True, metavar=("OUTPUT", "DEF"),
                        help="the tile's floorplan check output and the DEF it checked")
    parser.add_argument("--floorplan-top", nargs=2, required=True, metavar=("OUTPUT", "DEF"),
                        help="the top's floorplan check output and the DEF it checked")
    parser.add_argument("--lefs", nargs="+", required=True, help="the cells', SRAMs' and tile's LEFs")
    args = parser.parse_args()

    report = Report()
    macros = {}
    try:
        for path in args.lefs:
            read_lef(path, macros)
    except (OSError, ParseError, ValueError, IndexError) as error:
        report.item(False, "input, LEFs", str(error), "readable LEFs")
    counts = {}
    for level, candidates in ((TILE, args.tile_def), ("mdet", args.top_def)):
        name = "tile" if level == TILE else "top"
        try:
            path = latest(candidates)
            design = read_def(path, want_nets=True)
            if design.name != level:
                raise ParseError(f"{path} holds {design.name}, not {level}")
            if "COMPONENTS" not in design.sections or "NETS" not in design.sections:
                raise ParseError(f"{path}: no COMPONENTS or NETS")
            cells, slvt, tiles, spares = cell_counts(design)
            counts[level] = (cells, slvt, tiles)
            share = 100.0 * slvt / cells
            report.item(share <= SLVT_LIMIT_PCT, f"SLVT share, {name}",
                        f"{share:.1f}% ({slvt} of {cells} cells, spares aside, {path})", f"at most {SLVT_LIMIT_PCT:.0f}%")
            spare_items(report, name, level, design, macros, spares)
            gates, gated, flops = gated_flops(design)
            report.item(gates > 0 and gated > 0, f"clock gating, {name}",
                        f"{gates} gates, {gated} of {flops} flops behind them", "clock gates at every level")
        except (OSError, ParseError, ValueError, KeyError, IndexError) as error:
            report.item(False, f"input, {name}", str(error), "a readable DEF of the level")

    if len(counts) == 2:
        tile_cells, tile_slvt, _ = counts[TILE]
        top_cells, top_slvt, tiles = counts["mdet"]
        cells = tiles * tile_cells + top_cells
        slvt = tiles * tile_slvt + top_slvt
        share = 100.0 * slvt / cells
        report.item(tiles > 0 and share <= SLVT_LIMIT_PCT, "SLVT share, whole design",
                    f"{share:.1f}% ({slvt} of {cells} cells, {tiles} tiles and the top)",
                    f"at most {SLVT_LIMIT_PCT:.0f}% with every tile counted")

    utilization_item(report, args.floorplan_tile[1], macros)
    relay(report, TILE, *args.floorplan_tile)
    relay(report, "mdet", *args.floorplan_top)
    print("TARGETS FAIL" if report.failed else "TARGETS PASS")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
