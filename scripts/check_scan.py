#!/usr/bin/env python3
"""Scan chains of a placed DEF, traced from scan_in to scan_out."""

import re
import sys

from check_floorplan import ParseError, Report, read_def

TILE = "mdet_tile"
TOP = "mdet"
CHAIN_LIMIT = 1500

# Sixteen tiles of five chains each, then seven core chains and the ring's
CHAINS = {TILE: 5, TOP: 16 * 5 + 8}

# Inputs with no clock, whose first flops are synchronizer stages
ASYNC_PORTS = {TILE: set(), TOP: {"core_rst_n", "ring_rst_n"}}

SCAN_FLOP = re.compile(r"^SDF[HL]")
SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC)")
# Cells that pass a signal from A to Y, inverted or not
REPEATER = re.compile(r"^(BUF|HB\d|INV|CKINV|CKBUF)")
CLOCK_GATE = re.compile(r"^ICG")
FLOP_OUTPUTS = ("QN", "Q")
# Spare flops have their clocks tied, so they cannot shift and stay off the chains.
SPARE = re.compile(r"^spare_")
TIE = re.compile(r"^TIE(LO|HI)")
SPARE_TIED_PINS = ("CLK", "SE", "SI")


class Netlist:
    def __init__(self, design):
        self.design = design
        self.net_of = {}
        self.port_net = {}
        self.drivers = {}
        for name, connections in design.nets.items():
            for instance, pin in connections:
                if instance == "PIN":
                    self.port_net[pin] = name
                else:
                    self.net_of[(instance, pin)] = name

    def master(self, instance):
        return self.design.components[instance].master

    def loads(self, net):
        """Flop scan inputs, tile pins and ports that a net reaches through repeaters."""
        reached = []
        pending = [net]
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for instance, pin in self.design.nets.get(net, []):
                if instance == "PIN":
                    reached.append(("port", pin, None))
                    continue
                master = self.master(instance)
                if REPEATER.match(master) and pin == "A":
                    following = self.net_of.get((instance, "Y"))
                    if following:
                        pending.append(following)
                elif SCAN_FLOP.match(master) and pin == "SI":
                    reached.append(("flop", instance, None))
                elif master == TILE and pin.startswith("scan_in"):
                    reached.append(("tile", instance, pin))
        return reached

    def driver(self, net):
        """The flop or port behind a net and its repeaters."""
        if net not in self.drivers:
            self.drivers[net] = self.find_driver(net)
        return self.drivers[net]

    def find_driver(self, net):
        for _ in range(64):
            found = None
            for instance, pin in self.design.nets.get(net, []):
                if instance == "PIN":
                    if self.design.pins.get(pin) and self.design.pins[pin].direction == "INPUT":
                        found = ("port", pin)
                    continue
                master = self.master(instance)
                if REPEATER.match(master) and pin == "Y":
                    found = ("repeater", instance, "A")
                elif CLOCK_GATE.match(master) and pin == "GCLK":
                    found = ("repeater", instance, "CLK")
                elif SEQUENTIAL.match(master) and pin in FLOP_OUTPUTS:
                    found = ("flop", instance)
            if found is None:
                return None
            if found[0] != "repeater":
                return found
            net = self.net_of.get((found[1], found[2]))
            if net is None:
                return None
        return None


def spare_tied(netlist, flop):
    """Whether each of a spare flop's clock and scan pins hangs on a tie cell's net."""
    for pin in SPARE_TIED_PINS:
        net = netlist.net_of.get((flop, pin))
        drivers = [instance for instance, _ in netlist.design.nets.get(net, [])
                   if instance != "PIN" and TIE.match(netlist.master(instance))]
        if net is None or not drivers:
            return False
    return True


def flop_output(netlist, flop):
    for pin in FLOP_OUTPUTS:
        net = netlist.net_of.get((flop, pin))
        if net:
            return net
    return None


def clock_root(netlist, flop):
    net = netlist.net_of.get((flop, "CLK"))
    source = netlist.driver(net) if net else None
    return source[1] if source and source[0] == "port" else None


def first_stages(netlist, flops, level):
    """Flops whose data comes from another clock or from an asynchronous port."""
    stages = set()
    for flop in flops:
        net = netlist.net_of.get((flop, "D"))
        source = netlist.driver(net) if net else None
        if source is None:
            continue
        if source[0] == "port" and source[1] in ASYNC_PORTS[level]:
            stages.add(flop)
        elif source[0] == "flop" and clock_root(netlist, source[1]) != clock_root(netlist, flop):
            stages.add(flop)
    return stages


