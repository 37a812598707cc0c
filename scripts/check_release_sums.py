#!/usr/bin/env python3
# ==============================================================================
# check_release_sums.py    Rebuilt files against a release record
# ==============================================================================
"""Usage: check_release_sums.py RECORD [--root DIR]

RECORD holds sha256sum lines ("<sum>  <path>") with paths relative to the
project root, and comment lines that begin with #. Every listed file under
DIR (the current folder by default) must have its recorded sum.
"""

import argparse
import hashlib
import os
import re
import sys

RECORD_LINE = re.compile(r"([0-9a-f]{64}) [ *](\S.*)")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_record(path):
    entries = []
    problems = []
    try:
        with open(path, encoding="utf-8") as record:
            lines = record.read().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        return [], [f"cannot read record {path}: {error}"]

    for number, line in enumerate(lines, 1):
        if line.startswith("#"):
            continue
        match = RECORD_LINE.fullmatch(line)
        if not match:
            problems.append(f"{path}:{number}: not a sha256sum line: '{line}'")
            continue
        digest, name = match.groups()
        # Escaped names (sha256sum's leading backslash) and paths outside the
        # root would make the check read another file than the release's
        if os.path.isabs(name) or ".." in name.split("/") or "\\" in name:
            problems.append(f"{path}:{number}: path must be relative to the root: '{name}'")
            continue
        entries.append((digest, name))

    names = [name for _, name in entries]
    for name in sorted({name for name in names if names.count(name) > 1}):
        problems.append(f"{path}: {name} is listed more than once")
    if not entries and not problems:
        problems.append(f"{path} lists no file")
    return entries, problems


def main():
    parser = argparse.ArgumentParser(description="Check files against a release record of SHA-256 sums.")
    parser.add_argument("record", help="release record, sha256sum lines")
    parser.add_argument("--root", default=".", help="folder the record's paths start from")
    args = parser.parse_args()

    entries, problems = read_record(args.record)
    for problem in problems:
        print(f"FAIL  {problem}")

    # Per file
    differing = 0
    width = max((len(name) for _, name in entries), default=0)
    for recorded, name in entries:
        path = os.path.join(args.root, name)
        try:
            actual = sha256(path)
        except OSError as error:
            print(f"FAIL  {name:<{width}}  recorded {recorded[:12]}  cannot read: {error.strerror}")
            differing += 1
            continue
        if actual == recorded:
            print(f"PASS  {name:<{width}}  recorded {recorded[:12]}  built {actual[:12]}")
        else:
            print(f"FAIL  {name:<{width}}  recorded {recorded[:12]}  built {actual[:12]}")
            differing += 1

    # Verdict
    print(f"FIGURE release_files_checked {len(entries)}")
    print(f"FIGURE release_files_differing {differing}")
    if problems or differing:
        print(f"release sums: FAIL, {differing} of {len(entries)} files differ from {args.record}"
              + (f", {len(problems)} record problems" if problems else ""))
        sys.exit(1)
    print(f"release sums: PASS, all {len(entries)} files equal to {args.record}")


if __name__ == "__main__":
    main()
