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

**Status: the lane partition is signed off (SIGNOFF PASS); the top is not.**
The partition's full sign-off run passes every check (runs/agg_lane_signoff.rst).
The top is placed, its core tree meets the flat insertion and skew limits
on placement parasitics, and it is globally routed without overflow. Its
detailed routing has not yet finished in any run: two causes of markers
that the router could not remove (the east-edge M4 ports' shape and the
mirrored SRAMs' pins off the vertical tracks) were found and fixed, and the
run with both fixes (3,002 violations after its second pass, none of them
RECTONLY) was still routing when this was written
(runs/newmarket_agg_route_3.rst). The top's GDS and sign-off are
open, with the known misses in `signoff/pending`.

**RTL freeze: commit 412c7f4.** The RTL of both levels is frozen at that
commit. A later RTL change needs a reason from a report, a review or a
failing test, recorded in `runs/` with the change.

## Targets and results

Figures name the run record in `runs/` (or the check) and the commit of the
sources that gave them. Timing includes 5% derates and 3% setup
uncertainty; sign-off figures are on extracted parasitics at every corner.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Partition size | about 23,000 cells | 22,320 cells at 22 contexts (synthesis count); 20,947 in sign-off's count | synthesis count, 9bb4975; lane sign-off, 929bb6b |
| Top's own size | about 15,000 cells | 19,051 cells | top placement, 6ecad7a |
| Whole design | about 107,000 cells, 18 SRAMs | 108,331 cells, 18 SRAMs | both above |
| Starting utilization | partition 54%, top 52% | 53.9%, 52.1% | lane floorplan, 412c7f4; top floorplan check, a6b9ed6 |
| Channels between partitions | at most 12 um | 10.15 um | floorplan check, a6b9ed6 |
| Setup and hold, routed, all modes, SS and FF | 0 ps or more | partition +27.3 ps setup, +6.2 ps hold (sign-off); top not routed yet: after the tree +0.9 ps setup (slow), hold -4.7 ps (slow) and -28.7 ps (fast) on placement parasitics | lane sign-off, 929bb6b; top route 3, run C, a2d1c4c |
| Lane clock insertion, skew | 350 ps, 80 ps | 256 ps, 16.7 ps | lane sign-off |
| Core clock insertion, skew (flat, slow corner) | 600 ps, 100 ps | 547.4 ps, 72.4 ps after the tree (placement parasitics) | top route 3, run C, a2d1c4c |
| Clock-pin slew at typical | 60 ps | partition 37.7 ps; top not measured at typical (87.3 ps at the slow corner after the tree) | lane sign-off; top route 3, run C |
| SLVT share | at most 28% | 0% (LVT and RVT only) | lane sign-off |
| Static IR drop | partition 1.0%, top 2.0% | partition 0.59%; top not measured | lane sign-off |
| DRC, LVS, routing | no marker beyond a stock block's | partition: pass; top: detailed routing not finished (3,002 violations after its second pass) | lane sign-off; top route 3, run C, a2d1c4c |
| Throughput, full four-lane load | 100% of offered payload | 100% in HS and LS | lane sign-off (bench) |
| Bypass latency without contention | at most 7 core cycles | 5 | lane sign-off (bench) |
| Rate switch: narrowest pulse at a glitch-free mux | 45% of the faster period | core 0.500 ns (0.45), lanes 1.250 ns (1.125) | check-switch, 412c7f4 |
| Rate switch: streams flow again | within two superframes | met in ten switches | bench rate_switch |
| Mutants caught | 26 of 30, 14 of 20 | 27 of 30, 17 of 20 | lane sign-off |
| Coverage | 90% lines and branches | 100% and 100% | lane sign-off |
| Control outputs known after reset (Icarus) | no X | met in HS and LS | check-four-state, 412c7f4 |

What is closed: the specification, interface, review table and integration
guide; the RTL of both levels at full size, frozen; the reference model and
the twelve-run testbench, with the mutation and coverage bars met and
coverage in CI; constraints for the three modes at both levels; the lane
partition from RTL to GDS with SIGNOFF PASS, and its views written one
corner a session without driving cells; the top's balanced core tree
(gated branches driven from their gates and delayed into line), its
floorplan on the partitions' and SRAMs' track grids, and its global route
without overflow.

What is open: the top's detailed routing, and so its GDS, sign-off, the own
checks on its final layout, and one `make signoff` from a clean checkout
carried through the top. In the last finished passes (run A of
runs/newmarket_agg_route_3.rst) the router went from 18,509 violations to
3,667 in two passes, of which 351 RECTONLY markers on M4 at the east-edge
ports did not fall; the ports are now drawn along their layer, and routing
those nets alone then leaves no marker. One `make signoff` ran from a clean
clone (commit a328568, updated to 6cf7c15 before the top's floorplan): it
rebuilt the lane to SIGNOFF PASS, its views and picture, and took the top
into detailed routing, where it was stopped. The top's clock tree misses
the plan's budget at the partition pins (up to 398 ps against 350) and
leaves hold misses at the ISP port (-28.7 ps at the fast corner), and the
worst clock-pin slew is 87.3 ps at the slow corner; these stand in
`signoff/pending`. Flat timing of an earlier lane netlist with an earlier
top layout left shift-mode hold misses into the lanes' synchronizer first
stages (-461 ps), where the lane and core trees both run on `scan_clk`;
they are listed here and not excepted.

## Using the repository

You need the tools installed on the project's machines: OpenROAD,
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout, Python 3, and the machine's `signoff` command, which
is the project's sign-off. Only its SIGNOFF PASS counts as signed off.

The test command, which continuous integration runs, is:

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants` at both levels, takes
the lane partition through global placement with its early sign-off
(`signoff run --early`) and the floorplan and scan check, and synthesizes the
top for its early sign-off. It ends with a line `N passed, M failed`.

Thread counts are pinned, since each stage hashes its command and runs again
when it changes: the lane flow runs on 8 threads, sign-off on 6, the top's
stages on 4 and the top's detailed routing on 12.

Other targets:

| Target | What it does |
|---|---|
| `make synth-agg_lane` ... `make dplace-agg_lane` | lane synthesis, floorplan, placement |
| `make abstract-agg_lane` | early lane views from the placed database |
| `make cts-agg_lane` ... `make final-agg_lane`, `make views-agg_lane` | lane clock tree, routing, GDS, and the final views the top reads |
| `make signoff-agg_lane` | full sign-off run of the lane |
| `make synth-newmarket_agg`, `make place-newmarket_agg` | top synthesis and placement |
| `make cts-newmarket_agg` ... `make final-newmarket_agg`, `make signoff-newmarket_agg` | top clock tree, routing, GDS and sign-off |
| `make signoff` | both levels from RTL to GDS, the sign-off of each (the lane's alongside the top's flow) and the own checks, every step even after a failure; the top is routed even when its entry check fails and taken to the GDS when detailed routing leaves violations, so that sign-off lists every miss |
| `make check-own`, `make selftest-own` | own checks of the final layouts, and each check on a broken input |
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
