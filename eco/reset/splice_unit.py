#!/usr/bin/env python3
"""Release 2.1's netlist for the equivalence check: release 2.0's synthesized netlist with one unit's cells
taken from the synthesis of release 2.1's RTL.

A whole resynthesis restructures units whose RTL did not change, and the sign-off command's equivalence
check could not decide the arithmetic between such a netlist and the ECO's. Here every cell outside the
unit is release 2.0's, as in the ECO's netlist. A net that the new unit shares with the rest of its netlist
is joined to the base netlist's net on the same instance and pin; the unit's own nets keep their names."""

import argparse
import re
import sys

CELL_START = re.compile(r"^  (\S+) (\\\S+ |\S+)\s*\($")
PIN = re.compile(r"^\s+\.(\w+)\((.*)\),?$")
WIRE = re.compile(r"^  wire (\\\S+ |\S+);$")


def parse(path):
    """The netlist as lines, with each cell's (first, last) line index, master, name and pins."""
    with open(path) as handle:
        lines = handle.read().split("\n")
    cells = []
    index = 0
    while index < len(lines):
        match = CELL_START.match(lines[index])
        if match and not lines[index].startswith("  wire") and match.group(1) != "module":
            first = index
            pins = {}
            index += 1
            while lines[index].strip() != ");":
                pin = PIN.match(lines[index])
                if not pin:
                    sys.exit(f"splice: {path}:{index + 1}: unread line {lines[index]!r}")
                pins[pin.group(1)] = pin.group(2).strip()
                index += 1
            cells.append((first, index, match.group(1), match.group(2).strip(), pins))
        index += 1
    return lines, cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="release 2.0's synthesized netlist")
    parser.add_argument("--new", required=True, help="the synthesized netlist of the new RTL")
    parser.add_argument("--unit", required=True, help="the unit's instance name, such as u_core_reset")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()
    prefix = "\\" + options.unit + "."

    base_lines, base_cells = parse(options.base)
    new_lines, new_cells = parse(options.new)
    base_unit = [cell for cell in base_cells if cell[3].startswith(prefix)]
    new_unit = [cell for cell in new_cells if cell[3].startswith(prefix)]
    if not base_unit or not new_unit:
        sys.exit(f"splice: no cell of {options.unit} in {'the base' if not base_unit else 'the new netlist'}")

    # nets of the new unit that the rest of the new netlist also reaches
    outside_new = {net for cell in new_cells if not cell[3].startswith(prefix) for net in cell[4].values()}
    ports = set()
    for line in new_lines:
        match = re.match(r"^\s*(?:input|output)\s+(?:\[[^\]]+\]\s+)?(\S+);$", line)
        if match:
            ports.add(match.group(1))
    pin_net = {(cell[3], pin): net for cell in base_cells for pin, net in cell[4].items()}
    outside_base = {net for cell in base_cells if not cell[3].startswith(prefix) for net in cell[4].values()}

    joined = {}
    own = set()
    for _first, _last, _master, name, pins in new_unit:
        for pin, net in pins.items():
            if net in ports or re.sub(r"\[\d+\]$", "", net) in ports:
                joined[net] = net
            elif net in outside_new:
                if (name, pin) not in pin_net:
                    sys.exit(f"splice: {name}/{pin} shares net {net} with the rest, and the base has no such pin")
                joined[net] = pin_net[(name, pin)]
            else:
                if net in outside_base:
                    sys.exit(f"splice: the unit's own net {net} is a net of the rest of the base")
                own.add(net)

    # the base without its unit's cells and own nets, then the new unit's
    removed = set()
    for first, last, _master, _name, _pins in base_unit:
        removed.update(range(first, last + 1))
    base_own = {net for cell in base_unit for net in cell[4].values()} - outside_base
    out = []
    for index, line in enumerate(base_lines):
        if index in removed:
            continue
        wire = WIRE.match(line)
        if wire and wire.group(1).strip() in base_own:
            continue
        if line == "endmodule" and index == max(i for i, text in enumerate(base_lines) if text == "endmodule"):
            for net in sorted(own):
                out.append(f"  wire {net} ;" if net.startswith("\\") else f"  wire {net};")
            for first, last, _master, _name, pins in new_unit:
                out.append(new_lines[first])
                for number, (pin, net) in enumerate(pins.items()):
                    comma = "," if number < len(pins) - 1 else ""
                    net = joined.get(net, net)
                    # An escaped name ends at white space.
                    out.append(f"    .{pin}({net}{' ' if net.startswith(chr(92)) else ''}){comma}")
                out.append("  );")
        out.append(line)
    with open(options.out, "w") as handle:
        handle.write("\n".join(out))
    print(f"splice: {len(base_unit)} cells of {options.unit} replaced by {len(new_unit)}, "
          f"{len(joined)} shared nets joined, {len(own)} own nets")


if __name__ == "__main__":
    main()
