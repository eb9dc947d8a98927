#!/usr/bin/env python3
"""Writes the scan shift testbench's setup, DUT instance and file list for one level."""

import argparse
import re
import sys
from pathlib import Path

TILE = "mdet_tile"
TOP = "mdet"
CHAIN_LIMIT = 1500
# Cycles shifted beyond the longest expected chain. The comparison needs at
# least half of them, so a chain up to 128 flops longer than expected still
# shows its length.
WINDOW = 256

CLOCKS = ("core_clk", "ring_clk")

# The kit's Verilog models, RVT only. dff.v repeats three flops of the
# sequential file, so it stays out.
KIT_MODELS = ("asap7sc7p5t_AO_RVT_TT_*.v", "asap7sc7p5t_INVBUF_RVT_TT_*.v", "asap7sc7p5t_OA_RVT_TT_*.v",
              "asap7sc7p5t_SEQ_RVT_TT_*.v", "asap7sc7p5t_SIMPLE_RVT_TT_*.v", "empty.v")
FLAVOR = re.compile(r"^\s*(\w+)_ASAP7_75t_(L|SL)\s")


class InputError(Exception):
    pass


def module_ports(path, name):
    """(direction, width, port) of each port of a module in a netlist, in order."""
    ports = []
    inside = False
    with open(path) as handle:
        for line in handle:
            if not inside:
                inside = re.match(rf"\s*module\s+{re.escape(name)}\b", line) is not None
                continue
            match = re.match(r"\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", line)
            if match:
                width = abs(int(match.group(2)) - int(match.group(3))) + 1 if match.group(2) else 1
                ports.append((match.group(1), width, match.group(4)))
            elif re.match(r"\s*(wire|endmodule)\b", line) or re.match(r"\s*\w+\s+\\?\S+\s*\(", line):
                break
    if not ports:
        raise InputError(f"{path}: no module {name} with ports")
    return ports


def chain_report(path):
    lengths = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"chain (\d+) (\d+) flops$", line.strip())
            if match:
                lengths[int(match.group(1))] = int(match.group(2))
    if not lengths:
        raise InputError(f"{path}: no chain lines")
    return lengths


def width_of(ports, name, path):
    for direction, width, port in ports:
        if port == name:
            return width
    raise InputError(f"{path}: no port {name}")


def expected_lengths(args, ports):
    chains = width_of(ports, "scan_in", args.netlist)
    own = chain_report(args.chains)
    expected = {}
    if args.level == TILE:
        expected = own
    else:
        # The tiles' chains come first, five to a tile, straight through the
        # top to its ports. The top's own chains follow.
        tile_ports = module_ports(args.tile_netlist, TILE)
        tile_chains = width_of(tile_ports, "scan_in", args.tile_netlist)
        tile_lengths = chain_report(args.tile_chains)
        tiles = 0
        with open(args.netlist) as handle:
            for line in handle:
                tiles += re.match(rf"\s*{TILE}\s", line) is not None
        if tiles == 0:
            raise InputError(f"{args.netlist}: no {TILE} instance")
        for chain in range(tiles * tile_chains):
            if chain % tile_chains not in tile_lengths:
                raise InputError(f"{args.tile_chains}: no chain {chain % tile_chains}")
            expected[chain] = tile_lengths[chain % tile_chains]
        for chain, length in own.items():
            if chain in expected:
                raise InputError(f"{args.chains}: chain {chain} is also a tile's chain")
            expected[chain] = length
    missing = [chain for chain in range(chains) if chain not in expected]
    extra = [chain for chain in expected if chain >= chains]
    if missing or extra:
        raise InputError(f"{chains} scan_in ports, but the chain reports give "
                         f"{'no chain ' + str(missing[0]) if missing else 'chain ' + str(extra[0])}")
    return [expected[chain] for chain in range(chains)]


def kit_files(models):
    files = []
    for pattern in KIT_MODELS:
        found = sorted(Path(models).glob(pattern))
        if len(found) != 1:
            raise InputError(f"{models}: {len(found)} files match {pattern}")
        files.append(found[0])
    return files


