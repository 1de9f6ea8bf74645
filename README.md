# Newmarket-AGG

Newmarket-AGG is the four-lane camera link aggregation hub of an ADAS
domain-controller SoC. It takes four camera links from one PHY quad, checks
and unpacks their time-division superframes, and merges their streams onto one
64-bit valid/ready stream to the ISP, with reserved slots sent to the safety
island on a 32-bit bypass port. It is built in ASAP7 with
OpenROAD-flow-scripts as two levels: the lane partition `agg_lane`, hardened
once and placed four times, and the top `newmarket_agg`. The core clock runs
at 1.0 GHz in HS mode and 500 MHz in LS mode.

![Final top level, cells coloured by unit: four lane partitions along the south edge, the top's logic and SRAMs in the east leg, the PHY common block's notch at the northwest (fifth pass)](runs/newmarket_agg.png)

**Status: the lane partition is signed off (SIGNOFF PASS); the top is not
(its last full run read SIGNOFF FAIL, 21 checks passed; every miss is on a pending row, and the checks that failed beyond them were pending rows that now pass, which are removed).**
The fifth pass, `make signoff` at commit c918143 (runs/newmarket_agg_signoff_4.rst),
rebuilt the top from its RTL to its GDS and ran sign-off and the own checks
at both levels. It ran in the same checkout as the partition's steps, which
had run from an empty build folder at commit 04b2a51 with the same
partition inputs, and which it reused by content (the partition's own
sign-off ran again in the pass). The top's detailed routing ran to the
router's own end and finished clean after nine passes in 2 h 21 min on 14
threads; the top's steps took 3 h 21 min in all, sign-off included.
The partition: SIGNOFF PASS, 28 checks passed. The top: routing, drc
(but for 4 markers of one rule), lvs (but for the wells item, a sign-off
fault), electrical, ir (1.33%), power, equivalence, gate-level simulation,
the bench, mutants and the rest pass. Figures of the final layout: the
east leg's fullest 10 um bin is 73% (3 bins above 70%; 68.5% after the
tree), shown in runs/newmarket_agg_density.png. What remains:

- Setup -15.6 ps at SS in HS, 12 endpoints (-89.2 ps in all), worst
  `u_mux.channel_valid[0]` to the bypass port's `u_bypass.safety_data[30]`.
  The repair rounds ended at +2.2 ps on global-route parasitics.
- Hold -5.2 ps at FF in shift, 8 endpoints, from the lane scan inputs
  (`scan_in[15]` into `u_lane3/scan_in[3]`). Hold behind `isp_ready` in HS
  and LS now passes at every corner.
- Clock-pin slew at typical: 71.1 ps at 10 of 8,563 pins, all on the row
  counters' gated leaves (limit 60).
- 4 DRC markers of M5.AUX.3 (an M5 wire that bends), in the east leg.
- The 8 lane-tree scan outputs are unconstrained (partition views).
- LVS wells (a `tool:` row; `make check-wells` stands in and passes) and
  the record row.

Own checks: 9 of 11 pass. Flat timing fails in HS setup (-15.6 ps) and in
shift hold (-38.5 ps at SS, -50.9 ps at TT, -59.7 ps at FF, from the scan
inputs and `isp_ready`), and the flat core skew is 110.1 ps at SS (100 at
most; FF passes). The top's floorplan check passes.

- The fourth pass's router violations came from the clock-tree stage's
  6,730 hold cells, nearly all on scan inputs between clock groups, which
  packed the east leg to 95% in 10 um bins. The chains are now stitched by
  clock group with 111 lockup latches, the tree is sized for its load, and
  after the tree no 10 um bin is above 70% (fullest 68.5%).
- The port registers of the ISP and bypass ports hang on branches of their
  own, built like the gated branches, so that they track the budgets'
  reference register at both corners.
- The repair rounds run between global and detailed routing, on
  global-route parasitics and with margins
  (`flow/newmarket_agg/repair_rounds.tcl`), since a post-route ECO on the
  first pass's routed top could not be routed in detail
  (runs/newmarket_agg_eco_1.rst).
