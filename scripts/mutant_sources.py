#!/usr/bin/env python3
# ===========================================================================
# mutant_sources.py  RTL copies of chosen sign-off mutants
# ===========================================================================

import argparse
import difflib
import os
import shutil
import sys

# ---------------------------------------------------------------------------
# Changes
# ---------------------------------------------------------------------------

# Each change is rewritten as RTL from the one that the sign-off mutants
# check printed in runs L6 and T4, keyed by the level and number there. An
# edit names a line, the text it must hold and the text that replaces it
# (None deletes the line), so a source that has moved stops the run instead
# of mutating the wrong place. A stuck register output becomes its readers
# seeing the stuck value, and a lost reset a register of its own without one.

CHANGES = {
    "lane_14": {
        "rtl/lane/gtc_lane_packer.sv": [
            (156, "      row_end_record[REC_LAST]                 = held_last;",
                  "      row_end_record[REC_LAST]                 = 1'b1;"),
        ],
    },
    "lane_20": {
        "rtl/lane/gtc_lane_correlator.sv": [
            (67, "                && (window_column >= COL_BITS'(W))",
                 "                && (window_column >= COL_BITS'(3))"),
        ],
    },
    "lane_91": {
        "rtl/lane/gtc_lane_packer.sv": [
            (88, "      if (pixel_sol) begin",
                 "      if (!pixel_sol) begin"),
        ],
    },
    "lane_97": {
        "rtl/lane/gtc_lane_window.sv": [
            (101, "  assign preread_beat = in_lb_valid && (in_lb_sol || (preread_left != 3'd0));",
                  "  assign preread_beat = in_lb_valid && (in_lb_sol || ((preread_left | 3'b010) != 3'd0));"),
            (107, "      preread_left <= in_lb_sol ? 3'(H - 1) : preread_left - 3'd1;",
                  "      preread_left <= in_lb_sol ? 3'(H - 1) : (preread_left | 3'b010) - 3'd1;"),
        ],
    },
    "lane_99": {
        "rtl/lane/gtc_lane_window.sv": [
            (196, "      window_column <= '0;", None),
            (199, "      window_column <= column_next;", None),
            (204, "  end",
                  "  end\n"
                  "\n"
                  "  always_ff @(posedge clk_window) begin\n"
                  "    window_column <= column_next;\n"
                  "  end"),
        ],
    },
    "top_11": {
        "rtl/top/gtc_word_sync_status.sv": [
            (5, "module gtc_word_sync #(",
                "module gtc_word_sync_status #("),
            (71, "  assign capture = request_seen & ~acknowledge;",
                 "  assign capture = request_seen & acknowledge;"),
        ],
        "rtl/top/gtc_top.sv": [
            (145, "  gtc_word_sync #(",
                  "  gtc_word_sync_status #("),
        ],
    },
    "top_94": {
        "rtl/top/gtc_defect_merge.sv": [
            (310, "      dr_valid     <= 1'b0;", None),
            (316, "        dr_valid    <= spare_valid | emit;", None),
            (326, "  end",
                  "  end\n"
                  "\n"
                  "  always_ff @(posedge clk) begin\n"
                  "    if (output_open) begin\n"
                  "      dr_valid <= spare_valid | emit;\n"
                  "    end\n"
                  "  end"),
        ],
    },
    "top_101": {
        "rtl/top/gtc_row_sequencer.sv": [
            (176, "      tr_valid <= 1'b0;", None),
            (182, "      tr_valid <= process_enable;", None),
            (185, "  end",
                  "  end\n"
                  "\n"
                  "  always_ff @(posedge clk) begin\n"
                  "    tr_valid <= process_enable;\n"
                  "  end"),
        ],
    },
    "top_108": {
        "rtl/top/gtc_row_sequencer.sv": [
            (80, "  logic       process_fire;",
                 "  logic       process_fire;\n"
                 "  logic       read_enable_held;\n"
                 "\n"
                 "  assign read_enable = 1'b1;"),
            (118, "      read_enable    <= 1'b0;",
                  "      read_enable_held <= 1'b0;"),
            (123, "      read_enable    <= read_fire;",
                  "      read_enable_held <= read_fire;"),
        ],
    },
    "top_110": {
        "rtl/lane/gtc_lane_correlator.sv": [
            (67, "                && (window_column >= COL_BITS'(W))",
                 "                && 1'b1"),
        ],
    },
}

# top_11 changes u_status_sync alone, so that instance gets its own module.
COPIES = {
    "top_11": {"rtl/top/gtc_word_sync_status.sv": "rtl/top/gtc_word_sync.sv"},
}

# ---------------------------------------------------------------------------
# Proofs
# ---------------------------------------------------------------------------

# One proof for each row: the change, the design it is compared in and the
# module it alters. Kinds: original is the unchanged RTL, survivor a change
# that no bench run caught, control a caught one that the proof has to find
# different. gtc_top boxes the lanes, gtc_top_flat holds their RTL, and a
# design named after a module is that module alone.

