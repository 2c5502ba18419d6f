#!/usr/bin/env python3
"""Hand-off manifest"""

import argparse
import hashlib
import subprocess
import sys
from pathlib import Path


def git(*words):
    result = subprocess.run(["git", *words], capture_output=True, text=True)
    if result.returncode:
        sys.exit(f"handoff_manifest: git {' '.join(words)} failed: {result.stderr.strip()}")
    return result.stdout


def sha256(path):
    digest = hashlib.sha256()
    with path.open("rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=Path)
    parser.add_argument("--require", nargs="*", default=[], help="files that the folder must hold, relative to it")
    args = parser.parse_args()

    # Stop on a missing or empty deliverable
    manifest = args.folder / "MANIFEST"
    files = sorted(path for path in args.folder.rglob("*") if path.is_file() and path != manifest)
    missing = [name for name in args.require if not (args.folder / name).is_file() or not (args.folder / name).stat().st_size]
    for name in missing:
        print(f"handoff_manifest: missing or empty {args.folder / name}")
    if missing:
        sys.exit(1)

    # Name the commit and any file of the checkout that differs from it or is not in it
    commit = git("rev-parse", "HEAD").strip()
    changed = [line[3:] for line in git("status", "--porcelain").splitlines()]
    state = f"dirty, {len(changed)} files differ from the commit: {' '.join(changed)}" if changed else "clean"

    # List each file in the form that sha256sum -c reads
    lines = ["# Hand-off manifest, written by scripts/handoff_manifest.py", f"# commit {commit}", f"# tree {state}"]
    for path in files:
        lines.append(f"{sha256(path)}  {path.relative_to(args.folder)}")
        print(f"handoff_manifest: {path.relative_to(args.folder)}")
    manifest.write_text("\n".join(lines) + "\n")
    print(f"handoff_manifest: {len(files)} files from {commit[:12]} ({'dirty' if changed else 'clean'}) in {manifest}")


if __name__ == "__main__":
    main()
