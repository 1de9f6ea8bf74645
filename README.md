# Newmarket-AGG

Newmarket-AGG is the four-lane camera link aggregation hub of an ADAS
domain-controller SoC. It takes four camera links from one PHY quad, checks
and unpacks their time-division superframes, and merges their streams onto one
64-bit valid/ready stream to the ISP, with reserved slots sent to the safety
island on a 32-bit bypass port. It is built in ASAP7 with
OpenROAD-flow-scripts as two levels: the lane partition `agg_lane`, hardened
once and placed four times, and the top `newmarket_agg`. The core clock runs
at 1.0 GHz in HS mode and 500 MHz in LS mode.

![Final top level, cells coloured by unit: four lane partitions along the south edge, the top's logic and SRAMs in the east leg, the PHY common block's notch at the northwest (tenth pass)](runs/newmarket_agg.png)

**RTL mends after freeze (commits 0afaf94, 94414e0 and d5595cf,
runs/newmarket_agg_signoff_10.rst).** Four faults were mended: a payload
word reading as the sync pattern could keep a lane out of SYNC, a trailer
sampled with lock low completed its slot, `cfg_ack` could rise during
`core_rst_n`, and one side's reset could change fields that the lane's
register handshake holds. Seven directed cases show the first three, and
the crossing reasons give the fourth. The partition was laid out again on the mended
RTL at the outline of freeze (commit d5595cf) and signed off again
(SIGNOFF PASS, 27 checks, in the run that recorded its new figures; setup
+67.4 ps at SS, hold +6.6 ps at FF), and two release runs since then
reproduced that layout and its SIGNOFF PASS (28 checks, the record item
among them) at commits d5c7c42 and 1f117a0
(runs/newmarket_agg_signoff_11.rst). The top has not been laid out on the
mended RTL: those runs stopped at the top's global route and during its
first detailed route. Since then the top's detailed routing runs in two
stages that each save their database, so that each fits a working session
of the machine, and the first of them has run on the mended RTL (passes 0
and 1, 21,043 and 3,983 violations, commit a84c55c,
runs/newmarket_agg_route_8.rst). The second, the route stage, ran at
commit 5656d2f to pass 8 of the router in 5 h 40 min (4,706, 374, 162,
100, 24 and 23 violations after passes 2 to 7, the later passes mostly on
one thread)
and was stopped without a saved database; the route stage can now save
its database at a set time and go on from it in a later run (commit
22b1ae5, runs/newmarket_agg_route_9.rst). The figures below, and the tenth
pass's status that follows, belong to the RTL before the mends.

**Tenth pass, commit 3ad45ce (run newmarket_agg_signoff_9).** The lane
partition is signed off (SIGNOFF PASS, 28 checks). The top reads SIGNOFF
OPEN: everything that fails stands on a pending row, and every such row
is a `tool:` row or the record row, so it is still not signed off. Its setup
and hold meet in HS and LS at every corner, and in shift everywhere but
the partitions' lane-tree chain ends (setup +2.4 ps at SS in HS, hold
+15.1 ps at SS and +3.1 ps at FF on sign-off's extraction), closed on the
routed wires: 52 HB1xp67 cells at 47 endpoints, added inside the
detailed-routing step, whose router then ran again to a clean end, among
them the port paths that flat timing reads closest to a hold miss in
shift; and 160 threshold swaps, which keep every cell's outline, pins and
wires (126 RVT cells to LVT on setup paths, 34 cells that carry `scan_clk`
to the partitions to SLVT). All 12 own checks pass, flat timing over both
levels among them. What stays open at the top is on `tool:` rows and the
record row:

- In shift, sign-off times the partitions by their HS view, which relates
  the lane-tree chain ends to the lane clocks, and its port-budget check
  cannot see the partitions' registers (`tool:` rows). Flat timing stands
  in for both.
- LVS wells (a `tool:` row; `make check-wells` stands in) and the record
  row, which waits for a top that passes.

The pass is one `make signoff`, straight through, in a clean clone of
3ad45ce whose build folder was empty at its start, 16:49 to 21:20 UTC:
4 h 31 min (runs/newmarket_agg_signoff_9.rst). Its flow files are those
of the ninth pass's final stage and sign-off (commit ba84dfa), and every
sign-off figure of both levels came out as the ninth pass's. Detailed
routing ran to the router's own end twice: 2 h 6 min 35 s to a clean
first route, then the post-route hold step, 45 min 44 s with the router's
second run, both on 14 threads. The hand-off views were written from this
pass and read back (18 views), and the pin-order check passed at all 390
pins on its layout.

Own checks: 12 of 12 pass, among them the flat clock check (core skew
96.7 ps, insertion 585.0 ps at SS), both scan-shift checks and the rate
switches on both final netlists. Flat timing over both levels meets in
every mode at SS, TT and FF (worst hold +2.7 ps at FF in HS and LS; in
shift +16.6 ps at SS, +15.2 ps at TT and +4.3 ps at FF, where the eighth
pass read -8.1 ps at ten `isp_ready` paths at SS).