PROOFS = [
    ("lane_original", "original", None, "gtc_lane", "gtc_lane"),
    ("lane_14", "control", "lane_14", "gtc_lane", "gtc_lane_packer"),
    ("lane_20", "survivor", "lane_20", "gtc_lane", "gtc_lane_correlator"),
    ("lane_91", "survivor", "lane_91", "gtc_lane", "gtc_lane_packer"),
    ("lane_97", "survivor", "lane_97", "gtc_lane", "gtc_lane_window"),
    ("lane_99", "survivor", "lane_99", "gtc_lane", "gtc_lane_window"),
    ("top_110", "survivor", "top_110", "gtc_lane", "gtc_lane_correlator"),
    ("top_original", "original", None, "gtc_top", "gtc_top"),
    ("top_94", "control", "top_94", "gtc_top", "gtc_defect_merge"),
    ("top_11", "survivor", "top_11", "gtc_top", "gtc_word_sync (u_status_sync)"),
    ("top_101", "survivor", "top_101", "gtc_top", "gtc_row_sequencer"),
    ("top_108", "survivor", "top_108", "gtc_top", "gtc_row_sequencer"),
    ("sequencer_original", "original", None, "gtc_row_sequencer", "gtc_row_sequencer"),
    ("sequencer_101", "survivor", "top_101", "gtc_row_sequencer", "gtc_row_sequencer"),
    ("flat_original", "original", None, "gtc_top_flat", "gtc_top"),
    ("flat_91", "survivor", "lane_91", "gtc_top_flat", "gtc_lane_packer"),
    ("flat_97", "survivor", "lane_97", "gtc_top_flat", "gtc_lane_window"),
    ("flat_99", "survivor", "lane_99", "gtc_top_flat", "gtc_lane_window"),
    ("flat_101", "survivor", "top_101", "gtc_top_flat", "gtc_row_sequencer"),
]

MUTANTS = [
    {"name": name, "kind": kind, "level": level, "module": module,
     "edits": CHANGES.get(change, {}), "copies": COPIES.get(change, {})}
    for name, kind, change, level, module in PROOFS
]

# ---------------------------------------------------------------------------
# Sources of a level
# ---------------------------------------------------------------------------

# The same order as synthesis: the package, the other common files, then
# the design's folders. gtc_top takes the lane's own file only for its
# ports, and a single module takes the package and its own file.
FOLDERS = {
    "gtc_lane": ["rtl/lane"],
    "gtc_top": ["rtl/top"],
    "gtc_top_flat": ["rtl/top", "rtl/lane"],
}
UNITS = {"gtc_row_sequencer": "rtl/top/gtc_row_sequencer.sv"}


def level_sources(root, level):
    if level in UNITS:
        return [os.path.join(root, name) for name in ("rtl/common/gtc_pkg.sv", UNITS[level])]
    common = sorted(os.listdir(os.path.join(root, "rtl/common")))
    files = ["rtl/common/gtc_pkg.sv"]
    files += [f"rtl/common/{name}" for name in common if name != "gtc_pkg.sv" and name.endswith(".sv")]
    for folder in FOLDERS[level]:
        names = sorted(os.listdir(os.path.join(root, folder)))
        files += [f"{folder}/{name}" for name in names if name.endswith(".sv")]
    if level == "gtc_top":
        files.append("rtl/lane/gtc_lane.sv")
    return [os.path.join(root, name) for name in files]


# ---------------------------------------------------------------------------
# Writing one mutant
# ---------------------------------------------------------------------------

def apply_edits(lines, edits, path):
    result = list(lines)
    for number, old, new in sorted(edits, reverse=True):
        if number < 1 or number > len(result):
            sys.exit(f"{path}:{number}: no such line")
        if result[number - 1].rstrip("\n") != old:
            sys.exit(f"{path}:{number}: expected '{old}', found '{result[number - 1].rstrip()}'")
        if new is None:
            del result[number - 1]
        else:
            result[number - 1:number] = [line + "\n" for line in new.split("\n")]
    return result


def write_mutant(mutant, out_dir):
    source_rtl = os.path.join(out_dir, "rtl")
    if os.path.exists(source_rtl):
        shutil.rmtree(source_rtl)
    shutil.copytree("rtl", source_rtl)

    for new_file, template in mutant["copies"].items():
        shutil.copyfile(template, os.path.join(out_dir, new_file))

    changes = []
    for path, edits in mutant["edits"].items():
        target = os.path.join(out_dir, path)
        with open(target) as stream:
            before = stream.readlines()
        after = apply_edits(before, edits, path)
        with open(target, "w") as stream:
            stream.writelines(after)
        origin = mutant["copies"].get(path, path)
        with open(origin) as stream:
            original = stream.readlines()
        changes += difflib.unified_diff(original, after, origin, path)

    with open(os.path.join(out_dir, "change.diff"), "w") as stream:
        stream.writelines(changes)
    with open(os.path.join(out_dir, "sources.f"), "w") as stream:
        stream.write("\n".join(level_sources(out_dir, mutant["level"])) + "\n")

    if mutant["kind"] != "original" and not changes:
        sys.exit(f"{mutant['name']}: the edits change nothing")


# ---------------------------------------------------------------------------
# Command line
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="RTL copies of sign-off mutants")
    commands = parser.add_subparsers(dest="command", required=True)
    listing = commands.add_parser("list", help="name:level of every mutant, or one field of one")
    listing.add_argument("name", nargs="?")
    listing.add_argument("field", nargs="?", default="kind")
    writing = commands.add_parser("write", help="the mutated RTL, its diff and source list")
    writing.add_argument("name")
    writing.add_argument("out_dir")
    arguments = parser.parse_args()

    by_name = {mutant["name"]: mutant for mutant in MUTANTS}
    if arguments.name is not None and arguments.name not in by_name:
        sys.exit(f"unknown mutant {arguments.name}")
    if arguments.command == "list":
        if arguments.name is None:
            print(" ".join(f"{mutant['name']}:{mutant['level']}" for mutant in MUTANTS))
        else:
            print(by_name[arguments.name][arguments.field])
        return

    os.makedirs(arguments.out_dir, exist_ok=True)
    write_mutant(by_name[arguments.name], arguments.out_dir)


if __name__ == "__main__":
    main()
