#!/usr/bin/env python3
"""Targets of the specification that sign-off does not measure, from the flow's DEFs and the floorplan check."""

import argparse
import re
import sys
from collections import deque
from pathlib import Path

from check_floorplan import ParseError, Report, read_def

TILE = "mdet_tile"
SLVT_LIMIT_PCT = 35.0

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
    """Standard cells and SLVT cells of a level, taps and fillers aside, and its tiles."""
    cells = slvt = tiles = 0
    for component in design.components.values():
        if component.master == TILE:
            tiles += 1
            continue
        flavor = FLAVOR.search(component.master)
        if not flavor or PHYSICAL.match(component.master):
            continue
        cells += 1
        slvt += flavor.group(1) == "SL"
    if cells == 0:
        raise ParseError("no standard cells")
    return cells, slvt, tiles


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
    flops = sum(1 for master in masters.values() if FLOP.match(master))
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
    args = parser.parse_args()

    report = Report()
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
            cells, slvt, tiles = cell_counts(design)
            counts[level] = (cells, slvt, tiles)
            share = 100.0 * slvt / cells
            report.item(share <= SLVT_LIMIT_PCT, f"SLVT share, {name}",
                        f"{share:.1f}% ({slvt} of {cells} cells, {path})", f"at most {SLVT_LIMIT_PCT:.0f}%")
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

    relay(report, TILE, *args.floorplan_tile)
    relay(report, "mdet", *args.floorplan_top)
    print("TARGETS FAIL" if report.failed else "TARGETS PASS")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
