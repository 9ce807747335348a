#!/usr/bin/env python3
"""Trace the scan chains of a gate netlist from each scan output back to its scan input."""

import argparse
import re
import sys
from collections import Counter

TOKEN = re.compile(
    r"//[^\n]*|/\*.*?\*/|\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S",
    re.S,
)
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def parse_netlist(path):
    with open(path) as handle:
        tokens = [token for token in TOKEN.findall(handle.read()) if not token.startswith(("//", "/*"))]
    modules = {}
    position = 0

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def expect(text):
        token = take()
        if token != text:
            raise SyntaxError(f"{path}: expected '{text}', found '{token}'")

    def name_of(token):
        return token[1:] if token.startswith("\\") else token

    # an expression as a list of bits, most significant first
    def expression(module):
        token = take()
        if token == "{":
            bits = []
            while True:
                bits += expression(module)
                token = take()
                if token == "}":
                    return bits
                if token != ",":
                    raise SyntaxError(f"{path}: bad concatenation at '{token}'")
        if re.match(r"\d+'", token):
            width = int(token.split("'")[0])
            digits = token.split("'")[1][1:]
            if token.split("'")[1][0] in "bB" and len(digits) == width:
                return [f"1'b{digit}" for digit in digits]
            return [f"{width}'const"] * width
        name = name_of(token)
        if tokens[position] == "[":
            take()
            msb = int(take())
            if tokens[position] == ":":
                take()
                lsb = int(take())
                expect("]")
                step = -1 if msb >= lsb else 1
                return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
            expect("]")
            return [f"{name}[{msb}]"]
        return module.bits(name)

    while position < len(tokens):
        if take() != "module":
            continue
        module = Module(name_of(take()))
        modules[module.name] = module
        if tokens[position] == "(":
            take()
            while (token := take()) != ")":
                if token != ",":
                    module.ports.append(name_of(token))
        expect(";")
        while (token := take()) != "endmodule":
            if token in ("input", "output", "inout", "wire"):
                bounds = None
                if tokens[position] == "[":
                    take()
                    msb = int(take())
                    expect(":")
                    lsb = int(take())
                    expect("]")
                    bounds = (msb, lsb)
                while True:
                    name = name_of(take())
                    if bounds:
                        module.ranges[name] = bounds
                    if token != "wire":
                        module.direction[name] = token
                    if take() == ";":
                        break
            elif token == "assign":
                left = expression(module)
                expect("=")
                right = expression(module)
                expect(";")
                module.assigns.append((left, right))
            else:
                master = name_of(token)
                if tokens[position] == "#":
                    raise SyntaxError(f"{path}: parameters on {master} are not expected in a netlist")
                instance = name_of(take())
                pins = {}
                expect("(")
                while (token := take()) != ")":
                    if token == ",":
                        continue
                    pin = name_of(take())
                    expect("(")
                    pins[pin] = [] if tokens[position] == ")" else expression(module)
                    expect(")")
                expect(";")
                module.instances.append((master, instance, pins))
    return modules


def parse_lef(paths):
    directions = {}
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions[macro] = {}
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1].lower()
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = pin = None
    return directions


class Broken(Exception):
    pass


