#!/usr/bin/env python3
# RTL views of a derivative

import argparse
import hashlib
import json
import pathlib
import shutil
import sys


def fail(text):
    print(f"rtl views: FAIL, {text}")
    return 1


def md5(path):
    return hashlib.md5(path.read_bytes()).hexdigest()


def main():
    parser = argparse.ArgumentParser(description="Copy the RTL of a design description into the views")
    parser.add_argument("source", type=pathlib.Path, help="the copy that holds design.json and rtl/")
    parser.add_argument("--stamp", type=pathlib.Path, required=True, help="the synthesis stamp of the layout")
    parser.add_argument("--views", type=pathlib.Path, required=True)
    parser.add_argument("--list", type=pathlib.Path, required=True, help="the file list to write")
    args = parser.parse_args()

    # Read the file list of the design description
    # Its paths name the folder that the copy was made in, which can be another build
    # folder's, so each file is taken by its name under the copy's rtl/.
    description = args.source / "design.json"
    try:
        files = json.loads(description.read_text())["files"]
    except (OSError, ValueError, KeyError) as error:
        return fail(f"{description} gives no file list ({error})")
    names = []
    for entry in files:
        path = pathlib.PurePosixPath(entry)
        if path.parent.name != "rtl":
            return fail(f"{description} lists {entry}, which is not in an rtl folder")
        names.append(path.name)
    folders = sorted({str(pathlib.PurePosixPath(entry).parent.parent) for entry in files})
    print(f"rtl views: {len(names)} files in {description}, written for {', '.join(folders)}")

    # Check each file against the checksum that synthesis of the layout read
    if not args.stamp.is_file():
        return fail(f"{args.stamp} is missing, so the RTL of the layout is not known")
    synthesized = {}
    for line in args.stamp.read_text().splitlines():
        fields = line.split()
        if len(fields) == 2 and pathlib.PurePosixPath(fields[1]).parent.name == "rtl":
            synthesized[pathlib.PurePosixPath(fields[1]).name] = fields[0]
    problems = []
    for name in names:
        path = args.source / "rtl" / name
        if not path.is_file():
            problems.append(f"{path} is missing")
        elif name not in synthesized:
            problems.append(f"{name} is not in {args.stamp}")
        elif md5(path) != synthesized[name]:
            problems.append(f"{path} is not the file that synthesis read")
    for name in sorted(synthesized.keys() - set(names)):
        problems.append(f"{name} was synthesized but is not in {description}")
    for problem in problems:
        print(f"rtl views: {problem}")
    if problems:
        return fail(f"{len(problems)} files differ from the RTL of {args.stamp}")
    for path in sorted((args.source / "rtl").glob("*.v")):
        if path.name not in names:
            print(f"rtl views: {path} is not in the file list and is left out")

    # Copy the files in the order of the list
    target = args.views / "rtl"
    shutil.rmtree(target, ignore_errors=True)
    target.mkdir(parents=True)
    for name in names:
        shutil.copyfile(args.source / "rtl" / name, target / name)
    args.list.write_text("".join(f"rtl/{name}\n" for name in names))
    print(f"rtl views: wrote {target} and {args.list}")
    print(f"rtl views: PASS, {len(names)} files equal to the RTL of {args.stamp}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
