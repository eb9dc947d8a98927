#!/usr/bin/env python3
"""Static IR-drop feed points of both levels, from the top's DEF.

Top: each rail is fed from bumps on a square grid over the die. A bump is a
square pad, and its feed points are the rail's M9 straps that lie wholly
under the pad, where they cross the pad's horizontal center line. Both
rails share columns, placed evenly about the die's center, so that each edge
has bumps of both rails as near as the pitch allows; the rails alternate by
row, the VSS rows half a pitch above the VDD rows.

Tile: the tile is fed only where the top's M5-to-M8 via stacks land on its
M5 supply pins. The landings of every tile instance are read from the top's
special nets and moved into the tile's own coordinates; the instance with
the fewest landings (then the longest stretch of strap from a landing) gives
the tile's feed points.

Each output is a sign-off configuration fragment with a [power] section.
"""

import argparse
import re
import sys
from collections import defaultdict

RAILS = ("VDD", "VSS")
TILE = "mdet_tile"
BUMP_LAYER = "M9"
PIN_LAYER = "M5"
STACK_TOP = "M8"


class InputError(Exception):
    pass


# DEF reading

def def_statements(path, sections):
    """Yield (section, statement tokens) for each statement of the named sections."""
    section = None
    tokens = []
    with open(path) as f:
        for number, line in enumerate(f, 1):
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in sections and len(words) >= 2:
                    section = words[0]
                    tokens = []
                elif words[0] in ("UNITS", "DIEAREA"):
                    yield words[0], words
                continue
            if words[0] == "END" and len(words) == 2 and words[1] == section:
                if tokens:
                    raise InputError(f"{path}:{number}: statement without ';' before END {section}")
                section = None
                continue
            tokens.extend(words)
            if tokens[-1] == ";":
                yield section, tokens[:-1]
                tokens = []
    if section is not None:
        raise InputError(f"{path}: section {section} has no END")


def parse_point(tokens, i, last):
    """A DEF point '( x y [ext] )' at tokens[i]; '*' repeats the last value."""
    if tokens[i] != "(":
        raise InputError(f"expected '(' at {' '.join(tokens[i:i + 6])}")
    j = tokens.index(")", i)
    values = tokens[i + 1:j]
    if len(values) not in (2, 3):
        raise InputError(f"bad point {' '.join(tokens[i:j + 1])}")
    point = []
    for k, value in enumerate(values[:2]):
        if value == "*":
            if last is None:
                raise InputError("'*' in the first point of a path")
            point.append(last[k])
        else:
            point.append(int(value))
    return tuple(point), j + 1


class Layout:
    def __init__(self):
        self.dbu = None
        self.die = None
        self.via_layers = {}           # via name -> set of layer names
        self.instances = []            # (name, master, x, y, orient)
        self.wires = defaultdict(list)  # net -> (layer, width, p1, p2)
        self.vias = defaultdict(list)   # net -> (via name, x, y)


def read_layout(path):
    layout = Layout()
    for section, tokens in def_statements(path, ("VIAS", "COMPONENTS", "SPECIALNETS")):
        if section == "UNITS":
            layout.dbu = int(tokens[3])
        elif section == "DIEAREA":
            numbers = [int(t) for t in tokens if re.fullmatch(r"-?\d+", t)]
            if len(numbers) != 4:
                raise InputError(f"{path}: DIEAREA is not a rectangle")
            layout.die = tuple(numbers)
        elif section == "VIAS":
            read_via(layout, tokens)
        elif section == "COMPONENTS":
            read_component(layout, tokens)
        elif section == "SPECIALNETS":
            read_special_net(layout, tokens)
    if layout.dbu is None or layout.die is None:
        raise InputError(f"{path}: no UNITS or DIEAREA")
    return layout


def read_via(layout, tokens):
    name = tokens[1]
    layers = set()
    if "LAYERS" in tokens:
        i = tokens.index("LAYERS")
        layers.update(tokens[i + 1:i + 4])
    for i, token in enumerate(tokens):
        if token in ("RECT", "POLYGON"):
            layers.add(tokens[i + 1])
    if not layers:
        raise InputError(f"via {name}: no layers")
    layout.via_layers[name] = layers


def read_component(layout, tokens):
    name, master = tokens[1], tokens[2]
    for keyword in ("PLACED", "FIXED", "COVER"):
        if keyword in tokens:
            i = tokens.index(keyword)
            (x, y), j = parse_point(tokens, i + 1, None)
            layout.instances.append((name, master, x, y, tokens[j]))
            return
    layout.instances.append((name, master, None, None, None))


