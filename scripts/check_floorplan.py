#!/usr/bin/env python3
"""Floorplan targets of a placed DEF and the flow's settings."""

import gzip
import math
import re
import sys
from dataclasses import dataclass, field

TILE = "mdet_tile"
TOP = "mdet"

TILE_UTILIZATION = 58.0
# Placement repair and the outline's rounding to the tile grid move the
# figure by a point or two, so we accept 3 points either way.
TILE_UTILIZATION_TOLERANCE = 3.0
TILE_TOP_LAYER = 5

# The outline is set by eight tile widths against two tile heights and the
# spine, so "about 3:1" is read as within 10%.
TOP_ASPECT = 3.0
TOP_ASPECT_TOLERANCE = 0.3
TOP_TILES_PER_ROW = 8
TOP_CHANNEL_UM = 12.0
TOP_SRAMS = 7
TOP_TOP_LAYER = 7

# Edges of the port groups, as the architecture's Top ports table gives them
TOP_PIN_EDGES = [
    (r"^(chan|vec|prior)_", "west"),
    (r"^llr_", "east"),
    (r"^(ring_|scan_|core_clk$|core_rst_n$)", "south"),
]

# A pin counts as on an edge when its shape comes this close to it.
EDGE_UM = 0.1

# strip in front of an SRAM's pins that must hold rows
SRAM_FRONT_UM = 10.0


class ParseError(Exception):
    pass


# LEF

@dataclass
class Macro:
    name: str
    klass: str = ""
    width: float = 0.0
    height: float = 0.0
    pins: dict = field(default_factory=dict)


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def read_lef(path, macros):
    with open_text(path) as handle:
        tokens = handle.read().replace(";", " ; ").split()
    index = 0
    macro = None
    pin = None
    in_port = False
    layer = None
    while index < len(tokens):
        word = tokens[index]
        following = tokens[index + 1] if index + 1 < len(tokens) else ""
        if word == "END":
            if macro is not None and following == macro.name:
                macro = None
                index += 2
            elif pin is not None and following == pin["name"]:
                pin = None
                index += 2
            else:
                in_port = False
                index += 1
            continue
        if word == "PROPERTYDEFINITIONS":
            while tokens[index:index + 2] != ["END", "PROPERTYDEFINITIONS"]:
                index += 1
            index += 2
            continue
        if word == "MACRO":
            macro = Macro(following)
            macros[macro.name] = macro
            index += 2
            continue
        if word == "PIN" and macro is not None:
            pin = {"name": following, "direction": "", "use": "SIGNAL", "shapes": []}
            macro.pins[pin["name"]] = pin
            index += 2
            continue
        if word in ("PORT", "OBS"):
            in_port = word == "PORT"
            layer = None
            index += 1
            continue
        if macro is None:
            index += 1
            continue
        end = tokens.index(";", index)
        values = tokens[index + 1:end]
        if word == "CLASS" and pin is None:
            macro.klass = " ".join(values)
        elif word == "SIZE":
            macro.width = float(values[0])
            macro.height = float(values[2])
        elif word == "DIRECTION" and pin is not None:
            pin["direction"] = values[0]
        elif word == "USE" and pin is not None:
            pin["use"] = values[0]
        elif word == "LAYER":
            layer = values[0]
        elif word == "RECT" and pin is not None and in_port:
            if values[0] == "MASK":
                values = values[2:]
            pin["shapes"].append((layer, tuple(float(value) for value in values[:4])))
        index = end + 1
    return macros


# DEF

@dataclass
class Component:
    name: str
    master: str
    status: str = "UNPLACED"
    x: int = 0
    y: int = 0
    orient: str = "N"
    halo: tuple = None


@dataclass
class Pin:
    name: str
    direction: str = ""
    use: str = "SIGNAL"
    shapes: list = field(default_factory=list)
    placed: bool = False


@dataclass
class Design:
    name: str = ""
    dbu: int = 0
    die: tuple = None
    rows: list = field(default_factory=list)
    components: dict = field(default_factory=dict)
    pins: dict = field(default_factory=dict)
    blockages: list = field(default_factory=list)
    nets: dict = field(default_factory=dict)
    sections: set = field(default_factory=set)


