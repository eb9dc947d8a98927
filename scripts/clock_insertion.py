#!/usr/bin/env python3
"""Per-flop clock insertion of a level, tiles included, against the specification's targets."""

import argparse
import csv
import sys
from pathlib import Path

INSERTION_LIMIT_PS = 595.0
SKEW_LIMIT_PS = 100.0


class InputError(Exception):
    pass


def read_table(path, value):
    """Rows of a clock report table as (instance, clock, ps)."""
    if not Path(path).is_file():
        raise InputError(f"missing {path}")
    rows = []
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        if reader.fieldnames != ["instance", "clock", value]:
            raise InputError(f"{path}: columns {reader.fieldnames}, not instance, clock, {value}")
        for number, row in enumerate(reader, 2):
            try:
                rows.append((row["instance"], row["clock"], float(row[value])))
            except (TypeError, ValueError):
                raise InputError(f"{path}:{number}: cannot read {row}") from None
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flops", required=True, help="the level's own flops")
    parser.add_argument("--tile-pins", help="clock arrival at each tile's clock pin, for the top")
    parser.add_argument("--tile-flops", help="the tile's own flops, for the top")
    parser.add_argument("--table", required=True, help="the per-flop table to write")
    args = parser.parse_args()

    failed = False

    def item(passed, name, figure, limit):
        nonlocal failed
        failed |= not passed
        print(f"PASS {name}: {figure}" if passed else f"FAIL {name}: {figure} ({limit})")

    try:
        rows = read_table(args.flops, "insertion_ps")
        tiles = []
        if args.tile_pins or args.tile_flops:
            if not (args.tile_pins and args.tile_flops):
                raise InputError("tile flops need both --tile-pins and --tile-flops")
            tiles = read_table(args.tile_pins, "pin_arrival_ps")
            if not tiles:
                raise InputError(f"{args.tile_pins}: no tile")
            tile_flops = read_table(args.tile_flops, "insertion_ps")
            if not tile_flops:
                raise InputError(f"{args.tile_flops}: no flop")
            # A tile flop's insertion is the arrival at its tile's clock pin
            # plus the tile's own tree from that pin.
            for tile, clock, arrival in tiles:
                rows += [(f"{tile}/{flop}", clock, arrival + insertion) for flop, _, insertion in tile_flops]
        if not rows:
            raise InputError(f"{args.flops}: no flop")
    except (OSError, InputError) as error:
        item(False, "input", str(error), "readable clock reports")
        print("CLOCK FAIL")
        return 1

    table = Path(args.table)
    table.parent.mkdir(parents=True, exist_ok=True)
    with open(table, "w") as handle:
        handle.write("instance\tclock\tinsertion_ps\n")
        for instance, clock, insertion in rows:
            handle.write(f"{instance}\t{clock}\t{insertion:.1f}\n")

    print(f"flops: {len(rows)}" + (f", {len(rows) - len(tiles) * len(tile_flops)} of the level's own and "
                                   f"{len(tile_flops)} in each of {len(tiles)} tiles" if tiles else ""))
    for clock in sorted({row[1] for row in rows}):
        timed = [row for row in rows if row[1] == clock]
        latest = max(timed, key=lambda row: row[2])
        earliest = min(timed, key=lambda row: row[2])
        item(latest[2] <= INSERTION_LIMIT_PS, f"{clock} insertion",
             f"{earliest[2]:.1f} to {latest[2]:.1f} ps over {len(timed)} flops, latest at {latest[0]}",
             f"at most {INSERTION_LIMIT_PS:.0f} ps")
        skew = latest[2] - earliest[2]
        item(skew <= SKEW_LIMIT_PS, f"{clock} skew", f"{skew:.1f} ps, from {earliest[0]} to {latest[0]}",
             f"at most {SKEW_LIMIT_PS:.0f} ps")
    print("CLOCK FAIL" if failed else "CLOCK PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
