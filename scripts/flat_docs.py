#!/usr/bin/env python3
# ===========================================================================
# flat_docs.py  Feedthrough list and budget tables from flat runs
# ===========================================================================

import argparse
import csv
import os
import sys
from collections import defaultdict

LANES = ["u_lane0", "u_lane1", "u_lane2", "u_lane3"]


class RunError(Exception):
    pass


# ---------------------------------------------------------------------------
# Run results
# ---------------------------------------------------------------------------

class Run:
    def __init__(self, folder):
        self.folder = folder
        self.summary = self.read_summary()
        for key in ("corner", "mode", "commit", "top stage", "top wires", "verdict"):
            if key not in self.summary:
                raise RunError(f"{self.path('summary.txt')} has no line '{key}'")

    def path(self, name):
        return os.path.join(self.folder, name)

    def read_summary(self):
        path = self.path("summary.txt")
        if not os.path.isfile(path):
            raise RunError(f"{path} is missing; run the flat timing target first")
        summary = {}
        with open(path) as handle:
            for line in handle:
                if not line.strip():
                    break
                key, value = line[:24].strip(), line[25:].strip()
                if not key or not value:
                    raise RunError(f"{path}: can't read the line '{line.rstrip()}'")
                summary[key] = value
        return summary

    def table(self, name, columns):
        path = self.path(name)
        if not os.path.isfile(path):
            raise RunError(f"{path} is missing; the run was made by an older script")
        with open(path, newline="") as handle:
            rows = list(csv.DictReader(handle))
        missing = [column for column in columns if rows and column not in rows[0]]
        if not rows or missing:
            raise RunError(f"{path} has no rows or lacks the columns {', '.join(missing)}")
        return rows

    @property
    def corner(self):
        return self.summary["corner"].split()[0]

    @property
    def wires(self):
        return self.summary["top wires"].split()[0]

    @property
    def mode(self):
        return MODES.get(self.summary["mode"], self.summary["mode"])

    def setting(self):
        return f"{self.mode} mode, with the top at its {self.summary['top stage']} stage and {self.wires} wires"

    def description(self):
        return f"the {self.corner} corner in {self.setting()}"

    def faults(self):
        path = self.path("summary.txt")
        with open(path) as handle:
            lines = handle.read().splitlines()
        if "Faults" not in lines:
            return []
        return [line for line in lines[lines.index("Faults") + 1:] if line.strip()]


def commits(runs):
    found = sorted({run.summary["commit"] for run in runs})
    return " and ".join(found)


# ---------------------------------------------------------------------------
# reStructuredText
# ---------------------------------------------------------------------------

def is_number(text):
    try:
        float(text)
        return True
    except ValueError:
        return text == "--"


# A simple table under a table directive, numbers to the right
def simple_table(caption, header, rows):
    widths = [len(cell) for cell in header]
    for row in rows:
        widths = [max(width, len(cell)) for width, cell in zip(widths, row)]
    rule = "   " + "  ".join("=" * width for width in widths)

    def line(row):
        cells = []
        for index, (width, cell) in enumerate(zip(widths, row)):
            right = index > 0 and is_number(cell)
            cells.append(cell.rjust(width) if right else cell.ljust(width))
        return ("   " + "  ".join(cells)).rstrip()

    lines = [f".. table:: {caption}", "", rule, line(header), rule]
    lines += [line(row) for row in rows]
    lines += [rule, ""]
    return lines


def title(text, mark):
    return [text, mark * len(text), ""]


def banner(name, description):
    rule = ".. " + "=" * 75
    return [rule, f".. {name}  {description}", rule, ""]


def paragraph(text):
    words = text.split()
    lines = []
    current = ""
    for word in words:
        if current and len(current) + 1 + len(word) > 76:
            lines.append(current)
            current = word
        else:
            current = f"{current} {word}" if current else word
    if current:
        lines.append(current)
    return lines + [""]


def literal(text):
    return f"``{text}``"


def words(items):
    items = list(items)
    if len(items) < 2:
        return "".join(items)
    return ", ".join(items[:-1]) + " and " + items[-1]


def net_name(net):
    if net["bit"] == "valid":
        return f"the valid of {net['bus']} slot {net['slot']}"
    return f"{net['bus']} slot {net['slot']} bit {net['bit']}"