def transform(orient, x, y):
    """Turns a point about the origin as a DEF orientation does."""
    return {
        "N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
        "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x),
    }[orient]


def statements(lines):
    text = []
    for line in lines:
        text.append(line)
        if line.rstrip().endswith(";"):
            yield " ".join(text).replace("(", " ( ").replace(")", " ) ").split()
            text = []


def read_def(path, want_nets=False):
    design = Design()
    section = None
    body = []
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if not stripped or stripped.startswith("#"):
                continue
            word = stripped.split()[0]
            if section:
                if word == "END" and stripped.split()[1:2] == [section]:
                    parse_section(design, section, body)
                    design.sections.add(section)
                    section = None
                    body = []
                elif section != "NETS" or want_nets:
                    body.append(stripped)
                continue
            if word in ("COMPONENTS", "PINS", "NETS", "BLOCKAGES", "SPECIALNETS", "VIAS",
                        "NONDEFAULTRULES", "REGIONS", "GROUPS", "FILLS", "PROPERTYDEFINITIONS",
                        "PINPROPERTIES", "SCANCHAINS", "STYLES"):
                section = word
                continue
            tokens = stripped.replace("(", " ( ").replace(")", " ) ").split()
            if word == "DESIGN":
                design.name = tokens[1]
            elif word == "UNITS":
                design.dbu = int(tokens[3])
            elif word == "DIEAREA":
                numbers = [int(token) for token in tokens if re.fullmatch(r"-?\d+", token)]
                xs = numbers[0::2]
                ys = numbers[1::2]
                design.die = (min(xs), min(ys), max(xs), max(ys))
                design.sections.add("DIEAREA")
            elif word == "ROW":
                x, y = int(tokens[3]), int(tokens[4])
                count_x, count_y, step_x = 1, 1, 0
                if "DO" in tokens:
                    at = tokens.index("DO")
                    count_x, count_y = int(tokens[at + 1]), int(tokens[at + 3])
                    if "STEP" in tokens:
                        step_x = int(tokens[tokens.index("STEP") + 1])
                design.rows.append({"name": tokens[1], "site": tokens[2], "x": x, "y": y,
                                    "orient": tokens[5], "count": count_x * count_y, "step": step_x})
                design.sections.add("ROWS")
    if section:
        raise ParseError(f"{path}: section {section} has no END")
    if not design.dbu:
        raise ParseError(f"{path}: no UNITS DISTANCE MICRONS")
    return design


def parse_section(design, section, body):
    if section == "COMPONENTS":
        for tokens in statements(body):
            if tokens[0] != "-":
                continue
            component = Component(tokens[1], tokens[2])
            for at, token in enumerate(tokens):
                if token == "+" and tokens[at + 1] in ("PLACED", "FIXED", "COVER"):
                    component.status = tokens[at + 1]
                    component.x = int(tokens[at + 3])
                    component.y = int(tokens[at + 4])
                    component.orient = tokens[at + 6]
                elif token == "+" and tokens[at + 1] == "HALO":
                    values = tokens[at + 2:at + 7]
                    if values[0] == "SOFT":
                        values = values[1:]
                    component.halo = tuple(int(value) for value in values[:4])
            design.components[component.name] = component
    elif section == "PINS":
        for tokens in statements(body):
            if tokens[0] != "-":
                continue
            pin = Pin(tokens[1])
            shapes = []
            at = 2
            while at < len(tokens):
                if tokens[at] != "+":
                    at += 1
                    continue
                key = tokens[at + 1]
                if key == "DIRECTION":
                    pin.direction = tokens[at + 2]
                elif key == "USE":
                    pin.use = tokens[at + 2]
                elif key == "PORT":
                    place_port(pin, shapes)
                    shapes = []
                elif key == "LAYER":
                    corner = tokens.index("(", at)
                    numbers = [int(tokens[corner + offset]) for offset in (1, 2, 5, 6)]
                    shapes.append((tokens[at + 2], numbers))
                elif key in ("PLACED", "FIXED", "COVER"):
                    shapes = [(layer, numbers, (int(tokens[at + 3]), int(tokens[at + 4]), tokens[at + 6]))
                              for layer, numbers in shapes]
                at += 2
            place_port(pin, shapes)
            design.pins[pin.name] = pin
    elif section == "BLOCKAGES":
        for tokens in statements(body):
            if tokens[0] != "-":
                continue
            # Only full placement blockages keep cells out. Soft and partial
            # ones leave room for buffers.
            if tokens[1] != "PLACEMENT" or "SOFT" in tokens or "PARTIAL" in tokens:
                continue
            for at, token in enumerate(tokens):
                if token == "RECT":
                    design.blockages.append(tuple(int(tokens[at + offset]) for offset in (2, 3, 6, 7)))
    elif section == "NETS":
        for tokens in statements(body):
            if tokens[0] != "-":
                continue
            connections = []
            at = 2
            while at < len(tokens) and tokens[at] == "(":
                connections.append((tokens[at + 1], tokens[at + 2]))
                at += 4
            design.nets[tokens[1]] = connections