Release 1.0 (commit ed26521, runs/newmarket_agg_signoff_5.rst) is the last
release; its top read SIGNOFF FAIL with setup -17.3 ps and the scan link's
hold -28.8 ps open.

**RTL freeze: commit 412c7f4.** The RTL of both levels is frozen at that
commit. A later RTL change needs a reason from a report, a review or a
failing test, recorded in `runs/` with the change. The RTL changed after
freeze at commits 0afaf94, 94414e0 and d5595cf, for the four faults that
runs/newmarket_agg_signoff_10.rst records.

## Targets and results

Figures are from the tenth pass, commit 3ad45ce
(runs/newmarket_agg_signoff_9.rst), unless another run is named. Timing
includes 5% derates and 3% setup uncertainty; sign-off figures are on
extracted parasitics at every corner.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Partition size | about 23,000 cells | 22,705 cells at 22 contexts (synthesis count; 22,320 before the mends) | lane synthesis at d5595cf; synthesis count, 9bb4975 |
| Top's own size | about 15,000 cells | 19,051 cells | top sign-off in the tenth pass |
| Whole design | about 107,000 cells, 18 SRAMs | 108,331 cells, 18 SRAMs | both above |
| Starting utilization | partition 54%, top 52% | partition 55.8% at the outline of freeze (53.9% before the mends); top 52.1% | lane floorplan check at d5595cf; top floorplan check, a6b9ed6 |
| Channels between partitions | at most 12 um | 10.15 um | floorplan check, a6b9ed6 |
| Die area (outline at RTL freeze) | partition 7,886 um2, top 92,050 um2 | 7,886 um2 (also at d5595cf), 92,043 um2 | sign-off goals in the tenth pass and the partition's at d5595cf |
| Setup and hold, routed, all modes, SS and FF | 0 ps or more | partition met (sign-off at d5595cf: setup +67.4 ps at SS, hold +6.6 ps at FF); top met in HS and LS at SS, TT and FF (setup +2.4 ps at SS, hold +3.1 ps at FF) and in shift but for the partitions' lane-tree chain ends, which sign-off times with the HS view (`tool:` rows); release 1.0: setup -17.3 ps, hold -28.8 ps | lane and top sign-off in the tenth pass |
| Lane clock insertion, skew | 350 ps, 80 ps | at most 299.1 ps, 25.8 ps (flat, SS) | check-clocks in the tenth pass |
| Core clock insertion, skew (flat, slow corner) | 600 ps, 100 ps | 585.0 ps, 96.7 ps (fifth pass: 597.1 ps, 110.1 ps) | check-clocks in the tenth pass |
| Clock-pin slew at typical | 60 ps | top 46.0 ps (fifth pass: 71.1 ps at 10 pins); partition met (sign-off) | top and lane sign-off in the tenth pass |
| SLVT share | at most 28% | partition 0%; top 0.1% (34 SLVT cells, the post-route swaps of its `scan_clk` delay stages to the partitions; 126 LVT cells) | check-vt in the tenth pass |
| Static IR drop | partition 1.0%, top 2.0% | partition 0.59% (d5595cf); top 1.33% (VDD) | lane and top sign-off in the tenth pass |
| Power in HS, sustained workload (TT) | reported | partition 23.9 mW (d5595cf); whole hub 141.3 mW, 135.6 mW of it in the macros (partitions and SRAMs, each SRAM taken as 2 mW) | lane and top sign-off in the tenth pass |
| DRC, LVS, routing | no marker beyond a stock block's | partition: pass; top: routing, DRC and LVS shorts pass; LVS wells fails on the partitions' taps, which sign-off does not count (`tool:` row), and `make check-wells` passes | lane and top sign-off, check-wells, tenth pass |
| Throughput, full four-lane load | 100% of offered payload | 100% in HS and LS | lane and top sign-off (bench) |
| Bypass latency without contention | at most 7 core cycles | 5 | lane and top sign-off (bench) |
| Rate switch: narrowest pulse at a glitch-free mux | 45% of the faster period | core 0.500 ns (0.45), lanes 1.250 ns (1.125), at the glitch-free and test muxes, on the RTL and on both final netlists at zero delay (Verilator takes no SDF) | check-switch and check-switch-netlist in the release 1.0 run; both pass in the tenth pass |
| Rate switch: streams flow again | within two superframes | met in ten switches on the RTL and on both final netlists | bench rate_switch, check-switch-netlist |
| Mutants caught | 26 of 30, 14 of 20 | partition 28 of 30, 19 of 20 at d5595cf; top 27 of 30, 19 of 20 (with the extra bench of directed cases); the survivors are listed in runs/newmarket_agg_signoff_4.rst | lane and top sign-off in the tenth pass |
| Coverage | 90% lines and branches | partition 100% and 100%; top 99.6% and 99.5% | lane and top sign-off in the tenth pass |
| Control outputs known after reset (Icarus) | no X | met in HS and LS | check-four-state in the tenth pass |

