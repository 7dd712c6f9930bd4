#!/usr/bin/env python3
# ===========================================================================
# cones.py  Fan-in cones of the changed registers, as an edit list
# ===========================================================================

"""Compares the synthesized netlist of the changed RTL with the netlist of
the start database, and writes the cells that the start database lacks as a
JSON edit list for the layout stage. Registers, clock gates and macros keep
their names between the two netlists; gates and nets do not, so every gate
in the fan-in of a new register or of a changed output port is copied."""

import argparse
import hashlib
import re
import sys
from collections import defaultdict


# ---------------------------------------------------------------------------
# Cell library
# ---------------------------------------------------------------------------

def read_liberty(path):
    """Pin directions of each cell, and whether it holds state."""
    cells = {}
    name = None
    pin = None
    depth = 0
    cell_depth = None
    with open(path) as stream:
        for line in stream:
            text = line.strip()
            match = re.match(r'cell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', text)
            if match and match.group(1) in cells:
                match = None
            if match and cell_depth is None:
                name = match.group(1)
                cells[name] = {"pins": {}, "state": False}
                cell_depth = depth
            elif name is not None:
                match = re.match(r'(?:pin|bus)\s*\(\s*"?([\w$\[\]]+)"?\s*\)\s*\{', text)
                if match:
                    pin = match.group(1)
                match = re.match(r'direction\s*:\s*"?(\w+)"?\s*;', text)
                if match and pin is not None:
                    cells[name]["pins"][pin] = match.group(1)
                match = re.match(r'function\s*:\s*"([^"]*)"\s*;', text)
                if match and pin is not None:
                    cells[name].setdefault("functions", {})[pin] = match.group(1)
                if re.match(r'(ff|latch|ff_bank|latch_bank)\s*\(', text) or "clock_gating_integrated_cell" in text:
                    cells[name]["state"] = True
            depth += text.count("{") - text.count("}")
            if cell_depth is not None and depth <= cell_depth:
                name = None
                pin = None
                cell_depth = None
    return cells


# ---------------------------------------------------------------------------
# Netlists
# ---------------------------------------------------------------------------

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bhdBHD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},.:;=]")