def place_port(pin, shapes):
    for shape in shapes:
        if len(shape) < 3:
            continue
        layer, (x0, y0, x1, y1), (x, y, orient) = shape
        a = transform(orient, x0, y0)
        b = transform(orient, x1, y1)
        pin.shapes.append((layer, (x + min(a[0], b[0]), y + min(a[1], b[1]),
                                   x + max(a[0], b[0]), y + max(a[1], b[1]))))
        pin.placed = True


# Tcl settings

def read_settings(paths):
    """Commands of the flow's Tcl files, with their set variables substituted."""
    variables = {}
    commands = []
    for path in paths:
        with open(path) as handle:
            text = handle.read().replace("\\\n", " ")
        for number, line in enumerate(text.splitlines(), 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            words = tcl_words(line)
            if len(words) == 3 and words[0] == "set" and words[1].startswith("::env("):
                variables[words[1][6:-1]] = words[2]
            elif len(words) == 3 and words[0] == "set":
                variables[words[1]] = words[2]
            commands.append((path, number, words))
    return variables, commands


def tcl_words(line):
    words = []
    word = ""
    depth = 0
    for char in line:
        if char in "{[":
            depth += 1
        elif char in "}]":
            depth -= 1
        if char.isspace() and depth == 0:
            if word:
                words.append(word)
            word = ""
        else:
            word += char
    if word:
        words.append(word)
    return [word[1:-1] if word.startswith("{") and word.endswith("}") else word for word in words]


def substitute(word, variables):
    """A word with its variables replaced, or None where it needs Tcl to run."""
    for _ in range(8):
        match = re.search(r"\$\{?(?:::env\()?([A-Za-z_][A-Za-z0-9_]*)\)?\}?", word)
        if not match:
            break
        if match.group(1) not in variables:
            return None
        word = word[:match.start()] + variables[match.group(1)] + word[match.end():]
    if "[" in word.replace("\\[", "") or "$" in word:
        return None
    return word


def option_values(words, option):
    return [words[at + 1] for at, word in enumerate(words[:-1]) if word == option]


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name.strip())
    if not match:
        raise ParseError(f"layer {name!r} is not a metal layer")
    return int(match.group(1))


def setting_layers(variables, commands):
    """Every routing layer that the settings allow, with where it is set."""
    found = []
    for path, number, words in commands:
        if not words:
            continue
        values = []
        if words[0] == "set_routing_layers":
            values = option_values(words, "-signal") + option_values(words, "-clock")
        elif words[0] == "detailed_route":
            values = option_values(words, "-top_routing_layer")
        elif words[0] in ("set", "export") and len(words) >= 3 and re.search(r"MAX_(CLK_)?ROUTING_LAYER", words[1]):
            values = [words[2]]
        for value in values:
            resolved = substitute(value, variables)
            if resolved is None:
                raise ParseError(f"{path}:{number}: cannot resolve {value}")
            for part in re.split(r"[-\s]+", resolved.strip()):
                if part:
                    found.append((layer_number(part), f"{path}:{number}"))
    return found


