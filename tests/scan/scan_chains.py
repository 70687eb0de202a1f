#!/usr/bin/env python3
"""Scan chain trace of a gate-level netlist"""

import argparse
import os
import re
import sys

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+)|(\S)")
DECLARATION = re.compile(r"\b(input|output|inout)\b\s*(?:wire|logic|reg)?\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;)\n]*)")
SCAN_FLOP = re.compile(r"^SDFH")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.inputs = set()
        self.outputs = set()
        self.instances = {}
        self.drivers = {}


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def tokens(text):
    for match in TOKEN.finditer(text):
        escaped, word, number, mark = match.groups()
        if escaped is not None:
            yield ("name", escaped, True)
        elif word is not None:
            yield ("name", word, False)
        elif number is not None:
            yield ("number", number, False)
        else:
            yield ("mark", mark, False)


def port_bits(module, port):
    width = module.ports.get(port)
    if width is None:
        return [port]
    high, low = width
    step = -1 if high >= low else 1
    return [f"{port}[{index}]" for index in range(high, low + step, step)]


def read_directions(path, directions):
    """Record the pin directions of every module in a model file."""
    text = strip_comments(open(path).read())
    for match in re.finditer(r"\bmodule\s+\\?(\S+?)\s*[(#;](.*?)\bendmodule\b", text, flags=re.S):
        name, body = match.groups()
        pins = directions.setdefault(name, {})
        for declaration in DECLARATION.finditer(body):
            kind, high, low, names = declaration.groups()
            for pin in re.split(r"[\s,]+", names.strip()):
                if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", pin or ""):
                    pins[pin] = kind


def parse_expression(stream, module):
    """Bits of one connection, most significant first."""
    kind, value, escaped = next(stream)
    if kind == "mark" and value == "{":
        bits = []
        while True:
            bits += parse_expression(stream, module)
            kind, value, _ = next(stream)
            if value == "}":
                return bits
    if kind == "number":
        return [f"const:{value}"]
    if kind == "mark" and value == ")":
        return None
    name = value
    bits = None
    lookahead = next(stream)
    # A bit-select may follow an escaped name too, after the space that ends it (\u_sic/decision [2])
    if lookahead[1] == "[":
        index = next(stream)[1]
        closing = next(stream)[1]
        if closing == ":":
            low = next(stream)[1]
            next(stream)
            step = -1 if int(index) >= int(low) else 1
            bits = [f"{name}[{i}]" for i in range(int(index), int(low) + step, step)]
        else:
            bits = [f"{name}[{index}]"]
        lookahead = next(stream)
    elif not escaped and name in module.ports:
        bits = port_bits(module, name)
    else:
        bits = [name]
    stream.push(lookahead)
    return bits


class Stream:
    def __init__(self, source):
        self.source = source
        self.pending = []

    def __iter__(self):
        return self

    def __next__(self):
        if self.pending:
            return self.pending.pop()
        return next(self.source)

    def push(self, item):
        self.pending.append(item)


def read_netlist(path, directions):
    """Parse a structural netlist into modules with the driver of every net."""
    modules = {}
    text = strip_comments(open(path).read())
    stream = Stream(tokens(text))
    module = None
    for kind, value, escaped in stream:
        if module is None:
            if value == "module":
                module = Module(next(stream)[1])
                while next(stream)[1] != ";":
                    pass
            continue
        if value == "endmodule":
            modules[module.name] = module
            module = None
            continue
        if value in ("input", "output", "inout", "wire"):
            width = None
            names = []
            for item in stream:
                if item[1] == ";":
                    break
                if item[1] == "[":
                    high = int(next(stream)[1])
                    next(stream)
                    low = int(next(stream)[1])
                    next(stream)
                    width = (high, low)
                elif item[0] == "name":
                    names.append(item[1])
            if value != "wire":
                for name in names:
                    module.ports[name] = width
                    bits = [name] if width is None else port_bits(module, name)
                    (module.inputs if value == "input" else module.outputs).update(bits)
            continue
        if value == "assign":
            target = parse_expression(stream, module)
            next(stream)
            source = parse_expression(stream, module)
            next(stream)
            for left, right in zip(target, source):
                module.drivers[left] = ("assign", right)
            continue
        # instance: CELL NAME ( .PIN(expr), ... );
        cell = value
        name = next(stream)[1]
        next(stream)
        pins = {}
        while True:
            item = next(stream)
            if item[1] == ")":
                break
            if item[1] == ",":
                continue
            pin = next(stream)[1]
            next(stream)
            bits = parse_expression(stream, module)
            if bits is None:
                continue
            next(stream)
            pins[pin] = bits
        next(stream)
        module.instances[name] = (cell, pins)
        cell_pins = directions.get(cell)
        for pin, bits in pins.items():
            if len(bits) == 1:
                keys = [pin]
            else:
                keys = [f"{pin}[{i}]" for i in range(len(bits) - 1, -1, -1)]
            for key, net in zip(keys, bits):
                direction = cell_pins.get(pin) if cell_pins else None
                if direction is None:
                    raise SystemExit(f"scan_chains: FAIL no model gives the direction of {cell}.{pin}")
                if direction == "output":
                    module.drivers[net] = (name, key)
    return modules