def read_special_net(layout, tokens):
    net = tokens[1]
    i = 2
    while i < len(tokens) and tokens[i] not in ("ROUTED", "FIXED", "COVER", "SHIELD"):
        i += 1
    segments = []
    current = None
    while i < len(tokens):
        token = tokens[i]
        if token in ("ROUTED", "FIXED", "COVER", "NEW"):
            current = [tokens[i + 1]]
            segments.append(current)
            i += 2
            continue
        if token == "+" and current is not None and i + 1 < len(tokens) \
                and tokens[i + 1] in ("SHAPE", "STYLE", "MASK"):
            i += 3
            continue
        if token == "+":
            current = None
            i += 1
            continue
        if current is not None:
            current.append(token)
        i += 1
    for segment in segments:
        read_path(layout, net, segment)


def read_path(layout, net, segment):
    layer = segment[0]
    if len(segment) < 2 or not re.fullmatch(r"\d+", segment[1]):
        raise InputError(f"net {net}: path on {layer} without a width: {' '.join(segment)}")
    width = int(segment[1])
    i = 2
    last = None
    while i < len(segment):
        token = segment[i]
        if token == "(":
            point, i = parse_point(segment, i, last)
            if last is not None and width > 0:
                layout.wires[net].append((layer, width, last, point))
            last = point
        elif token in layout.via_layers:
            if last is None:
                raise InputError(f"net {net}: via {token} before any point")
            layout.vias[net].append((token, last[0], last[1]))
            i += 1
            if i < len(segment) and segment[i] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                i += 1
            if i < len(segment) and segment[i] == "DO":
                raise InputError(f"net {net}: via arrays (DO ... BY) are not read")
        else:
            raise InputError(f"net {net}: unread token '{token}' in path on {layer}")


# LEF reading: the tile's size and its supply pins

def read_macro(path, macro):
    size = None
    pins = defaultdict(list)     # net -> (layer, x1, y1, x2, y2) in um
    inside = False
    pin = None
    layer = None
    with open(path) as f:
        for line in f:
            words = line.split()
            if not words:
                continue
            if words[:2] == ["MACRO", macro]:
                inside = True
                continue
            if not inside:
                continue
            if words[:2] == ["END", macro]:
                break
            if words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "ORIGIN" and (float(words[1]), float(words[2])) != (0.0, 0.0):
                raise InputError(f"{path}: {macro} has an origin other than 0 0")
            elif words[0] == "PIN":
                pin = words[1]
            elif words[:2] == ["END", pin]:
                pin = None
            elif pin in RAILS and words[0] == "LAYER":
                layer = words[1]
            elif pin in RAILS and words[0] == "RECT":
                x1, y1, x2, y2 = (float(w) for w in words[1:5])
                pins[pin].append((layer, x1, y1, x2, y2))
    if size is None:
        raise InputError(f"{path}: no MACRO {macro} with a SIZE")
    for rail in RAILS:
        if not any(r[0] == PIN_LAYER for r in pins[rail]):
            raise InputError(f"{path}: {macro} has no {rail} pin on {PIN_LAYER}")
    return size, pins


# top: bumps

def bump_sites(die, pitch, pad):
    """Bump centers of each rail, in um, with the whole pad on the die."""
    x1, y1, x2, y2 = die
    cx, cy = (x1 + x2) / 2, (y1 + y2) / 2
    half = pad / 2
    sites = {}
    for rail, shift in (("VDD", -pitch / 4), ("VSS", pitch / 4)):
        def axis(lo, hi, center, shift):
            start = center + shift
            while start - pitch >= lo + half:
                start -= pitch
            values = []
            v = start
            while v + half <= hi:
                if v - half >= lo:
                    values.append(round(v, 3))
                v += pitch
            return values
        sites[rail] = [(x, y) for y in axis(y1, y2, cy, shift) for x in axis(x1, x2, cx, pitch / 2)]
    return sites


