#!/usr/bin/env python3
# =============================================================================
# eco_sources.py    Points a patched design description at its copy
# =============================================================================
"""Rewrite the design description in a patched copy of the sources so that
every file it names that exists in the copy is taken from there.

usage: eco_sources.py COPY_DIR
"""

import json
import os
import sys


def relocate(value, root):
    if isinstance(value, str):
        candidate = os.path.join(root, value)
        return candidate if os.path.isfile(candidate) else value
    if isinstance(value, list):
        return [relocate(item, root) for item in value]
    if isinstance(value, dict):
        return {key: relocate(item, root) for key, item in value.items()}
    return value


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__.strip())
    root = sys.argv[1].rstrip("/")
    path = os.path.join(root, "design.json")
    with open(path) as handle:
        design = json.load(handle)

    for key in ("files", "model"):
        design[key] = relocate(design[key], root)
    design["bench"]["files"] = relocate(design["bench"]["files"], root)

    # Every RTL and bench file must now come from the copy
    missing = [name for name in design["files"] + design["bench"]["files"]
               if not name.startswith(root + "/")]
    if missing:
        sys.exit(f"eco sources: not in {root}: {', '.join(missing)}")

    with open(path, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"eco sources: {len(design['files'])} RTL and "
          f"{len(design['bench']['files'])} bench files from {root}")


if __name__ == "__main__":
    main()
