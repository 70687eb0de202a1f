#!/usr/bin/env python3
# Fan-out cone of an input port

import argparse
import collections
import json
import sys

SEQUENTIAL = ("DFF", "DLATCH", "SR_", "ALDFF")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="flattened netlist from write_json, flops legalized to plain D flops")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", required=True)
    args = parser.parse_args()

    design = json.load(open(args.netlist))
    if args.top not in design["modules"]:
        print(f"port_cone: FAIL module {args.top} is not in {args.netlist}")
        return 1
    module = design["modules"][args.top]
    if args.port not in module["ports"] or module["ports"][args.port]["direction"] != "input":
        print(f"port_cone: FAIL {args.top} has no input port {args.port}")
        return 1

    # index every cell input pin by the net bit on it
    readers = collections.defaultdict(list)
    for name, cell in module["cells"].items():
        for pin, bits in cell["connections"].items():
            if cell.get("port_directions", {}).get(pin, "input") != "output":
                for bit in bits:
                    readers[bit].append((name, pin))
    outputs = {bit for port in module["ports"].values() if port["direction"] == "output" for bit in port["bits"]}

    # walk forward through the gates
    start = module["ports"][args.port]["bits"]
    seen = set(start)
    pending = list(start)
    gates = set()
    sinks = collections.Counter()
    misses = []
    while pending:
        bit = pending.pop()
        if bit in outputs:
            misses.append(f"output port bit {bit}")
        for name, pin in readers[bit]:
            cell = module["cells"][name]
            kind = cell["type"]
            is_gate = kind.startswith("$_") and not any(word in kind for word in SEQUENTIAL)
            if is_gate:
                if name not in gates:
                    gates.add(name)
                    for out_pin, direction in cell["port_directions"].items():
                        if direction == "output":
                            for out_bit in cell["connections"][out_pin]:
                                if out_bit not in seen:
                                    seen.add(out_bit)
                                    pending.append(out_bit)
            elif kind.startswith("$_DFF_") and pin == "D":
                sinks[f"{kind} {pin}"] += 1
            else:
                sinks[f"{kind} {pin}"] += 1
                misses.append(f"{kind} pin {pin} of {name}")

    print(f"port_cone: {args.port} of {args.top} passes {len(gates)} gates to these pins:")
    for sink, count in sorted(sinks.items()):
        print(f"port_cone:   {count:5d} {sink}")
    if not sinks:
        print(f"port_cone: FAIL {args.port} reaches no flop")
        return 1
    if misses:
        for miss in misses[:20]:
            print(f"port_cone: FAIL {args.port} reaches {miss}")
        return 1
    print(f"port_cone: PASS {args.port} reaches only flop D inputs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
