#!/usr/bin/env python3
# ===========================================================================
# scan_shift.py  Scan chain trace for the shift simulation
# ===========================================================================

import argparse
import re
import sys
from collections import defaultdict

SCAN_FLOP = re.compile(r"^sky130_fd_sc_hd__se?df")
CHAIN_CELL = re.compile(
    r"^sky130_fd_sc_hd__(?:clk)?(buf|inv|bufbuf|bufinv|dlybuf4s\d+|dlygate4sd\d|dlymetal6s\ds)_\d+$"
)
CELL_OUTPUTS = {"Q", "Q_N", "X", "Y", "GCLK", "HI", "LO", "SUM", "COUT"}

TOKEN = re.compile(
    r"\s*(?:(//[^\n]*|/\*.*?\*/)|(\\\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+)|(\S))",
    re.S,
)


class NetlistError(Exception):
    pass


# ---------------------------------------------------------------------------
# Netlist reader
# ---------------------------------------------------------------------------

class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = []
        self.aliases = []


def tokens(text):
    for match in TOKEN.finditer(text):
        comment, escaped, name, number, symbol = match.groups()
        if comment:
            continue
        if escaped:
            yield escaped[1:]
        elif name or number:
            yield name or number
        elif symbol:
            yield symbol


class Reader:
    def __init__(self, text):
        self.items = list(tokens(text))
        self.at = 0

    def peek(self):
        return self.items[self.at] if self.at < len(self.items) else None

    def take(self, expected=None):
        item = self.peek()
        if item is None or (expected is not None and item != expected):
            raise NetlistError(f"expected {expected!r}, found {item!r} at token {self.at}")
        self.at += 1
        return item

    def skip_statement(self):
        while self.take() != ";":
            pass

    def number(self):
        return int(self.take())

    def range(self):
        self.take("[")
        high = self.number()
        self.take(":")
        low = self.number()
        self.take("]")
        return high, low

    # One connection: a net, a bit, a constant or a concatenation, as a
    # list of bits from the most significant down
    def expression(self, module):
        item = self.peek()
        if item == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        if item == ")":
            return []
        name = self.take()
        if "'" in name:
            return [None] * int(name.split("'")[0])
        if self.peek() == "[":
            self.take("[")
            high = self.number()
            if self.peek() == ":":
                self.take(":")
                low = self.number()
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{name}[{i}]" for i in range(high, low + step, step)]
            self.take("]")
            return [f"{name}[{high}]"]
        if name in module.widths:
            high, low = module.widths[name]
            step = -1 if high >= low else 1
            return [f"{name}[{i}]" for i in range(high, low + step, step)]
        return [name]


def read_netlist(path):
    with open(path) as stream:
        reader = Reader(stream.read())
    modules = {}
    while reader.peek() is not None:
        if reader.take() != "module":
            continue
        module = Module(reader.take())
        reader.skip_statement()
        while True:
            word = reader.take()
            if word == "endmodule":
                break
            if word in ("input", "output", "inout"):
                if reader.peek() == "[":
                    high, low = reader.range()
                    name = reader.take()
                    module.widths[name] = (high, low)
                    step = -1 if high >= low else 1
                    for index in range(high, low + step, step):
                        module.ports[f"{name}[{index}]"] = word
                else:
                    module.ports[reader.take()] = word
                reader.skip_statement()
            elif word in ("wire", "supply0", "supply1", "tri"):
                if reader.peek() == "[":
                    high, low = reader.range()
                    module.widths[reader.take()] = (high, low)
                reader.skip_statement()
            elif word == "assign":
                left = reader.expression(module)
                reader.take("=")
                right = reader.expression(module)
                reader.take(";")
                if len(left) != len(right):
                    raise NetlistError(f"{path}: assign of {len(right)} bits to {len(left)}")
                module.aliases += zip(left, right)
            else:
                master, name = word, reader.take()
                pins = {}
                reader.take("(")
                while reader.peek() != ")":
                    reader.take(".")
                    pin = reader.take()
                    reader.take("(")
                    pins[pin] = reader.expression(module)
                    reader.take(")")
                    if reader.peek() == ",":
                        reader.take(",")
                reader.take(")")
                reader.take(";")
                module.instances.append((master, name, pins))
        modules[module.name] = module
    return modules


# ---------------------------------------------------------------------------
# Connectivity
# ---------------------------------------------------------------------------