class Tracer:
    def __init__(self, modules, cells):
        self.modules = modules
        self.cells = cells
        self.drivers = {}
        self.paths = {}

    def port_direction(self, master, pin):
        if master in self.modules:
            return self.modules[master].direction.get(pin)
        return self.cells.get(master, {}).get(pin) or self.cells.get(master, {}).get(f"{pin}[0]")

    # the bits of a pin, most significant first: a macro's bus pins are single bits in its abstract
    def pin_bits(self, master, pin):
        if master in self.modules:
            return self.modules[master].bits(pin)
        if pin in self.cells.get(master, {}):
            return [pin]
        indices = [int(name[len(pin) + 1:-1]) for name in self.cells.get(master, {})
                   if name.startswith(f"{pin}[")]
        return [f"{pin}[{index}]" for index in sorted(indices, reverse=True)]

    # the driver of each net bit of a module: ('port', bit), ('assign', bit) or
    # ('pin', instance, master, pin bit, connections)
    def driver_map(self, module):
        if module.name in self.drivers:
            return self.drivers[module.name]
        drivers = {}

        def add(net, driver):
            if net in drivers and drivers[net] != driver:
                raise Broken(f"{module.name}: net {net} has two drivers")
            drivers[net] = driver

        for port in module.ports:
            if module.direction.get(port) == "input":
                for bit in module.bits(port):
                    add(bit, ("port", bit))
        for left, right in module.assigns:
            for target, source in zip(left, right):
                add(target, ("assign", source))
        for master, instance, pins in module.instances:
            for pin, nets in pins.items():
                direction = self.port_direction(master, pin)
                if direction is None:
                    raise Broken(f"{module.name}: pin {pin} of {master} ({instance}) has no known direction")
                if direction != "output":
                    continue
                port_bits = self.pin_bits(master, pin)
                if len(port_bits) != len(nets):
                    raise Broken(f"{module.name}: pin {pin} of {instance} has {len(nets)} nets "
                                 f"for {len(port_bits)} bits")
                for net, port_bit in zip(nets, port_bits):
                    add(net, ("pin", instance, master, port_bit, pins))
        self.drivers[module.name] = drivers
        return drivers

    # the path from an output port bit of a module back to the input port bit where it starts
    def trace(self, module_name, output_bit):
        key = (module_name, output_bit)
        if key in self.paths:
            return self.paths[key]
        module = self.modules[module_name]
        drivers = self.driver_map(module)
        flops = []
        inversions = 0
        buffers = 0
        net = output_bit
        seen = set()
        while True:
            if net in seen:
                raise Broken(f"{module_name}: {output_bit} runs into a loop at {net}")
            seen.add(net)
            driver = drivers.get(net)
            if driver is None:
                raise Broken(f"{module_name}: {output_bit} is cut at {net}, which has no driver")
            if driver[0] == "port":
                break
            if driver[0] == "assign":
                net = driver[1]
                continue
            _, instance, master, port_bit, pins = driver
            if master in self.modules:
                start, inner_flops, inner_inversions, inner_buffers = self.trace(master, port_bit)
                flops += [f"{instance}/{flop}" for flop in reversed(inner_flops)]
                inversions += inner_inversions
                buffers += inner_buffers
                name = start.partition("[")[0]
                nets = pins.get(name, [])
                bits = self.modules[master].bits(name)
                if start not in bits or len(nets) != len(bits):
                    raise Broken(f"{module_name}: {instance}/{start} is not connected")
                net = nets[bits.index(start)]
            elif "SI" in self.cells.get(master, {}):
                flops.append(instance)
                if port_bit == "QN":
                    inversions += 1
                if not pins.get("SI"):
                    raise Broken(f"{module_name}: scan input of {instance} is open")
                net = pins["SI"][0]
            elif BUFFER.match(master) or INVERTER.match(master):
                if INVERTER.match(master):
                    inversions += 1
                else:
                    buffers += 1
                net = pins["A"][0]
            else:
                raise Broken(f"{module_name}: {output_bit} is driven through {instance} ({master}), "
                             "not a chain cell")
        flops.reverse()
        result = (net, flops, inversions, buffers)
        self.paths[key] = result
        return result

    # every scan flop of a module, with the partition instances' flops below it
    def scan_flops(self, module_name):
        found = []
        for master, instance, pins in self.modules[module_name].instances:
            if master in self.modules:
                found += [f"{instance}/{flop}" for flop in self.scan_flops(master)]
            elif "SI" in self.cells.get(master, {}):
                found.append(instance)
        return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--package", required=True)
    parser.add_argument("--report", required=True)
    options = parser.parse_args()

    modules = {}
    for path in options.netlist:
        modules.update(parse_netlist(path))
    tracer = Tracer(modules, parse_lef(options.lef))
    top = modules[options.top]
    outputs = top.bits(options.scan_out)

    findings = []
    chains = []
    for output in sorted(outputs, key=lambda bit: int(bit[bit.index("[") + 1:-1])):
        chain = int(output[output.index("[") + 1:-1])
        expected = f"{options.scan_in}[{chain}]"
        try:
            start, flops, inversions, buffers = tracer.trace(options.top, output)
        except Broken as broken:
            findings.append(f"chain {chain}: {broken}")
            chains.append((chain, "none", [], 0, 0))
            continue
        if start != expected:
            findings.append(f"chain {chain}: {output} starts at {start}, not at {expected}")
        chains.append((chain, start, flops, inversions, buffers))

    on_chains = Counter(flop for chain in chains for flop in chain[2])
    every = tracer.scan_flops(options.top)
    missing = [flop for flop in every if flop not in on_chains]
    doubled = [flop for flop, count in on_chains.items() if count > 1]
    if missing:
        findings.append(f"{len(missing)} scan flops lie on no chain, first {missing[0]}")
    if doubled:
        findings.append(f"{len(doubled)} scan flops lie on two chains, first {doubled[0]}")

    # A broken chain still gets a line, so that the shift test of a faulty netlist can run and fail.
    sources = " ".join(options.netlist)
    with open(options.package, "w") as handle:
        handle.write(f"// generated by tests/scan/trace_chains.py from {sources}\n")
        handle.write("package scan_chains_pkg;\n\n")
        handle.write(f"  localparam int CHAINS = {len(chains)};\n")
        lengths = ", ".join(str(len(chain[2])) for chain in chains)
        inversions = ", ".join(str(chain[3]) for chain in chains)
        handle.write(f"  localparam int LENGTH [CHAINS] = '{{{lengths}}};\n")
        handle.write(f"  localparam int INVERSIONS [CHAINS] = '{{{inversions}}};\n\n")
        handle.write("endpackage\n")

    with open(options.report, "w") as handle:
        handle.write(f"scan chains of {options.top}, traced from {sources}\n")
        handle.write(f"{'chain':>5} {'start':>13} {'flops':>6} {'inversions':>10} {'buffers':>7}"
                     "  first / last flop\n")
        for chain, start, flops, inversion_count, buffers in chains:
            ends = f"{flops[0]} / {flops[-1]}" if flops else "-"
            handle.write(f"{chain:>5} {start:>13} {len(flops):>6} {inversion_count:>10} {buffers:>7}  {ends}\n")
        handle.write(f"scan flops: {len(every)}, on chains: {sum(on_chains.values())}\n")
        for finding in findings:
            handle.write(f"FAIL {finding}\n")
        handle.write("trace FAILED\n" if findings else "trace passed\n")

    with open(options.report) as handle:
        sys.stdout.write(handle.read())
    return 1 if findings else 0


if __name__ == "__main__":
    sys.exit(main())