def pin_net(module, instance, key):
    cell, pins = module.instances[instance]
    match = re.fullmatch(r"(\w+)\[(\d+)\]", key)
    if key in pins:
        return pins[key][0]
    pin, index = match.group(1), int(match.group(2))
    bits = pins[pin]
    return bits[len(bits) - 1 - index]


class Tracer:
    def __init__(self, modules, top):
        self.modules = modules
        self.top = top
        self.clock_cache = {}

    def back(self, path, module_name, net):
        """Follow a net back to an input port of module_name, collecting scan flops and inverters."""
        module = self.modules[module_name]
        flops = []
        inversions = 0
        for _ in range(2_000_000):
            if net in module.inputs:
                return net, flops, inversions
            driver = module.drivers.get(net)
            if driver is None:
                raise ValueError(f"net {path}{net} has no driver")
            instance, pin = driver
            if instance == "assign":
                net = pin
                continue
            cell = module.instances[instance][0]
            if SCAN_FLOP.match(cell):
                flops.append((path, module_name, instance))
                inversions += 1
                net = pin_net(module, instance, "SI")
            elif BUFFER.match(cell):
                net = pin_net(module, instance, "A")
            elif INVERTER.match(cell):
                inversions += 1
                net = pin_net(module, instance, "A")
            elif cell in self.modules:
                port, inner_flops, inner_inversions = self.back(f"{path}{instance}/", cell, pin)
                flops += inner_flops
                inversions += inner_inversions
                net = pin_net(module, instance, port)
            else:
                raise ValueError(f"chain passes through {cell} {path}{instance}.{pin}")
        raise ValueError(f"chain through {path}{net} does not end")

    def clock(self, module_name, instance, path=""):
        """The top-level clock port that reaches a flop's CLK pin."""
        module = self.modules[module_name]
        net = pin_net(module, instance, "CLK")
        return self.clock_of_net(module_name, net, path)

    def clock_of_net(self, module_name, net, path):
        key = (module_name, path, net)
        if key in self.clock_cache:
            return self.clock_cache[key]
        module = self.modules[module_name]
        result = None
        if net in module.inputs:
            if path == "":
                result = net
            else:
                parent_path, instance = path.rstrip("/").rpartition("/")[0::2]
                parent_path = parent_path + "/" if parent_path else ""
                parent = self.parent_module(parent_path)
                result = self.clock_of_net(parent, pin_net(self.modules[parent], instance, net), parent_path)
        else:
            driver = module.drivers.get(net)
            if driver is not None:
                instance, pin = driver
                if instance == "assign":
                    result = self.clock_of_net(module_name, pin, path)
                else:
                    cell = module.instances[instance][0]
                    if CLOCK_GATE.match(cell):
                        result = self.clock_of_net(module_name, pin_net(module, instance, "CLK"), path)
                    elif BUFFER.match(cell) or INVERTER.match(cell):
                        result = self.clock_of_net(module_name, pin_net(module, instance, "A"), path)
        self.clock_cache[key] = result
        return result

    def parent_module(self, path):
        module = self.top
        for part in [p for p in path.split("/") if p]:
            module = self.modules[module].instances[part][0]
        return module


