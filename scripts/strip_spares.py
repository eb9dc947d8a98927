#!/usr/bin/env python3
"""Copies a layout netlist without its unused spare cells, for the equivalence proof.

A spare cell is unused while every net on its pins reaches spare cells alone,
so a spare that a metal change has wired into the logic stays in the copy and
is proved with the rest.
"""

import argparse
import re
import sys

SPARE = re.compile(r"^spare_")
INSTANCE = re.compile(r"^\s*(\\\S+|\w+)\s+(\\\S+|\w+)\s*\(", re.S)
CONNECTION = re.compile(r"\.\s*(\w+)\s*\(\s*(\\\S+\s|[\w\[\]]*)\s*\)")
WIRE = re.compile(r"^\s*wire\s+(?:\[\d+:\d+\]\s+)?(\\\S+|\w+)\s*$", re.S)
IDENTIFIER = re.compile(r"\\\S+\s|[A-Za-z_][\w$]*")


def statements(text):
    """The text cut at each semicolon, escaped names kept whole."""
    pieces = []
    current = []
    for match in re.finditer(r"\\\S+\s|[^;\\]+|;|\\", text):
        current.append(match.group(0))
        if match.group(0) == ";":
            pieces.append("".join(current))
            current = []
    pieces.append("".join(current))
    return pieces


def net_name(word):
    return re.sub(r"\[\d+\]$", "", word.strip())


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("netlist")
    parser.add_argument("out")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        pieces = statements(handle.read())

    spares = {}
    used_elsewhere = set()
    for at, piece in enumerate(pieces):
        body = piece.rstrip(";")
        match = INSTANCE.match(body)
        if match and SPARE.match(match.group(2)):
            spares[at] = (match.group(2), {net_name(net) for _, net in CONNECTION.findall(body) if net.strip()})
        elif not WIRE.match(body):
            used_elsewhere.update(net_name(word) for word in IDENTIFIER.findall(body))

    # A spare net that a kept cell also reaches keeps that cell's partners too.
    kept = set()
    changed = True
    while changed:
        changed = False
        for at, (name, nets) in spares.items():
            if at not in kept and nets & used_elsewhere:
                kept.add(at)
                used_elsewhere |= nets
                changed = True
    removed = [at for at in spares if at not in kept]
    freed = set().union(*(spares[at][1] for at in removed)) - used_elsewhere if removed else set()

    lines = []
    wires = 0
    for at, piece in enumerate(pieces):
        if at in removed:
            continue
        match = WIRE.match(piece.rstrip(";"))
        if match and net_name(match.group(1)) in freed:
            wires += 1
            continue
        lines.append(piece)
    text = "".join(lines)
    if re.search(r"\n\s*$", pieces[-1]) is None and not text.endswith("\n"):
        text += "\n"
    with open(args.out, "w") as handle:
        handle.write(text)

    print(f"strip_spares: {len(removed)} unused spare cells and {wires} of their nets left out of {args.out}"
          + (f", {len(kept)} spare cells in use kept, such as {spares[min(kept)][0]}" if kept else ""))
    if not spares:
        print(f"strip_spares: {args.netlist} holds no spare cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
