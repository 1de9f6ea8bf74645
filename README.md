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
(SIGNOFF FAIL on its last full run; every miss of it is now on a pending
row, which partial runs read as open, drc aside, and no whole run has
judged yet).**
The fourth pass, `make signoff` from a clean checkout on an empty build
folder (commit 4498455, runs/newmarket_agg_signoff_3.rst), rebuilt both
levels from the frozen RTL to their GDS and ran sign-off and the own checks
on both, in 4 h 30 min from the first start (two restarts included). The
partition: SIGNOFF PASS, 27 checks passed. The top: SIGNOFF FAIL with 21 checks passed (among them equivalence, gate-level
simulation, the bench, mutants, crossings, ir at 1.33% and goals), failed
routing, drc, lvs and clocks, open slack, electrical, constrained and
record. `make signoff` now stops the top's detailed routing after its third
pass, so that the run fits in a working session; the 2,800 violations that
the router leaves there cause the routing, drc and LVS-shorts misses. The
others: setup -21.4 ps at SS, hold down to -19.8 ps at FF from `isp_ready`,
5 pins over the transition limit, one clock pin at 85.0 ps at typical, the
8 scan outputs unconstrained, and LVS wells, which is a sign-off fault
(below). Own checks: 8 of 11 passed; flat timing, flat clock skew (115.0 ps)
and the top's floorplan check (one cell in the notch at global placement)
failed. The first full pass (commit e79ecce, runs/newmarket_agg_signoff_1.rst),
routed to the router's own end, passed routing, drc and LVS shorts.

- The router's violations and its long passes lie where the clock-tree
  stage's 6,730 hold cells and 1,259 clock buffers raise the cell density
  of the east leg from the placer's 58% to 85 to 96% in 10 um bins. A trial
  placement at a density of 0.40 kept those bins under 80% after the tree
  and left 18% fewer violations after the router's first pass, at the
  same CPU time, but lost setup on global-route parasitics (-81.0 ps
  against -61.6 ps), and its first repair round stopped on a global-route
  fault (GRT-0228); it was not adopted (runs/newmarket_agg_signoff_3.rst).
- The repair rounds run between global and detailed routing, on
  global-route parasitics and with margins
  (`flow/newmarket_agg/repair_rounds.tcl`), since a post-route ECO on the
  first pass's routed top could not be routed in detail
  (runs/newmarket_agg_eco_1.rst).
- Sign-off's LVS wells item counts only the tap cells that the top's
  database instantiates, so the partitions' own taps count as none; it is a
  `tool:` row, and the own check `make check-wells` stands in (pass on the
  first and fourth passes' GDS; the item reads 1,196 untied n-wells, all
  inside the partitions, with signoff 1.6d).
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
| Setup and hold, routed, all modes, SS and FF | 0 ps or more | partition +27.3 ps setup, +6.2 ps hold (sign-off); top -21.4 ps setup (SS, HS), hold -13.3 ps (FF, HS), -13.9 ps (FF, LS), -19.8 ps (FF, shift), worst paths from `isp_ready` (detailed routing stopped after three passes) | lane sign-off, 929bb6b, and the fourth pass; top sign-off, fourth pass, 4498455 |
| Lane clock insertion, skew | 350 ps, 80 ps | 256 ps, 16.7 ps | lane sign-off |
| Core clock insertion, skew (flat, slow corner) | 600 ps, 100 ps | 551.7 ps, 115.0 ps flat on sign-off's extraction (SS; 104.5 ps at FF); lane trees 297.5 to 299.6 ps, skew 25.8 ps; the first full pass read 574.8 ps and 95.0 ps | check-clocks on the fourth pass, 4498455 (first full pass, e79ecce) |
| Clock-pin slew at typical | 60 ps | partition 37.7 ps; top 85.0 ps at `u_bypass.safety_valid` (one pin; 90.6 ps at the slow corner, 82.8 ps at the fast corner); the first full pass read 48.1 ps | lane sign-off; top sign-off and check-clocks on the fourth pass, 4498455 |
| SLVT share | at most 28% | 0% at both levels (LVT and RVT only) | check-vt on the fourth pass, 4498455 |
| Static IR drop | partition 1.0%, top 2.0% | partition 0.59%; top 1.33% with the 10.8 um mesh (2.29% with the 21.6 um mesh of the first full pass) | lane sign-off; top sign-off, fourth pass, 4498455 (first full pass, e79ecce) |
| DRC, LVS, routing | no marker beyond a stock block's | partition: pass; top, with detailed routing stopped after three passes: 2,033 router violations and 286 shorts, 341 DRC markers in 13 rules that stock blocks do not break, 129 LVS shorts, all in the east leg; routed to the router's own end (first full pass) the top had none and passed DRC on the deck's 189 windows; LVS wells fails on the partitions' taps, which sign-off does not count (`tool:` row), and `make check-wells` passes | lane sign-off; top sign-off, fourth pass, 4498455; first full pass, e79ecce; check-wells on both GDS |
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

