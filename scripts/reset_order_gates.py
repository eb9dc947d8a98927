#!/usr/bin/env python3
"""Files and names for the reset order bench on a netlist of the top."""

import argparse
import re
import sys
from pathlib import Path

from scan_shift import InputError, flavor_wrappers, kit_files, kit_modules

COPIES = ("CORE", "WEST", "EAST")
CELL = re.compile(r"^\s*(\w+)\s+\\?(\S+)\s*\(")
PIN = re.compile(r"\.(\w+)\s*\(")


def instances(path, wanted):
    """Cell and pins of each wanted register. A name matches an instance of
    the same name, or one that adds synthesis's suffix ($_DFF_P_ and such)."""
    found = {name: [] for name in wanted}
    with open(path) as handle:
        lines = iter(handle)
        for line in lines:
            match = CELL.match(line)
            if not match:
                continue
            instance = match.group(2)
            names = [name for name in wanted if instance == name or instance.startswith(name + "$")]
            if not names:
                continue
            text = line
            while ");" not in text:
                more = next(lines, None)
                if more is None:
                    raise InputError(f"{path}: {instance} has no end")
                text += more
            for name in names:
                found[name].append((instance, match.group(1), PIN.findall(text[match.end():])))
    for name, matches in found.items():
        if len(matches) != 1:
            raise InputError(f"{path}: {len(matches)} register instances named {name}")
    return {name: matches[0] for name, matches in found.items()}


def output_pin(instance, cell, pins, modules):
    """The register's data output, and whether it is inverted."""
    model = re.sub(r"_ASAP7_75t_(L|SL)$", "_ASAP7_75t_R", cell)
    if model not in modules:
        raise InputError(f"no kit model for {cell} ({instance})")
    outputs = [port for port, direction in modules[model] if direction == "output" and port in pins]
    if outputs not in (["Q"], ["QN"]):
        raise InputError(f"{instance} ({cell}) has outputs {outputs or 'none'} connected, not one Q or QN")
    return outputs[0], outputs[0] == "QN"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--models", required=True, help="the kit's Verilog cell models")
    parser.add_argument("--first", nargs=3, required=True, metavar="NAME",
                        help="first stages feeding the core, west and east copies")
    parser.add_argument("--copies", nargs=3, required=True, metavar="NAME", help="the core, west and east copies")
    parser.add_argument("--sources", nargs="*", default=[], help="macro models, tile RTL and benches, the package first")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        for path in [args.netlist] + args.sources:
            if not Path(path).is_file():
                raise InputError(f"missing {path}")
        kit = kit_files(args.models)
        modules = kit_modules(kit)
        wrappers = flavor_wrappers([args.netlist], modules)
        found = instances(args.netlist, set(args.first) | set(args.copies))
    except (OSError, InputError, ValueError) as error:
        print(f"RESET ORDER GATES FAIL: {error}")
        return 1

    # Forces act on a first stage's output net, so a QN pin takes the
    # complement of the level the bench holds.
    lines = [f"// registers of {args.netlist}"]
    try:
        for copy, name in zip(COPIES, args.first):
            instance, cell, pins = found[name]
            pin, inverted = output_pin(instance, cell, pins, modules)
            lines.append(f"`define RESET_ORDER_FIRST_{copy} bench.dut.\\{instance} .{pin}")
            lines.append(f"`define RESET_ORDER_FIRST_{copy}_INVERT 1'b{int(inverted)}")
            print(f"first stage of the {copy.lower()} copy: {instance} ({cell}, {pin})")
        for copy, name in zip(COPIES, args.copies):
            instance, cell, pins = found[name]
            pin, inverted = output_pin(instance, cell, pins, modules)
            lines.append(f"`define RESET_ORDER_COPY_{copy} ({'!' if inverted else ''}bench.dut.\\{instance} .{pin})")
            print(f"{copy.lower()} copy: {instance} ({cell}, {pin})")
    except InputError as error:
        print(f"RESET ORDER GATES FAIL: {error}")
        return 1
    lines.append("`define RESET_ORDER_FIRST_NET")

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "reset_order_names.svh").write_text("\n".join(lines) + "\n")
    (out / "cell_flavors.v").write_text(wrappers)
    files = [f"+incdir+{out.resolve()}"] + [str(path) for path in kit] + [str((out / "cell_flavors.v").resolve())]
    files += [str(Path(path).resolve()) for path in args.sources] + [str(Path(args.netlist).resolve())]
    (out / "files.f").write_text("\n".join(files) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
