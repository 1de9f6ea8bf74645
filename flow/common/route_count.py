#!/usr/bin/env python3
"""Router violations and antenna count from the detailed route log"""

import argparse
import re
import sys
from pathlib import Path


def last_number(text, pattern):
    found = re.findall(pattern, text)
    return int(found[-1]) if found else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log", help="log of the detailed route step")
    parser.add_argument("--report", required=True, help="file for the PASS and FAIL lines")
    args = parser.parse_args()

    # Read the last counts the router and the antenna checker printed
    path = Path(args.log)
    if not path.is_file():
        print(f"route count: log {path} is missing", file=sys.stderr)
        return 1
    text = path.read_text(errors="replace")
    counts = {
        "drc_count": last_number(text, r"Number of violations = (\d+)"),
        "antenna_nets": last_number(text, r"Found (\d+) net violations"),
    }

    # Judge each count, and fail one that was never printed
    lines = []
    for name, count in counts.items():
        if count is None:
            lines.append(f"FAIL {name}: no count in {path.name}")
        else:
            lines.append(f"{'PASS' if count == 0 else 'FAIL'} {name} {count}")
    Path(args.report).write_text("\n".join(lines) + "\n")
    for line in lines:
        print(f"route count: {line}", flush=True)
    return 0 if all(line.startswith("PASS") for line in lines) else 1


if __name__ == "__main__":
    sys.exit(main())