- Detailed routing to a clean layout in a session. Run to the router's own
  end, the top's detailed routing took 3 h 22 min (first full pass) and
  more than 4.5 h without an end (third pass), so `make signoff` stops it
  after three passes (1 h 54 min on 14 threads, 2,800 violations). The
  violations and the long passes sit in the east leg, where the clock-tree
  stage packs its hold cells and clock buffers to 85 to 96% cell density
  (runs/newmarket_agg_signoff_3.rst).
- The registers behind `isp_ready` miss hold at the fast corner (-13.3 ps
  in HS, -19.8 ps in shift, sign-off of the fourth pass), with 15 to 58 ps
  of slow-corner setup slack, where a delay cell costs about 50 ps at the
  slow corner for 12 ps at the fast one. The port budget counts from a
  reference register on a gated branch (`u_bypass.g_entry[3]`) whose clock
  path gets no reconvergence credit; on the global route these registers
  clock about 40 ps after it at the fast corner and level with it at the
  slow one, since more of their branch's delay is wire and more of the
  reference's is cells. Moving their clock pins to earlier leaves made both
  corners worse (runs/newmarket_agg_signoff_2.rst).
- Setup -21.4 ps at SS (5 endpoints in the row counters), 5 pins over the
  transition limit, and the clock pin of `u_bypass.safety_valid` at 85.0 ps
  at typical.
- The partition's views need arcs for the lane-tree pins (written with the
  master clocks), and the top's PHY budget must then count from the
  partition's lane registers: with such views the first pass's top misses
  PHY-input hold by up to 139.8 ps (runs/newmarket_agg_views_1.rst).
- Flat timing over both levels (own check) fails in HS setup (-21.4 ps) and
  in shift hold (-81.9 ps at typical, 91 to 103 endpoints, from
  `isp_ready`), and the flat core skew is 115.0 ps at SS (fourth pass).
- The top's floorplan check fails on its global placement, where one
  placement-repair buffer lies in the notch; the detailed placement and
  the final layout have none (fourth pass).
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
| `make handoff`, `make check-handoff`, `make selftest-handoff` | GDS, LEF, Liberty, netlists, SPEF and SDC of both levels from the last sign-off in `build/handoff` (`HANDOFF_BUILD=` reads another build folder); the views read back against the netlists, and the check on a broken copy |
| `make check-wells`, `make check-shift-cuts` | n-well taps of the top's GDS at every level (stands in for sign-off's wells item); proof that the shift-mode hold exceptions (top and flat) change no chain |
| `make check-four-state`, `make check-switch` | Icarus reset check, ten live rate switches with pulse widths |
| `make check-floorplan-agg_lane`, `make selftest-floorplan` | floorplan and scan targets, and the check's self-test |
| `make check-floorplan-newmarket_agg CHECK_ODB=...` | the top's floorplan targets on a floorplan, placed or final database, with its pins held to the integration guide's pin-order tables |
| `make pin-order-newmarket_agg`, `make selftest-pin-order` | pin-order tables of the top's final layout written into the integration guide, and the comparison's self-test on a copy with one pin moved |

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
