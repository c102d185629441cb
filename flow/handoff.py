#!/usr/bin/env python3
import argparse
import hashlib
import os
import shutil
import subprocess
import sys


def commit_of_checkout():
    head = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
    changed = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True,
                             text=True, check=True).stdout.strip()
    return head + ("-modified" if changed else "")


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--item", action="append", required=True, help="LEVEL:KIND:PATH")
    arguments = parser.parse_args()

    commit = commit_of_checkout()
    if os.path.exists(arguments.out):
        shutil.rmtree(arguments.out)
    os.makedirs(arguments.out)

    rows = []
    missing = []
    for item in arguments.item:
        level, kind, path = item.split(":", 2)
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            missing.append(path)
            continue
        folder = os.path.join(arguments.out, level)
        os.makedirs(folder, exist_ok=True)
        name = os.path.basename(path)
        if kind.startswith("flat-timing"):
            name = kind.replace("-", "_") + "_" + name
        shutil.copyfile(path, os.path.join(folder, name))
        rows.append((level, kind, os.path.join(level, name), path, digest(path)))

    with open(os.path.join(arguments.out, "MANIFEST.txt"), "w") as handle:
        handle.write(f"Putney-SJA hand-off, built from commit {commit}\n\n")
        handle.write("level        kind             file | built from | sha256\n")
        for level, kind, name, path, sha in rows:
            handle.write(f"{level:12} {kind:16} {name} | {path} | {sha}\n")
    for path in missing:
        print(f"handoff: missing {path}")
    print(f"handoff: {len(rows)} files in {arguments.out} from commit {commit}")
    return 1 if missing else 0


if __name__ == "__main__":
    sys.exit(main())