class Level:
    """One module with its nets merged across assigns and its pins by net."""

    def __init__(self, module, macros):
        self.module = module
        self.macros = macros
        self.parent = {}
        for left, right in module.aliases:
            if left is not None and right is not None:
                self.parent[self.root(left)] = self.root(right)
        self.sinks = defaultdict(list)
        self.outputs = defaultdict(dict)
        for master, name, pins in module.instances:
            for pin, bits in pins.items():
                for bit_name, net in self.pin_bits(master, pin, bits):
                    if net is None:
                        continue
                    net = self.root(net)
                    if self.is_output(master, bit_name):
                        self.outputs[name][bit_name] = net
                    else:
                        self.sinks[net].append((master, name, bit_name))
        self.output_ports = defaultdict(list)
        for port, direction in module.ports.items():
            if direction == "output":
                self.output_ports[self.root(port)].append(port)

    def root(self, net):
        while net in self.parent:
            net = self.parent[net]
        return net

    def pin_bits(self, master, pin, bits):
        macro = self.macros.get(master)
        if macro is not None and pin in macro.module.widths:
            high, low = macro.module.widths[pin]
            step = -1 if high >= low else 1
            names = [f"{pin}[{i}]" for i in range(high, low + step, step)]
            if len(names) != len(bits):
                raise NetlistError(f"{master} pin {pin}: {len(bits)} bits for {len(names)}")
            return zip(names, bits)
        if len(bits) > 1:
            return zip([f"{pin}[{i}]" for i in range(len(bits) - 1, -1, -1)], bits)
        return zip([pin], bits)

    def is_output(self, master, pin):
        macro = self.macros.get(master)
        if macro is not None:
            return macro.module.ports.get(pin) == "output"
        if master.startswith("sky130_sram"):
            return pin.startswith("dout")
        return pin in CELL_OUTPUTS

    def output_net(self, instance, pin):
        return self.outputs[instance].get(pin)

    # What a net reaches through buffers, inverters and delay cells: scan
    # inputs of flops and macros and output ports, with the inversions on
    # the way
    def reach(self, net):
        found = []
        pending = [(self.root(net), 0)]
        visited = set()
        while pending:
            net, inversions = pending.pop()
            if net in visited:
                continue
            visited.add(net)
            for port in self.output_ports.get(net, []):
                found.append(("port", port, inversions))
            for master, name, pin in self.sinks.get(net, []):
                if pin == "SCD" and SCAN_FLOP.match(master):
                    found.append(("flop", name, inversions))
                elif master in self.macros and pin.startswith("scan_in["):
                    found.append(("macro", (name, master, pin), inversions))
                else:
                    kind = CHAIN_CELL.match(master)
                    if kind:
                        for output in self.outputs[name].values():
                            pending.append((output, inversions + (kind.group(1) in ("inv", "bufinv"))))
        return found

    def flop_outputs(self):
        return {name: self.outputs[name]["Q"] for master, name, _ in self.module.instances
                if SCAN_FLOP.match(master) and "Q" in self.outputs[name]}


# ---------------------------------------------------------------------------
# Chains
# ---------------------------------------------------------------------------

def bit_index(port):
    return int(port[port.index("[") + 1 : -1])


def trace(level):
    """Each chain from scan_in[k], with its length, the macros on it and
    the faults found on the way."""
    flop_q = level.flop_outputs()
    seen = set()
    chains = []
    faults = []
    inputs = sorted((p for p in level.module.ports if p.startswith("scan_in[")), key=bit_index)
    for scan_input in inputs:
        expected_output = "scan_out" + scan_input[len("scan_in"):]
        net = level.root(scan_input)
        length = 0
        through = []
        while True:
            found = level.reach(net)
            for kind, item, inversions in found:
                if inversions % 2:
                    faults.append(f"chain from {scan_input} is inverted after {length} flops")
            ends = [item for kind, item, _ in found if kind == "port"]
            steps = [(kind, item) for kind, item, _ in found if kind != "port"]
            if not steps:
                if expected_output not in ends:
                    faults.append(f"chain from {scan_input} stops after {length} flops"
                                  + (f" at {', '.join(ends)}" if ends else ""))
                    length = None
                break
            if len(steps) > 1:
                faults.append(f"chain from {scan_input} splits after {length} flops")
                length = None
                break
            kind, item = steps[0]
            if kind == "flop":
                if item in seen:
                    faults.append(f"chain from {scan_input} reaches {item} a second time")
                    length = None
                    break
                seen.add(item)
                length += 1
                net = flop_q[item]
            else:
                instance, master, pin = item
                through.append(f"{instance}.{pin}")
                inner = level.macros[master].chains.get(pin)
                if inner is None or inner["length"] is None:
                    faults.append(f"chain from {scan_input} enters {instance}.{pin}, which has no whole chain")
                    length = None
                    break
                if (instance, pin) in seen:
                    faults.append(f"chain from {scan_input} reaches {instance}.{pin} a second time")
                    length = None
                    break
                seen.add((instance, pin))
                length += inner["length"]
                net = level.output_net(instance, "scan_out" + pin[len("scan_in"):])
                if net is None:
                    faults.append(f"chain from {scan_input} leaves {instance} on an open scan output")
                    length = None
                    break
        chains.append({"input": scan_input, "output": expected_output, "length": length, "through": through})
    unvisited = set(flop_q) - seen
    if unvisited:
        faults.append(f"chains reach {len(flop_q) - len(unvisited)} of {len(flop_q)} scan flops, for example "
                      + ", ".join(sorted(unvisited)[:3]))
    return chains, len(flop_q), faults


