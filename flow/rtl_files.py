#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

COMMENTS = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)
MODULE = re.compile(r"^\s*module\s+(\w+)", re.M)
PACKAGE = re.compile(r"^\s*package\s+(\w+)", re.M)


def main():
    parser = argparse.ArgumentParser(description="List the RTL files under one top module, packages first.")
    parser.add_argument("top")
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--box", action="append", default=[], help="a module whose own file is listed but not what it holds")
    args = parser.parse_args()

    modules, packages, texts = {}, [], {}
    for path in sorted(glob.glob(os.path.join(args.rtl, "*.sv"))):
        with open(path) as handle:
            text = COMMENTS.sub(" ", handle.read())
        texts[path] = text
        if PACKAGE.search(text):
            packages.append(path)
        for name in MODULE.findall(text):
            if name in modules:
                sys.exit(f"rtl_files: module {name} is declared in {modules[name]} and {path}")
            modules[name] = path
    if args.top not in modules:
        sys.exit(f"rtl_files: no module {args.top} in {args.rtl}")

    # A module counts as used wherever its name stands as a word in the code of a listed file.
    listed, pending = [], [args.top]
    while pending:
        name = pending.pop()
        path = modules[name]
        if path in listed:
            continue
        listed.append(path)
        if name in args.box:
            continue
        words = set(re.findall(r"\w+", texts[path]))
        pending.extend(sorted(other for other in modules if other in words and other != name))

    print(" ".join(packages + sorted(set(listed) - set(packages))))


if __name__ == "__main__":
    main()
