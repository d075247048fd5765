#!/usr/bin/env python3
import argparse
import hashlib
import os
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]


def fail(message):
    sys.exit("manifest: " + message)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*words):
    result = subprocess.run(["git", "-C", str(ROOT), *words], capture_output=True, text=True)
    if result.returncode != 0:
        fail("git %s fails: %s" % (" ".join(words), result.stderr.strip()))
    return result.stdout


def main():
    parser = argparse.ArgumentParser(description="Manifest of the hand-off set.")
    parser.add_argument("--version", required=True)
    parser.add_argument("--root", required=True, help="the hand-off folder, which the paths are relative to")
    parser.add_argument("--out", required=True)
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()

    root = Path(args.root).resolve()
    missing = [name for name in args.files if not Path(name).is_file()]
    if missing:
        fail("missing from the set: %s" % ", ".join(missing))
    paths = [Path(name).resolve() for name in args.files]
    outside = [str(path) for path in paths if root not in path.parents]
    if outside:
        fail("outside %s: %s" % (args.root, ", ".join(outside)))

    # Source state
    commit = git("rev-parse", "HEAD").strip()
    changed = git("status", "--porcelain").strip()

    lines = [
        "# Albiorix-SQM hand-off set, written by flow/manifest.py",
        "# version %s" % args.version,
        "# commit %s%s" % (commit, " with uncommitted changes" if changed else ""),
        "# sha256, size in bytes and path of every file",
    ]
    for path in sorted(set(paths)):
        lines.append("%s %d %s" % (sha256(path), path.stat().st_size, path.relative_to(root).as_posix()))
    text = "\n".join(lines) + "\n"

    # Other files in the folder, such as those of an older flow, are
    # reported and left out.
    listed = set(paths) | {Path(args.out).resolve()}
    for path in sorted(root.rglob("*")):
        if path.is_file() and path not in listed and not path.name.endswith(".new"):
            print("manifest: %s is not part of the set" % path, file=sys.stderr)

    if Path(args.out).is_file() and Path(args.out).read_text() == text:
        return
    temporary = args.out + ".new"
    with open(temporary, "w") as handle:
        handle.write(text)
    os.replace(temporary, args.out)


if __name__ == "__main__":
    main()
