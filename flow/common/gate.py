#!/usr/bin/env python3
"""Stage gate on report figures"""

import argparse
import operator
import re
import sys
from pathlib import Path

OPERATORS = {"<=": operator.le, ">=": operator.ge}


def parse_rule(text):
    found = re.fullmatch(r"(.+?)\|(\w+)\s*(<=|>=)\s*(-?[\d.]+)", text)
    if not found:
        raise SystemExit(f"gate: cannot read the rule '{text}'")
    prefix, field, op, bound = found.groups()
    return prefix, field, op, float(bound)


def fields_of(line):
    words = line.split()
    return {words[i]: words[i + 1] for i in range(len(words) - 1)}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rule", action="append", default=[],
                        help="'LINE PREFIX|FIELD<=BOUND' or '...>=BOUND', met by every matching line")
    parser.add_argument("--report", required=True, help="file for the PASS and FAIL lines")
    parser.add_argument("inputs", nargs="+", help="reports with lines of words and key-value pairs")
    args = parser.parse_args()

    # Read the figure lines
    lines = []
    for name in args.inputs:
        path = Path(name)
        if not path.is_file():
            raise SystemExit(f"gate: report {path} is missing")
        lines += [(path.name, line.strip()) for line in path.read_text().splitlines() if line.strip()]

    # Judge each rule on every line it names
    results = []
    for text in args.rule:
        prefix, field, op, bound = parse_rule(text)
        matched = [(source, line) for source, line in lines if line.startswith(prefix)]
        if not matched:
            results.append(f"FAIL {prefix}|{field}: no line starts with '{prefix}'")
            continue
        for source, line in matched:
            value = fields_of(line).get(field)
            try:
                number = float(value)
            except (TypeError, ValueError):
                results.append(f"FAIL {prefix}|{field}: {source} has no number for {field}")
                continue
            verdict = "PASS" if OPERATORS[op](number, bound) else "FAIL"
            label = " ".join(line.split()[:2])
            if line.startswith("summary"):
                fields = fields_of(line)
                label = " ".join(f"{key} {fields[key]}" for key in ("stage", "mode", "corner") if key in fields)
            results.append(f"{verdict} {label}: {field} {number:g} {op} {bound:g} ({source})")

    Path(args.report).write_text("\n".join(results) + "\n")
    for line in results:
        print(f"gate: {line}", flush=True)
    return 0 if all(line.startswith("PASS") for line in results) else 1


if __name__ == "__main__":
    sys.exit(main())
