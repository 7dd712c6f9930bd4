#!/usr/bin/env python3
# ===========================================================================
# handoff_manifest.py  Manifest of the hand-off folders
# ===========================================================================

import argparse
import hashlib
import json
import os
import subprocess
import sys


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def git(*arguments):
    result = subprocess.run(["git", *arguments], capture_output=True, text=True)
    if result.returncode != 0:
        raise RuntimeError(f"git {' '.join(arguments)} failed: {result.stderr.strip()}")
    return result.stdout


# Verdict, input hashes and unrun checks of each named run, or of every
# run on record when none is named. A named run without a report is kept
# as None, so the manifest can say that it is missing.
def signoff_records(folder, names):
    if not names:
        names = sorted(os.listdir(folder)) if os.path.isdir(folder) else []
        names = [name for name in names if os.path.isfile(os.path.join(folder, name, "report.json"))]
    records = {}
    for name in names:
        report = os.path.join(folder, name, "report.json")
        if not os.path.isfile(report):
            records[name] = None
            continue
        with open(report) as stream:
            data = json.load(stream)
        records[name] = (data["verdict"], data["inputs"], data.get("not_run", []), data.get("release", False), digest(report))
    return records


def signoff_note(source, source_digest, records):
    notes = []
    for level, record in records.items():
        if record is None:
            continue
        verdict, inputs, not_run = record[:3]
        if source in inputs:
            if inputs[source] == source_digest:
                note = f"source read by the {level} sign-off run, verdict {verdict}"
                if not_run:
                    note += f" with {len(not_run)} checks not run"
                notes.append(note)
            else:
                notes.append(f"source differs from the file that the {level} sign-off run read")
    return "; ".join(notes)


def run_lines(folder, records):
    width = max(len(level) for level in records)
    lines = [f"sign-off runs in {folder}"]
    for level, record in records.items():
        if record is None:
            lines.append(f"{level:<{width}}  no run, {os.path.join(folder, level, 'report.json')} is missing")
            continue
        verdict, _, not_run, release, report_digest = record
        text = f"{level:<{width}}  verdict {verdict}, {'release run' if release else 'not a release run'}"
        if not_run:
            text += f", not run: {', '.join(not_run)}"
        lines.append(f"{text}, report {report_digest[:12]}")
    return lines


def stage_note(stamp):
    if stamp == "-":
        return "repository file"
    if not os.path.isfile(stamp):
        raise RuntimeError(f"input stamp {stamp} is missing")
    return f"stage stamp {stamp} {digest(stamp)[:12]}"


def main():
    parser = argparse.ArgumentParser(description="Writes the manifest of the hand-off folders.")
    parser.add_argument("--out", required=True)
    parser.add_argument("--root", required=True, help="hand-off folder, to which names are relative")
    parser.add_argument("--signoff", required=True, help="folder of the sign-off runs")
    parser.add_argument("--run", action="append", default=[], help="a sign-off run that judged the release")
    parser.add_argument("--level", action="append", required=True, help="a level's hand-off folder")
    parser.add_argument("entries", nargs="+", help="KIND|FILE|SOURCE|STAMP")
    arguments = parser.parse_args()
    entries = arguments.entries

    failures = []
    try:
        records = signoff_records(arguments.signoff, arguments.run)
    except (OSError, ValueError, KeyError) as error:
        failures.append(f"a sign-off report in {arguments.signoff} can't be read: {error}")
        records = {}
    listed = set()
    rows = []

    # Files
    for entry in entries:
        fields = entry.split("|")
        if len(fields) != 4 or fields[0] not in ("copy", "made"):
            failures.append(f"entry not understood: {entry}")
            continue
        kind, path, source, stamp = fields
        listed.add(os.path.normpath(path))
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            failures.append(f"{path} is missing or empty")
            continue
        if not os.path.isfile(source):
            failures.append(f"{source}, the source of {path}, is missing")
            continue
        try:
            stage = stage_note(stamp)
        except RuntimeError as error:
            failures.append(str(error))
            continue

        file_digest = digest(path)
        source_digest = file_digest if kind == "copy" else digest(source)
        if kind == "copy" and digest(source) != file_digest:
            failures.append(f"{path} differs from its source {source}")
            continue

        verb = "copy of" if kind == "copy" else "written from"
        origin = f"{verb} {source}, {stage}"
        judged = signoff_note(source, source_digest, records)
        if judged:
            origin += f"; {judged}"
        rows.append((os.path.relpath(path, arguments.root), os.path.getsize(path), file_digest, origin))

    # Unlisted files in the level folders
    for folder in arguments.level:
        if not os.path.isdir(folder):
            failures.append(f"level folder {folder} is missing")
            continue
        for name in sorted(os.listdir(folder)):
            path = os.path.normpath(os.path.join(folder, name))
            if path not in listed:
                failures.append(f"{path} is in the hand-off folder but in no entry")

    # Checkout
    try:
        commit = git("rev-parse", "HEAD").strip()
        changes = [line[3:] for line in git("status", "--porcelain").splitlines() if line.strip()]
    except (OSError, RuntimeError) as error:
        failures.append(f"the checkout can't be read: {error}")
        commit, changes = "", []

    if failures:
        for failure in failures:
            print(f"FAIL  {failure}", file=sys.stderr)
        if os.path.exists(arguments.out):
            os.remove(arguments.out)
        return 1

    if changes:
        tree = f"not clean, {len(changes)} paths changed or untracked: {', '.join(changes)}"
    else:
        tree = "clean"
    width = max(len(row[0]) for row in rows)
    lines = [
        "Hand-off manifest of the golden-template defect comparator",
        "",
        f"commit  {commit}",
        f"tree    {tree}",
        "",
    ]
    if records:
        lines += run_lines(arguments.signoff, records) + [""]
    lines.append(f"{'file':<{width}}  {'bytes':>10}  sha256")
    for name, size, file_digest, origin in sorted(rows):
        lines.append(f"{name:<{width}}  {size:>10}  {file_digest}")
        lines.append(f"{'':<{width}}  {'':>10}  {origin}")
    with open(arguments.out, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print(f"wrote {arguments.out}: {len(rows)} files, tree {'clean' if not changes else 'not clean'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