def trace(netlist, index, owner, tile_lengths):
    """Follows one chain. Returns its flops, the port it ends on and what broke it."""
    flops = []
    length = 0
    net = netlist.port_net.get(f"scan_in[{index}]")
    if net is None:
        return flops, length, None, "scan_in has no net"
    while True:
        reached = netlist.loads(net)
        steps = [item for item in reached if item[0] in ("flop", "tile")]
        ports = [item[1] for item in reached if item[0] == "port" and item[1].startswith("scan_out")]
        if len(steps) > 1 or (steps and ports):
            return flops, length, None, f"forks after {length} flops"
        if ports:
            return flops, length, ports[0], None
        if not steps:
            return flops, length, None, f"cut after {length} flops"
        kind, instance, pin = steps[0]
        if kind == "tile":
            chain = int(re.search(r"\[(\d+)\]", pin).group(1))
            if chain not in tile_lengths:
                return flops, length, None, "runs through a tile whose chains are not known"
            length += tile_lengths[chain]
            net = netlist.net_of.get((instance, pin.replace("scan_in", "scan_out")))
        else:
            if instance in owner:
                return flops, length, None, f"meets chain {owner[instance]} again at {instance}"
            owner[instance] = index
            flops.append(instance)
            length += 1
            net = flop_output(netlist, instance)
        if net is None:
            return flops, length, None, f"cut after {length} flops"


def chain_lengths(level, path, tile_lengths, report, quiet=False):
    design = read_def(path, want_nets=True)
    if "NETS" not in design.sections or "COMPONENTS" not in design.sections:
        raise ParseError(f"{path}: no NETS or COMPONENTS")
    if design.name != level:
        raise ParseError(f"{path} holds {design.name}, not {level}")
    netlist = Netlist(design)
    expected = CHAINS[level]
    flops = [name for name, component in design.components.items() if SEQUENTIAL.match(component.master)]
    scan_flops = [name for name in flops if SCAN_FLOP.match(design.components[name].master)]

    owner = {}
    lengths = {}
    whole = {}
    broken = []
    wrong_end = []
    last_flops = {}
    for index in range(expected):
        chain_flops, length, end, problem = trace(netlist, index, owner, tile_lengths)
        lengths[index] = length
        if chain_flops:
            last_flops[index] = chain_flops[-1]
        if problem:
            broken.append(f"chain {index} {problem}")
        elif end != f"scan_out[{index}]":
            wrong_end.append(f"chain {index} ends on {end}")
        else:
            whole[index] = length
        if not quiet:
            print(f"chain {index}: {length} flops" + (f", {problem}" if problem else f", ends on {end}"))
    if quiet:
        return whole

    extra = sorted(port for port in design.pins if re.fullmatch(r"scan_in\[(\d+)\]", port)
                   and int(port[8:-1]) >= expected)
    complete = not broken and not wrong_end and not extra
    report.item(complete, "chains", f"{expected - len(broken) - len(wrong_end)} of {expected} run from scan_in[i] "
                f"to scan_out[i]" + (f", {(broken + wrong_end + extra)[0]}" if not complete else ""),
                f"{expected} whole chains")

    longest = max(lengths.values()) if lengths else 0
    report.item(0 < longest <= CHAIN_LIMIT, "longest chain", f"{longest} flops", f"at most {CHAIN_LIMIT}")

    spares = [name for name in scan_flops if SPARE.match(name)]
    scan_flops = [name for name in scan_flops if not SPARE.match(name)]
    left = sorted(name for name in scan_flops if name not in owner)
    report.item(scan_flops and not left, "scan flops on a chain",
                f"{len(scan_flops) - len(left)} of {len(scan_flops)}" + (f", first left out: {left[0]}" if left else ""),
                "every scan flop on exactly one chain")

    misused = sorted(name for name in spares if name in owner or not spare_tied(netlist, name))
    report.item(not misused, "spare flops off the chains, clock and scan pins tied",
                f"{len(spares) - len(misused)} of {len(spares)}" + (f", first not: {misused[0]}" if misused else ""),
                "every spare flop off the chains with CLK, SE and SI on a tie cell")

    plain = sorted(name for name in flops if not SCAN_FLOP.match(design.components[name].master))
    report.item(not plain, "non-scan flops", f"{len(plain)}" + (f", such as {plain[0]}" if plain else ""), "none")

    stages = first_stages(netlist, flops, level)
    ending = sorted(f"chain {index} on {flop}" for index, flop in last_flops.items() if flop in stages)
    report.item(not ending, "chains ending on a synchronizer's first stage",
                f"{len(ending)} of {len(stages)} first stages" + (f", {ending[0]}" if ending else ""), "none")
    return lengths


def main(argv):
    if len(argv) not in (3, 4) or argv[1] not in (TILE, TOP) or (len(argv) == 4) != (argv[1] == TOP):
        print(f"usage: {argv[0]} {TILE} DEF | {argv[0]} {TOP} DEF TILE_DEF", file=sys.stderr)
        return 1
    report = Report()
    try:
        tile_lengths = {}
        if argv[1] == TOP:
            tile_lengths = chain_lengths(TILE, argv[3], {}, report, quiet=True)
        chain_lengths(argv[1], argv[2], tile_lengths, report)
    except (OSError, ParseError, ValueError, KeyError, IndexError) as error:
        report.item(False, "input", str(error), "a readable DEF with nets")
    print("SCAN FAIL" if report.failed else "SCAN PASS")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
