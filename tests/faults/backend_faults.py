#!/usr/bin/env python3
"""Bad copies of a stitched netlist, a DEF and a floorplan check output, for the checks that sign-off leaves out."""

import argparse
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\S+)\s*\(")
CONNECTION = re.compile(r"\.(SI|QN)\((\\\S+ |[^()\s]+)\s*\)")
COMPONENT = re.compile(r"^(\s*-\s+\S+\s+\w+?)_ASAP7_75t_(L|R)(\s)")


def scan_flops(lines):
    """Line span, SI net and QN net of every scan flop, by instance."""
    flops = {}
    at = 0
    while at < len(lines):
        match = INSTANCE.match(lines[at])
        if not match or not match.group(1).startswith("SDFH"):
            at += 1
            continue
        last = at
        while not lines[last].rstrip().endswith(";"):
            last += 1
        pins = dict(CONNECTION.findall(" ".join(lines[at:last + 1])))
        if "SI" in pins and "QN" in pins:
            flops[match.group(2)] = (at, last, pins["SI"].strip(), pins["QN"].strip())
        at = last + 1
    return flops


def set_scan_input(lines, span, value):
    first, last = span
    # An escaped name ends at white space.
    if value.startswith("\\"):
        value += " "
    for at in range(first, last + 1):
        lines[at], count = re.subn(r"\.SI\((\\\S+ |[^()\s]+)\s*\)", lambda _: f".SI({value})", lines[at])
        if count:
            return
    raise ValueError(f"no SI connection in lines {first + 1} to {last + 1}")


def scan_faults(netlist, out):
    """A chain that skips one flop, and a chain whose middle is tied low."""
    lines = Path(netlist).read_text().splitlines()
    flops = scan_flops(lines)
    if len(flops) < 3:
        raise ValueError(f"{netlist}: {len(flops)} scan flops")
    by_input = {si: name for name, (_, _, si, _) in flops.items()}
    outputs = {qn for _, _, _, qn in flops.values()}

    # The skipped flop sits between two flops with no repeater on either side.
    candidates = sorted(name for name, (_, _, si, qn) in flops.items() if si in outputs and qn in by_input)
    if not candidates:
        raise ValueError(f"{netlist}: no flop between two flops")
    skipped = candidates[len(candidates) // 2]
    following = by_input[flops[skipped][3]]
    bypass = list(lines)
    set_scan_input(bypass, flops[following][:2], flops[skipped][2])
    (out / "scan_bypass.v").write_text("\n".join(bypass) + "\n")
    print(f"scan_bypass.v: {following.strip()} takes its scan input from ahead of {skipped.strip()}")

    tied = candidates[len(candidates) // 3]
    cut = list(lines)
    set_scan_input(cut, flops[tied][:2], "1'b0")
    (out / "scan_tied.v").write_text("\n".join(cut) + "\n")
    print(f"scan_tied.v: {tied.strip()} takes its scan input from a constant")


def equiv_faults(netlist, out):
    """A netlist with one AND gate drawn as an OR gate."""
    lines = Path(netlist).read_text().splitlines()
    for at, line in enumerate(lines):
        swapped, count = re.subn(r"^(\s*)AND2x2_ASAP7_75t_(\w+) ", r"\1OR2x2_ASAP7_75t_\2 ", line)
        if count:
            lines[at] = swapped
            (out / "equiv_swapped.v").write_text("\n".join(lines) + "\n")
            print(f"equiv_swapped.v: line {at + 1} draws an AND2x2 as OR2x2: {swapped.strip()}")
            return
    raise ValueError(f"{netlist}: no AND2x2 cell")


def target_faults(tile_def, floorplan, out):
    """A tile with every cell in SLVT, one with its flops named as spares, one with rows left out, and a
    floorplan check that failed utilization."""
    lines = Path(tile_def).read_text().splitlines()
    inside = False
    changed = 0
    for at, line in enumerate(lines):
        if line.startswith("COMPONENTS "):
            inside = True
        elif line.startswith("END COMPONENTS"):
            inside = False
        elif inside and not re.search(r" (TAPCELL|FILLER|DECAP)", line):
            lines[at], count = COMPONENT.subn(r"\1_ASAP7_75t_SL\3", line)
            changed += count
    if not changed:
        raise ValueError(f"{tile_def}: no LVT or RVT cell")
    (out / "tile_slvt.def").write_text("\n".join(lines) + "\n")
    print(f"tile_slvt.def: {changed} cells moved to SLVT")

    lines = Path(tile_def).read_text().splitlines()
    inside = False
    renamed = 0
    for at, line in enumerate(lines):
        if line.startswith("COMPONENTS "):
            inside = True
        elif line.startswith("END COMPONENTS"):
            inside = False
        elif inside and re.match(r"\s*- \S+ SDFH", line):
            lines[at] = re.sub(r"- \S+", f"- spare_99_99_flop_{renamed}", line, count=1)
            renamed += 1
    if not renamed:
        raise ValueError(f"{tile_def}: no scan flop")
    (out / "tile_spares.def").write_text("\n".join(lines) + "\n")
    print(f"tile_spares.def: {renamed} flops named as spares")

    lines = Path(tile_def).read_text().splitlines()
    rows = [at for at, line in enumerate(lines) if line.startswith("ROW ")]
    cut = set(rows[::20])
    if not cut:
        raise ValueError(f"{tile_def}: no rows")
    (out / "tile_rows_cut.def").write_text("\n".join(line for at, line in enumerate(lines) if at not in cut) + "\n")
    print(f"tile_rows_cut.def: {len(cut)} of {len(rows)} rows left out")

    text = Path(floorplan).read_text()
    failed, count = re.subn(r"^PASS standard-cell utilization: (.*)$", r"FAIL standard-cell utilization: \1 (58 +/- 3%)",
                            text, flags=re.M)
    if not count:
        raise ValueError(f"{floorplan}: no passing utilization line")
    (out / "floorplan_tile_failed.txt").write_text(failed.replace("FLOORPLAN PASS", "FLOORPLAN FAIL"))
    print("floorplan_tile_failed.txt: the utilization item fails")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    parser.add_argument("--netlist", help="a stitched netlist of the tile")
    parser.add_argument("--tile-def", help="a DEF of the tile")
    parser.add_argument("--floorplan", help="the tile's floorplan check output")
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    try:
        if args.netlist:
            scan_faults(args.netlist, out)
            equiv_faults(args.netlist, out)
        if args.tile_def or args.floorplan:
            target_faults(args.tile_def, args.floorplan, out)
    except (OSError, ValueError, TypeError) as error:
        print(f"faults: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
