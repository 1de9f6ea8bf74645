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

**Status: the lane partition is signed off (SIGNOFF PASS); the top is not
(SIGNOFF OPEN: every miss is on a pending row).**
The top went once from a clean clone through `make signoff` to its GDS and a
full sign-off run (runs/newmarket_agg_signoff_1.rst, commit e79ecce):
SIGNOFF FAIL with 22 checks passed, among them DRC, equivalence, gate-level
simulation, the bench, mutants, crossings and routing. Judged again with
the configuration of commit c3b8874 the same files read SIGNOFF OPEN, with
23 checks passed. Its misses, each in
`signoff/pending` with its figure: setup -48.1 ps and hold down to -32.4 ps;
16 pins over the transition limit; a static drop of 2.29% against 2%; 8 scan
outputs unconstrained; LVS wells, which is a sign-off fault (below). The
work since then (only the mesh has been judged on a routed layout):

- A third pass, `make signoff` in the release clone at commit ef3e5a9 with
  the repair rounds between global and detailed routing, passed the flow's
  entry check before detailed routing for the first time (HS setup +24.5 ps
  at the slow corner, hold -4.2 ps at the fast corner, placement
  parasitics). Its detailed routing on 13 threads was down to 6
  violations after nine passes and 4 h 22 min when this work was landed,
  and that ended the run. So this pass has no GDS or sign-off yet
  (runs/newmarket_agg_signoff_2.rst).
- The M8/M9 mesh is at a 10.8 um pitch. On the second pass, routed with it,
  sign-off's ir check reads 1.33% (VDD) and 1.27% (VSS) against 2%
  (runs/newmarket_agg_ir_1.rst, runs/newmarket_agg_route_4.rst).
- A post-route ECO on the first pass's routed top repaired slew, setup and
  hold in rounds of one corner and one mode, but its incremental detailed
  route did not converge (runs/newmarket_agg_eco_1.rst). The same repair
  rounds now run between global and detailed routing, on global-route
  parasitics and with margins (`flow/newmarket_agg/repair_rounds.tcl`).
- Sign-off's LVS wells item counts only the tap cells that the top's
  database instantiates, so the partitions' own taps count as none; it is a
  `tool:` row, and the own check `make check-wells` stands in (pass on the
  first pass's GDS). Tried again with signoff 1.6d on the second pass's GDS,
  the item still reads 1,196 untied n-wells, all inside the partitions.
- The 8 unconstrained scan outputs come from the partition's HS view, which
  has no arc for the lane tree's pins (runs/newmarket_agg_views_1.rst).
- In shift mode, hold from registers into the data inputs of scan flops and
  synchronizer first stages is dropped at the top and in flat timing, since scan_en holds
  every scan flop on its scan input there; `make check-shift-cuts` proves on
  the final netlists that this changes no chain.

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
| Setup and hold, routed, all modes, SS and FF | 0 ps or more | partition +27.3 ps setup, +6.2 ps hold (sign-off); top -48.1 ps setup (SS), hold -18.7 ps (SS), -17.8 ps (FF), -32.4 ps in shift (FF; -21.4 ps with the shift-mode exception) | lane sign-off, 929bb6b; top sign-off, first full pass, e79ecce; the same layout judged with 8bde511 |
| Lane clock insertion, skew | 350 ps, 80 ps | 256 ps, 16.7 ps | lane sign-off |
| Core clock insertion, skew (flat, slow corner) | 600 ps, 100 ps | 574.8 ps, 95.0 ps flat on sign-off's extraction (HS, SS); lane trees 298.0 to 299.7 ps, skew 25.8 ps | check-clocks on the first full pass, e79ecce |
| Clock-pin slew at typical | 60 ps | partition 37.7 ps; top 48.1 ps at typical (54.1 ps at the slow corner, 45.8 ps at the fast corner) | lane sign-off; check-clocks on the first full pass, e79ecce (typical: `scripts/clock_tree.py --corners typical`, 9471e17, runs/own_checks.rst) |
| SLVT share | at most 28% | 0% at both levels (LVT and RVT only) | check-vt on the first full pass, e79ecce |
| Static IR drop | partition 1.0%, top 2.0% | partition 0.59%; top 2.29% (VDD), 2.13% (VSS) with the 21.6 um mesh; 1.33% (VDD) and 1.27% (VSS) with the 10.8 um mesh, routed | lane sign-off; top sign-off, first full pass, e79ecce; `signoff run --only ir` on the second pass, 48bd969 |
| DRC, LVS, routing | no marker beyond a stock block's | partition: pass; top: detailed routing clean, DRC pass on the deck's 189 windows, LVS wells fails on the partitions' taps, which sign-off does not count (`tool:` row); `make check-wells`: all 2,576 n-wells reach a tap | lane sign-off; top sign-off, first full pass, e79ecce; check-wells on that GDS |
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

What is open: the top's closure to SIGNOFF PASS, and with it passing
runs of the own checks on its final layout.

- Detailed routing, sign-off and the own checks of the third pass, the
  first layout to be routed with the repair rounds
  (runs/newmarket_agg_signoff_2.rst). `make signoff` starts again from
  global routing, because the route stage did not finish. On that
  pass's global route the repair rounds took slow-corner setup from -61.6
  to +3.0 ps and hold from -25.4 to +15.1 ps, and fast-corner hold from
  -35.0 to -9.8 ps, all on global-route parasitics.
- The registers behind `isp_ready` keep fast-corner hold misses: -9.8 ps in
  HS and -20.7 ps in shift on global-route parasitics, with 15 to 58 ps of
  slow-corner setup slack, where a delay cell costs about 50 ps at the
  slow corner for 12 ps at the fast one. The port budget counts from a
  reference register whose clock path gets no reconvergence credit, and
  these registers clock 20 to 37 ps after it at the fast corner but within
  10 ps of it at the slow one. Moving their clock pins to earlier leaves
  made both corners worse (runs/newmarket_agg_signoff_2.rst).
- The partition's views need arcs for the lane-tree pins (written with the
  master clocks), and the top's PHY budget must then count from the
  partition's lane registers: with such views the first pass's top misses
  PHY-input hold by up to 139.8 ps (runs/newmarket_agg_views_1.rst).
