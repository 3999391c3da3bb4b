#!/usr/bin/env python3
# ==============================================================================
# handoff.py : hand-off folder with view checks and a manifest
# ==============================================================================

import argparse
import datetime
import hashlib
import os
import re
import shutil
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
LEVELS = ("lnb_part", "lnb_top")


def git(*args):
    return subprocess.run(["git", "-C", ROOT, *args], capture_output=True, text=True, check=True).stdout


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def recorded_runs(commit):
    """Runs of the run table whose source is this commit."""
    table = os.path.join(ROOT, "runs", "runs.rst")
    if not os.path.isfile(table):
        return []
    text = open(table).read()
    rows = re.findall(r"^\s*\* - (\S+)\n\s+- \S+\n\s+- (\S+)", text, re.M)
    return [run for run, source in rows if re.fullmatch(r"[0-9a-f]{7,40},?", source)
            and commit.startswith(source.rstrip(","))]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--runs", default="", help="run names of the build, if known")
    parser.add_argument("files", nargs="+", help="NAME=SOURCE, NAME relative to the hand-off folder")
    args = parser.parse_args()

    pairs = []
    for item in args.files:
        name, _, source = item.partition("=")
        if not name or not source:
            sys.exit(f"handoff: {item} is not NAME=SOURCE")
        if not os.path.isfile(source):
            sys.exit(f"handoff: {source} is missing")
        pairs.append((name, source))

    # The folder is written aside and swapped in whole, so that a failed run
    # leaves no mix of old and new files.
    out = os.path.abspath(args.out)
    if os.path.isdir(out) and os.listdir(out) and not os.path.isfile(os.path.join(out, "manifest.txt")):
        sys.exit(f"handoff: {out} holds files but no manifest, so it is no hand-off folder to replace")
    partial = out + ".partial"
    shutil.rmtree(partial, ignore_errors=True)
    os.makedirs(partial)
    for name, source in pairs:
        target = os.path.join(partial, name)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        shutil.copyfile(source, target)

    # Views as handed over, each level's three corners read by OpenSTA
    failed = []
    for level in LEVELS:
        report = os.path.join(partial, f"{level}_views_check.txt")
        with open(report, "w") as handle:
            check = subprocess.run([sys.executable, os.path.join(HERE, "check_views.py"),
                                    "--views", partial, "--cell", level],
                                   stdout=handle, stderr=subprocess.STDOUT, text=True)
        print(open(report).read())
        if check.returncode != 0:
            failed.append(level)
        pairs.append((os.path.basename(report), "scripts/handoff/check_views.py"))

    # Manifest
    commit = git("rev-parse", "HEAD").strip()
    changes = [line for line in git("status", "--porcelain").splitlines() if line]
    runs = args.runs.split() or recorded_runs(commit)
    lines = [
        "Harpalyke-LNB hand-off",
        "",
        f"commit    {commit}",
        "tree      " + (f"dirty, {len(changes)} files changed or untracked" if changes else "clean"),
    ]
    lines += [f"          {change}" for change in changes]
    lines += [
        "runs      " + (" ".join(runs) if runs else "not recorded"),
        "written   " + datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%d %H:%M UTC"),
        "views     " + ("check FAIL: " + " ".join(failed) if failed else "check PASS at both levels"),
        "",
        "Files, as sha256sum writes them (check with sha256sum -c in this folder)",
        "",
    ]
    for name, source in sorted(pairs):
        lines.append(f"{sha256(os.path.join(partial, name))}  {name}")
    lines += ["", "Sources", ""]
    width = max(len(name) for name, _ in pairs)
    for name, source in sorted(pairs):
        lines.append(f"{name:<{width}}  {source}")
    with open(os.path.join(partial, "manifest.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")

    shutil.rmtree(out, ignore_errors=True)
    os.rename(partial, out)
    print(f"handoff: {len(pairs) + 1} files in {out}")
    if failed:
        sys.exit(f"handoff: the views of {' '.join(failed)} fail their check")


if __name__ == "__main__":
    main()
