#!/usr/bin/env python3
"""Icarus rewrites for a run-time copy of the RTL."""

import argparse
import pathlib
import re
import sys

# Icarus 13 rejects two forms that the RTL uses on unpacked arrays: a whole
# array in a nonblocking assignment and a default pattern. Both are unrolled
# into per-element assignments, which have the same meaning.
DECLARATION = re.compile(
    r"^\s*(?:input|output|inout)?\s*logic\s*(?:\[[^\]]*\]\s*)*(\w+)\s*\[(\w+)\]\s*[,;)]?\s*$")
ARRAY_COPY = re.compile(r"^(\s*)(\w+)\s*<=\s*(\w+)\s*;\s*$")
DEFAULT_PATTERN = re.compile(r"^(\s*)(\w+)\s*<=\s*'\{\s*default\s*:\s*([^}]+)\}\s*;\s*$")


def rewrite(path):
    lines = path.read_text().splitlines(keepends=True)
    arrays = {}
    for line in lines:
        match = DECLARATION.match(line)
        if match:
            arrays[match.group(1)] = match.group(2)

    changes = 0
    for number, line in enumerate(lines):
        match = DEFAULT_PATTERN.match(line)
        if match and match.group(2) in arrays:
            indent, name, value = match.groups()
            lines[number] = (f"{indent}for (int element = 0; element < {arrays[name]}; element++) "
                             f"{name}[element] <= {value.strip()};\n")
            changes += 1
            continue
        match = ARRAY_COPY.match(line)
        if match and match.group(2) in arrays and match.group(3) in arrays:
            indent, target, source = match.groups()
            lines[number] = (f"{indent}for (int element = 0; element < {arrays[target]}; element++) "
                             f"{target}[element] <= {source}[element];\n")
            changes += 1

    if changes:
        path.write_text("".join(lines))
    return changes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("files", nargs="+", type=pathlib.Path)
    args = parser.parse_args()

    total = 0
    for path in args.files:
        if not path.is_file():
            print(f"icarus_rewrite: missing {path}", file=sys.stderr)
            return 1
        changes = rewrite(path)
        if changes:
            print(f"icarus_rewrite: {path.name}: {changes} array assignments unrolled")
        total += changes
    print(f"icarus_rewrite: {total} rewrites in {len(args.files)} files")
    return 0


if __name__ == "__main__":
    sys.exit(main())