- Flat timing over both levels (own check) still fails in shift on the first
  pass: -37.0 ps from `isp_ready`, 90 endpoints, after the exceptions above;
  and flat hold in HS is about 6 ps worse than the top's own.
- A whole `make signoff` does not fit in one working session: the first
  pass took 5 h 41 min to the end of the top's sign-off, and the third
  pass's detailed routing alone ran more than 4 h 20 min on 13 threads
  without finishing.
- The top has no recorded sign-off figures (`record` row).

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
stages on 4 and the top's detailed routing on 14 (the top's sign-off on 10).

Other targets:

| Target | What it does |
|---|---|
| `make synth-agg_lane` ... `make dplace-agg_lane` | lane synthesis, floorplan, placement |
| `make abstract-agg_lane` | early lane views from the placed database |
| `make cts-agg_lane` ... `make final-agg_lane`, `make views-agg_lane` | lane clock tree, routing, GDS, and the final views the top reads |
| `make signoff-agg_lane` | full sign-off run of the lane |
| `make synth-newmarket_agg`, `make place-newmarket_agg` | top synthesis and placement |
| `make cts-newmarket_agg` ... `make final-newmarket_agg`, `make signoff-newmarket_agg` | top clock tree, global routing, repair rounds, detailed routing, GDS and sign-off |
| `make signoff` | both levels from RTL to GDS, the sign-off of each (the lane's alongside the top's flow) and the own checks, every step even after a failure; the top is routed even when its entry check fails and taken to the GDS when detailed routing leaves violations, so that sign-off lists every miss; the top's detailed routing stops after its third pass (`SIGNOFF_ROUTE_LAST_PASS = 2`), so that the whole run fits in a working session, and `make signoff SIGNOFF_ROUTE_LAST_PASS=` routes to the router's own end |
| `make check-own`, `make selftest-own` | own checks of the final layouts, and each check on a broken input |
| `make check-wells`, `make check-shift-cuts` | n-well taps of the top's GDS at every level (stands in for sign-off's wells item); proof that the shift-mode hold exceptions (top and flat) change no chain |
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