def halo_settings(variables, commands):
    """The macro halo set for the taps and rows, in um, as (x, y)."""
    halos = []
    for path, number, words in commands:
        if words and words[0] == "tapcell" and "-halo_width_x" in words:
            values = []
            for option in ("-halo_width_x", "-halo_width_y"):
                value = substitute(option_values(words, option)[0], variables) if option in words else None
                if value is None:
                    raise ParseError(f"{path}:{number}: cannot resolve the halo {option}")
                values.append(float(value))
            halos.append(tuple(values))
    return halos


# geometry

def component_box(component, macros, dbu):
    master = macros[component.master]
    width = round(master.width * dbu)
    height = round(master.height * dbu)
    if component.orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component.x, component.y, component.x + width, component.y + height)


def row_boxes(design, row_height):
    boxes = []
    for row in design.rows:
        width = row["count"] * row["step"] if row["step"] else 0
        boxes.append((row["x"], row["y"], row["x"] + width, row["y"] + row_height))
    return boxes


def open_rows(design, macros):
    """Pieces of rows where cells can go: rows less full blockages and macro halos."""
    height = row_height_of(design)
    blockers = list(design.blockages)
    for component in design.components.values():
        if component.halo and component.master in macros:
            box = component_box(component, macros, design.dbu)
            left, bottom, right, top = component.halo
            blockers.append((box[0] - left, box[1] - bottom, box[2] + right, box[3] + top))
    pieces = []
    for x0, y0, x1, y1 in row_boxes(design, height):
        spans = [(x0, x1)]
        for left, bottom, right, top in blockers:
            if overlap(y0, y1, bottom, top) <= 0:
                continue
            cut = []
            for low, high in spans:
                if overlap(low, high, left, right) <= 0:
                    cut.append((low, high))
                    continue
                if left > low:
                    cut.append((low, left))
                if right < high:
                    cut.append((right, high))
            spans = cut
        pieces += [(low, y0, high, y1) for low, high in spans]
    return pieces


def row_height_of(design):
    ys = sorted({row["y"] for row in design.rows})
    steps = [b - a for a, b in zip(ys, ys[1:]) if b > a]
    if not steps:
        raise ParseError("cannot tell the row height from one row")
    return min(steps)


def pin_edges(pin, die, tolerance):
    edges = set()
    for _, (x0, y0, x1, y1) in pin.shapes:
        if y0 <= die[1] + tolerance:
            edges.add("south")
        if y1 >= die[3] - tolerance:
            edges.add("north")
        if x0 <= die[0] + tolerance:
            edges.add("west")
        if x1 >= die[2] - tolerance:
            edges.add("east")
    return edges


def pin_side(master, orient):
    """Edge that a macro's signal pins face after the orientation."""
    xs = []
    ys = []
    for pin in master.pins.values():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        for _, (x0, y0, x1, y1) in pin["shapes"]:
            xs.append((x0 + x1) / 2 - master.width / 2)
            ys.append((y0 + y1) / 2 - master.height / 2)
    if not xs:
        return None
    dx, dy = transform(orient, sum(xs) / len(xs), sum(ys) / len(ys))
    if abs(dx) >= abs(dy):
        return "east" if dx > 0 else "west"
    return "north" if dy > 0 else "south"


def overlap(a0, a1, b0, b1):
    return min(a1, b1) - max(a0, b0)


OPPOSITE = {"west": "east", "east": "west", "south": "north", "north": "south"}


def rows_in_front(box, side, rows, reach):
    """Share of a macro edge that faces rows within reach of it."""
    if side in ("west", "east"):
        edge = (box[1], box[3])
        spans = [(row[1], row[3]) for row in rows
                 if (0 <= box[0] - row[2] < reach if side == "west" else 0 <= row[0] - box[2] < reach)]
    else:
        edge = (box[0], box[2])
        spans = [(row[0], row[2]) for row in rows
                 if (0 <= box[1] - row[3] < reach if side == "south" else 0 <= row[1] - box[3] < reach)]
    covered = 0
    reached = edge[0]
    for low, high in sorted(spans):
        low, high = max(low, reached), min(high, edge[1])
        if high > low:
            covered += high - low
            reached = high
    return covered / (edge[1] - edge[0])


