# Newmarket-AGG

Newmarket-AGG is the four-lane camera link aggregation hub of an ADAS
domain-controller SoC. It takes four camera links from one PHY quad, checks
and unpacks their time-division superframes, and merges their streams onto one
64-bit valid/ready stream to the ISP, with reserved slots sent to the safety
island on a 32-bit bypass port. It is built in ASAP7 with
OpenROAD-flow-scripts as two levels: the lane partition `agg_lane`, hardened
once and placed four times, and the top `newmarket_agg`. The core clock runs
at 1.0 GHz in HS mode and 500 MHz in LS mode.

![Placed top level: four lane partitions along the south edge, the top's logic and SRAMs in the east leg, the PHY common block's notch at the northwest](runs/newmarket_agg_place.png)

**Status: not signed off.** Both levels are synthesized at full size and
placed on the designed floorplan. The partition is routed, and its full
sign-off run is SIGNOFF OPEN: every check passes except one clock-domain
crossing, listed in `signoff/pending`. The top is through the clock tree and
global routing; its tree is not yet balanced, so its detailed routing, GDS
and sign-off are open.

## Targets and results

Figures name the run record in `runs/` (or the check) and the commit of the
sources that gave them. Placed timing is at the slow corner (SS, 0.63 V,
100 C) with ideal clocks, 5% derates and 3% setup uncertainty.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Partition size | about 23,000 cells | 22,320 cells at 22 contexts | synthesis count, 9bb4975 |
| Top's own size | about 15,000 cells | 19,051 cells | top placement, 6ecad7a |
| Whole design | about 107,000 cells, 18 SRAMs | 108,331 cells, 18 SRAMs | both above |
| Starting utilization | partition 54%, top 52% | 53.6%, 52.1% | floorplan check on the placed databases, 6ecad7a |
| Channels between partitions | at most 12 um | 10.04 um | floorplan check, 6ecad7a |
| Setup, HS, placed | within 5% of 1.0 ns | partition +74.7 ps, top +2.9 ps | lane placement 2, top placement |
| Setup, LS, placed | within 5% of 2.0 ns | partition +444.9 ps, top +377.5 ps | lane placement 2, top placement |
| Setup and hold, routed, all modes, SS and FF | 0 ps or more | partition +13.1 ps setup, +5.0 ps hold (sign-off); top -90.5 ps, -95.3 ps at global route | partition sign-off, c7dc022; top route |
| Lane clock insertion, skew | 350 ps, 80 ps | 251.6 ps (rx), 254.1 ps (ref), skew 15.2 ps, at CTS; sign-off latency 259 ps, skew 31 ps | lane clock tree; partition sign-off |
| Core clock insertion, skew (flat) | 600 ps, 100 ps | top after CTS: up to 665 ps, skew 175 ps (open) | top route |
| Clock-pin slew at typical | 60 ps | partition 33.1 ps | partition sign-off |
| SLVT share | at most 28% | 0% (LVT and RVT only) | lane placement 2 |
| Static IR drop | partition 1.0%, top 2.0% | partition 0.59% (sign-off); top not measured | partition sign-off |
| DRC, LVS, routing | no marker beyond a stock block's | partition: pass | partition sign-off |
| Throughput, full four-lane load | 100% of offered payload | 100% in HS and LS | bench, 0c93161 |
| Bypass latency without contention | at most 7 core cycles | 5 | bench, 0c93161 |
| Rate switch: narrowest pulse at a glitch-free mux | 45% of the faster period | core 0.500 ns (0.45), lanes 1.250 ns (1.125) | check-switch, 833428d |
| Rate switch: streams flow again | within two superframes | met in ten switches | bench rate_switch, 0c93161 |
| Mutants caught | 26 of 30, 14 of 20 | 27 of 30, 17 of 20 at both levels | bench, 0c93161 |
| Coverage | 90% lines and branches | 99.6% and 99.5% | bench, 0c93161 |
| Control outputs known after reset (Icarus) | no X | met in HS and LS | check-four-state, 833428d |

What is closed: the specification, interface, review table and integration
guide; the RTL of both levels at full size; the reference model and the
twelve-run testbench, with the mutation and coverage bars met; constraints
for the three modes at both levels, with the partition's port budgets; both
levels synthesized, floorplanned and placed on the designed floorplan with
timing inside 5% of the period; the early sign-off of each level.

What is open: the top's balanced tree, detailed routing, GDS and sign-off,
the partition's open crossing, the flat timing, clock-tree, scan-shift and Vt-share scripts on the
final layouts, `make signoff` from a clean checkout, and RTL freeze. Every
miss that a sign-off run has found stands in `signoff/pending` with its
figure. One RTL change is already known from the partition's sign-off: the
rx-side register access must capture its index in the lane clock domain
before it selects a drop counter.

## Using the repository

You need the tools installed on the project's machines: OpenROAD,
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout, Python 3, and the machine's `signoff` command, which
is the project's sign-off. Only its SIGNOFF PASS counts as signed off.

The test command, which continuous integration runs, is:

    make ci

It runs `signoff run --only lock,design,bench,mutants` at both levels, takes
the lane partition through global placement with its early sign-off
(`signoff run --early`) and the floorplan and scan check, and synthesizes the
top for its early sign-off. It ends with a line `N passed, M failed`.

Other targets:

| Target | What it does |
|---|---|
| `make synth-agg_lane` ... `make dplace-agg_lane` | lane synthesis, floorplan, placement |
| `make abstract-agg_lane` | early lane views from the placed database |
| `make cts-agg_lane` ... `make final-agg_lane`, `make views-agg_lane` | lane clock tree, routing, GDS, and the final views the top reads |
| `make signoff-agg_lane` | full sign-off run of the lane |
| `make synth-newmarket_agg`, `make place-newmarket_agg` | top synthesis and placement |
| `make check-four-state`, `make check-switch` | Icarus reset check, ten live rate switches with pulse widths |
| `make check-floorplan-agg_lane`, `make selftest-floorplan` | floorplan and scan targets, and the check's self-test |

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification (`plan.rst`), interface, design review, integration guide |
| `rtl/` | SystemVerilog, one module per file; SRAMs, clock gates, clock muxes and synchronizers behind wrappers |
| `model/` | Python reference model and stimulus generator |
| `tb/` | self-checking top-level testbench and SRAM models |
| `tests/` | own checks and the cases that the model writes |
| `constraints/` | SDC per level and mode |
| `flow/` | ORFS configuration and Tcl hooks per level, floorplan generators |
| `signoff/` | sign-off configuration, locked limits, port budgets, open items |
| `runs/` | run records, the runs table and layout pictures |