def count_flops(modules, name):
    """Scan flops in a module and every module under it."""
    total = 0
    for cell, _ in modules[name].instances.values():
        if SCAN_FLOP.match(cell):
            total += 1
        elif cell in modules:
            total += count_flops(modules, cell)
    return total


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--netlists", nargs="+", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--expect", required=True, help="chain table for the bench")
    parser.add_argument("--break-chain", type=int, help="chain whose middle flop gets SI tied low")
    parser.add_argument("--broken-dir", help="folder for the netlist copy with the cut")
    args = parser.parse_args()

    directions = {}
    for path in args.models + args.netlists:
        read_directions(path, directions)
    modules = {}
    for path in args.netlists:
        print(f"scan_chains: reading {path}", flush=True)
        modules.update(read_netlist(path, directions))
    if args.top not in modules:
        raise SystemExit(f"scan_chains: FAIL no module {args.top} in the netlists")
    top = modules[args.top]
    tracer = Tracer(modules, args.top)

    # Trace each chain back from its scan_out
    chains = sorted((int(re.search(r"\[(\d+)\]", bit).group(1)), bit) for bit in top.outputs
                    if bit.startswith("scan_out["))
    if not chains:
        raise SystemExit(f"scan_chains: FAIL {args.top} has no scan_out port")
    failures = 0
    table = []
    traced = {}
    chained = set()
    for index, out_bit in chains:
        try:
            start, flops, inversions = tracer.back("", args.top, out_bit)
        except ValueError as error:
            print(f"scan_chains: FAIL chain {index}: {error}")
            failures += 1
            table.append((index, 0, 0, -1))
            continue
        if start != f"scan_in[{index}]":
            print(f"scan_chains: FAIL chain {index} starts at {start}, not at scan_in[{index}]")
            failures += 1
        clocks = set()
        for path, module_name, instance in flops:
            clocks.add(tracer.clock(module_name, instance, path))
            chained.add((path, instance))
        clock_names = sorted(str(clock) for clock in clocks)
        if len(clocks) != 1 or None in clocks:
            print(f"scan_chains: FAIL chain {index} is clocked by {', '.join(clock_names)}")
            failures += 1
        clock = clock_names[0] if clock_names else "none"
        domain = {"core_clk": 0, "fab_clk": 1}.get(clock, -1)
        if domain < 0:
            print(f"scan_chains: FAIL chain {index} is clocked by {clock}, which the bench does not drive")
            failures += 1
        parity = (inversions % 2)
        print(f"scan_chains: chain {index:2d} from {start}: {len(flops)} scan flops, {inversions} inversions, "
              f"{'inverting' if parity else 'non-inverting'}, on {clock}")
        table.append((index, len(flops), parity, domain))
        traced[index] = flops

    # Every scan flop must sit on exactly one chain
    total = count_flops(modules, args.top)
    if len(chained) != total or sum(len(flops) for flops in traced.values()) != total:
        print(f"scan_chains: FAIL {len(chained)} of {total} scan flops lie on the chains")
        failures += 1
    else:
        print(f"scan_chains: all {total} scan flops lie on exactly one chain")

    with open(args.expect, "w") as handle:
        for index, length, parity, domain in table:
            handle.write(f"{index} {length} {parity} {domain}\n")

    # Cut one chain for the bad-input run: tie the middle flop's SI low in a copy of its netlist
    if args.break_chain is not None:
        flops = traced.get(args.break_chain)
        if not flops:
            raise SystemExit(f"scan_chains: FAIL chain {args.break_chain} was not traced, so it cannot be cut")
        path, module_name, instance = flops[len(flops) // 2]
        cut_netlist(args.netlists, args.broken_dir, module_name, instance)
        shared = " and in every other instance of it" if path else ""
        print(f"scan_chains: cut chain {args.break_chain} at {path}{instance}: SI tied low in module {module_name}{shared}")

    if failures:
        print(f"scan_chains: FAIL {failures} chain faults in the netlist")
        sys.exit(1)


def cut_netlist(netlists, folder, module_name, instance):
    name = re.escape("\\" + instance + " ") if not re.fullmatch(r"\w+", instance) else r"\b" + instance + r"\b"
    done = False
    for path in netlists:
        text = open(path).read()
        out = os.path.join(folder, os.path.basename(path))
        start = re.search(rf"\bmodule\s+{module_name}\b", text)
        if start and not done:
            found = re.compile(name + r"\s*\(").search(text, start.end())
            if not found:
                raise SystemExit(f"scan_chains: FAIL instance {instance} not found for the cut")
            end = text.index(";", found.end())
            statement = text[found.start():end]
            cut = re.sub(r"\.SI\((?:[^()]*)\)", ".SI(1'b0)", statement)
            if cut == statement:
                raise SystemExit(f"scan_chains: FAIL {instance} has no SI connection to cut")
            text = text[:found.start()] + cut + text[end:]
            done = True
        with open(out, "w") as handle:
            handle.write(text)
    if not done:
        raise SystemExit(f"scan_chains: FAIL module {module_name} not found for the cut")


if __name__ == "__main__":
    main()