MODES = {"func": "function", "shift": "shift"}
NUMBERS = ["no", "one", "two", "three", "four", "five", "six", "seven", "eight", "nine"]


def count(number):
    return NUMBERS[number] if number < len(NUMBERS) else str(number)


def bus_label(name):
    bus, _, slot = name.partition(" slot ")
    return f"{literal(bus)} slot {slot}" if slot else literal(bus)


def lane_number(name):
    return name.replace("u_lane", "") if name.startswith("u_lane") else name


def write(path, lines):
    with open(path, "w") as handle:
        handle.write("\n".join(lines).rstrip() + "\n")


# Title and opening of a speed grade's document. Without a release both
# stay as the earlier releases' documents have them.
class Grade:
    def __init__(self, release, period, run, target):
        self.release = release
        self.period = period
        self.run = run
        self.target = target

    def title(self, text):
        text = f"{text} of Release {self.release}" if self.release else text
        return ["=" * len(text), text, "=" * len(text), ""]

    def opening(self, figures):
        if not self.release:
            return []
        frequency = 1000 / float(self.period)
        return paragraph(
            f"Release {self.release} of the GTC is the {frequency:.2f} MHz grade, with its core clock "
            f"at {self.period} ns. {figures}")


# ---------------------------------------------------------------------------
# Feedthrough list
# ---------------------------------------------------------------------------

SEGMENT_COLUMNS = ["bus", "slot", "segment", "where", "delay", "budget", "margin", "flag"]
PATH_COLUMNS = ["slot", "startpoint", "endpoint", "arrival", "slack"]
NET_COLUMNS = ["bus", "slot", "bit", "source", "crossed", "destination", "pin", "source_delay",
               "crossing_1", "crossing_2", "crossing_3", "destination_delay", "destination_budget",
               "margin", "slack", "flag"]


