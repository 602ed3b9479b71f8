#!/usr/bin/env python3
# View table for the release notes

import argparse
import hashlib
import pathlib
import re
import sys

VIEW = re.compile(r"^  ([0-9a-f]{64})\s+(\d+)\s+(\S+)$")
NAME_WIDTH = 29
SIZE_WIDTH = 11


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="Print the view table of a manifest in the format of the release notes")
    parser.add_argument("views", type=pathlib.Path, help="the views folder, with its MANIFEST")
    args = parser.parse_args()

    # Read the view lines of the manifest
    manifest = args.views / "MANIFEST"
    if not manifest.is_file():
        print(f"view table: FAIL, {manifest} is missing, so make views has not run", file=sys.stderr)
        return 1
    rows = []
    in_views = False
    for line in manifest.read_text().splitlines():
        if line.startswith("views ("):
            in_views = True
        elif in_views and not line.strip():
            break
        elif in_views:
            match = VIEW.match(line)
            if not match:
                print(f"view table: FAIL, {manifest}: can't parse '{line}'", file=sys.stderr)
                return 1
            rows.append((match.group(3), int(match.group(2)), match.group(1)))
    if not rows:
        print(f"view table: FAIL, {manifest} lists no views", file=sys.stderr)
        return 1

    # Check that the files are still those of the manifest
    stale = 0
    for name, size, digest in rows:
        path = args.views / name
        if not path.is_file():
            print(f"view table: {path} is missing", file=sys.stderr)
            stale += 1
        elif path.stat().st_size != size or sha256(path) != digest:
            print(f"view table: {path} has changed since the manifest was written", file=sys.stderr)
            stale += 1
    if stale:
        print(f"view table: FAIL, {stale} views differ from {manifest}", file=sys.stderr)
        return 1

    # Print the table
    width = max(NAME_WIDTH, max(len(name) + 4 for name, _, _ in rows))
    rule = f"{'=' * width}  {'=' * SIZE_WIDTH}  {'=' * 64}"
    print(rule)
    print(f"{'view':<{width}}  {'bytes':<{SIZE_WIDTH}}  sha256")
    print(rule)
    for name, size, digest in rows:
        print(f"{'``' + name + '``':<{width}}  {size:>{SIZE_WIDTH},}  {digest}")
    print(rule)
    print(f"view table: {len(rows)} views of {manifest}", file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