What is closed: the specification, interface, review table and integration
guide; the RTL of both levels at full size, frozen, with the four mends after freeze; the reference model and
the twelve-run testbench, with the mutation and coverage bars met and
coverage in CI; constraints for the three modes at both levels, with the
top's PHY budget counted from the partitions' lane registers; the lane
partition from RTL to GDS with SIGNOFF PASS; the top's clock tree (flat
skew, insertion and clock-pin slew within their limits), its power grid,
detailed routing to the router's own end with no violation, DRC, routing
and LVS shorts; the top's setup and hold on the routed wires, by delay cells
inside the routing step and threshold swaps in the final stage; the
hand-off views (written from the tenth pass and read back) and the
pin-order tables, which the tenth pass's final layout matches at all 390
pins.

What is open: the top's layout and sign-off on the mended RTL, which
`make signoff` from a clean build folder gave in 4 h 31 min in the tenth
pass; in the release runs on the mended RTL the same stages took 2.4 to
2.8 times as long, so that the top's route stage alone (2 h 52 min in the
tenth pass) would take about seven hours (runs/newmarket_agg_signoff_11.rst).
The first of the two detailed-routing stages has run (2 h 48 min); the
second, with the hold cells and the router's repair passes, reached pass
8 with 23 violations in 5 h 40 min and was stopped, so it needs two
sessions with a saved database between them; the final stage and sign-off
remain (runs/newmarket_agg_route_8.rst, runs/newmarket_agg_route_9.rst). With it are open
the top's figures, own checks and hand-off views on that RTL; the setup of
the `isp_ready` paths into the ISP stage's registers, which read -37.1 ps
at SS at the entry check of detailed routing in run
newmarket_agg_signoff_11_b, against -20 ps to enter; the `tool:`
items, and with them SIGNOFF PASS at the top and its record row. Setup at SS in HS has 2.4 ps to spare, at `isp_ready` into
`u_counters.update_context[2]`, where the routing step's delay cell for
flat shift hold sits. The first detailed route takes about 2 h 7 min on
14 threads, not the hour that is the aim: each run of the router costs
its first two passes, 21 to 35 min each whatever is left to fix, so the
tenth pass's post-route hold step's second run cost 43 min (the route
stage now makes one such pass for the hold cells and its resumption
together, runs/newmarket_agg_route_8.rst), and the first route's
passes 2 and 3 cost 52 min for the 4,040 violations that pass 1 leaves
(runs/newmarket_agg_route_5.rst). Those passes spend most of their time in
the stream counters' register array in the east leg, where 85% of pass 1's
markers lie; spreading it (a placement density of 0.45, or cell padding)
saved at most about a sixth of pass 0's CPU and cost setup, so neither is in
the flow (runs/newmarket_agg_route_6.rst). A router worker there costs about
10 s against 3 s in the partition: it holds some 38 clock nets, because each
of the 88 counter pairs' gated clocks spans the array while placement gathers
the registers by bit, and a lattice of rows per pair shortens those clocks by
42% but lengthens the data nets and costs 8 ps of setup at global route
(runs/newmarket_agg_route_7.rst).

Tenth pass, top steps:

| Step | Time | Result |
|---|---|---|
| Synthesis to global route, five repair rounds | 16 min | no overflow |
| Detailed route, 14 threads | 2 h 6 min 35 s | 21,775, 4,040, 3,459, 204, 1, 1, 0 violations by pass |
| Hold on the routed wires, and detailed route again | 45 min 44 s | 52 HB1xp67 at 47 endpoints; 225, 15, 1, 0 violations by pass |
| Final stage | 5 min | 160 threshold swaps; setup -17.3 to +2.4 ps at SS, hold +3.1 ps at FF; GDS, SPEF |
| Sign-off, own checks alongside | 24 min 7 s (own checks 28 min 31 s) | SIGNOFF OPEN, 25 passed, every open item on a `tool:` or the record row; 12 of 12 own checks |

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
| `make cts-newmarket_agg` ... `make final-newmarket_agg`, `make signoff-newmarket_agg` | top clock tree; global routing with its repair rounds (`grt-`); detailed routing in two stages that each save their database (`droute-`: the router's passes 0 and 1; `route-`: delay cells on the routed wires' hold misses, then the router's passes resumed on those wires to its end, and fill); threshold swaps for setup, GDS and sign-off |
| `make signoff` | both levels from RTL to GDS, the sign-off of each (the lane's alongside the top's flow) and the own checks, every step even after a failure; the top is routed even when its entry check fails and taken to the GDS when detailed routing leaves violations, so that sign-off lists every miss; the top's detailed routing runs to the router's own end (`make signoff SIGNOFF_ROUTE_LAST_PASS=N` stops the route stage after pass N, numbered from 0, for a shorter trial; the first stage of detailed routing always runs passes 0 and 1); a `make signoff` stopped part-way goes on from the last stage that saved its database when it is run again; with `AGG_TOP_ROUTE_STOP_AT=HH:MM` in the environment the route stage stops before a router pass that would not end by then, saves its database, and its next run goes on from it after one incremental pass |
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
