#!/usr/bin/env python3
import argparse
import hashlib
import os
import re
import sys
import textwrap

import source_state

LINE = re.compile(r"^([0-9a-f]{64})  (\S+)$")
NOTE = re.compile(r"^# (run|source): (.+)$")
TABLE_BEGIN = ".. view checksums, written by scripts/handoff_sums.py (make handoff-sums-table); edit the list, not the table"
TABLE_END = ".. end of the view checksums"


class ListError(ValueError):
    pass


def fail(message):
    print(f"FAIL handoff-sums: {message}")
    sys.exit(1)


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def read_list(path):
    if not os.path.isfile(path):
        raise ListError(f"missing list {path}")
    sums = {}
    notes = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            note = NOTE.match(line)
            if note:
                notes[note.group(1)] = note.group(2)
                continue
            if line.startswith("#"):
                continue
            match = LINE.match(line)
            if not match:
                raise ListError(f"{path} line {number} is not parsed: '{line}'")
            view = match.group(2)
            if view.startswith("/") or ".." in view.split("/"):
                raise ListError(f"{path} line {number} names {view}, not a path inside the hand-off folder")
            if view in sums:
                raise ListError(f"{path} names {view} twice")
            sums[view] = match.group(1)
    if not sums:
        raise ListError(f"{path} names no view")
    return sums, notes


def write(root, out, views, run, source):
    if len(set(views)) != len(views):
        fail("a view is named twice")
    problems = []
    for view in views:
        path = os.path.join(root, view)
        if not os.path.isfile(path):
            problems.append(f"missing view {path}")
        elif os.path.getsize(path) == 0:
            problems.append(f"empty view {path}")
    if problems:
        fail(", ".join(problems))
    if source is None:
        try:
            source = source_state.describe(*source_state.state())
        except source_state.StateError as error:
            fail(f"no commit for the list: {error}")

    lines = [f"# SHA-256 of the hand-off views in {root}, written by scripts/handoff_sums.py",
             f"# run: {run}", f"# source: {source}"]
    lines += [f"{digest(os.path.join(root, view))}  {view}" for view in sorted(views)]
    with open(out + ".part", "w") as handle:
        handle.write("\n".join(lines) + "\n")
    os.replace(out + ".part", out)
    print(f"PASS handoff-sums: {len(views)} views of {root} in {out}, source {source}")


def compare(reference_path, candidate_path):
    try:
        reference, reference_notes = read_list(reference_path)
        candidate, candidate_notes = read_list(candidate_path)
    except ListError as error:
        fail(error)
    for name, path, notes in (("reference", reference_path, reference_notes),
                              ("candidate", candidate_path, candidate_notes)):
        print(f"{name} {path}: {notes.get('run', 'no run named')}, source {notes.get('source', 'not named')}")

    findings = []
    for view in sorted(set(reference) | set(candidate)):
        if view not in candidate:
            findings.append(("missing", view))
        elif view not in reference:
            findings.append(("extra", view))
        elif reference[view] != candidate[view]:
            findings.append(("differs", view))
    for word, view in findings:
        print(f"{word:8} {view}")
    same = len(reference) - sum(1 for word, _ in findings if word != "extra")
    if findings:
        count = "1 view does not" if len(findings) == 1 else f"{len(findings)} views do not"
        fail(f"{count} match, {same} of {len(reference)} the same: " + ", ".join(f"{view} {word}" for word, view in findings))
    print(f"PASS handoff-sums: all {len(reference)} views the same")


def table(list_path, copy_path, doc_path):
    try:
        sums, notes = read_list(list_path)
    except ListError as error:
        fail(error)
    for key in ("run", "source"):
        if key not in notes:
            fail(f"{list_path} does not name its {key}")
    with open(doc_path) as handle:
        doc = handle.read().split("\n")
    if doc.count(TABLE_BEGIN) != 1 or doc.count(TABLE_END) != 1:
        fail(f"{doc_path} does not hold exactly one pair of the table's comment lines")
    begin, end = doc.index(TABLE_BEGIN), doc.index(TABLE_END)
    if end < begin:
        fail(f"{doc_path} has the table's end before its beginning")

    with open(list_path) as handle:
        text = handle.read()
    if os.path.abspath(copy_path) != os.path.abspath(list_path):
        with open(copy_path, "w") as handle:
            handle.write(text)

    width = max(len(view) for view in sums) + 4
    rule = "=" * width + "  " + "=" * 64
    sentence = (f"The sums below are those of the views of {notes['run']} (commit {notes['source']}). "
                f"The list is kept in {copy_path}.")
    rows = [TABLE_BEGIN, "", *textwrap.wrap(sentence, width=78, break_on_hyphens=False), "",
            rule, f"{'View':{width}}  SHA-256", rule]
    rows += [f"{'``' + view + '``':{width}}  {sums[view]}" for view in sorted(sums)]
    rows += [rule, "", TABLE_END]
    with open(doc_path, "w") as handle:
        handle.write("\n".join(doc[:begin] + rows + doc[end + 1:]))
    print(f"PASS handoff-sums: {len(sums)} views of {list_path} in {doc_path}")


def main():
    parser = argparse.ArgumentParser(description="SHA-256 lists of the hand-off views")
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("write", help="list the views' sums")
    command.add_argument("--root", required=True, help="the hand-off folder, which the paths are relative to")
    command.add_argument("--out", required=True)
    command.add_argument("--run", required=True, help="the run that built the views, as the list names it")
    command.add_argument("--source", help="the commit and changed files, when not those of this work tree")
    command.add_argument("views", nargs="+")
    command = commands.add_parser("compare", help="name every view that differs, is missing or is extra")
    command.add_argument("reference")
    command.add_argument("candidate")
    command = commands.add_parser("table", help="copy a list and render it in a document")
    command.add_argument("list")
    command.add_argument("--copy", required=True, help="where the list is kept beside the document")
    command.add_argument("--doc", required=True)
    args = parser.parse_args()

    if args.command == "write":
        write(args.root, args.out, args.views, args.run, args.source)
    elif args.command == "compare":
        compare(args.reference, args.candidate)
    else:
        table(args.list, args.copy, args.doc)


if __name__ == "__main__":
    main()
