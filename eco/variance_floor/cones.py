#!/usr/bin/env python3
# ===========================================================================
# cones.py  Lane edit list for the variance-floor ECO
# ===========================================================================

"""Compares the synthesized netlist of the changed lane with the netlist of
release 1.0's routed lane and writes the edit list of the layout stage as
Tcl. New registers get the fan-in cones that the start netlist lacks, as in
the frame-number ECO. Registers of both netlists whose next state changed
are mended at one net of the start netlist: every load of that net moves to
a net of the changed netlist whose cone is copied in. The net is found by
simulating both netlists over the same random register states."""

import argparse
import hashlib
import importlib.util
import os
import random
import re
import sys
from collections import defaultdict

HERE = os.path.dirname(os.path.abspath(__file__))
SPEC = importlib.util.spec_from_file_location(
    "frame_number_cones", os.path.join(HERE, "..", "frame_number", "cones.py"))
base = importlib.util.module_from_spec(SPEC)
SPEC.loader.exec_module(base)

PREFIX = "variance_floor"


# ---------------------------------------------------------------------------
# Netlist graph
# ---------------------------------------------------------------------------

class Graph:
    """Drivers, loads and gate functions of one netlist."""

    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.drivers = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in netlist.insts.items():
            cell = cells.get(master)
            for pin, net in pins.items():
                if net is None:
                    continue
                if cell is not None and self.direction(master, pin) == "output":
                    self.drivers[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port, kind in netlist.ports.items():
            if kind == "input":
                self.drivers[port] = ("", port)

    def direction(self, master, pin):
        pins = self.cells[master]["pins"]
        return pins.get(pin, pins.get(pin.split("[")[0], "input"))

    def holds_state(self, master):
        return master not in self.cells or self.cells[master]["state"]

    def gate_of(self, net):
        """The combinational gate that drives a net, or None."""
        driver = self.drivers.get(net)
        if driver is None or driver[0] == "":
            return None
        master = self.netlist.insts[driver[0]][0]
        if self.holds_state(master) or master.endswith("conb_1"):
            return None
        return driver[0]

    def fan_in(self, net):
        """Nets of the combinational cone that ends at a net."""
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            gate = self.gate_of(current)
            if gate is None:
                continue
            master, pins = self.netlist.insts[gate]
            stack += [other for pin, other in pins.items()
                      if other is not None and self.direction(master, pin) != "output"]
        return seen

    def fan_out(self, net):
        """Combinational gates downstream of a net, in evaluation order."""
        order = []
        seen = set()

        def visit(current):
            for name, pin in self.loads.get(current, []):
                master, pins = self.netlist.insts[name]
                if name in seen or self.holds_state(master):
                    continue
                seen.add(name)
                for other_pin, other in pins.items():
                    if other is not None and self.direction(master, other_pin) == "output":
                        visit(other)
                order.append(name)

        visit(net)
        order.reverse()
        return order


def state_inputs(graph):
    """Data inputs of every register and clock gate, by instance and pin."""
    inputs = {}
    for name, (master, pins) in graph.netlist.insts.items():
        if master not in graph.cells or not graph.cells[master]["state"]:
            continue
        for pin, net in pins.items():
            if net is None or graph.direction(master, pin) == "output":
                continue
            if pin in ("CLK", "SCD", "SCE"):
                continue
            inputs[(name, pin)] = net
    return inputs


def evaluate_gate(graph, name, value):
    master, pins = graph.netlist.insts[name]
    results = {}
    for pin, net in pins.items():
        if net is None or graph.direction(master, pin) != "output":
            continue
        function = graph.cells[master].get("functions", {}).get(pin)
        expression = base.python_function(function) if function else None
        if expression is None:
            raise SystemExit(f"{name}: {master}/{pin} has no function to simulate")
        scope = {other_pin: value(other) if other is not None else 0
                 for other_pin, other in pins.items()}
        results[net] = eval(expression, {"__builtins__": {}}, scope)
    return results


# ---------------------------------------------------------------------------
# Edit list
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("changed", help="synthesized netlist of the changed RTL")
    parser.add_argument("start", help="netlist written from the start database")
    parser.add_argument("--liberty", action="append", required=True, help="cell library")
    parser.add_argument("--out", required=True, help="edit list (Tcl)")
    parser.add_argument("--patterns", type=int, default=4096, help="random register states")
    options = parser.parse_args()

    cells = {}
    for path in options.liberty:
        cells.update(base.read_liberty(path))
    changed = base.Netlist(options.changed)
    start = base.Netlist(options.start)
    # Taps and other cells without a timing view have no logic. The lane
    # holds no macro, so any other cell missing from the library stops.
    for netlist in (changed, start):
        for name, (master, _) in list(netlist.insts.items()):
            if master not in cells:
                if "tapvpwrvgnd" not in master:
                    sys.exit(f"{name}: no cell {master} in the libraries")
                del netlist.insts[name]
    new_graph = Graph(changed, cells)
    start_graph = Graph(start, cells)

    width = options.patterns
    mask = (1 << width) - 1

    # Register buses take values of every size: in half of the patterns a
    # bus keeps only its bits below a random limit, so that compares of a
    # wide bus with a narrow one see both results.
    limits = {}

    def bus_limit(bus):
        if bus not in limits:
            draw = random.Random(hashlib.sha256(bus.encode()).digest())
            limits[bus] = [draw.randrange(0, 33) if draw.random() < 0.5 else 64 for _ in range(width)]
        return limits[bus]

    def seed_of(name):
        digest = b""
        counter = 0
        while len(digest) * 8 < width:
            digest += hashlib.sha256(f"{name}#{counter}".encode()).digest()
            counter += 1
        bits = int.from_bytes(digest, "little") & mask
        match = re.match(r"^(.*)\[(\d+)\]\$[^/]*/Q$", name)
        if match:
            bit = int(match.group(2))
            keep = 0
            for index, limit in enumerate(bus_limit(match.group(1))):
                if bit < limit:
                    keep |= 1 << index
            bits &= keep
        return bits

    new_values = base.signatures(changed, cells, width, seed_of)
    start_values = base.signatures(start, cells, width, seed_of)
    by_value = defaultdict(list)
    for net, bits in start_values.items():
        by_value[bits].append(net)

    # Registers and clock gates of both netlists whose inputs changed
    new_inputs = state_inputs(new_graph)
    start_inputs = state_inputs(start_graph)
    new_state = sorted(name for name, (master, _) in changed.insts.items()
                       if new_graph.holds_state(master) and name not in start.insts)
    changed_state = []
    for (name, pin), net in sorted(new_inputs.items()):
        if name not in start.insts:
            continue
        start_pin = pin
        if (name, start_pin) not in start_inputs:
            sys.exit(f"{name}/{pin}: no such input in the start netlist")
        if new_values.get(net, 0) != start_values.get(start_inputs[(name, start_pin)], 0):
            changed_state.append((name, pin))
    # Scan outputs are tied low in the RTL and stitched in the layout.
    tied = {port for port in changed.ports if port.startswith("scan_out[")
            and new_values.get(port, 0) in (0, mask)}
    changed_ports = [port for port, kind in changed.ports.items()
                     if kind == "output" and port not in tied
                     and new_values.get(port, 0) != start_values.get(port, 0)]
    print(f"cones: {len(new_state)} new registers, {len(changed_state)} changed register inputs, "
          f"{len(changed_ports)} changed output ports")
    for name, pin in changed_state:
        print(f"cones: changed {name}/{pin}")
    if changed_ports:
        sys.exit(f"changed output ports are not handled: {' '.join(changed_ports)}")

    # The net to mend: in the start netlist's cones of every changed input,
    # replaced by a net of the changed netlist whose function the start
    # netlist lacks. Every register input downstream of it must then equal
    # the changed netlist's, and none other may change. Of the nets that
    # serve, the smallest copied cone wins, then the net nearest the
    # registers, whose old function is the one that the change replaces.
    least = width // 32
    unmatched = [net for net, bits in new_values.items()
                 if net in new_graph.drivers and new_graph.gate_of(net) is not None
                 and bits not in by_value and least <= bin(bits).count("1") <= width - least]
    common = None
    for name, pin in changed_state:
        cone = start_graph.fan_in(start_inputs[(name, pin)])
        common = cone if common is None else common & cone
    candidates = sorted(net for net in (common or set()) if start_graph.gate_of(net) is not None)
    start_by_net = {net: key for key, net in start_inputs.items()}
    start_net_loads = defaultdict(list)
    for key, net in start_inputs.items():
        start_net_loads[net].append(key)

    def try_mend(net, replacement):
        gates = start_graph.fan_out(net)
        override = {net: new_values[replacement]}

        def value(other):
            if other in override:
                return override[other]
            return start_values.get(other, 0)

        for gate in gates:
            for output, bits in evaluate_gate(start_graph, gate, value).items():
                override[output] = bits & mask
        for other in override:
            for name, pin in start_net_loads.get(other, []):
                if (name, pin) not in new_inputs:
                    return False
                if override[other] != new_values.get(new_inputs[(name, pin)], 0):
                    return False
        reached = {key for other in override for key in start_net_loads.get(other, [])}
        return all(key in reached for key in changed_state)

    def cone_size(net):
        stack = [net]
        seen = set()
        while stack:
            current = stack.pop()
            gate = new_graph.gate_of(current)
            if gate is None or gate in seen or (current != net and new_values.get(current) in by_value):
                continue
            seen.add(gate)
            master, pins = changed.insts[gate]
            stack += [other for pin, other in pins.items()
                      if other is not None and new_graph.direction(master, pin) != "output"]
        return len(seen)

    mends = []
    for net in candidates:
        for replacement in unmatched:
            if try_mend(net, replacement):
                mends.append((cone_size(replacement), len(start_graph.fan_out(net)), net, replacement))
    if changed_state and not mends:
        sys.exit("no single net of the start netlist mends every changed register")
    mends.sort()
    for size, gates, net, replacement in mends[:8]:
        print(f"cones: mend {net} ({gates} gates after it) with {replacement} ({size} gates)")

    # Cones to copy: the new registers' inputs and the mending net, cut
    # where the start netlist has the same function.
    copied = set()
    boundary = {}
    pending = []

    def reach(net):
        driver = new_graph.drivers.get(net)
        if driver is None:
            sys.exit(f"net {net} has no driver in {options.changed}")
        inst, pin = driver
        if inst == "":
            boundary[net] = {"port": pin}
            return
        master = changed.insts[inst][0]
        if new_graph.holds_state(master):
            if inst in start.insts:
                boundary[net] = {"driver": [inst, pin]}
            return
        bits = new_values.get(net)
        if bits in by_value and least <= bin(bits).count("1") <= width - least:
            boundary[net] = {"equal": sorted(by_value[bits])[:24]}
            return
        if inst not in copied:
            copied.add(inst)
            pending.append(inst)

    for name in new_state:
        master, pins = changed.insts[name]
        for pin, net in pins.items():
            if net is not None and new_graph.direction(master, pin) != "output":
                reach(net)
    mend = None
    if mends:
        _, _, mend_net, mend_replacement = mends[0]
        reach(mend_replacement)
        mend = {"start": mend_net, "replacement": mend_replacement}
    while pending:
        inst = pending.pop()
        master, pins = changed.insts[inst]
        for pin, net in pins.items():
            if net is not None and new_graph.direction(master, pin) != "output":
                reach(net)

    for net, reference in boundary.items():
        existing = [[inst, pin] for inst, pin in new_graph.loads.get(net, [])
                    if inst in start.insts and new_graph.holds_state(changed.insts[inst][0])]
        reference["sinks"] = existing
        reference["fanout"] = len(new_graph.loads.get(net, []))

    new_nets = {}

    def net_reference(net):
        if net in boundary:
            return boundary[net]
        if net not in new_nets:
            new_nets[net] = f"{PREFIX}_net{len(new_nets)}"
        return {"new": new_nets[net]}

    instances = []
    gate_names = {inst: f"{PREFIX}_gate{index}" for index, inst in enumerate(sorted(copied))}
    for inst in new_state + sorted(copied):
        master, pins = changed.insts[inst]
        connections = [{"pin": pin, "net": net_reference(net),
                        "output": new_graph.direction(master, pin) == "output"}
                       for pin, net in sorted(pins.items()) if net is not None]
        instances.append({"name": gate_names.get(inst, inst), "source": inst, "master": master,
                          "register": new_graph.holds_state(master), "connections": connections})
    plan = {"changed": options.changed, "start": options.start, "instances": instances,
            "ports": [], "new_nets": sorted(new_nets.values())}
    if mend:
        plan["mend"] = {"start": mend["start"], "net": net_reference(mend["replacement"])}
    with open(options.out, "w") as stream:
        stream.write("# Generated by eco/variance_floor/cones.py from the netlists named here\n")
        stream.write(f"set plan {base.tcl(plan)}\n")

    print(f"cones: {len(new_state)} new registers and clock gates, {len(copied)} gates copied, "
          f"{len(new_nets)} new nets, {len(boundary)} boundary nets "
          f"({sum('equal' in item for item in boundary.values())} matched by function)")
    if mend:
        print(f"cones: the loads of {mend['start']} move to {plan['mend']['net']}")
    for name in new_state:
        print(f"cones: new {changed.insts[name][0]} {name}")


if __name__ == "__main__":
    main()