def feedthrough_list(run, output, script, grade):
    segments = run.table("feedthrough.csv", SEGMENT_COLUMNS)
    paths = run.table("feedthrough_paths.csv", PATH_COLUMNS)
    nets = run.table("feedthrough_nets.csv", NET_COLUMNS)

    timed = [net for net in nets if net["flag"] not in ("unloaded", "no path")]
    unloaded = [net for net in nets if net["flag"] == "unloaded"]
    pathless = [net for net in nets if net["flag"] == "no path"]
    over = [net for net in nets if net["flag"] == "OVER"]
    if not timed:
        raise RunError("the run timed no feedthrough net")

    lines = banner(os.path.basename(output), "Every feedthrough net with its segment delays")
    lines += grade.title("Feedthrough List")
    lines += grade.opening(
        f"The list below gives every feedthrough net of the top of run {grade.run} with its "
        "segment delays against the segment budgets of that period.")
    lines += paragraph(
        f"This list is generated by {script} from the flat timing run at {run.description()}, "
        f"at commit {commits([run])}. It is rewritten by make {grade.target} and is not edited "
        f"by hand.")
    shapes = []
    for bus, direction in (("ftw", "westward"), ("fte", "eastward")):
        slots = {net["slot"] for net in nets if net["bus"] == bus}
        data = {net["bit"] for net in nets if net["bus"] == bus and net["bit"] != "valid"}
        shapes.append(f"{count(len(slots))} slots of {len(data)} data bits and a valid {direction}")
    lines += paragraph(
        f"The {literal('ftw_')} and {literal('fte_')} buses carry {len(nets)} nets at the top, "
        f"{shapes[0]} and {shapes[1]}. Slot k leaves its source lane as slot 0, crosses k "
        "lanes and ends at the writeback collector (ftw) or the defect merge (fte). Each net is "
        "timed as the worst path through it and split at the lane pins it passes. A lane pin's "
        "time is taken at the leaf pin that drives it, so the wire beyond the pin counts to the "
        "next segment.")

    # Budgets
    lines += title("1 Budgets", "=")
    budgets = {}
    for row in segments:
        budgets.setdefault((row["segment"], row["slot"] if row["segment"] == "destination" else ""),
                           row["budget"])
    lines += paragraph("The segment budgets that the run applied are listed below.")
    rows = [["source", "--", budgets.get(("source", ""), "--")],
            ["crossing, each", "--", budgets.get(("crossing", ""), "--")]]
    for slot in sorted({key[1] for key in budgets if key[0] == "destination"}):
        rows.append(["destination", slot, budgets[("destination", slot)]])
    lines += simple_table("Segment budgets (ns)", ["Segment", "Slot", "Budget"], rows)

    # Worst path of each slot
    lines += title("2 Worst path of each slot", "=")
    lines += paragraph(
        "The worst path of each slot is split into its segments below. The margin is the "
        "budget less the delay.")
    rows = [[row["bus"], row["slot"], row["segment"], row["where"], row["delay"],
             row["budget"], row["margin"], row["flag"]] for row in segments]
    lines += simple_table("Segments of the worst path of each slot (ns)",
                          ["Bus", "Slot", "Segment", "Where", "Delay", "Budget", "Margin", "Flag"], rows)
    lines += paragraph("The start and end of each of these paths are listed below.")
    rows = [[row["slot"], literal(row["startpoint"]), literal(row["endpoint"]), row["arrival"],
             row["slack"]] for row in paths]
    lines += simple_table("Worst path of each slot (ns)",
                          ["Slot", "Startpoint", "Endpoint", "Arrival", "Slack"], rows)

    # Every net
    lines += title("3 Every net", "=")
    tightest = defaultdict(lambda: None)
    for net in timed:
        for kind, columns in (("source", ["source_delay"]),
                              ("crossing", ["crossing_1", "crossing_2", "crossing_3"]),
                              ("destination", ["destination_delay"])):
            for column in columns:
                if net[column] != "--":
                    value = float(net[column])
                    if tightest[kind] is None or value > tightest[kind][0]:
                        tightest[kind] = (value, net)
    summary = []
    for kind in ("source", "crossing", "destination"):
        value, net = tightest[kind]
        summary.append(f"the longest {kind} segment takes {value:.3f} ns ({net_name(net)})")
    lines += paragraph(
        f"Of the {len(nets)} nets, {len(timed)} are timed and {len(over)} have a segment over "
        f"its budget. Over all nets, {', '.join(summary[:2])} and {summary[2]}.")
    if over:
        lines += paragraph(f"The nets over budget are {words(net_name(net) for net in over)}.")
    if pathless:
        lines += paragraph(
            f"No timed path was found through {words(net_name(net) for net in pathless)}, "
            "although each has a load at the top. The run counts this as a fault.")
    if unloaded:
        lines += paragraph(
            f"The nets at {words(literal(net['pin']) for net in unloaded)} have no load at the "
            "top, because the collector reads only the valid of slot 0. They are listed but "
            "not timed.")
    lines += paragraph(
        "Every net is listed below. Source and Crossed name lanes by number, the crossings in "
        "the order they are passed. Margin is the smallest of the net's segments.")
    rows = []
    for net in nets:
        crossed = net["crossed"].replace("u_lane", "") if net["crossed"] != "--" else "--"
        destination = net["destination"] if net["destination"] != "--" else "none"
        rows.append([net["bus"], net["slot"], net["bit"], lane_number(net["source"]), crossed,
                     destination, net["source_delay"], net["crossing_1"], net["crossing_2"],
                     net["crossing_3"], net["destination_delay"], net["destination_budget"],
                     net["margin"], net["slack"], net["flag"]])
    lines += simple_table("Segment delays of every feedthrough net (ns)",
                          ["Bus", "Slot", "Bit", "Source", "Crossed", "To", "Source", "Cross 1",
                           "Cross 2", "Cross 3", "Dest", "Budget", "Margin", "Slack", "Flag"], rows)
    write(output, lines)


# ---------------------------------------------------------------------------
# Budget tables
# ---------------------------------------------------------------------------

LANE_COLUMNS = ["bus", "dir", "minimum", "maximum", "latest", "latest_margin", "latest_flag",
                "latest_pin", "earliest", "earliest_margin", "earliest_flag", "earliest_pin", "allowed"]
TOP_COLUMNS = ["ports", "dir", "clock", "bits", "minimum", "maximum", "bound"]


def pin_lane(pin):
    return lane_number(pin.split("/")[0]) if pin and pin != "--" else "--"


