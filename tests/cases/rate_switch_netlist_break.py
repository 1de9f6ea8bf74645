# deliberate test bug: the core glitch-free mux's output follows the select at once
#
# Used by tests/rate_switch/run.sh --netlist --selftest (make selftest-switch-netlist).
# Copies a top netlist and replaces the OR that joins the two gated clocks
# (u_clocking.u_core_clk_mux.u_or) by an AO22 that takes both source clocks
# ungated, with core_clk_sel picking between them, so that a switch cuts the
# pulse in flight.
# Run as: python3 tests/cases/rate_switch_netlist_break.py TOP.v BROKEN.v

import re
import sys

netlist_in, netlist_out = sys.argv[1:3]
text = open(netlist_in).read()
prefix = r"\\u_clocking\.u_core_clk_mux\."


def instance(pattern, what):
    match = re.search(r"^\s*" + pattern + r"\s*\((.*?)\);\n", text, re.M | re.S)
    if match is None:
        sys.exit(f"no {what} in {netlist_in}")
    return match


def pin(match, name):
    found = re.search(r"\." + name + r"\(([^)]*)\)", match.group(1))
    if found is None or not found.group(1).strip():
        sys.exit(f"no connection of {name} in {match.group(0).split('(')[0].strip()}")
    return found.group(1)


# Find the source clocks at the two gates and the mux output
output = instance(r"OR2x\w+\s+" + prefix + r"u_or\s", "output OR of u_core_clk_mux")
clock0 = pin(instance(r"ICG\w+\s+" + prefix + r"u_gate0\.u_icg\s", "gate 0 of u_core_clk_mux"), "CLK")
clock1 = pin(instance(r"ICG\w+\s+" + prefix + r"u_gate1\.u_icg\s", "gate 1 of u_core_clk_mux"), "CLK")
net = pin(output, "Y")

# Put a select-driven AO22 in the OR's place, with its own select inverter
select_n = "\\u_clocking.u_core_clk_mux.select_n "
broken = (f" wire {select_n};\n"
          f" INVx1_ASAP7_75t_R \\u_clocking.u_core_clk_mux.u_select_inv  (.A(core_clk_sel),\n"
          f"    .Y({select_n}));\n"
          f" AO22x2_ASAP7_75t_R \\u_clocking.u_core_clk_mux.u_or  (.A1({clock0}),\n"
          f"    .A2({select_n}),\n"
          f"    .B1({clock1}),\n"
          f"    .B2(core_clk_sel),\n"
          f"    .Y({net}));\n")
open(netlist_out, "w").write(text[:output.start()] + broken + text[output.end():])
print(f"replaced u_clocking.u_core_clk_mux.u_or by a mux of {clock0.strip()} and {clock1.strip()} "
      f"on core_clk_sel in {netlist_out}")
