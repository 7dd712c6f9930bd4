#!/usr/bin/env python3
# ===========================================================================
# crossings_doc.py  Crossing congestion table from the top's global route
# ===========================================================================

import argparse
import os
import re
import subprocess
import sys

HEADER = ["channel", "layer", "dir", "box (um)", "gcells", "tracks", "blocked", "wires",
          "use %", "overflow", "full %"]
ROW = re.compile(
    r"^(?P<channel>\S.*?)\s+(?P<layer>met\d)\s+(?P<dir>[HV])\s+"
    r"(?:(?P<box>-?[\d.]+,-?[\d.]+ -?[\d.]+,-?[\d.]+)\s+)?"
    r"(?P<gcells>\d+)\s+(?P<tracks>\d+)\s+(?P<blocked>\d+)\s+(?P<wires>\d+)\s+"
    r"(?P<use>[\d.]+|inf|Inf)\s+(?P<overflow>\d+)\s+(?P<full>\d+)$")
TOTAL = re.compile(r"^total overflow (\d+) tracks$")

# The layout's own inputs, whose local changes the header names
SOURCES = ["rtl", "constraints", "flow", "tools/synth.tcl", "tools/hooks", "tools/tools.mk"]


class ReportError(Exception):
    pass


# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

def read_report(path):
    if not os.path.isfile(path):
        raise ReportError(f"{path} is missing; run the top's global route first")
    with open(path) as handle:
        lines = [line.rstrip("\n") for line in handle]

    rules = [index for index, line in enumerate(lines) if line and set(line) == {"-"}]
    if len(rules) != 3:
        raise ReportError(f"{path}: expected three rules of dashes, found {len(rules)}")
    if rules[0] == 0 or lines[rules[0] - 1].split() != " ".join(HEADER).split():
        raise ReportError(f"{path}: the column heads are not those of the crossing report")

    def rows(first, last):
        found = []
        for number in range(first, last):
            match = ROW.match(lines[number])
            if not match:
                raise ReportError(f"{path}:{number + 1}: can't read the line '{lines[number]}'")
            found.append(match.groupdict())
        return found

    channels = rows(rules[0] + 1, rules[1])
    die = rows(rules[1] + 1, rules[2])
    if not channels:
        raise ReportError(f"{path} lists no channel")
    if not die or any(row["channel"] != "whole die" for row in die):
        raise ReportError(f"{path}: the rows under the channels are not the whole die by layer")

    tail = [line for line in lines[rules[2] + 1:] if line.strip()]
    match = TOTAL.match(tail[0]) if len(tail) == 1 else None
    if not match:
        raise ReportError(f"{path} does not end with the line 'total overflow N tracks'")
    total = int(match.group(1))
    if total != sum(int(row["overflow"]) for row in die):
        raise ReportError(f"{path}: the total overflow {total} is not the sum of the die's layers")
    return channels, die, total


def stage_note(report, stage, previous):
    report_time = os.path.getmtime(report)
    if previous and os.path.isfile(previous) and os.path.getmtime(previous) > report_time:
        raise ReportError(f"{report} is older than {previous}; run the top's global route again")
    name = os.path.splitext(os.path.basename(stage))[0]
    if os.path.isfile(stage) and os.path.getmtime(stage) >= report_time:
        return f"The route then saved the {name} stage."
    return f"This route stopped without saving the {name} stage, as it does when a channel overflows."


def commit(sources):
    try:
        sha = subprocess.run(["git", "rev-parse", "--short=12", "HEAD"], check=True,
                             capture_output=True, text=True).stdout.strip()
        changed = subprocess.run(["git", "diff", "--name-only", "HEAD", "--", *sources], check=True,
                                 capture_output=True, text=True).stdout.split()
        changed += subprocess.run(["git", "ls-files", "--others", "--exclude-standard", "--", *sources],
                                  check=True, capture_output=True, text=True).stdout.split()
    except (OSError, subprocess.CalledProcessError) as error:
        raise ReportError(f"can't read the commit: {error}")
    return f"{sha} with local changes to {', '.join(changed)}" if changed else sha


# ---------------------------------------------------------------------------
# reStructuredText
# ---------------------------------------------------------------------------

def paragraph(text):
    lines = []
    current = ""
    for word in text.split():
        if current and len(current) + 1 + len(word) > 76:
            lines.append(current)
            current = word
        else:
            current = f"{current} {word}" if current else word
    return lines + [current, ""]