# checks

class Report:
    def __init__(self):
        self.failed = False

    def item(self, passed, name, figure, limit):
        if passed:
            print(f"PASS {name}: {figure}")
        else:
            print(f"FAIL {name}: {figure} ({limit})")
            self.failed = True


def check_layer_settings(report, variables, commands, top_layer):
    layers = setting_layers(variables, commands)
    if not layers:
        report.item(False, "routing layer settings", "no set_routing_layers found", f"at most M{top_layer}")
        return
    highest, where = max(layers)
    report.item(highest <= top_layer, "routing layer settings", f"up to M{highest} ({where})", f"at most M{top_layer}")


def check_pin_layers(report, design, name, top_layer, uses):
    highest = 0
    worst = ""
    for pin in design.pins.values():
        if pin.use not in uses:
            continue
        for layer, _ in pin.shapes:
            number = layer_number(layer)
            if number > highest:
                highest, worst = number, pin.name
    report.item(0 < highest <= top_layer, name, f"up to M{highest} ({worst})" if highest else "no pin shapes",
                f"at most M{top_layer}")


def check_tile(report, design, macros, variables, commands):
    dbu = design.dbu
    row_height = row_height_of(design)
    core = sum((box[2] - box[0]) * (box[3] - box[1]) for box in row_boxes(design, row_height))
    area = 0
    missing = set()
    for component in design.components.values():
        master = macros.get(component.master)
        if master is None:
            missing.add(component.master)
            continue
        if master.klass.startswith("CORE") and not re.search(r"SPACER|DECAP|FILL", master.klass):
            area += master.width * master.height * dbu * dbu
    if missing:
        raise ParseError(f"no LEF for {len(missing)} masters, such as {sorted(missing)[0]}")
    if not core:
        raise ParseError("no rows")
    utilization = 100.0 * area / core
    report.item(abs(utilization - TILE_UTILIZATION) <= TILE_UTILIZATION_TOLERANCE, "standard-cell utilization",
                f"{utilization:.1f}% ({area / dbu / dbu:.0f} of {core / dbu / dbu:.0f} um2 of rows)",
                f"{TILE_UTILIZATION:.0f} +/- {TILE_UTILIZATION_TOLERANCE:.0f}%")

    signal = [pin for pin in design.pins.values() if pin.use not in ("POWER", "GROUND")]
    if not signal:
        raise ParseError("no signal pins")
    off = sorted(pin.name for pin in signal if pin_edges(pin, design.die, EDGE_UM * dbu) != {"south"})
    report.item(not off, "signal pins on the south edge",
                f"{len(signal) - len(off)} of {len(signal)}" + (f", first off: {off[0]}" if off else ""),
                "all on the south edge")

    check_pin_layers(report, design, "pin layers", TILE_TOP_LAYER, ("SIGNAL", "CLOCK", "POWER", "GROUND", "ANALOG"))
    check_layer_settings(report, variables, commands, TILE_TOP_LAYER)