def kit_modules(files):
    """Ports and their directions of every module in the kit's models."""
    modules = {}
    for path in files:
        text = Path(path).read_text()
        for match in re.finditer(r"^module\s+(\w+)\s*(?:\(([^)]*)\))?\s*;(.*?)^endmodule", text, re.M | re.S):
            order = [port.strip() for port in (match.group(2) or "").split(",") if port.strip()]
            directions = {}
            for declaration in re.finditer(r"^\s*(input|output)\s+([\w\s,]+);", match.group(3), re.M):
                for port in declaration.group(2).split(","):
                    directions[port.strip()] = declaration.group(1)
            if any(port not in directions for port in order):
                raise InputError(f"{path}: {match.group(1)} has a port without a direction")
            modules[match.group(1)] = [(port, directions[port]) for port in order]
    return modules


def flavor_wrappers(netlists, modules):
    """LVT and SLVT cells as their RVT model, which has the same function."""
    wanted = set()
    for path in netlists:
        with open(path) as handle:
            for line in handle:
                match = FLAVOR.match(line)
                if match:
                    wanted.add((match.group(1), match.group(2)))
    lines = ["`timescale 1ns/10ps"]
    for base, flavor in sorted(wanted):
        model = f"{base}_ASAP7_75t_R"
        if model not in modules:
            raise InputError(f"no kit model {model} for {base}_ASAP7_75t_{flavor}")
        ports = modules[model]
        if not ports:
            lines += [f"module {base}_ASAP7_75t_{flavor};", "endmodule"]
            continue
        lines.append(f"module {base}_ASAP7_75t_{flavor} ({', '.join(port for port, _ in ports)});")
        lines += [f"  {direction} {port};" for port, direction in ports]
        lines.append(f"  {model} rvt ({', '.join(f'.{port}({port})' for port, _ in ports)});")
        lines.append("endmodule")
    return "\n".join(lines) + "\n"


def dut_instance(level, ports):
    """Clocks and scan ports to the bench, scan enable high, resets inactive, other inputs low."""
    lines = [f"  {level} dut ("]
    connections = []
    for direction, width, port in ports:
        if port in CLOCKS or port in ("scan_in", "scan_out"):
            value = port
        elif port == "scan_en":
            value = "1'b1"
        elif port.endswith("rst_n"):
            value = "1'b1"
        elif direction == "input":
            value = "'0"
        else:
            value = ""
        connections.append(f"    .{port}({value})")
    lines.append(",\n".join(connections))
    lines.append("  );")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=[TILE, TOP])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="the stitch report of the level")
    parser.add_argument("--tile-netlist", help="the tile's netlist, for the top")
    parser.add_argument("--tile-chains", help="the tile's stitch report, for the top")
    parser.add_argument("--models", required=True, help="the kit's Verilog cell models")
    parser.add_argument("--macro-models", nargs="*", default=[])
    parser.add_argument("--bench", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        if args.level == TOP and not (args.tile_netlist and args.tile_chains):
            raise InputError("the top needs --tile-netlist and --tile-chains")
        netlists = [args.netlist] + ([args.tile_netlist] if args.level == TOP else [])
        for path in netlists + [args.chains, args.bench] + args.macro_models + ([args.tile_chains] if args.level == TOP else []):
            if not Path(path).is_file():
                raise InputError(f"missing {path}")
        ports = module_ports(args.netlist, args.level)
        expected = expected_lengths(args, ports)
        kit = kit_files(args.models)
        wrappers = flavor_wrappers(netlists, kit_modules(kit))
    except (OSError, InputError, ValueError) as error:
        print(f"SCAN SHIFT FAIL: {error}")
        return 1

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "cell_flavors.v").write_text(wrappers)
    (out / "scan_shift_dut.svh").write_text(dut_instance(args.level, ports))
    (out / "scan_shift_setup.svh").write_text(
        f"  localparam int CHAINS = {len(expected)};\n"
        f"  localparam int EXPECTED [CHAINS] = '{{{', '.join(str(length) for length in expected)}}};\n"
        f"  localparam int LONGEST = {max(expected)};\n"
        f"  localparam int LIMIT = {CHAIN_LIMIT};\n"
        f"  localparam int WINDOW = {WINDOW};\n")
    files = [f"+incdir+{out.resolve()}"] + [str(path) for path in kit]
    files += [str((out / "cell_flavors.v").resolve())] + [str(Path(path).resolve()) for path in args.macro_models]
    files += [str(Path(path).resolve()) for path in netlists] + [str(Path(args.bench).resolve())]
    (out / "files.f").write_text("\n".join(files) + "\n")
    print(f"{args.level} from {' and '.join(netlists)}: {len(expected)} chains, expected lengths "
          + " ".join(str(length) for length in expected))
    return 0


if __name__ == "__main__":
    sys.exit(main())
