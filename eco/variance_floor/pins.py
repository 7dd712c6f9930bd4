#!/usr/bin/env python3
# ===========================================================================
# pins.py  Start cells' pins before and after the lane ECO
# ===========================================================================

"""Compares the netlist of the ECO lane with release 1.0's. A start cell may
keep every pin on its net, or move an input to a net that a new cell of the
ECO drives: the loads of the mended net, and the scan inputs behind a new
flop. Any other changed pin, and any removed cell that the stage's log does
not name, fails."""

import argparse
import importlib.util
import os
import re
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
SPEC = importlib.util.spec_from_file_location(
    "frame_number_cones", os.path.join(HERE, "..", "frame_number", "cones.py"))
base = importlib.util.module_from_spec(SPEC)
SPEC.loader.exec_module(base)

OUTPUTS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO"}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start", help="release 1.0's lane netlist")
    parser.add_argument("eco", help="the ECO lane's netlist")
    parser.add_argument("--log", required=True, help="the ECO stage's log")
    options = parser.parse_args()

    start = base.Netlist(options.start)
    eco = base.Netlist(options.eco)
    logged = set()
    with open(options.log) as stream:
        for line in stream:
            match = re.match(r"variance_floor: removed \S+ (\S+)$", line.strip())
            if match:
                logged.add(match.group(1).replace("\\", ""))

    added = set(eco.insts) - set(start.insts)
    removed = set(start.insts) - set(eco.insts)
    driver = {}
    for name, (master, pins) in eco.insts.items():
        for pin, net in pins.items():
            if pin in OUTPUTS and isinstance(net, str):
                driver[net] = name

    faults = []
    moved = []
    for name in sorted(removed):
        if name not in logged:
            faults.append(f"{name} was removed but the stage's log does not name it")
    for name in sorted(logged - removed):
        faults.append(f"{name} is named removed in the stage's log but is in the netlist")
    for name in sorted(set(start.insts) & set(eco.insts)):
        start_master, start_pins = start.insts[name]
        eco_master, eco_pins = eco.insts[name]
        if start_master != eco_master:
            faults.append(f"{name}: {start_master} became {eco_master}")
        for pin in sorted(set(start_pins) | set(eco_pins)):
            before = start_pins.get(pin)
            after = eco_pins.get(pin)
            if before == after:
                continue
            if pin in OUTPUTS:
                faults.append(f"{name}/{pin}: output moved from {before} to {after}")
            elif driver.get(after) in added:
                moved.append(f"{name}/{pin}: {before} -> {after} (driven by {driver[after]})")
            else:
                faults.append(f"{name}/{pin}: moved from {before} to {after}, which no new cell drives")

    print(f"pins: {len(added)} cells added, {len(removed)} removed, "
          f"{len(moved)} start pins moved to new cells' nets, {len(faults)} faults")
    for line in moved:
        print(f"pins: moved {line}")
    for line in faults:
        print(f"pins: FAULT {line}")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
