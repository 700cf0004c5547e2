#!/usr/bin/env python3
import argparse
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

KINDS = ("changed", "new", "deleted")


class StateError(ValueError):
    pass


def git(*arguments):
    # no optional locks, so that reading the state never rewrites the index of a tree that another run uses
    try:
        result = subprocess.run(["git", "--no-optional-locks", "-C", ROOT, *arguments], capture_output=True, text=True)
    except OSError as error:
        raise StateError(f"git cannot run ({error})") from error
    if result.returncode != 0:
        message = result.stderr.strip().splitlines()
        raise StateError(f"git {arguments[0]} failed in {ROOT}: {message[-1] if message else f'exit {result.returncode}'}")
    return result.stdout


def kind_of(letters):
    if letters == "??" or "A" in letters:
        return "new"
    if "D" in letters:
        return "deleted"
    return "changed"


def state(exclude=()):
    top = git("rev-parse", "--show-toplevel").strip()
    if os.path.realpath(top) != os.path.realpath(ROOT):
        raise StateError(f"{ROOT} is not the top of its own git work tree (that is {top})")
    commit = git("rev-parse", "--short=7", "--verify", "HEAD").strip()
    skipped = {os.path.relpath(os.path.abspath(path), ROOT) for path in exclude}
    entries = git("status", "--porcelain=v1", "-z", "--untracked-files=all").split("\0")
    changed = []
    index = 0
    while index < len(entries):
        entry = entries[index]
        index += 1
        if not entry:
            continue
        if len(entry) < 4 or entry[2] != " ":
            raise StateError(f"unparsed status entry '{entry}'")
        letters, path = entry[:2], entry[3:]
        if "R" in letters or "C" in letters:
            # a rename is given as its new path, with the old one as the next entry
            if index >= len(entries) or not entries[index]:
                raise StateError(f"no source path after '{entry}'")
            if "R" in letters and entries[index] not in skipped:
                changed.append((entries[index], "deleted"))
            index += 1
            letters = "A "
        if path not in skipped:
            changed.append((path, kind_of(letters)))
    return commit, sorted(changed)


def english(items):
    return items[0] if len(items) == 1 else ", ".join(items[:-1]) + " and " + items[-1]


def describe(commit, changed):
    if not changed:
        return f"{commit} with no changes"
    groups = []
    for word in KINDS:
        paths = [path for path, kind in changed if kind == word]
        if paths:
            groups.append(f"{english(paths)} {word}")
    return f"{commit} with {english(groups)}"


def main():
    parser = argparse.ArgumentParser(description="the commit of the work tree and the files that differ from it")
    parser.add_argument("--exclude", nargs="*", default=[], help="files left out of the list")
    args = parser.parse_args()
    try:
        print(describe(*state(args.exclude)))
    except StateError as error:
        print(f"FAIL source-state: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