def check_top(report, design, macros, variables, commands):
    dbu = design.dbu
    die = design.die
    width = (die[2] - die[0]) / dbu
    height = (die[3] - die[1]) / dbu
    aspect = width / height
    report.item(abs(aspect - TOP_ASPECT) <= TOP_ASPECT_TOLERANCE, "outline ratio",
                f"{aspect:.2f}:1 ({width:.1f} x {height:.1f} um)",
                f"{TOP_ASPECT:.1f} +/- {TOP_ASPECT_TOLERANCE:.1f}")

    block_masters = {name for name, macro in macros.items() if macro.klass.startswith("BLOCK")}
    placed = [component for component in design.components.values()
              if component.master in block_masters or component.master == TILE]
    for component in placed:
        if component.master not in macros:
            raise ParseError(f"no LEF for macro {component.master}")
        if component.status == "UNPLACED":
            raise ParseError(f"macro {component.name} is not placed")
    tiles = [component for component in placed if component.master == TILE]
    srams = [component for component in placed if component.master != TILE]

    # tile rows
    rows = {}
    for tile in tiles:
        rows.setdefault(tile.y, []).append(tile)
    shape = " + ".join(str(len(rows[y])) for y in sorted(rows, reverse=True))
    two_rows = len(rows) == 2 and all(len(row) == TOP_TILES_PER_ROW for row in rows.values())
    report.item(two_rows, "tile rows", f"{len(tiles)} tiles in rows of {shape or 'none'}",
                f"two rows of {TOP_TILES_PER_ROW}")
    south = []
    if two_rows:
        south_y, north_y = sorted(rows)
        for label, y, orient in (("north", north_y, "N"), ("south", south_y, "FS")):
            wrong = sorted(tile.name for tile in rows[y] if tile.orient != orient)
            report.item(not wrong, f"{label} row orientation",
                        f"{TOP_TILES_PER_ROW - len(wrong)} of {TOP_TILES_PER_ROW} {orient}"
                        + (f", {wrong[0]} is {design.components[wrong[0]].orient}" if wrong else ""),
                        f"all {orient}")

        widest = 0.0
        for y in (north_y, south_y):
            boxes = sorted(component_box(tile, macros, dbu) for tile in rows[y])
            for left, right in zip(boxes, boxes[1:]):
                widest = max(widest, (right[0] - left[2]) / dbu)
        report.item(widest <= TOP_CHANNEL_UM, "channels between tiles", f"widest {widest:.2f} um",
                    f"at most {TOP_CHANNEL_UM:.0f} um")
        south = sorted(component_box(tile, macros, dbu) for tile in rows[south_y])

    # SRAM pin fronts
    # Pins face rows, never the die edge or another macro. Where rows lie on
    # both sides, as in the spine, they face west, where the write data and
    # read address come from.
    rows_boxes = open_rows(design, macros)
    facing = 0
    notes = []
    sides = {}
    for sram in srams:
        side = pin_side(macros[sram.master], sram.orient)
        if side is None:
            raise ParseError(f"{sram.master} has no signal pin shapes in its LEF")
        box = component_box(sram, macros, dbu)
        front = rows_in_front(box, side, rows_boxes, SRAM_FRONT_UM * dbu)
        back = rows_in_front(box, OPPOSITE[side], rows_boxes, SRAM_FRONT_UM * dbu)
        good = front >= 0.5 and (back < 0.5 or side == "west")
        facing += good
        sides[side] = sides.get(side, 0) + 1
        if not good:
            notes.append(f"{sram.name} {sram.orient} has its pins {side}, "
                         f"rows along {100 * front:.0f}% of that edge and {100 * back:.0f}% of the opposite one")
    report.item(len(srams) == TOP_SRAMS and facing == TOP_SRAMS, "SRAM pins face their logic",
                f"{facing} of {len(srams)} SRAMs, pins " + ", ".join(f"{side} {count}" for side, count in sorted(sides.items()))
                + (f", {notes[0]}" if notes else ""),
                f"all {TOP_SRAMS}")

    # keep-outs
    halos = halo_settings(variables, commands)
    halo_x = min((halo[0] for halo in halos), default=0.0)
    halo_y = min((halo[1] for halo in halos), default=0.0)
    report.item(halo_x > 0 and halo_y > 0, "macro halo settings",
                f"{halo_x:.2f} x {halo_y:.2f} um" if halos else "no tapcell -halo_width_x", "above zero")
    least_x = least_y = math.inf
    closest = ""
    for macro in placed:
        box = component_box(macro, macros, dbu)
        for row in rows_boxes:
            across_y = overlap(box[1], box[3], row[1], row[3])
            across_x = overlap(box[0], box[2], row[0], row[2])
            if across_y > 0 and across_x > 0:
                least_x = min(least_x, -across_x)
                closest = macro.name
            elif across_y > 0:
                gap = max(row[0] - box[2], box[0] - row[2])
                if gap < least_x:
                    least_x, closest = gap, macro.name
            elif across_x > 0:
                gap = max(row[1] - box[3], box[1] - row[3])
                if gap < least_y:
                    least_y = gap
    least_x /= dbu
    least_y /= dbu
    kept = min(least_x, least_y) > 0 and least_x >= halo_x - 0.001 and least_y >= halo_y - 0.001
    report.item(kept, "keep-out around macros",
                f"rows at least {least_x:.2f} um beside a macro ({closest}) and {least_y:.2f} um above or below one",
                f"halo {halo_x:.2f} x {halo_y:.2f} um")

    # pins
    groups = {edge: [] for edge in ("west", "east", "south")}
    unknown = []
    for pin in design.pins.values():
        if pin.use in ("POWER", "GROUND"):
            continue
        for pattern, edge in TOP_PIN_EDGES:
            if re.search(pattern, pin.name):
                groups[edge].append(pin)
                break
        else:
            unknown.append(pin.name)
    report.item(not unknown, "pins with a planned edge", f"{len(unknown)} without" +
                (f", such as {sorted(unknown)[0]}" if unknown else ""), "every signal pin")
    for edge, pins in groups.items():
        off = sorted(pin.name for pin in pins if not pin.placed or edge not in pin_edges(pin, die, EDGE_UM * dbu))
        report.item(pins and not off, f"{edge} edge pins",
                    f"{len(pins) - len(off)} of {len(pins)}" + (f", first off: {off[0]}" if off else ""),
                    f"all on the {edge} edge")

    clock = design.pins.get("core_clk")
    if clock is None or not clock.placed or not south:
        report.item(False, "core_clk position", "not placed" if south else "no south row of tiles",
                    "south edge between the fourth and fifth tiles")
    else:
        channel = (south[3][2], south[4][0])
        x = sum((box[0] + box[2]) / 2 for _, box in clock.shapes) / len(clock.shapes)
        inside = channel[0] <= x <= channel[1] and "south" in pin_edges(clock, die, EDGE_UM * dbu)
        report.item(inside, "core_clk position",
                    f"x {x / dbu:.2f} um, {(x - (die[0] + die[2]) / 2) / dbu:+.2f} um from the middle, "
                    f"channel {channel[0] / dbu:.2f} to {channel[1] / dbu:.2f} um",
                    "south edge between the fourth and fifth tiles")

    check_pin_layers(report, design, "signal pin layers", TOP_TOP_LAYER, ("SIGNAL", "CLOCK", "ANALOG"))
    check_layer_settings(report, variables, commands, TOP_TOP_LAYER)


