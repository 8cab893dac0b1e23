#!/usr/bin/env python3
"""Design description of the patched sources.

Rewrites the copy's design.json in place, so that the file is generated and
never edited by hand. Sign-off reads every path of a design.json from the
project's root, not from the file's own folder, so each path into one of the
copied folders is given the copy's prefix. Paths outside them (the
specification, the flow settings and the constraints) stay as they are.
"""

import argparse
import json
import pathlib
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", type=pathlib.Path, help="design.json of the copy")
    parser.add_argument("--prefix", required=True, help="the copy's path from the project's root")
    parser.add_argument("--folders", nargs="+", required=True, help="folders that the copy holds")
    args = parser.parse_args()

    copy = args.design.parent
    folders = tuple(folder.rstrip("/") + "/" for folder in args.folders)
    moved = []
    missing = []

    # Give each copied file the copy's path
    def rewrite(value):
        if isinstance(value, dict):
            return {key: rewrite(item) for key, item in value.items()}
        if isinstance(value, list):
            return [rewrite(item) for item in value]
        if isinstance(value, str) and value.startswith(folders):
            if not (copy / value).exists():
                missing.append(value)
            moved.append(value)
            return f"{args.prefix}/{value}"
        return value

    design = rewrite(json.loads(args.design.read_text()))

    # Stop on a name that the copy lacks
    if missing:
        sys.exit(f"eco: design.json names files that the copy lacks: {' '.join(missing)}")

    args.design.write_text(json.dumps(design, indent=2) + "\n")
    print(f"eco: design.json gives {len(moved)} paths into the copy under {args.prefix}")


if __name__ == "__main__":
    main()