def simple_table(caption, header, rows, numbers):
    widths = [max(len(row[index]) for row in [header] + rows) for index in range(len(header))]
    rule = "   " + "  ".join("=" * width for width in widths)

    def line(row):
        cells = [cell.rjust(width) if index in numbers else cell.ljust(width)
                 for index, (width, cell) in enumerate(zip(widths, row))]
        return ("   " + "  ".join(cells)).rstrip()

    return [f".. table:: {caption}", "", rule, line(header), rule] + [line(row) for row in rows] + [rule, ""]


# Without a release the title and opening stay as the earlier releases'
# documents have them.
def document(report, channels, die, total, origin, settings):
    run = settings.run
    rule = ".. " + "=" * 75
    name = f"Crossing Congestion of Release {settings.release}" if settings.release else "Crossing Congestion"
    lines = [rule, f".. {os.path.basename(settings.output)}  Congestion of every crossing from the global route",
             rule, "", "=" * len(name), name, "=" * len(name), ""]
    if settings.release:
        frequency = 1000 / float(settings.period)
        lines += paragraph(
            f"Release {settings.release} of the GTC is the {frequency:.2f} MHz grade, with its core "
            f"clock at {settings.period} ns. The table below gives the use of every crossing of the "
            f"top by the global route of run {run}.")
    lines += paragraph(
        f"This table is generated by scripts/crossings_doc.py from {report} at commit "
        f"{commit(settings.sources)}. It is rewritten by make {settings.target} and is not edited by hand.")
    route = f"of run {run} " if run else ""
    lines += paragraph(
        f"The top's global route {route}writes this report before its repair. {origin} A "
        "channel is a gap that the buses between the top and the lanes cross, found from the "
        "placed macros. Tracks are those of the layer over the channel's gcells, and blocked "
        "tracks are taken by obstructions, power straps and layer adjustments. Use is the share "
        "of the remaining tracks that routed wires take. Overflow counts tracks over the "
        "adjusted capacity.")
    lines += ["1 Channels", "==========", ""]
    lines += paragraph(
        "The congestion of each channel by layer and direction is listed below, with the whole "
        "die by layer and the total overflow at the end.")

    rows = []
    for row in channels + die:
        rows.append([row["channel"], row["layer"], row["dir"], f"{int(row['tracks']):,}",
                     f"{int(row['blocked']):,}", f"{int(row['wires']):,}", row["use"], row["overflow"]])
    rows.append(["total", "", "", "", "", "", "", str(total)])
    lines += simple_table("Congestion by channel and layer",
                          ["Channel", "Layer", "Dir", "Tracks", "Blocked", "Wires", "Use %", "Overflow"],
                          rows, numbers={3, 4, 5, 6, 7})
    return lines


# ---------------------------------------------------------------------------
# Command line
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Crossing congestion document from the global route's report")
    parser.add_argument("report", help="crossing report, such as build/gtc_top/reports/crossings.txt")
    parser.add_argument("output")
    parser.add_argument("--stage", required=True, help="database that the global route saves")
    parser.add_argument("--previous", help="database that the global route starts from")
    parser.add_argument("--run", help="name of the run in the run table")
    parser.add_argument("--release", help="release of a speed grade, such as 3.0, with --period and --run")
    parser.add_argument("--period", help="core clock period of the grade in ns")
    parser.add_argument("--target", default="crossings-doc", help="make target that rewrites the document")
    parser.add_argument("--sources", nargs="+", default=SOURCES,
                        help="the layout's inputs, whose local changes the header names")
    arguments = parser.parse_args()

    given = [arguments.release, arguments.period]
    if any(given) and not (all(given) and arguments.run):
        parser.error("--release and --period go together, and with --run")
    try:
        if arguments.period and float(arguments.period) <= 0:
            raise ValueError
    except ValueError:
        parser.error(f"--period {arguments.period} is not a period in ns")

    try:
        channels, die, total = read_report(arguments.report)
        origin = stage_note(arguments.report, arguments.stage, arguments.previous)
        lines = document(arguments.report, channels, die, total, origin, arguments)
    except ReportError as error:
        print(f"crossings_doc: {error}", file=sys.stderr)
        return 1
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines).rstrip() + "\n")
    print(f"crossings_doc: wrote {arguments.output}, {len(channels)} channel rows, total overflow {total}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
