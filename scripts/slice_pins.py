#!/usr/bin/env python3
"""Slice pin plan"""

import argparse
import re
import sys

# Slice outline and pin edge, in um
WIDTH = 162.648
HEIGHT = 174.150
PIN_LAYER = "M5"
TRACK_PITCH = 0.048
TRACK_OFFSET = 0.012
PIN_WIDTH = 0.024
PIN_DEPTH = 0.288
EDGE_MARGIN = 2.0

# Inputs run west to east in this order, outputs east of the clock in theirs
INPUT_ORDER = ["rst_n", "test_mode", "scan_en", "scan_in", "in_valid", "in_start", "in_abort", "in_desc",
               "in_data", "out_ready"]
OUTPUT_ORDER = ["slot_credit", "out_valid", "out_tag", "out_data", "scan_out"]
CLOCK = "core_clk"

PORT = re.compile(r"^\s*(input|output)\s+(?:logic|wire)?\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*,?\s*$")


def read_ports(path):
    ports = []
    inside = False
    with open(path) as source:
        for line in source:
            line = line.split("//")[0]
            if re.match(r"^\s*module\s+mud_slice\b", line):
                inside = True
            elif inside and re.match(r"^\s*\);", line):
                break
            if not inside:
                continue
            match = PORT.match(line)
            if match:
                direction, high, low, name = match.groups()
                width = int(high) - int(low) + 1 if high is not None else 0
                ports.append((name, direction, width))
    if not ports:
        sys.exit(f"slice_pins: no ports found in {path}")
    return ports


def bits(name, width):
    if width == 0:
        return [name]
    return [f"{name}[{index}]" for index in range(width)]


def on_track(x):
    return round(TRACK_OFFSET + round((x - TRACK_OFFSET) / TRACK_PITCH) * TRACK_PITCH, 3)


def spread(names, left, right):
    step = (right - left) / max(len(names) - 1, 1)
    return [(name, on_track(left + index * step)) for index, name in enumerate(names)]


def plan(ports):
    by_name = {name: (direction, width) for name, direction, width in ports}
    known = set(INPUT_ORDER) | set(OUTPUT_ORDER) | {CLOCK}
    unknown = sorted(set(by_name) - known)
    missing = sorted(known - set(by_name))
    if unknown or missing:
        sys.exit(f"slice_pins: ports not in the plan {unknown}, planned but absent {missing}")
    for name in INPUT_ORDER + [CLOCK]:
        if by_name[name][0] != "input":
            sys.exit(f"slice_pins: {name} is planned as an input")
    for name in OUTPUT_ORDER:
        if by_name[name][0] != "output":
            sys.exit(f"slice_pins: {name} is planned as an output")

    inputs = [bit for name in INPUT_ORDER for bit in bits(name, by_name[name][1])]
    outputs = [bit for name in OUTPUT_ORDER for bit in bits(name, by_name[name][1])]
    middle = WIDTH / 2
    pins = [(bit, "input", x) for bit, x in spread(inputs, EDGE_MARGIN, middle - 1.0)]
    pins.append((CLOCK, "input", on_track(middle)))
    pins += [(bit, "output", x) for bit, x in spread(outputs, middle + 1.0, WIDTH - EDGE_MARGIN)]
    xs = sorted(x for _, _, x in pins)
    if any(b - a < 2 * TRACK_PITCH for a, b in zip(xs, xs[1:])):
        sys.exit("slice_pins: pins closer than two tracks")
    return pins


def main():
    parser = argparse.ArgumentParser(description="Print the slice's pin plan: name, direction, x (um), on the north edge.")
    parser.add_argument("--rtl", default="rtl/slice/mud_slice.sv")
    parser.add_argument("--out", default="-")
    args = parser.parse_args()
    pins = plan(read_ports(args.rtl))
    lines = [f"{name} {direction} {x:.3f}" for name, direction, x in pins]
    text = "\n".join(lines) + "\n"
    if args.out == "-":
        sys.stdout.write(text)
    else:
        with open(args.out, "w") as out:
            out.write(text)
        print(f"slice_pins: {len(pins)} pins written to {args.out}", file=sys.stderr)


if __name__ == "__main__":
    main()