def main(argv):
    if len(argv) < 3 or argv[1] not in (TILE, TOP):
        print(f"usage: {argv[0]} {TILE}|{TOP} DEF [SETTINGS.tcl|VIEW.lef ...]", file=sys.stderr)
        return 1
    level, def_path, extra = argv[1], argv[2], argv[3:]
    report = Report()
    try:
        lefs = [path for path in extra if re.search(r"\.lef(\.gz)?$", path)]
        settings = [path for path in extra if path.endswith(".tcl")]
        others = [path for path in extra if path not in lefs and path not in settings]
        if others:
            raise ParseError(f"neither Tcl nor LEF: {others[0]}")
        if not lefs:
            raise ParseError("no LEF given")
        if not settings:
            raise ParseError("no flow settings given")
        macros = {}
        for path in lefs:
            read_lef(path, macros)
        variables, commands = read_settings(settings)
        design = read_def(def_path)
        for section in ("DIEAREA", "ROWS", "COMPONENTS", "PINS"):
            if section not in design.sections:
                raise ParseError(f"{def_path}: no {section}")
        if design.name != level:
            raise ParseError(f"{def_path} holds {design.name}, not {level}")
        if level == TILE:
            check_tile(report, design, macros, variables, commands)
        else:
            check_top(report, design, macros, variables, commands)
    except (OSError, ParseError, ValueError, KeyError, IndexError) as error:
        report.item(False, "input", str(error), "readable DEF, LEF and settings")
    print("FLOORPLAN FAIL" if report.failed else "FLOORPLAN PASS")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
