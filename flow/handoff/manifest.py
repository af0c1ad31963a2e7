"""Manifest of the hand-off: every file under the folder with its size and SHA-256, and the commit.

usage: manifest.py FOLDER [REPORT.json ...] > FOLDER/MANIFEST

The manifest leaves itself out. The tree is clean when git reports no change to a tracked file and
no untracked file. Each REPORT.json is a level's sign-off report: its verdict is recorded, and every
input file that it lists must still have the checksum that the sign-off saw, so that the hand-off
comes from the databases that were signed off.
"""

import hashlib
import json
import os
import subprocess
import sys


def git(*arguments):
    return subprocess.run(["git", *arguments], check=True, capture_output=True, text=True).stdout


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: manifest.py FOLDER [REPORT.json ...]")
    folder = sys.argv[1]
    commit = git("rev-parse", "HEAD").strip()
    changes = git("status", "--porcelain").splitlines()

    signoffs = []
    for path in sys.argv[2:]:
        report = json.load(open(path))
        if "verdict" not in report or not report.get("inputs"):
            sys.exit(f"manifest: {path} gives no verdict or no inputs")
        changed = [name for name, digest in report["inputs"].items()
                   if not os.path.exists(name) or sha256(name) != digest]
        if changed:
            sys.exit(f"manifest: {len(changed)} inputs of {path} changed since the sign-off: {', '.join(changed[:3])}")
        signoffs.append(f"# sign-off of {report.get('top', path)}: {report['verdict']}, "
                        f"its {len(report['inputs'])} inputs unchanged")

    files = []
    for root, _, names in os.walk(folder):
        for name in names:
            path = os.path.join(root, name)
            relative = os.path.relpath(path, folder)
            if relative in ("MANIFEST", "MANIFEST.new"):
                continue
            files.append((relative, os.path.getsize(path), sha256(path)))
    if not files:
        sys.exit(f"manifest: no file under {folder}")

    print(f"# Juliet-WSF hand-off, built from commit {commit}")
    if changes:
        print(f"# the tree was not clean: {len(changes)} changed or untracked paths")
        for change in changes:
            print(f"#   {change}")
    else:
        print("# the tree was clean")
    for line in signoffs:
        print(line)
    print("# size (bytes), sha256, file")
    for relative, size, digest in sorted(files):
        print(f"{size:12} {digest}  {relative}")


if __name__ == "__main__":
    main()
