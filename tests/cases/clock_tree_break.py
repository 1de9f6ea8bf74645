# deliberate test bug: the lane's clock tree is taken out again
#
# Used by scripts/selftest.py clocks (make selftest-clocks). Copies a lane
# netlist without the buffers that clock tree synthesis added (clkbuf_*),
# joining each buffer's output net to its input net, so that the tree root
# drives the sinks directly.
# Run as: python3 tests/cases/clock_tree_break.py LANE.v BROKEN.v

import re
import sys

netlist_in, netlist_out = sys.argv[1:3]
text = open(netlist_in).read()

# Find the tree buffers and the nets on either side
buffer = re.compile(r"^\s*BUF\w+\s+(\\?clkbuf_\S+)\s*\(\s*\.A\(([^)]+)\),\s*\.Y\(([^)]+)\)\);\n", re.M)
found = list(buffer.finditer(text))
if not found:
    sys.exit(f"no clock tree buffer (clkbuf_*) in {netlist_in}")
joined = {}
for match in found:
    joined[match.group(3).strip()] = match.group(2).strip()


def root(net):
    while net in joined:
        net = joined[net]
    return net


# Drop the buffers, then connect every load of an output net to the root net
text = buffer.sub("", text)
pattern = re.compile(r"\((" + "|".join(re.escape(net) for net in sorted(joined, key=len, reverse=True)) + r")\s*\)")
text = pattern.sub(lambda match: f"({root(match.group(1))})", text)
open(netlist_out, "w").write(text)
print(f"removed {len(found)} clock tree buffers in {netlist_out}")