def top_sources(layout, pitch, pad):
    um = 1.0 / layout.dbu
    die = tuple(v * um for v in layout.die)
    sites = bump_sites(die, pitch, pad)
    sources = {}
    counts = {}
    for rail in RAILS:
        straps = []   # (vertical, center, half width, lo, hi) in um
        for layer, width, p1, p2 in layout.wires[rail]:
            if layer != BUMP_LAYER:
                continue
            if p1[0] == p2[0]:
                straps.append((True, p1[0] * um, width * um / 2,
                               min(p1[1], p2[1]) * um, max(p1[1], p2[1]) * um))
            elif p1[1] == p2[1]:
                straps.append((False, p1[1] * um, width * um / 2,
                               min(p1[0], p2[0]) * um, max(p1[0], p2[0]) * um))
            else:
                raise InputError(f"{rail}: diagonal wire on {BUMP_LAYER}")
        if not straps:
            raise InputError(f"{rail}: no wire on {BUMP_LAYER}")
        points = []
        per_bump = []
        for bx, by in sites[rail]:
            found = []
            for vertical, center, half_width, lo, hi in straps:
                across, along = (bx, by) if vertical else (by, bx)
                under = center - half_width >= across - pad / 2 and center + half_width <= across + pad / 2
                if under and lo <= along <= hi:
                    found.append((center, by) if vertical else (bx, center))
            if not found:
                raise InputError(f"{rail}: no {BUMP_LAYER} strap of the rail under the bump at "
                                 f"({bx:.3f}, {by:.3f})")
            per_bump.append(len(found))
            points.extend(sorted(set(found)))
        sources[rail] = [(BUMP_LAYER, x, y) for x, y in points]
        counts[rail] = (len(sites[rail]), min(per_bump), max(per_bump), min(sites[rail]))
    return sources, counts


# tile: landings of the top's via stacks

def to_local(orient, origin, size, x, y):
    ox, oy = origin
    w, h = size
    dx, dy = x - ox, y - oy
    if orient == "N":
        return dx, dy
    if orient == "FS":
        return dx, h - dy
    if orient == "S":
        return w - dx, h - dy
    if orient == "FN":
        return w - dx, dy
    raise InputError(f"orientation {orient} is not read")


def stack_layers(layout, rail):
    """(x, y) -> set of layers that the rail's vias there join."""
    at = defaultdict(set)
    for via, x, y in layout.vias[rail]:
        at[(x, y)].update(layout.via_layers[via])
    return at


def tile_landings(layout, macro_size, macro_pins):
    """Per instance: (name, orient, {rail: [(x, y) in tile um]})."""
    um = 1.0 / layout.dbu
    w, h = macro_size
    needed = {PIN_LAYER, "V5", "M6", "V6", "M7", "V7", STACK_TOP}
    stacks = {rail: stack_layers(layout, rail) for rail in RAILS}
    result = []
    for name, master, x, y, orient in layout.instances:
        if master != TILE:
            continue
        if x is None:
            raise InputError(f"{name}: not placed")
        if orient in ("E", "W", "FE", "FW"):
            raise InputError(f"{name}: orientation {orient} is not read")
        lo_x, lo_y = x * um, y * um
        landings = {}
        for rail in RAILS:
            points = []
            for (sx, sy), layers in stacks[rail].items():
                gx, gy = sx * um, sy * um
                if not (lo_x < gx < lo_x + w and lo_y < gy < lo_y + h):
                    continue
                if PIN_LAYER not in layers:
                    continue
                if not needed <= layers:
                    raise InputError(f"{name}: {rail} stack at ({gx:.3f}, {gy:.3f}) does not reach "
                                     f"{STACK_TOP} (joins {' '.join(sorted(layers))})")
                lx, ly = to_local(orient, (lo_x, lo_y), (w, h), gx, gy)
                lx, ly = round(lx, 3), round(ly, 3)
                if not any(r[0] == PIN_LAYER and r[1] <= lx <= r[3] and r[2] <= ly <= r[4]
                           for r in macro_pins[rail]):
                    raise InputError(f"{name}: {rail} stack at ({gx:.3f}, {gy:.3f}), ({lx}, {ly}) in "
                                     f"the tile, is on none of its {rail} pins")
                points.append((lx, ly))
            landings[rail] = sorted(points)
        result.append((name, orient, landings))
    if not result:
        raise InputError(f"no instance of {TILE}")
    return result


def farthest_from_landing(pins, points):
    """Longest distance along a pin strap to its nearest landing; None if one has none."""
    worst = 0.0
    for layer, x1, y1, x2, y2 in pins:
        if layer != PIN_LAYER:
            continue
        vertical = (y2 - y1) >= (x2 - x1)
        if vertical:
            on = sorted(py for px, py in points if x1 <= px <= x2 and y1 <= py <= y2)
            lo, hi = y1, y2
        else:
            on = sorted(px for px, py in points if x1 <= px <= x2 and y1 <= py <= y2)
            lo, hi = x1, x2
        if not on:
            return None
        gaps = [on[0] - lo, hi - on[-1]] + [(b - a) / 2 for a, b in zip(on, on[1:])]
        worst = max(worst, max(gaps))
    return worst


