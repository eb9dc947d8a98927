#!/usr/bin/env python3
"""Bad copies of a good DEF and of the flow's settings, and the check items each must fail."""

import argparse
import re
import subprocess
import sys
from pathlib import Path

SCRIPTS = Path(__file__).resolve().parents[2] / "scripts"


class Def:
    """A DEF as lines, with the statements of its sections found by name."""

    def __init__(self, path):
        self.lines = Path(path).read_text().splitlines()

    def section(self, name):
        start = next(at for at, line in enumerate(self.lines) if line.startswith(name + " "))
        end = self.lines.index("END " + name, start)
        return start, end

    def statement(self, section, name):
        """First and last line of the statement that names NAME."""
        start, end = self.section(section)
        for at in range(start + 1, end):
            words = self.lines[at].split()
            if words[:2] == ["-", name]:
                last = at
                while not self.lines[last].rstrip().endswith(";"):
                    last += 1
                return at, last
        raise KeyError(f"{name} is not in {section}")

    def die(self):
        line = next(line for line in self.lines if line.startswith("DIEAREA"))
        return [int(value) for value in re.findall(r"-?\d+", line)]

    def nets(self):
        """Connections of every net that is written on one line."""
        start, end = self.section("NETS")
        found = {}
        for at in range(start + 1, end):
            words = self.lines[at].split()
            if words[:1] == ["-"] and self.lines[at].rstrip().endswith(";"):
                found[words[1]] = (at, re.findall(r"\( (\S+) (\S+) \)", self.lines[at]))
        return found

    def set_net(self, at, name, connections):
        tail = self.lines[at][self.lines[at].index(" + "):] if " + " in self.lines[at] else " ;"
        body = " ".join(f"( {instance} {pin} )" for instance, pin in connections)
        self.lines[at] = f"    - {name} {body}{tail}"

    def write(self, path):
        Path(path).write_text("\n".join(self.lines) + "\n")


def move_pin(design, name, place):
    first, last = design.statement("PINS", name)
    for at in range(first, last + 1):
        match = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", design.lines[at])
        if match:
            x, y = place(int(match.group(2)), int(match.group(3)))
            design.lines[at] = (design.lines[at][:match.start()]
                                + f"+ {match.group(1)} ( {x} {y} )" + design.lines[at][match.end():])
            return
    raise KeyError(f"pin {name} is not placed")


def components(design, pattern):
    start, end = design.section("COMPONENTS")
    return [at for at in range(start + 1, end) if re.search(pattern, design.lines[at])]


def place_of(line):
    match = re.search(r"\( (-?\d+) (-?\d+) \) (\w+) ;", line)
    return int(match.group(1)), int(match.group(2)), match.group(3)


def set_place(design, at, x, y, orient):
    design.lines[at] = re.sub(r"\( -?\d+ -?\d+ \) \w+ ;", f"( {x} {y} ) {orient} ;", design.lines[at])


def dbu(design):
    line = next(line for line in design.lines if line.startswith("UNITS"))
    return int(line.split()[3])


# tile faults

def tile_pin_north(design):
    die = design.die()
    move_pin(design, "feed_start", lambda x, y: (x, die[3] - (y - die[1])))


def tile_pin_m6(design):
    first, last = design.statement("PINS", "min_valid")
    for at in range(first, last + 1):
        design.lines[at] = re.sub(r"LAYER M\d+", "LAYER M6", design.lines[at])


def tile_rows_doubled(design):
    for at, line in enumerate(design.lines):
        if line.startswith("ROW "):
            design.lines[at] = re.sub(r" DO (\d+) BY", lambda match: f" DO {2 * int(match.group(1))} BY", line)