def budgets_document(slow, fast, output, script, grade):
    if slow.corner == fast.corner or slow.summary["mode"] != fast.summary["mode"]:
        raise RunError("the budget tables need a slow and a fast run of the same mode")
    late = slow.table("port_budgets.csv", LANE_COLUMNS)
    early = {row["bus"]: row for row in fast.table("port_budgets.csv", LANE_COLUMNS)}
    top = fast.table("top_budgets.csv", TOP_COLUMNS)
    if [row["bus"] for row in late] != list(early):
        raise RunError("the two runs have different rows of lane ports")

    lines = banner(os.path.basename(output), "Lane and top port budgets against flat timing")
    lines += grade.title("Port Budgets")
    lines += grade.opening(
        f"The tables below set the lane port budgets of that period against flat timing of the "
        f"top of run {grade.run} and list the top's own port budgets.")
    if slow.setting() == fast.setting():
        runs = f"of the {slow.corner} and {fast.corner} corners in {slow.setting()}"
    else:
        runs = f"at {slow.description()} and at {fast.description()}"
    lines += paragraph(
        f"These tables are generated by {script} from the flat timing runs {runs}, at commit "
        f"{commits([slow, fast])}. They are rewritten by make {grade.target} and are not edited "
        "by hand.")
    lines += paragraph(
        "Every lane port has a latest and an earliest time, counted from the mean clock "
        "arrival at the lane's own registers. The flat runs time the top with its four lanes "
        "as their routed netlists and set the figures of every lane position against these "
        "budgets. A row is broken where one position is outside its budget.")

    # Lane budgets
    lines += title("1 Lane ports", "=")
    lines += paragraph(
        f"The latest figure comes from the {slow.corner} run. For an input it is the latest "
        "arrival at the lane's first loads. For an output it is the time that the path beyond "
        "the pin takes, counted as the output delay is. The earliest figure comes from the "
        f"{fast.corner} run and is the earliest arrival at the lane's pin. An input is broken "
        "when it arrives before its minimum delay. An output is broken when it changes before "
        "the negative of its minimum delay, so an output minimum of 0 means that the output "
        "never changes before the clock edge.")
    lines += paragraph(
        "The lane budgets and figures of each bus are listed below, with the lane of the worst "
        "and of the earliest figure. A slot of a feedthrough bus has a row of its own.")
    rows = []
    broken = []
    for row in late:
        other = early[row["bus"]]
        for side, source, flag in (("latest", row, row["latest_flag"]),
                                   ("earliest", other, other["earliest_flag"])):
            if flag == "BROKEN":
                corner = slow.corner if side == "latest" else fast.corner
                broken.append([bus_label(row["bus"]), side, corner, literal(source[side + "_pin"]),
                               f"{-float(source[side + '_margin']):.3f}"])
        flags = sorted({flag for flag in (row["latest_flag"], other["earliest_flag"]) if flag})
        rows.append([bus_label(row["bus"]), row["dir"], other["minimum"], row["maximum"],
                     row["latest"], pin_lane(row["latest_pin"]), row["latest_margin"],
                     other["earliest"], pin_lane(other["earliest_pin"]), other["earliest_margin"],
                     ", ".join(flags)])
    lines += simple_table(
        "Lane port budgets and figures over the four positions (ns)",
        ["Bus", "Dir", "Min", "Max", "Latest", "Lane", "Margin", "Earliest", "Lane", "Margin", "Flag"],
        rows)
    if broken:
        lines += paragraph(f"The {len(broken)} broken budgets are listed below.")
        lines += simple_table("Broken lane budgets",
                              ["Bus", "Side", "Corner", "Pin", "Over by (ns)"], broken)
    else:
        lines += paragraph("No lane budget is broken.")
    untimed = [row["bus"] for row in late
               if row["latest_flag"] == "untimed" or early[row["bus"]]["earliest_flag"] == "untimed"]
    if untimed:
        reasons = {
            "test_mode": f"The top holds {literal('test_mode')} low in function mode.",
            "scan_en": f"The top has no hold check from {literal('scan_en')}, which it bounds "
                       "with a maximum delay instead.",
        }
        text = [f"The rows of {words(bus_label(bus) for bus in untimed)} are flagged untimed, "
                "because no timed path reaches them on that side."]
        if fast.summary["mode"] == "func":
            text += [reasons[bus] for bus in untimed if bus in reasons]
        lines += paragraph(" ".join(text))

    # Outputs against the top's hold requirement
    allowed = [row for row in early.values() if row["dir"] == "out" and row["allowed"] != "--"]
    if allowed:
        lines += paragraph(
            "For outputs the fast run also gives the largest minimum output delay that the top's "
            "hold requirement beyond the pin allows. Where it is below the lane's minimum, the "
            "top relies on the lane's actual delays rather than on its budget. These figures are "
            "listed below for information and are not judged.")
        rows = [[bus_label(row["bus"]), row["minimum"], row["allowed"],
                 "yes" if float(row["allowed"]) >= float(row["minimum"]) else "no"]
                for row in allowed]
        lines += simple_table("Outputs against the top's hold requirement (ns)",
                              ["Bus", "Min", "Allowed", "Covered"], rows)

    # Top budgets
    lines += title("2 Top ports", "=")
    lines += paragraph(
        f"The top's own port budgets in {fast.mode} mode are listed below, as the "
        "flat run read them from the top's constraints. They count from the mean clock "
        "arrival at the top's registers. A bound is a maximum delay from the pin that "
        "ignores clock latency, for the resets and the scan enable.")
    rows = [[literal(row["ports"]), row["dir"], row["clock"], row["bits"], row["minimum"],
             row["maximum"], row["bound"]] for row in top]
    lines += simple_table("Top port budgets (ns)",
                          ["Ports", "Dir", "Clock", "Bits", "Min", "Max", "Bound"], rows)

    # Run verdicts
    lines += title("3 Runs", "=")
    lines += paragraph("The verdicts of the two runs are listed below.")
    rows = []
    for run in (slow, fast):
        rows.append([run.corner, run.mode, run.summary["top stage"], run.wires,
                     run.summary.get("port budget rows", "--"),
                     run.summary.get("minimum budget rows", "--"), run.summary["verdict"]])
    lines += simple_table("Flat runs behind these tables",
                          ["Corner", "Mode", "Top stage", "Wires", "Latest rows", "Earliest rows",
                           "Verdict"], rows)
    write(output, lines)


