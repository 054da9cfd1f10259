#!/usr/bin/env python3
"""Write a copy of a module with one text substitution and a new module name."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--module", required=True, help="module name in the source")
    parser.add_argument("--rename", required=True, help="module name in the copy")
    parser.add_argument("--find", required=True, help="text that must occur exactly once")
    parser.add_argument("--replace", required=True)
    args = parser.parse_args()

    with open(args.source) as f:
        text = f.read()

    found = text.count(args.find)
    if found != 1:
        sys.exit(f"mutate: '{args.find}' occurs {found} times in {args.source}, expected once")

    header = re.compile(r"^module\s+" + re.escape(args.module) + r"\b", re.MULTILINE)
    if len(header.findall(text)) != 1:
        sys.exit(f"mutate: no single 'module {args.module}' in {args.source}")

    text = text.replace(args.find, args.replace)
    text = header.sub("module " + args.rename, text)

    with open(args.target, "w") as f:
        f.write(text)


if __name__ == "__main__":
    main()