def scan_cut(design):
    nets = design.nets()
    feeding = [name for name in sorted(nets) if any(pin == "SI" for _, pin in nets[name][1])]
    name = feeding[len(feeding) // 2]
    at, connections = nets[name]
    design.set_net(at, name, [item for item in connections if item[1] != "SI"])


def scan_joined(design):
    nets = design.nets()
    out_net = next(name for name, (_, items) in nets.items() if ("PIN", "scan_out[0]") in items)
    in_net = next(name for name, (_, items) in nets.items() if ("PIN", "scan_in[1]") in items)
    first = next(item for item in nets[in_net][1] if item[1] == "SI")
    at, items = nets[out_net]
    design.set_net(at, out_net, [item for item in items if item != ("PIN", "scan_out[0]")] + [first])
    at, items = nets[in_net]
    design.set_net(at, in_net, [item for item in items if item != first])


def scan_plain_flop(design):
    at = components(design, r" SDFHx\d_ASAP7_75t_\w+ ")[0]
    design.lines[at] = re.sub(r" SDFHx\d_ASAP7_75t_(\w+) ", r" DFFHQNx1_ASAP7_75t_\1 ", design.lines[at])


def scan_ends_on_synchronizer(design):
    # The last flop of chain 0 gets a clock of its own and takes its data from
    # the flop before it, which makes it a synchronizer's first stage.
    nets = design.nets()
    out_net = next(name for name, (_, items) in nets.items() if ("PIN", "scan_out[0]") in items)
    last = next(instance for instance, pin in nets[out_net][1] if pin == "QN")
    feed_net = next(name for name, (_, items) in nets.items() if (last, "SI") in items)
    for name, (at, items) in nets.items():
        if (last, "D") in items or (last, "CLK") in items:
            design.set_net(at, name, [item for item in items if item not in ((last, "D"), (last, "CLK"))])
    at, items = nets[feed_net]
    design.set_net(at, feed_net, items + [(last, "D")])

    start, end = design.section("NETS")
    design.lines.insert(end, f"    - fault_clk ( PIN fault_clk ) ( {last} CLK ) + USE SIGNAL ;")
    start, end = design.section("PINS")
    design.lines.insert(end, "    - fault_clk + NET fault_clk + DIRECTION INPUT + USE SIGNAL ;")


def scan_spare_clocked(design):
    # The first spare flop's clock pin leaves its tie for a clock port of its own.
    at = components(design, r"^\s*- spare_\S+ SDFH")[0]
    spare = design.lines[at].split()[1]
    start, end = design.section("NETS")
    pin = f"( {spare} CLK )"
    found = [line for line in range(start, end) if pin in design.lines[line]]
    if len(found) != 1:
        raise KeyError(f"{spare} CLK is on {len(found)} net lines")
    design.lines[found[0]] = design.lines[found[0]].replace(pin + " ", "").replace(pin, "")
    design.lines.insert(end, f"    - fault_clk ( PIN fault_clk ) {pin} + USE SIGNAL ;")
    start, end = design.section("PINS")
    design.lines.insert(end, "    - fault_clk + NET fault_clk + DIRECTION INPUT + USE SIGNAL ;")


# top faults

def tile_rows(design):
    tiles = [(place_of(design.lines[at]), at) for at in components(design, r" mdet_tile \+")]
    north = max(place[1] for place, _ in tiles)
    return sorted((place[0], at) for place, at in tiles if place[1] == north)


def top_tile_rotated(design):
    _, at = tile_rows(design)[0]
    x, y, _ = place_of(design.lines[at])
    set_place(design, at, x, y, "FS")


def top_channel_widened(design):
    _, at = tile_rows(design)[-1]
    x, y, orient = place_of(design.lines[at])
    set_place(design, at, x + 5 * dbu(design), y, orient)


def srams(design):
    return sorted((place_of(design.lines[at]), at) for at in components(design, r" fakeram\w+ \+"))


def top_sram_turned(design):
    (x, y, orient), at = srams(design)[0]
    set_place(design, at, x, y, {"N": "FN", "FN": "N", "S": "FS", "FS": "S"}[orient])


def top_sram_crowded(design):
    (x, y, orient), at = srams(design)[-1]
    set_place(design, at, x + 3 * dbu(design), y, orient)


def top_pin_east(design):
    die = design.die()
    move_pin(design, "chan_valid", lambda x, y: (die[2] - (x - die[0]), y))


def top_clock_moved(design):
    move_pin(design, "core_clk", lambda x, y: (x - 40 * dbu(design), y))


def top_outline_stretched(design):
    for at, line in enumerate(design.lines):
        if line.startswith("DIEAREA"):
            x0, y0, x1, y1 = [int(value) for value in re.findall(r"-?\d+", line)]
            design.lines[at] = f"DIEAREA ( {x0} {y0} ) ( {x0 + (x1 - x0) * 13 // 10} {y1} ) ;"


# name, script, DEF edit or None for a settings line, the item that must fail
TILE_FAULTS = [
    ("pin_north", "floorplan", tile_pin_north, "signal pins on the south edge"),
    ("pin_m6", "floorplan", tile_pin_m6, "pin layers"),
    ("rows_doubled", "floorplan", tile_rows_doubled, "standard-cell utilization"),
    ("routing_m6", "floorplan", "set_routing_layers -signal M2-M6", "routing layer settings"),
    ("chain_cut", "scan", scan_cut, "chains"),
    ("chains_joined", "scan", scan_joined, "longest chain"),
    ("plain_flop", "scan", scan_plain_flop, "non-scan flops"),
    ("synchronizer_end", "scan", scan_ends_on_synchronizer, "chains ending on a synchronizer's first stage"),
    ("spare_clocked", "scan", scan_spare_clocked, "spare flops off the chains, clock and scan pins tied"),
]
TOP_FAULTS = [
    ("tile_rotated", "floorplan", top_tile_rotated, "north row orientation"),
    ("channel_widened", "floorplan", top_channel_widened, "channels between tiles"),
    ("sram_turned", "floorplan", top_sram_turned, "SRAM pins face their logic"),
    ("sram_crowded", "floorplan", top_sram_crowded, "keep-out around macros"),
    ("pin_east", "floorplan", top_pin_east, "west edge pins"),
    ("clock_moved", "floorplan", top_clock_moved, "core_clk position"),
    ("outline_stretched", "floorplan", top_outline_stretched, "outline ratio"),
    ("routing_m8", "floorplan", "set_routing_layers -signal M2-M8", "routing layer settings"),
]


def run(script, level, def_path, views, settings):
    command = [sys.executable, str(SCRIPTS / f"check_{script}.py"), level, str(def_path)]
    if script == "floorplan":
        command += views + settings
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout.splitlines()


def item_result(lines, item):
    for line in lines:
        if line.startswith(f"PASS {item}:"):
            return "PASS"
        if line.startswith(f"FAIL {item}:"):
            return "FAIL"
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=["mdet_tile", "mdet"])
    parser.add_argument("good_def")
    parser.add_argument("out")
    parser.add_argument("--unstitched", help="a DEF of the same level from before scan stitching")
    parser.add_argument("inputs", nargs="*", help="LEF and Tcl files of the floorplan check")
    args = parser.parse_intermixed_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    views = [path for path in args.inputs if not path.endswith(".tcl")]
    settings = [path for path in args.inputs if path.endswith(".tcl")]
    faults = TILE_FAULTS if args.level == "mdet_tile" else TOP_FAULTS
    if args.level == "mdet_tile" and args.unstitched:
        faults = faults + [("unstitched", "scan", args.unstitched, "chains")]

    good = {}
    for script in sorted({fault[1] for fault in faults}):
        good[script] = run(script, args.level, args.good_def, views, settings)[1]

    missed = 0
    for name, script, edit, item in faults:
        bad_def = Path(args.good_def)
        bad_settings = settings
        if callable(edit):
            design = Def(args.good_def)
            edit(design)
            bad_def = out / f"{name}.def"
            design.write(bad_def)
        elif script == "scan":
            bad_def = Path(edit)
        else:
            bad_tcl = out / f"{name}.tcl"
            bad_tcl.write_text(edit + "\n")
            bad_settings = settings + [str(bad_tcl)]
        code, lines = run(script, args.level, bad_def, views, bad_settings)
        before = item_result(good[script], item)
        after = item_result(lines, item)
        caught = code == 1 and after == "FAIL" and before == "PASS"
        missed += not caught
        failing = next((line for line in lines if line.startswith(f"FAIL {item}:")), f"no FAIL line for {item}")
        print(f"{'caught' if caught else 'MISSED'} {name} (good input: {before or 'no line'}): {failing}")

    print(f"faults: {len(faults) - missed} of {len(faults)} caught")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
