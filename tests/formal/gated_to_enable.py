#!/usr/bin/env python3
"""Turn every flop behind a clock gate cell of a flattened Yosys JSON netlist into an enable flop."""

import json
import sys

GATE = "ICGx1_ASAP7_75t_R"


def main(source, target):
    design = json.load(open(source))
    converted = 0
    for name, module in design["modules"].items():
        cells = module.get("cells", {})
        gates = {}
        for cell_name, cell in list(cells.items()):
            if cell["type"] != GATE:
                continue
            pins = cell["connections"]
            gates[pins["GCLK"][0]] = (pins["CLK"][0], pins["ENA"][0], pins["SE"][0])
            del cells[cell_name]
        if not gates:
            continue

        # The cell latches ENA | SE while CLK is low, so a flop on its output
        # takes D at exactly the rising edges of CLK where that value is 1.
        for cell_name, cell in list(cells.items()):
            if cell["type"] != "$dff":
                continue
            clock = cell["connections"]["CLK"][0]
            if clock not in gates:
                continue
            if cell["parameters"]["CLK_POLARITY"] not in ("1", "00000000000000000000000000000001", 1):
                sys.exit(f"{name}.{cell_name}: falling edge on a gated clock")
            source_clock, enable, test_enable = gates[clock]
            if test_enable not in ("0", 0):
                sys.exit(f"{name}.{cell_name}: clock gate test enable is not tied low")
            cell["type"] = "$dffe"
            cell["parameters"]["EN_POLARITY"] = "00000000000000000000000000000001"
            cell["connections"]["CLK"] = [source_clock]
            cell["connections"]["EN"] = [enable]
            cell["port_directions"]["EN"] = "input"
            converted += 1

        # a gated clock that reaches anything but a converted flop is an error
        for cell_name, cell in cells.items():
            for pin, bits in cell["connections"].items():
                if cell.get("port_directions", {}).get(pin) == "input" and any(bit in gates for bit in bits):
                    sys.exit(f"{name}.{cell_name}.{pin}: gated clock used outside a flop clock")
    json.dump(design, open(target, "w"))
    print(f"{converted} gated flops turned into enable flops")


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
