#!/usr/bin/env python3
# ===========================================================================
# components.py  Same cells in the same places, before and after
# ===========================================================================

"""Compares the COMPONENTS sections of two DEF files: every cell, fill and
taps included, must keep its name, master, placement status, location and
orientation, and no cell may be added or removed. Any difference fails, as
does a file without a complete COMPONENTS section."""

import argparse
import re
import sys

ENTRY = re.compile(r"^-\s+(\S+)\s+(\S+)(.*)$", re.S)


def components(path):
    with open(path) as stream:
        text = stream.read()
    header = re.search(r"^COMPONENTS\s+(\d+)\s*;", text, re.M)
    if not header:
        raise ValueError(f"{path}: no COMPONENTS section")
    end = text.find("END COMPONENTS", header.end())
    if end < 0:
        raise ValueError(f"{path}: COMPONENTS section is not closed")
    cells = {}
    for item in text[header.end():end].split(";"):
        item = " ".join(item.split())
        if not item:
            continue
        match = ENTRY.match(item)
        if not match:
            raise ValueError(f"{path}: unparsed component '{item[:80]}'")
        name, master, rest = match.groups()
        if name in cells:
            raise ValueError(f"{path}: component {name} given twice")
        cells[name] = (master, rest.strip())
    if len(cells) != int(header.group(1)):
        raise ValueError(f"{path}: {len(cells)} components, header says {header.group(1)}")
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start", help="DEF of the start layout")
    parser.add_argument("final", help="DEF of the changed layout")
    options = parser.parse_args()

    try:
        start = components(options.start)
        final = components(options.final)
    except (OSError, ValueError) as error:
        print(f"components: {error}")
        return 1

    removed = sorted(set(start) - set(final))
    added = sorted(set(final) - set(start))
    swapped = sorted(name for name in start.keys() & final.keys() if start[name][0] != final[name][0])
    moved = sorted(name for name in start.keys() & final.keys()
                   if start[name][0] == final[name][0] and start[name][1] != final[name][1])

    for label, names in (("removed", removed), ("added", added), ("swapped", swapped), ("moved", moved)):
        for name in names[:20]:
            before = " ".join(start[name]) if name in start else "-"
            after = " ".join(final[name]) if name in final else "-"
            print(f"{label:8s} {name}  {before}  ->  {after}")

    print(f"components: {len(start)} in the start, {len(final)} in the final layout, "
          f"{len(removed)} removed, {len(added)} added, {len(swapped)} swapped, {len(moved)} moved or turned")
    return 1 if removed or added or swapped or moved else 0


if __name__ == "__main__":
    sys.exit(main())