# ---------------------------------------------------------------------------
# Command line
# ---------------------------------------------------------------------------

def main():
    options = argparse.ArgumentParser(add_help=False)
    options.add_argument("--release", help="release of a speed grade, such as 3.0")
    options.add_argument("--period", help="core clock period of the grade in ns")
    options.add_argument("--run", dest="layout_run", help="name of the top's layout run in the run table")
    options.add_argument("--target", help="make target that rewrites the document")

    parser = argparse.ArgumentParser(description="Documents from the results of flat timing runs")
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("feedthrough", parents=[options], help="feedthrough list from one flat run")
    command.add_argument("run", help="results folder of the flat run, such as build/flat/slow_func")
    command.add_argument("output")
    command = commands.add_parser("budgets", parents=[options], help="budget tables from a slow and a fast flat run")
    command.add_argument("slow")
    command.add_argument("fast")
    command.add_argument("output")
    arguments = parser.parse_args()

    given = [arguments.release, arguments.period, arguments.layout_run]
    if any(given) and not all(given):
        parser.error("--release, --period and --run go together")
    try:
        if arguments.period and float(arguments.period) <= 0:
            raise ValueError
    except ValueError:
        parser.error(f"--period {arguments.period} is not a period in ns")
    default = {"feedthrough": "feedthrough-list", "budgets": "budgets-doc"}[arguments.command]
    grade = Grade(arguments.release, arguments.period, arguments.layout_run, arguments.target or default)

    script = "scripts/flat_docs.py"
    try:
        if arguments.command == "feedthrough":
            feedthrough_list(Run(arguments.run), arguments.output, script, grade)
        else:
            budgets_document(Run(arguments.slow), Run(arguments.fast), arguments.output, script, grade)
    except (RunError, KeyError, ValueError) as error:
        print(f"flat_docs: {error}", file=sys.stderr)
        return 1
    print(f"flat_docs: wrote {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