def pick_tile(instances, macro_pins):
    rows = []
    for name, orient, landings in instances:
        count = sum(len(landings[r]) for r in RAILS)
        reach = []
        for rail in RAILS:
            d = farthest_from_landing(macro_pins[rail], landings[rail])
            reach.append(float("inf") if d is None else d)
        rows.append((count, -max(reach), name, orient, landings, max(reach)))
    rows.sort(key=lambda r: (r[0], r[1], r[2]))
    return rows


# output

def toml_points(points):
    lines = [f'  ["{layer}", {x:.3f}, {y:.3f}],' for layer, x, y in points]
    return "[\n" + "\n".join(lines) + "\n]"


def write_fragment(path, header, sources):
    with open(path, "w") as f:
        for line in header:
            f.write(f"# {line}".rstrip() + "\n")
        f.write("\n[power]\n")
        for rail in RAILS:
            f.write(f"sources.{rail} = {toml_points(sources[rail])}\n")


def main(argv):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True, help="the top's DEF")
    parser.add_argument("--tile-lef", required=True, help="the tile's abstract LEF")
    parser.add_argument("--top-out", required=True)
    parser.add_argument("--tile-out", required=True)
    parser.add_argument("--pitch", type=float, default=50.0, help="bump pitch of each rail, um")
    parser.add_argument("--pad", type=float, default=16.0, help="bump pad side, um")
    args = parser.parse_args(argv)

    try:
        layout = read_layout(args.def_file)
        macro_size, macro_pins = read_macro(args.tile_lef, TILE)
        top, counts = top_sources(layout, args.pitch, args.pad)
        instances = tile_landings(layout, macro_size, macro_pins)
        ranking = pick_tile(instances, macro_pins)
    except (InputError, OSError, ValueError, IndexError) as error:
        print(f"power_sources: {error}", file=sys.stderr)
        return 1

    command = "scripts/power_sources.py"
    for rail in RAILS:
        sites, least, most, _ = counts[rail]
        print(f"top {rail}: {sites} bumps, {len(top[rail])} feed points ({least} to {most} a bump)")
    write_fragment(args.top_out, [
        f"Generated by {command} from {args.def_file};",
        "do not edit. Rewrite with: make power-sources",
        "",
        "Feed points of the top's static IR drop, from bumps at the pitch that the",
        f"Integration notes (Power) assume: {args.pitch:g} um between the bumps of each rail,",
        f"{args.pad:g} um pads, both rails in the same columns, evenly about the die's",
        "center, in rows that alternate between the rails half a pitch apart, and only",
        "whole pads on the die.",
        f"A bump feeds each {BUMP_LAYER} strap of its rail that lies wholly under its pad,",
        "where the strap crosses the pad's center line.",
        "",
        "  rail  bumps  first bump, um      points",
    ] + [f"  {rail:<4}  {counts[rail][0]:>5}  ({counts[rail][3][0]:.3f}, {counts[rail][3][1]:.3f})"
         f"  {len(top[rail]):>6}" for rail in RAILS], top)

    count, _, name, orient, landings, reach = ranking[0]
    tied = sum(1 for row in ranking if row[0] == count)
    groups = defaultdict(int)
    for row in ranking:
        groups[(row[3], len(row[4]["VDD"]), len(row[4]["VSS"]), round(row[5], 3))] += 1
    table = ["orient  instances  VDD  VSS  farthest, um"]
    table += [f"{o:<6}  {n:>9}  {v:>3}  {g:>3}  {d:>12.3f}" for (o, v, g, d), n in sorted(groups.items())]
    print("tile landings:")
    for line in table:
        print("  " + line)
    print(f"tile sources from {name} ({orient})")
    write_fragment(args.tile_out, [
        f"Generated by {command} from {args.def_file}",
        f"and {args.tile_lef};",
        "do not edit. Rewrite with: make power-sources",
        "",
        f"Feed points of the tile's static IR drop: where the top's {PIN_LAYER}-to-{STACK_TOP} via",
        f"stacks land on the tile's {PIN_LAYER} supply pins, in the tile's coordinates.",
        "Landings of each instance, and the farthest point of a strap from one:",
        "",
    ] + ["  " + line for line in table] + [
        "",
        f"Taken: {name.replace(chr(92), '')} ({orient}): the fewest landings"
        + (f" ({tied} instances have as few)," if tied > 1 else ","),
        f"then the farthest point from one ({reach:.3f} um).",
    ], {rail: [(PIN_LAYER, x, y) for x, y in landings[rail]] for rail in RAILS})
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