def tokens(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in TOKEN.finditer(text):
        yield match.group(0)


def plain(name):
    return name[1:] if name.startswith("\\") else name


class Netlist:
    @staticmethod
    def bits(words):
        items = []
        element = []
        for word in words + [","]:
            if word == ",":
                if len(element) == 1:
                    items.append(plain(element[0]))
                elif len(element) == 4:
                    items.append(f"{plain(element[0])}[{element[2]}]")
                elif len(element) == 6 and element[3] == ":":
                    high, low = int(element[2]), int(element[4])
                    step = -1 if high >= low else 1
                    items += [f"{plain(element[0])}[{bit}]" for bit in range(high, low + step, step)]
                else:
                    raise SystemExit(f"unhandled element {' '.join(element)}")
                element = []
            else:
                element.append(word)
        return items

    def __init__(self, path):
        self.ports = {}
        self.insts = {}
        words = list(tokens(path))
        at = 0
        statement = []
        statements = []
        for word in words:
            statement.append(word)
            if word == ";":
                statements.append(statement)
                statement = []
        for words in statements:
            head = words[0]
            if head == "module" or head in ("wire", "endmodule") or head == "assign":
                if head == "assign":
                    raise SystemExit(f"{path}: assign statements are not handled")
                continue
            if head in ("input", "output", "inout"):
                names = [w for w in words[1:] if re.match(r"^(\\\S+|[A-Za-z_][\w$]*)$", w)]
                bus = None
                if words[1] == "[":
                    bus = (int(words[2]), int(words[4]))
                for port in names:
                    port = plain(port)
                    if bus:
                        low, high = min(bus), max(bus)
                        for bit in range(low, high + 1):
                            self.ports[f"{port}[{bit}]"] = head
                    else:
                        self.ports[port] = head
                continue
            if head == "endmodule":
                continue
            master, name = words[0], plain(words[1])
            pins = {}
            index = 2
            while index < len(words):
                if words[index] == ".":
                    pin = plain(words[index + 1])
                    assert words[index + 2] == "("
                    end = words.index(")", index + 3)
                    net = words[index + 3:end]
                    if not net:
                        pins[pin] = None
                    elif len(net) == 1:
                        pins[pin] = plain(net[0])
                    elif len(net) == 4 and net[1] == "[":
                        pins[pin] = f"{plain(net[0])}[{net[2]}]"
                    elif net[0] == "{":
                        # a macro's bus pin, most significant bit first
                        pins[pin] = ("bus", self.bits(net[1:-1]))
                    else:
                        raise SystemExit(f"{path}: {name}.{pin}: unhandled connection {' '.join(net)}")
                    index = end + 1
                else:
                    index += 1
            self.insts[name] = (master, pins)


# ---------------------------------------------------------------------------
# Signatures
# ---------------------------------------------------------------------------

def python_function(text):
    """A Liberty function as a Python expression over integers."""
    expression = text.replace("!", "~").replace("+", "|").replace("*", "&")
    if re.search(r"[^\w\s~&|^()]", expression):
        return None
    return expression


def signatures(netlist, cells, width, seed_of):
    """Value of every net over the same random patterns in both netlists.
    Ports, macro outputs and the outputs of registers and clock gates are
    free, drawn from their names, so the two netlists agree on them."""
    mask = (1 << width) - 1
    value = {}
    functions = {}
    driver_of = {}
    waiting = defaultdict(list)
    for name, (master, pins) in netlist.insts.items():
        cell = cells.get(master)
        for pin, net in pins.items():
            if net is None:
                continue
            if cell is None:
                direction = None
            else:
                direction = cell["pins"].get(pin, cell["pins"].get(pin.split("[")[0]))
            if cell is None or direction != "output":
                continue
            function = (cell.get("functions") or {}).get(pin)
            if master.endswith("conb_1"):
                value[net] = mask if pin == "HI" else 0
            elif cell["state"] or function is None or python_function(function) is None:
                value[net] = seed_of(f"{name}/{pin}")
            else:
                driver_of[net] = (name, python_function(function))
    for port, kind in netlist.ports.items():
        if kind == "input":
            value[port] = seed_of(port)
    for name, (master, pins) in netlist.insts.items():
        if master not in cells:
            for pin, net in pins.items():
                if net is not None and net not in value and net not in driver_of:
                    value[net] = seed_of(f"{name}/{pin}")

    def inputs_of(net):
        name, expression = driver_of[net]
        pins = netlist.insts[name][1]
        return [pins[pin] for pin in pins if pins[pin] is not None and pins[pin] != net
                and re.search(r"\b" + re.escape(pin) + r"\b", expression)]

    def evaluate(net):
        # depth-first, with a mark for the nets on the current path
        stack = [(net, False)]
        on_path = set()
        while stack:
            current, expanded = stack.pop()
            if current in value:
                continue
            if current not in driver_of:
                value[current] = 0
                continue
            if not expanded:
                if current in on_path:
                    raise SystemExit(f"combinational loop through {current}")
                on_path.add(current)
                stack.append((current, True))
                for other in inputs_of(current):
                    if other not in value:
                        if other in on_path:
                            raise SystemExit(f"combinational loop through {other}")
                        stack.append((other, False))
                continue
            name, expression = driver_of[current]
            pins = netlist.insts[name][1]
            scope = {pin: (value.get(net_of, 0) if net_of is not None else 0) for pin, net_of in pins.items()}
            value[current] = eval(expression, {"__builtins__": {}}, scope) & mask
            on_path.discard(current)

    for net in list(driver_of):
        evaluate(net)
    return value


def tcl(value):
    """A value as a Tcl word: dicts and lists braced, strings braced."""
    if isinstance(value, bool):
        return "1" if value else "0"
    if isinstance(value, int):
        return str(value)
    if isinstance(value, dict):
        return "{" + " ".join(f"{tcl(key)} {tcl(item)}" for key, item in value.items()) + "}"
    if isinstance(value, (list, tuple)):
        return "{" + " ".join(tcl(item) for item in value) + "}"
    text = str(value)
    if re.search(r"[{}]", text):
        raise SystemExit(f"a name with a brace can't be written: {text}")
    return "{" + text + "}"


# ---------------------------------------------------------------------------
# Cones
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("changed", help="synthesized netlist of the changed RTL")
    parser.add_argument("start", help="netlist written from the start database")
    parser.add_argument("--liberty", action="append", required=True, help="cells and macros")
    parser.add_argument("--out", required=True, help="edit list (Tcl)")
    parser.add_argument("--patterns", type=int, default=4096, help="random patterns for matching nets, 0 for none")
    options = parser.parse_args()

    cells = {}
    for path in options.liberty:
        cells.update(read_liberty(path))
    macros = {name for name, cell in cells.items() if "__" not in name}
    for name in macros:
        cells[name]["state"] = True
    changed = Netlist(options.changed)
    start = Netlist(options.start)

    def direction(master, pin):
        if master in cells:
            pins = cells[master]["pins"]
            return pins.get(pin, pins.get(pin.split("[")[0], "input"))
        return None

    def holds_state(master):
        return master not in cells or cells[master]["state"]

    # A macro's bus pins become one connection a bit. Their directions are
    # not read: a net on a macro pin that no cell or port drives is taken
    # to be driven by the macro.
    for netlist in (changed, start):
        for name, (master, pins) in netlist.insts.items():
            for pin in list(pins):
                if isinstance(pins[pin], tuple):
                    nets = pins.pop(pin)[1]
                    for offset, net in enumerate(nets):
                        pins[f"{pin}[{len(nets) - 1 - offset}]"] = net

    drivers = {}
    sinks = defaultdict(list)
    macro_pins = defaultdict(list)
    for name, (master, pins) in changed.insts.items():
        for pin, net in pins.items():
            if net is None or re.match(r"^\d+'", net):
                continue
            if master not in cells:
                macro_pins[net].append((name, pin))
            elif direction(master, pin) == "output":
                drivers[net] = (name, pin)
            else:
                sinks[net].append((name, pin))
    for port, kind in changed.ports.items():
        if kind == "input":
            drivers[port] = ("", port)
    for net, places in macro_pins.items():
        if net in drivers:
            sinks[net] += places
        elif len(places) == 1:
            drivers[net] = places[0]
        else:
            sys.exit(f"net {net} joins several macro pins and nothing else drives it")

    # Registers, clock gates and macros that the start database lacks
    new_state = sorted(name for name, (master, _) in changed.insts.items()
                       if holds_state(master) and name not in start.insts)
    for name in new_state:
        if changed.insts[name][0] not in cells:
            sys.exit(f"{name}: a new macro can't be added by this stage")

    # Nets of the changed netlist whose function a net of the start
    # database already has, over random values of every register, port and
    # macro output. A function that is almost always 0 or 1 is not matched,
    # since few patterns tell it apart. The equivalence check of the result
    # proves what the patterns suggest.
    width = options.patterns

    def seed_of(name):
        digest = b""
        counter = 0
        while len(digest) * 8 < width:
            digest += hashlib.sha256(f"{name}#{counter}".encode()).digest()
            counter += 1
        return int.from_bytes(digest, "little") & ((1 << width) - 1)

    equal = {}
    if width:
        changed_values = signatures(changed, cells, width, seed_of)
        start_values = signatures(start, cells, width, seed_of)
        by_value = defaultdict(list)
        for net, bits in start_values.items():
            by_value[bits].append(net)
        least = width // 32
        for net, bits in changed_values.items():
            ones = bin(bits).count("1")
            if least <= ones <= width - least and bits in by_value:
                equal[net] = sorted(by_value[bits])[:24]

    # Output ports whose driver is new or is a gate of a new cone
    copied = set()
    boundary = {}
    pending = []

    def reach(net):
        """Follows a net back to where the start database has it."""
        driver = drivers.get(net)
        if driver is None:
            sys.exit(f"net {net} has no driver in {options.changed}")
        inst, pin = driver
        if inst == "":
            boundary[net] = {"port": pin}
            return
        master = changed.insts[inst][0]
        if holds_state(master):
            if inst in start.insts:
                boundary[net] = {"driver": [inst, pin]}
            return
        if net in equal:
            boundary[net] = {"equal": equal[net]}
            return
        if inst not in copied:
            copied.add(inst)
            pending.append(inst)

    for name in new_state:
        master, pins = changed.insts[name]
        for pin, net in pins.items():
            if net is not None and direction(master, pin) != "output":
                reach(net)
    # An output port changes where a new register or clock gate lies in its
    # fan-in, short of the registers that the start database has.
    def feeds_port(net, seen):
        driver = drivers.get(net)
        if driver is None or driver[0] == "" or net in seen:
            return False
        seen.add(net)
        inst = driver[0]
        if inst in new_state:
            return True
        master, pins = changed.insts[inst]
        if holds_state(master):
            return False
        return any(feeds_port(other, seen) for pin, other in pins.items()
                   if other is not None and direction(master, pin) != "output")

    changed_ports = []
    for port, kind in changed.ports.items():
        if kind == "output" and feeds_port(port, set()):
            changed_ports.append(port)
            reach(port)
    while pending:
        inst = pending.pop()
        master, pins = changed.insts[inst]
        for pin, net in pins.items():
            if net is not None and direction(master, pin) != "output":
                reach(net)

    # For a boundary net, the existing registers, clock gates and macros
    # that it also feeds, by pin. The stage joins a new cell to the branch
    # of the nearest of them where the start database buffered the net.
    for net, reference in boundary.items():
        existing = [[inst, pin] for inst, pin in sinks.get(net, [])
                    if inst in start.insts and holds_state(changed.insts[inst][0])]
        reference["sinks"] = existing
        reference["fanout"] = len(sinks.get(net, []))

    # Names in the database: new gates and nets take a prefix and a number.
    new_nets = {}

    def net_reference(net):
        if net in boundary:
            return boundary[net]
        if net not in new_nets:
            new_nets[net] = f"frame_number_net{len(new_nets)}"
        return {"new": new_nets[net]}

    instances = []
    gate_names = {}
    for index, inst in enumerate(sorted(copied)):
        gate_names[inst] = f"frame_number_gate{index}"
    for inst in new_state + sorted(copied):
        master, pins = changed.insts[inst]
        connections = []
        for pin, net in sorted(pins.items()):
            if net is None:
                continue
            connections.append({"pin": pin, "net": net_reference(net),
                                "output": direction(master, pin) == "output"})
        instances.append({"name": gate_names.get(inst, inst), "source": inst, "master": master,
                          "register": holds_state(master), "connections": connections})
    ports = [{"port": port, "net": net_reference(port) if port not in boundary else boundary[port]}
             for port in sorted(changed_ports)]

    plan = {"changed": options.changed, "start": options.start, "instances": instances,
            "ports": ports, "new_nets": sorted(new_nets.values())}
    with open(options.out, "w") as stream:
        stream.write("# Generated by eco/frame_number/cones.py from the netlists named here\n")
        stream.write(f"set plan {tcl(plan)}\n")

    print(f"cones: {len(new_state)} new registers and clock gates, {len(copied)} gates copied, "
          f"{len(new_nets)} new nets, {len(boundary)} boundary nets "
          f"({sum('equal' in item for item in boundary.values())} matched by function), "
          f"{len(changed_ports)} changed output ports")
    for name in new_state:
        print(f"cones: new {changed.insts[name][0]} {name}")


if __name__ == "__main__":
    main()
