#!/usr/bin/env python3
# Released views against their release notes

import argparse
import hashlib
import pathlib
import re
import sys

SECTION = re.compile(r"^Release (\d+\.\d+)\n-+\n", re.M)
ROW = re.compile(r"^``([^`]+)``\s+([\d,]+)\s+([0-9a-f]{64})\s*$", re.M)

# Release 1.0 named its one SPEF once for each corner, and later views name it once.
RENAMED = {"1.0": {f"sfc_{corner}.spef": "sfc.spef" for corner in ("ss", "tt", "ff")}}

# Views whose content records the run that made them
LEFT_OUT = {"MANIFEST": "it records the commit and the sign-off verdict of the run that made it"}


def release_rows(notes, release):
    """The view table of a release's section: name, bytes and sha256."""
    text = notes.read_text()
    starts = list(SECTION.finditer(text))
    for index, match in enumerate(starts):
        if match.group(1) != release:
            continue
        end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
        rows = [(name, int(size.replace(",", "")), digest) for name, size, digest in ROW.findall(text[match.end():end])]
        if not rows:
            raise SystemExit(f"release check {release}: FAIL, the notes give no view table")
        return rows
    raise SystemExit(f"release check {release}: FAIL, the notes have no section for release {release}")


def digest_of(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="Compare rebuilt views with a release's notes")
    parser.add_argument("views", type=pathlib.Path)
    parser.add_argument("--release", required=True)
    parser.add_argument("--notes", type=pathlib.Path, default=pathlib.Path("doc/release_notes.rst"))
    arguments = parser.parse_args()
    name = f"release check {arguments.release}"

    rows = release_rows(arguments.notes, arguments.release)
    renamed = RENAMED.get(arguments.release, {})
    print(f"{name}: {len(rows)} views in the notes, against {arguments.views}")
    failures = 0
    for view, size, digest in rows:
        path = arguments.views / renamed.get(view, view)
        if not path.is_file():
            print(f"{name}: MISSING {view} ({path})")
            failures += 1
            continue
        built_size = path.stat().st_size
        built = digest_of(path)
        if built != digest or built_size != size:
            print(f"{name}: DIFFERS {view}: {built_size:,} bytes, {built[:16]}..., the notes give {size:,}, {digest[:16]}...")
            failures += 1
        elif view in renamed:
            print(f"{name}: {view} as {renamed[view]}, equal")
    for view, reason in LEFT_OUT.items():
        if (arguments.views / view).exists():
            print(f"{name}: {view} left out, since {reason}")
    if failures:
        print(f"{name}: FAIL, {failures} of {len(rows)} views differ from the notes or are missing")
        return 1
    print(f"{name}: PASS, {len(rows)} views equal the notes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
