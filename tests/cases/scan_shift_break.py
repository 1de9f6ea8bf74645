# deliberate test bug: one scan flop of lane chain 2 loses its scan enable
#
# Used by scripts/selftest.py scan (make selftest-scan). Copies a lane netlist
# and ties SE of the middle flop of chain 2 (from the chain report) to 0, so
# that in shift it loads its functional input and chain 2 returns no pattern.
# Run as: python3 tests/cases/scan_shift_break.py LANE.v CHAINS.rpt BROKEN.v

import re
import sys

netlist_in, report, netlist_out = sys.argv[1:4]

# Pick the middle flop of chain 2
chain = []
current = None
for line in open(report):
    match = re.match(r"chain (\d+) ", line)
    if match:
        current = int(match.group(1))
    elif current == 2 and line.startswith("  "):
        chain.append(line.split()[0].replace("\\", ""))
if not chain:
    sys.exit("no chain 2 in the report")
victim = chain[len(chain) // 2]

# Tie its SE to 0 in the copy
text = open(netlist_in).read()
escaped = re.escape("\\" + victim + " ") if re.search(r"[^\w]", victim) else re.escape(victim + " ")
match = re.search(r"(SDFH\w+\s+" + escaped + r"\s*\()(.*?)(\);)", text, re.S)
if match is None:
    sys.exit(f"flop {victim} not found in {netlist_in}")
pins, count = re.subn(r"\.SE\([^)]*\)", ".SE(1'b0)", match.group(2))
if count != 1:
    sys.exit(f"flop {victim} has {count} SE connections")
open(netlist_out, "w").write(text[:match.start(2)] + pins + text[match.end(2):])
print(f"tied SE of {victim} to 0 in {netlist_out}")