def stitched_lengths(log):
    lengths = []
    with open(log) as stream:
        for line in stream:
            match = re.match(r"scan stitch: chains of ([\d, ]+) flops", line.strip())
            if match:
                lengths += [int(value) for value in match.group(1).split(",")]
    return lengths


class Traced:
    def __init__(self, module, macros, report):
        self.module = module
        level = Level(module, macros)
        chains, flops, faults = trace(level)
        self.chains = {chain["input"]: chain for chain in chains}
        self.ordered = chains
        self.flops = flops
        self.faults = [f"{module.name}: {fault}" for fault in faults]

        # The stitch report lists the level's own chains in the order of
        # their scan inputs, one line for each clock.
        own = [chain for chain in chains if not chain["through"]]
        reported = stitched_lengths(report) if report else []
        if not reported:
            self.faults.append(f"{module.name}: no chain lengths in the stitch report {report}")
        elif [chain["length"] for chain in own] != reported:
            self.faults.append(f"{module.name}: chains of {[chain['length'] for chain in own]} flops, "
                               f"the stitch report gives {reported}")


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Traces every scan chain of a netlist and writes the "
                                     "chain lengths for the shift simulation.")
    parser.add_argument("netlist", help="netlist of the level")
    parser.add_argument("--top", required=True, help="module of the level")
    parser.add_argument("--macro", action="append", default=[], metavar="NETLIST:MODULE",
                        help="netlist of a hard macro that the level instantiates")
    parser.add_argument("--report", action="append", default=[], metavar="MODULE=LOG",
                        help="log of the stage that stitched the module's chains")
    parser.add_argument("--plusargs", required=True, help="file of plusargs for the bench")
    options = parser.parse_args()

    reports = dict(item.split("=", 1) for item in options.report)
    faults = []
    macros = {}
    try:
        for item in options.macro:
            path, name = item.rsplit(":", 1)
            modules = read_netlist(path)
            if name not in modules:
                raise NetlistError(f"{path} has no module {name}")
            macros[name] = Traced(modules[name], {}, reports.get(name))
            faults += macros[name].faults
        modules = read_netlist(options.netlist)
        if options.top not in modules:
            raise NetlistError(f"{options.netlist} has no module {options.top}")
        level = Traced(modules[options.top], macros, reports.get(options.top))
    except (NetlistError, OSError) as error:
        print(f"scan trace failed: {error}")
        return 1
    faults += level.faults

    print(f"{'Chain':<28} {'Flops':>6}  Through")
    for chain in level.ordered:
        length = "--" if chain["length"] is None else chain["length"]
        print(f"{chain['input'] + ' to ' + chain['output']:<28} {length:>6}  {' '.join(chain['through']) or '--'}")
    total = level.flops + sum(
        macro.flops * sum(1 for m, _, _ in modules[options.top].instances if m == name)
        for name, macro in macros.items())
    print(f"scan flops: {level.flops} in {options.top}, {total} with the macros")

    if not level.ordered:
        faults.append(f"{options.top} has no scan_in port")
    for fault in faults:
        print(f"FAULT {fault}")
    if faults:
        return 1

    with open(options.plusargs, "w") as stream:
        stream.write(f"+chains={len(level.ordered)}\n")
        for index, chain in enumerate(level.ordered):
            if bit_index(chain["input"]) != index:
                print(f"FAULT scan inputs are not numbered from 0: {chain['input']}")
                return 1
            stream.write(f"+length{index}={chain['length']}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
