#!/usr/bin/env python3
"""Worst paths of a timing report, with the logic and wire share of each."""

import argparse
import re
import sys

NUMBER = r"-?\d+(?:\.\d+)?"
OUTPUT_PIN = re.compile(rf"^\s*(\d+)\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+([\^v])\s+(\S+)\s+\((\S+)\)\s*$")
INPUT_PIN = re.compile(rf"^\s*({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+([\^v])\s+(\S+)\s+\((\S+)\)\s*$")
CLOCK_EDGE = re.compile(rf"^\s*{NUMBER}\s+({NUMBER})\s+clock \S+ \((?:rise|fall) edge\)")
SLACK = re.compile(rf"^\s*({NUMBER})\s+slack \((MET|VIOLATED)\)")


def split_paths(text):
    paths = []
    current = None
    for line in text.splitlines():
        if line.startswith("Startpoint:"):
            current = {"start": line.split()[1], "lines": []}
            paths.append(current)
        elif current is not None:
            current["lines"].append(line)
            if line.startswith("Endpoint:"):
                current["end"] = line.split()[1]
            elif line.startswith("Path Type:"):
                current["type"] = line.split()[2]
            else:
                match = SLACK.match(line)
                if match:
                    current["slack"] = float(match.group(1))
    return paths


def analyse(path, unit):
    """Splits the data part of a path into cell and wire delay."""
    start = path["start"]
    lines = path["lines"]
    arrival_index = next((i for i, line in enumerate(lines) if line.strip().endswith("data arrival time")), None)
    if arrival_index is None or "slack" not in path or "end" not in path:
        raise ValueError(f"path from {start}: no arrival time, endpoint or slack")

    # The data part begins at the launching register's clock pin, or at the
    # input port.
    begin = None
    launch = 0.0
    for index in range(arrival_index):
        line = lines[index]
        output = OUTPUT_PIN.match(line)
        inputs = INPUT_PIN.match(line)
        pin = output.group(7) if output else (inputs.group(5) if inputs else None)
        if pin is None:
            continue
        if pin == start or pin.rsplit("/", 1)[0] == start:
            begin = index
            launch = float((output or inputs).group(5 if output else 3))
            if output:
                begin -= 1
            break
    if begin is None:
        raise ValueError(f"path from {start}: its start does not appear in the path")

    logic = wire = 0.0
    stages = 0
    worst_net = None
    for line in lines[begin + 1:arrival_index]:
        output = OUTPUT_PIN.match(line)
        inputs = INPUT_PIN.match(line)
        if output:
            fanout, cap, slew, delay = int(output.group(1)), float(output.group(2)), float(output.group(3)), float(output.group(4))
            logic += delay
            stages += 1
            if worst_net is None or cap > worst_net[1]:
                worst_net = (output.group(7), cap, slew, fanout, output.group(8))
        elif inputs:
            wire += float(inputs.group(2))
    arrival = float(lines[arrival_index].split()[0])

    capture = None
    edge = 0.0
    for line in lines[arrival_index + 1:]:
        clock_edge = CLOCK_EDGE.match(line)
        if clock_edge:
            edge = float(clock_edge.group(1))
        inputs = INPUT_PIN.match(line)
        if inputs and inputs.group(5).rsplit("/", 1)[0] == path["end"]:
            capture = float(inputs.group(3)) - edge
            break
    return {
        "start": start, "end": path["end"], "type": path.get("type", "?"), "slack": path["slack"] * unit,
        "launch": launch * unit, "arrival": arrival * unit, "logic": logic * unit, "wire": wire * unit,
        "stages": stages, "capture": None if capture is None else capture * unit, "net": worst_net,
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", nargs="+")
    parser.add_argument("--count", type=int, default=3)
    parser.add_argument("--ns", action="store_true", help="the report is in ns")
    args = parser.parse_args()
    unit = 1000.0 if args.ns else 1.0

    for report in args.reports:
        with open(report) as handle:
            paths = split_paths(handle.read())
        if not paths:
            sys.exit(f"{report}: no path in the report")
        results = sorted((analyse(path, unit) for path in paths), key=lambda result: result["slack"])
        print(f"{report}")
        for result in results[:args.count]:
            data = result["logic"] + result["wire"]
            share = 100.0 * result["wire"] / data if data > 0 else 0.0
            capture = "-" if result["capture"] is None else f"{result['capture']:.1f}"
            print(f"  slack {result['slack']:.1f} ps ({result['type']})")
            print(f"    from {result['start']}")
            print(f"    to   {result['end']}")
            print(f"    launch clock {result['launch']:.1f} ps, capture clock {capture} ps, data {data:.1f} ps "
                  f"in {result['stages']} cells: logic {result['logic']:.1f} ps, wire {result['wire']:.1f} ps ({share:.0f}% wire)")
            if result["net"]:
                pin, cap, slew, fanout, cell = result["net"]
                print(f"    largest load: {pin} ({cell}) drives {cap:.1f} fF, fanout {fanout}, slew {slew * unit:.1f} ps")


if __name__ == "__main__":
    main()
