"""Decompress the platform's Liberty files and mark the cells the flow must not use."""

import argparse
import fnmatch
import gzip
import re
from pathlib import Path

CELL = re.compile(r"^(\s*)cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{")


def mark(text, patterns):
    lines = text.splitlines(keepends=True)
    marked = 0
    for index, line in enumerate(lines):
        found = CELL.match(line)
        if found and any(fnmatch.fnmatchcase(found.group(2), p) for p in patterns):
            lines[index] = line + f"{found.group(1)}  dont_use : true ;\n"
            marked += 1
    return "".join(lines), marked


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--dont-use", default="")
    parser.add_argument("libs", nargs="+", type=Path)
    args = parser.parse_args()

    patterns = args.dont_use.split()
    args.out.mkdir(parents=True, exist_ok=True)
    for lib in args.libs:
        opener = gzip.open if lib.suffix == ".gz" else open
        with opener(lib, "rt") as source:
            text = source.read()
        text, marked = mark(text, patterns)
        name = lib.name.removesuffix(".gz")
        (args.out / name).write_text(text)
        print(f"{name}: {marked} cells marked dont_use")


if __name__ == "__main__":
    main()