- Sign-off's LVS wells item counts only the tap cells that the top's
  database instantiates, so the partitions' own taps count as none; it is a
  `tool:` row, and the own check `make check-wells` stands in (pass on the
  first, fourth and fifth passes' GDS; the item reads 1,196 untied n-wells,
  all inside the partitions, with signoff 1.6d).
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
| Setup and hold, routed, all modes, SS and FF | 0 ps or more | partition +27.3 ps setup, +6.2 ps hold (sign-off); top -15.6 ps setup (SS, HS, 12 endpoints), hold -5.2 ps (FF, shift, 8 endpoints from the lane scan inputs), HS and LS hold met | lane sign-off, 929bb6b, and the fifth pass; top sign-off, fifth pass, c918143 |
| Lane clock insertion, skew | 350 ps, 80 ps | 256 ps, 16.7 ps | lane sign-off |
| Core clock insertion, skew (flat, slow corner) | 600 ps, 100 ps | skew 110.1 ps flat on sign-off's extraction at SS (met at FF); the fourth pass read 115.0 ps | check-clocks on the fifth pass, c918143 |
| Clock-pin slew at typical | 60 ps | partition 37.7 ps; top 71.1 ps at 10 of 8,563 pins on the row counters' gated leaves (the fourth pass read 85.0 ps at one pin) | lane sign-off; top sign-off, fifth pass, c918143 |
| SLVT share | at most 28% | 0% at both levels (LVT and RVT only) | check-vt on the fourth pass, 4498455 |
| Static IR drop | partition 1.0%, top 2.0% | partition 0.59%; top 1.33% (VDD) and 1.15% (VSS) with the 10.8 um mesh | lane sign-off; top sign-off, fifth pass, c918143 |
| DRC, LVS, routing | no marker beyond a stock block's | partition: pass; top, routed to the router's own end (nine passes, 2 h 21 min on 14 threads): routing and LVS shorts pass, 4 DRC markers of M5.AUX.3 (an M5 wire that bends) on the deck's 189 windows; LVS wells fails on the partitions' taps, which sign-off does not count (`tool:` row), and `make check-wells` passes | lane sign-off; top sign-off and check-wells, fifth pass, c918143 |
| Throughput, full four-lane load | 100% of offered payload | 100% in HS and LS | lane sign-off (bench) |
| Bypass latency without contention | at most 7 core cycles | 5 | lane sign-off (bench) |
| Rate switch: narrowest pulse at a glitch-free mux | 45% of the faster period | core 0.500 ns (0.45), lanes 1.250 ns (1.125); the same at the core and lane glitch-free and test muxes of both final netlists, at zero delay with no SDF | check-switch, 412c7f4; check-switch-netlist on the fifth pass, c918143 |
| Rate switch: streams flow again | within two superframes | met in ten switches, on the RTL and on both final netlists | bench rate_switch; check-switch-netlist on the fifth pass, c918143 |
| Mutants caught | 26 of 30, 14 of 20 | partition 28 of 30, 18 of 20 (with the extra bench of directed cases; 27 and 17 by the bench's twelve runs alone); 8 survivors at both levels are listed, with their reasons, in runs/newmarket_agg_signoff_4.rst | lane sign-off, fifth pass, c918143 |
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
runs of the own checks on its final layout (fifth pass,
runs/newmarket_agg_signoff_4.rst).

- Setup -15.6 ps at SS in HS into the bypass port's registers, which now
  clock on their own branch; the global-route estimate read +2.2 ps.
- Shift hold: -5.2 ps at FF into the partitions' scan inputs at sign-off,
  and flat shift hold down to -59.7 ps (scan inputs and `isp_ready`).
- Clock-pin slew at typical, 71.1 ps at 10 gated-leaf pins: the leaves
  need less load or more drive than extraction showed.
- Flat core skew 110.1 ps at SS; one late free leaf
  (`clkbuf_leaf_51_core_clk_regs`, 66 um from its parent) sets the late
  side.
- 4 DRC markers of one M5 rule.
- The partition's views have arcs for the lane-tree pins (written with the
  master clocks), and the top's PHY budget counts from the partition's lane
  registers (run record Partition views on the master clocks). Timed on the
  fifth pass's layouts, the PHY inputs meet at both levels and flat; the
  top's layout has not been rebuilt with them. Sign-off reads the HS view in
  shift too, where it times the lane chain ends on `rx_clk` (`tool:` rows),
  and its port budget check cannot see the lane registers (`tool:` row).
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
| `make signoff` | both levels from RTL to GDS, the sign-off of each (the lane's alongside the top's flow) and the own checks, every step even after a failure; the top is routed even when its entry check fails and taken to the GDS when detailed routing leaves violations, so that sign-off lists every miss; the top's detailed routing runs to the router's own end (`make signoff SIGNOFF_ROUTE_LAST_PASS=N` stops it after pass N, numbered from 0, for a shorter trial) |
| `make check-own`, `make selftest-own` | own checks of the final layouts, and each check on a broken input |
| `make handoff`, `make check-handoff`, `make selftest-handoff` | GDS, LEF, Liberty, netlists, SPEF and SDC of both levels from the last sign-off in `build/handoff` (`HANDOFF_BUILD=` reads another build folder); the views read back against the netlists, and the check on a broken copy |
| `make check-wells`, `make check-shift-cuts` | n-well taps of the top's GDS at every level (stands in for sign-off's wells item); proof that the shift-mode hold exceptions (top and flat) change no chain |
| `make check-four-state`, `make check-switch` | Icarus reset check, ten live rate switches with pulse widths |
| `make check-switch-netlist`, `make selftest-switch-netlist` | the ten switches on both levels' final netlists, at zero delay since Verilator takes no SDF, with pulse widths at the core and lane glitch-free and test muxes (part of `make check-own`); the check on a copy whose core mux output follows the select at once |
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
