#!/usr/bin/env python3
"""Scan chains of the final netlists, traced from each scan input of xtc_top to its scan output."""

import argparse
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)

# Cells that pass the scan data on, with their input and output pins and whether they invert
PASS_CELLS = [
    (re.compile(r"sg13g2_(buf|dlygate)\w*"), "A", "X", False),
    (re.compile(r"sg13g2_inv\w*"), "A", "Y", True),
]
SCAN_FLOP = re.compile(r"sg13g2_sdf\w*")
PARTITION = "xtc_part"
CHAINS = 10


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = []
        self.aliases = {}

    def bits(self, name):
        low, high = self.widths.get(name, (None, None))
        if low is None:
            return [name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def net(self, bit):
        seen = set()
        while bit in self.aliases and bit not in seen:
            seen.add(bit)
            bit = self.aliases[bit]
        return bit


def tokens(text):
    for token in TOKEN.findall(text):
        if token.startswith("//") or token.startswith("/*"):
            continue
        yield token[1:] if token.startswith("\\") else token


def parse_expression(module, stream, index):
    """Bits of an expression, MSB first, and the index after it."""
    token = stream[index]
    if token == "{":
        bits = []
        index += 1
        while stream[index] != "}":
            part, index = parse_expression(module, stream, index)
            bits.extend(part)
            if stream[index] == ",":
                index += 1
        return bits, index + 1
    if "'" in token:
        width = int(token.split("'")[0] or 1)
        return [f"'{token}"] * width, index + 1
    if stream[index + 1] == "[":
        first = int(stream[index + 2])
        if stream[index + 3] == ":":
            last = int(stream[index + 4])
            step = -1 if first >= last else 1
            return [f"{token}[{bit}]" for bit in range(first, last + step, step)], index + 6
        return [f"{token}[{first}]"], index + 4
    return module.bits(token), index + 1


def parse(paths):
    modules = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise NetlistError(f"cannot read {path}: {error.strerror}")
        stream = list(tokens(text))
        index = 0
        module = None
        while index < len(stream):
            token = stream[index]
            if token == "module":
                module = Module(stream[index + 1])
                modules[module.name] = module
                while stream[index] != ";":
                    index += 1
            elif token == "endmodule":
                module = None
            elif module is None:
                pass
            elif token in ("input", "output", "inout", "wire"):
                index += 1
                low = high = None
                if stream[index] == "[":
                    high, low = int(stream[index + 1]), int(stream[index + 3])
                    index += 5
                while stream[index] != ";":
                    if stream[index] != ",":
                        name = stream[index]
                        if high is not None:
                            module.widths[name] = (low, high)
                        if token != "wire":
                            module.ports[name] = token
                    index += 1
            elif token == "assign":
                left, index = parse_expression(module, stream, index + 1)
                right, index = parse_expression(module, stream, index + 1)
                for target, source in zip(left, right):
                    module.aliases[target] = source
            elif re.match(r"[A-Za-z_]", token) and index + 2 < len(stream) and stream[index + 2] == "(":
                cell, name = token, stream[index + 1]
                pins = {}
                index += 3
                while stream[index] != ")":
                    if stream[index] == ".":
                        pin = stream[index + 1]
                        if stream[index + 3] == ")":
                            pins[pin] = []
                            index += 4
                        else:
                            pins[pin], index = parse_expression(module, stream, index + 3)
                            index += 1
                    else:
                        index += 1
                module.instances.append((cell, name, pins))
            index += 1
        if not modules:
            raise NetlistError(f"no module in {path}")
    return modules


class Tracer:
    def __init__(self, modules):
        self.modules = modules
        self.sinks = {}
        for module in modules.values():
            sinks = {}
            for cell, name, pins in module.instances:
                for pin, bits in pins.items():
                    width = len(bits)
                    for position, bit in enumerate(bits):
                        pin_bit = pin if width == 1 else f"{pin}[{width - 1 - position}]"
                        sinks.setdefault(module.net(bit), []).append((cell, name, pin, pin_bit, pins))
            self.sinks[module.name] = sinks

    def output_bits(self, module):
        found = {}
        for port, direction in module.ports.items():
            if direction == "output" and port == "scan_out":
                for bit in module.bits(port):
                    found[module.net(bit)] = bit
        return found

    def pin_net(self, module, pins, pin_bit):
        match = re.fullmatch(r"(.+)\[(\d+)\]", pin_bit)
        pin, bit = (match.group(1), int(match.group(2))) if match and match.group(1) in pins else (pin_bit, 0)
        bits = pins.get(pin, [])
        if not bits:
            return None
        return module.net(bits[len(bits) - 1 - bit])

    def follow(self, module_name, start, prefix, flops):
        """From a net of a module to the output port bit that the chain leaves by.

        flops gathers the chain's flops in order, by instance path. The return value is
        the output port bit and whether the data is inverted there.
        """
        module = self.modules.get(module_name)
        if module is None:
            raise NetlistError(f"no module {module_name} in the netlists")
        outputs = self.output_bits(module)
        sinks = self.sinks[module_name]
        net, inverted = module.net(start), False
        visited = set()
        while True:
            if net in outputs:
                return outputs[net], inverted
            frontier = [(net, inverted)]
            found = None
            for _depth in range(12):
                candidates = []
                buffered = []
                for frontier_net, frontier_inverted in frontier:
                    if frontier_net in outputs:
                        candidates.append(("out", frontier_net, frontier_inverted, None))
                    for cell, name, pin, pin_bit, pins in sinks.get(frontier_net, []):
                        if SCAN_FLOP.fullmatch(cell) and pin == "SCD":
                            candidates.append(("flop", name, frontier_inverted, pins))
                        elif cell == PARTITION and re.fullmatch(r"scan_in(\[\d+\])?", pin_bit):
                            candidates.append(("partition", name, frontier_inverted, (pin_bit, pins)))
                        else:
                            for pattern, input_pin, output_pin, inverts in PASS_CELLS:
                                if pattern.fullmatch(cell) and pin == input_pin and pins.get(output_pin):
                                    buffered.append((module.net(pins[output_pin][0]), frontier_inverted != inverts))
                if candidates:
                    if len(candidates) > 1:
                        names = ", ".join(candidate[1] for candidate in candidates)
                        raise NetlistError(f"{module_name}: the chain forks at net {frontier_net} into {names}")
                    found = candidates[0]
                    break
                frontier = buffered
                if not frontier:
                    break
            if found is None:
                last = flops[-1] if flops else start
                raise NetlistError(f"{module_name}: the chain ends after {last} without reaching a scan output")
            kind, name, inverted, extra = found
            if kind == "out":
                return outputs[name], inverted
            if kind == "flop":
                if name in visited:
                    raise NetlistError(f"{module_name}: the chain loops back to {name}")
                visited.add(name)
                flops.append(prefix + name)
                net = module.net(extra["Q"][0]) if extra.get("Q") else None
                if net is None:
                    raise NetlistError(f"{module_name}: scan flop {name} drives nothing")
            else:
                pin_bit, pins = extra
                port_bit, inside = self.follow(PARTITION, pin_bit, f"{prefix}{name}/", flops)
                inverted = inverted != inside
                net = self.pin_net(module, pins, port_bit)
                if net is None:
                    raise NetlistError(f"{module_name}: {name}/{port_bit} is not connected")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlists", nargs="+", help="the top's and the partition's final netlists")
    parser.add_argument("--top", default="xtc_top")
    parser.add_argument("--plusargs", help="file for the simulator's chain lengths and inversions")
    arguments = parser.parse_args()

    try:
        modules = parse(arguments.netlists)
        if arguments.top not in modules or PARTITION not in modules:
            raise NetlistError(f"the netlists must hold {arguments.top} and {PARTITION}")
        tracer = Tracer(modules)
        top = modules[arguments.top]
        plusargs = []
        failures = 0
        for chain in range(CHAINS):
            flops = []
            start = f"scan_in[{chain}]"
            try:
                end, inverted = tracer.follow(arguments.top, start, "", flops)
            except NetlistError as error:
                print(f"FAIL  scan_chain_{chain:<2} {error}")
                failures += 1
                continue
            levels = sorted({name.split("/")[0] if "/" in name else "top" for name in flops})
            ok = end == f"scan_out[{chain}]" and flops
            print(f"{'ok  ' if ok else 'FAIL'}  scan_chain_{chain:<2} {len(flops)} flop{'s' if len(flops) != 1 else ''} in {', '.join(levels) or 'no level'}, "
                  f"from {start} to {end}{', inverted' if inverted else ''}")
            failures += 0 if ok else 1
            plusargs += [f"+chain_length_{chain}={len(flops)}", f"+chain_inverted_{chain}={int(inverted)}"]
        if top.ports.get("scan_in") != "input" or top.ports.get("scan_out") != "output":
            raise NetlistError(f"{arguments.top} has no scan_in and scan_out ports")

        # Every scan flop of both levels sits in a chain
        own = sum(1 for cell, _, _ in top.instances if SCAN_FLOP.fullmatch(cell))
        copies = sum(1 for cell, _, _ in top.instances if cell == PARTITION)
        inside = sum(1 for cell, _, _ in modules[PARTITION].instances if SCAN_FLOP.fullmatch(cell))
        chained = sum(int(argument.split("=")[1]) for argument in plusargs if argument.startswith("+chain_length"))
        total = own + copies * inside
        print(f"{'ok  ' if chained == total else 'FAIL'}  scan_coverage   {chained} of {total} scan flops chained "
              f"({own} in the top, {inside} in each of {copies} partitions)")
        failures += 0 if chained == total else 1
    except NetlistError as error:
        print(f"FAIL  {error}")
        return 1

    if failures:
        print(f"{failures} scan chain checks failed")
        return 1
    if arguments.plusargs:
        with open(arguments.plusargs, "w") as handle:
            handle.write(" ".join(plusargs) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
