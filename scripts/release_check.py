#!/usr/bin/env python3
# Released views against their release notes

import argparse
import hashlib
import os
import pathlib
import re
import sys

SECTION = re.compile(r"^Release (\d+\.\d+)\n-+\n", re.M)
BORDER = re.compile(r"^=+( +=+)+\s*$")
ROW = re.compile(r"^``([^`]+)``\s+([\d,]+)\s+([0-9a-f]{64})\s*$")
FOLDER = re.compile(r"``(build/[^`]+/views)/?``")
LAYOUT_ROW = "final DEF, GDS"
SHORT_DIGEST = re.compile(r"``([0-9a-f]{8,64})(?:\.\.\.)?``")

# Release 1.0 named its one SPEF once for each corner, and later views name it once.
RENAMED = {"1.0": {f"sfc_{corner}.spef": "sfc.spef" for corner in ("ss", "tt", "ff")}}

# Views whose content records the run that made them
LEFT_OUT = {"MANIFEST": "it records the commit and the sign-off verdict of the run that made it"}


def fail(name, reason):
    raise SystemExit(f"{name}: FAIL, {reason}")


def section_lines(notes, release, name):
    text = notes.read_text()
    starts = list(SECTION.finditer(text))
    for index, match in enumerate(starts):
        if match.group(1) == release:
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            return text[match.end():end].splitlines()
    fail(name, f"the notes have no section for release {release}")


def tables(lines):
    """Simple tables of a section: the text before each, its header and its rows."""
    found = []
    index = 0
    text_start = 0
    while index < len(lines):
        if not BORDER.match(lines[index]):
            index += 1
            continue
        header = lines[index + 1] if index + 1 < len(lines) else ""
        close = index + 3
        while close < len(lines) and not BORDER.match(lines[close]):
            close += 1
        found.append({"before": lines[text_start:index], "header": header.split(),
                      "rows": lines[index + 3:close]})
        index = close + 1
        text_start = index
    return found


def view_table(table, name):
    rows = []
    for line in table["rows"]:
        match = ROW.match(line)
        if not match:
            fail(name, f"can't read the view table's row {line.strip()!r}")
        view, size, digest = match.groups()
        rows.append((view, int(size.replace(",", "")), digest))
    if not rows:
        fail(name, "the notes give an empty view table")
    return rows


def pick_table(view_tables, views, chosen, name):
    """The one view table of a section, or the one that the text before it gives to a folder."""
    wanted = chosen or views
    if len(view_tables) == 1 and not chosen:
        return view_tables[0]
    for table in view_tables:
        folders = FOLDER.findall("\n".join(table["before"]))
        if folders and os.path.normpath(folders[-1]) == os.path.normpath(wanted):
            return table
    fail(name, f"the notes give {len(view_tables)} view tables, and none for {os.path.normpath(wanted)}")


def layout_digests(section_tables, rows, name):
    """The final DEF and GDS digests of the figure column whose GDS is the view table's."""
    columns = []
    for table in section_tables:
        if table["header"][:1] != ["figure"]:
            continue
        for line in table["rows"]:
            if not line.startswith(LAYOUT_ROW):
                continue
            digests = SHORT_DIGEST.findall(line[len(LAYOUT_ROW):])
            if not digests or len(digests) % 2:
                fail(name, f"can't read the row {line.strip()!r}")
            columns += [digests[index:index + 2] for index in range(0, len(digests), 2)]
    if not columns:
        return None
    gds_rows = [digest for view, _, digest in rows if view.endswith(".gds")]
    if len(gds_rows) != 1:
        fail(name, f"the notes give final DEF and GDS checksums, and the view table has {len(gds_rows)} GDS rows")
    gds_digest = gds_rows[0]
    for def_digest, gds in columns:
        if gds_digest.startswith(gds):
            return def_digest, gds
    given = ", ".join(gds for _, gds in columns)
    fail(name, f"the final GDS of the notes ({given}) is not the GDS of the view table ({gds_digest[:8]})")


def digest_of(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def compare_views(rows, views, renamed, name):
    failures = 0
    for view, size, digest in rows:
        path = views / renamed.get(view, view)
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
    return failures


def compare_layout(layout, digests, name):
    failures = 0
    for file, digest in zip(("final.def", "final.gds"), digests):
        path = layout / file
        if not path.is_file():
            print(f"{name}: MISSING {file} ({path})")
            failures += 1
            continue
        built = digest_of(path)
        if built.startswith(digest):
            print(f"{name}: {file} {built[:16]}... begins with the notes' {digest}")
        else:
            print(f"{name}: DIFFERS {file}: {built[:16]}..., the notes give {digest}...")
            failures += 1
    return failures


def main():
    parser = argparse.ArgumentParser(description="Compare rebuilt views with a release's notes")
    parser.add_argument("views", type=pathlib.Path)
    parser.add_argument("--release", required=True)
    parser.add_argument("--notes", type=pathlib.Path, default=pathlib.Path("doc/release_notes.rst"))
    parser.add_argument("--layout", type=pathlib.Path,
                        help="folder of the final DEF and GDS, compared with the notes' figure row if they give one")
    parser.add_argument("--table", help="views folder that names the table, instead of the views given")
    arguments = parser.parse_args()
    name = f"release check {arguments.release}"

    # Find the release's view table
    section_tables = tables(section_lines(arguments.notes, arguments.release, name))
    view_tables = [table for table in section_tables if table["header"][:1] == ["view"]]
    if not view_tables:
        fail(name, "the notes give no view table")
    if len(view_tables) > 1:
        name = f"{name} ({os.path.normpath(arguments.table or arguments.views)})"
    table = pick_table(view_tables, str(arguments.views), arguments.table, name)
    rows = view_table(table, name)

    # Compare every view of the table
    renamed = RENAMED.get(arguments.release, {})
    print(f"{name}: {len(rows)} views in the notes, against {arguments.views}")
    failures = compare_views(rows, arguments.views, renamed, name)
    for view, reason in LEFT_OUT.items():
        if (arguments.views / view).exists():
            print(f"{name}: {view} left out, since {reason}")

    # Compare the final DEF and GDS where the notes give their checksums
    digests = layout_digests(section_tables, rows, name)
    compared = 0
    if digests and arguments.layout:
        failures += compare_layout(arguments.layout, digests, name)
        compared = 2
    elif digests:
        print(f"{name}: final DEF and GDS not compared, since no layout folder was given")
    elif arguments.layout:
        print(f"{name}: the notes give no final DEF and GDS checksums")

    if failures:
        print(f"{name}: FAIL, {failures} of {len(rows) + compared} files differ from the notes or are missing")
        return 1
    layout = f", final DEF and GDS equal the notes' {digests[0]}, {digests[1]}" if compared else ""
    print(f"{name}: PASS, {len(rows)} views equal the notes{layout}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
