#!/usr/bin/env python3
"""Counts a synthesized netlist's cell kinds and proposes the content of one spare cell group."""

import argparse
import re
import sys
from collections import Counter

# Kinds of a spare group, by the cell names that count for each
KINDS = {
    "nand2": re.compile(r"^NAND2x"),
    "nor2": re.compile(r"^NOR2x"),
    "inv": re.compile(r"^INVx"),
    "buf": re.compile(r"^BUFx"),
    "aoi": re.compile(r"^AOI\d"),
    "oai": re.compile(r"^OAI\d"),
    "flop": re.compile(r"^DFFHQNx"),
}

# The plan fixes one buffer, one AOI, one OAI and two flops a group. The
# small gates share SMALL_SLOTS places in proportion to their counts, with at
# least SMALL_FLOOR of each.
FIXED = {"buf": 1, "aoi": 1, "oai": 1, "flop": 2}
SMALL = ("nand2", "nor2", "inv")
SMALL_SLOTS = 8
SMALL_FLOOR = 2

CELL = re.compile(r"^\s*([A-Za-z0-9]+)_ASAP7_75t_([A-Z]+)\s+\\?\S+\s*\(")
SCAN_TWIN = re.compile(r"^DFFHQNx(\d)$")
# The kit has its tie cells in LVT and SLVT only.
TIE_FLAVOR = "L"


def count(path):
    cells = Counter()
    with open(path) as handle:
        for line in handle:
            match = CELL.match(line)
            if match:
                cells[(match.group(1), match.group(2))] += 1
    if not cells:
        raise ValueError(f"{path}: no ASAP7 cells")
    return cells


def small_shares(totals):
    """Places of the small gates: floors first, then the rest by largest remainder."""
    shares = {kind: SMALL_FLOOR for kind in SMALL}
    left = SMALL_SLOTS - SMALL_FLOOR * len(SMALL)
    whole = sum(totals[kind] for kind in SMALL)
    wanted = {kind: SMALL_SLOTS * totals[kind] / whole for kind in SMALL}
    while left > 0:
        kind = max(SMALL, key=lambda kind: wanted[kind] - shares[kind])
        shares[kind] += 1
        left -= 1
    return shares, wanted


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    args = parser.parse_args()
    try:
        cells = count(args.netlist)
    except (OSError, ValueError) as error:
        print(f"SPARE MIX FAIL: {error}")
        return 1

    totals = Counter()
    most = {}
    for kind, pattern in KINDS.items():
        used = {cell: number for cell, number in cells.items() if pattern.match(cell[0])}
        totals[kind] = sum(used.values())
        if used:
            most[kind] = max(used, key=lambda cell: (used[cell], cell))
    missing = [kind for kind in KINDS if kind not in most and kind != "buf"]
    if missing:
        print(f"SPARE MIX FAIL: the netlist has no {', '.join(missing)}")
        return 1
    # Synthesis leaves buffering to the layout, so a netlist may hold none.
    most.setdefault("buf", ("BUFx2", "R"))

    shares, wanted = small_shares(totals)
    content = dict(FIXED, **shares)
    print(f"{'kind':6} {'cells':>7}  most used")
    for kind in KINDS:
        name, flavor = most[kind]
        print(f"{kind:6} {totals[kind]:7d}  {name}_ASAP7_75t_{flavor} ({cells.get(most[kind], 0)})")
    print("small gates by share of " + str(SMALL_SLOTS) + ": "
          + ", ".join(f"{kind} {wanted[kind]:.2f}" for kind in SMALL))
    print("group:")
    for kind in ("nand2", "nor2", "inv", "buf", "aoi", "oai", "flop"):
        name, flavor = most[kind]
        twin = SCAN_TWIN.match(name)
        if twin:
            name = f"SDFHx{twin.group(1)}"
        print(f"  {kind} {name}_ASAP7_75t_{flavor} {content[kind]}")
    print(f"  ties TIELOx1_ASAP7_75t_{TIE_FLAVOR} TIEHIx1_ASAP7_75t_{TIE_FLAVOR}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
