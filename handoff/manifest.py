#!/usr/bin/env python3
# Hand-off manifest

import argparse
import hashlib
import json
import os
import subprocess
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*args):
    return subprocess.run(["git", *args], check=True, capture_output=True, text=True).stdout


# Find the verdict and the checksums that sign-off read
def signoff_report(path):
    if not os.path.exists(path):
        return None, {}, f"{path} is missing"
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        return None, {}, f"{path} can't be read ({error})"
    runs = report if isinstance(report, list) else [report]
    runs = [run for run in runs if isinstance(run, dict) and run.get("verdict")]
    if not runs:
        return None, {}, f"{path} holds no verdict"
    return runs[-1]["verdict"], runs[-1].get("inputs", {}), None


def main():
    parser = argparse.ArgumentParser(description="Write the manifest of the hand-off views")
    parser.add_argument("--output", required=True)
    parser.add_argument("--report", required=True, help="the sign-off's report.json")
    parser.add_argument("--sources", nargs="+", required=True, help="final database, DEF and GDS, and the other sources of views")
    parser.add_argument("--signed", nargs="+", default=[], help="sources that must equal what sign-off read")
    parser.add_argument("--checks", nargs="*", default=[], help="logs of the view checks")
    parser.add_argument("--views", nargs="+", required=True)
    args = parser.parse_args()

    problems = []
    lines = ["Hand-off views of sfc", ""]

    # Record the commit
    commit = git("rev-parse", "HEAD").strip()
    changed = [line for line in git("status", "--porcelain").splitlines() if line.strip()]
    if changed:
        lines.append(f"commit {commit}, work tree dirty ({len(changed)} files changed or untracked):")
        lines += [f"  {line}" for line in changed]
    else:
        lines.append(f"commit {commit}, work tree clean")
    lines.append("")

    # Record the sign-off verdict
    verdict, inputs, missing = signoff_report(args.report)
    if verdict is None:
        lines.append(f"sign-off verdict: none, {missing}")
        problems.append(f"no sign-off verdict: {missing}")
    else:
        lines.append(f"sign-off verdict: {verdict} (last verdict in {args.report})")
        if verdict != "PASS":
            lines.append("these views are NOT signed off, since only PASS signs a layout off")
            problems.append(f"the sign-off verdict is {verdict}, not PASS")
    lines.append("")

    # Compare the sources with what sign-off read
    lines.append("sources:")
    for source in args.sources:
        digest = sha256(source)
        key = os.path.normpath(source)
        if key not in inputs:
            note = "sign-off lists no checksum"
            if source in args.signed:
                problems.append(f"{source}: the sign-off report lists no checksum for it")
        elif inputs[key] == digest:
            note = "as sign-off read it"
        else:
            note = "NOT the file that sign-off read"
            if source in args.signed:
                problems.append(f"{source} differs from the file that sign-off read")
        lines.append(f"  {digest}  {source}  ({note})")
    sources = {os.path.normpath(source) for source in args.sources}
    for path, digest in sorted(inputs.items()):
        if path in sources:
            continue
        if not os.path.exists(path):
            lines.append(f"  note: {path}, which sign-off read, is gone")
        elif sha256(path) != digest:
            lines.append(f"  note: {path} has changed since sign-off read it")
    lines.append("")

    # List the views by their path in the manifest's folder
    lines.append("views (sha256, bytes, file):")
    folder = os.path.dirname(os.path.abspath(args.output))
    for view in args.views:
        lines.append(f"  {sha256(view)}  {os.path.getsize(view):>10}  {os.path.relpath(os.path.abspath(view), folder)}")
    lines.append("")

    # Add the view checks
    if args.checks:
        lines.append("checks:")
        for log in args.checks:
            with open(log) as handle:
                last = handle.read().strip().splitlines()[-1:] or ["(empty log)"]
            lines.append(f"  {os.path.basename(log)}: {last[0]}")
            if "PASS" not in last[0]:
                problems.append(f"{log} ends without a pass")
        lines.append("")

    with open(args.output, "w") as handle:
        handle.write("\n".join(lines))
    print(f"manifest: wrote {args.output}, {len(args.views)} views, sign-off verdict {verdict or 'missing'}")
    for problem in problems:
        print(f"manifest: FAIL, {problem}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
