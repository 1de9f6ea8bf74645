# deliberate test bug: a synchronizer first stage of the lane feeds a scan flop's scan input
"""Write a copy of a lane netlist in which one scan flop's SI pin takes the
output of a synchronizer first stage, so that a shift-mode hold exception on
that stage would no longer be safe

usage: shift_cuts_break.py LANE.v BROKEN.v
"""

import re
import sys


def main():
    source, broken = sys.argv[1:3]
    text = open(source).read()
    stage = re.search(r"\n\s*DFF\w+\s+\\\S*\.stages\[0\]\$\S*\s*\((.*?)\);", text, re.S)
    if stage is None:
        print("shift_cuts_break: no synchronizer first stage found", file=sys.stderr)
        return 1
    output = re.search(r"\.QN?\(([^)]*)\)", stage.group(1))
    scan = re.search(r"(\n\s*SDF\w+\s+\S+\s*\(.*?\.SI\()([^)]*)(\))", text[stage.end():], re.S)
    if output is None or scan is None:
        print("shift_cuts_break: no stage output or scan input to join", file=sys.stderr)
        return 1
    start = stage.end() + scan.start(2)
    end = stage.end() + scan.end(2)
    text = text[:start] + output.group(1).strip() + " " + text[end:]
    open(broken, "w").write(text)
    print(f"shift_cuts_break: a scan input now takes {output.group(1).strip()}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
