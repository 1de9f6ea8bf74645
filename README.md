# Newmarket-AGG

Newmarket-AGG is the four-lane camera link aggregation hub of an ADAS
domain-controller SoC. It takes four camera links from one PHY quad, checks
and unpacks their time-division superframes, and merges their streams onto one
64-bit valid/ready stream to the ISP, with reserved slots sent to the safety
island on a 32-bit bypass port. It is built in ASAP7 with
OpenROAD-flow-scripts as two levels: the lane partition `agg_lane`, hardened
once and placed four times, and the top `newmarket_agg`. The core clock runs
at 1.0 GHz in HS mode and 500 MHz in LS mode.

![Final top level, cells coloured by unit: four lane partitions along the south edge, the top's logic and SRAMs in the east leg, the PHY common block's notch at the northwest (run newmarket_agg_signoff_13, commit c7d203c, on the current RTL, routed and through the final stage, not yet signed off)](runs/newmarket_agg.png)

## Status

**Lane partition (`agg_lane`): signed off on the current RTL.** Its
layout of commit d5595cf, at the outline of RTL freeze: 22,705 cells, setup
+67.4 ps at SS, hold +6.6 ps at FF. The latest release run, from an empty
build folder on a new machine at commit c7d203c, made that layout again
figure for figure and signed it off: SIGNOFF PASS, 29 checks, the record item 17 of 17 (run
newmarket_agg_signoff_13, runs/newmarket_agg_signoff_13.rst), as the runs
at 125afa6, d5c7c42 and 1f117a0 had.

**Top (`newmarket_agg`): routed on the current RTL, not signed off.**
The latest release run (run newmarket_agg_signoff_13, commit c7d203c,
runs/newmarket_agg_signoff_13.rst) routed the top on the current RTL
with no violation and no antenna net, and its final stage met setup at SS
in HS (+13.5 ps after 193 threshold swaps) and hold at FF (+3.1 ps).
Its sign-off had not ended when the run was stopped so that the work
could land, and has no verdict: of the sections that had ended, every
item passed (routing among them) but the `tool:` rows (shift slack of the
partitions' chain ends, LVS wells, PHY input delays) and one miss of the
design's own, clock-pin slew at TT of 67.4 ps against 60 ps at 4 register
clock pins of one row clock in the counter array; DRC and the record have
no result, and the own
checks, hand-off views and pin-order check were not run on it. Until the top is signed off on the current RTL, the last
top layout taken through sign-off remains that of commit 3ad45ce (the tenth pass, run
newmarket_agg_signoff_9), which read SIGNOFF OPEN with every open item on
a `tool:` row or the record row. Its RTL, and the hand-off views written
from it, have four faults that the current RTL mends (commits 0afaf94,
94414e0 and d5595cf; the reasons and the tests are in
runs/newmarket_agg_signoff_10.rst):

1. Sync hunt (serious). A payload word that goes on the line as the sync
   pattern, as it does in every superframe of a still scene, keeps the
   lane out of SYNC: six superframes after lock LANE_STATUS reads 0x1 and
   nothing has been delivered, against "streams flow again within two
   superframes" (requirements; specification, Sync hunt and lock).
2. Trailer sampled with lock low (serious). A slot whose trailer comes
   with the lock's fall completes with that word's line flags and CRC
   verdict instead of an abort entry (specification, Sync hunt and lock).
3. `cfg_ack` during `core_rst_n`. The acknowledge can rise up to two
   `cfg_clk` cycles into the core reset for a write that the reset then
   clears (interface, Where requests meet).
4. Lane register handshake. A reset of one side alone can change fields
   that the other side still samples, so a LANE_SCHED write can land
   partly cleared in another slot.

In that run, from an empty build folder on a machine of 15 cores at
2.45 GHz, the top's stages from synthesis to global route repeated the
figures of runs newmarket_agg_signoff_11_b and newmarket_agg_signoff_12,
the first stage of detailed routing (the router's passes 0 and 1) left
21,043 and 3,983 violations in 58 min, and the route stage (delay cells
for hold, an incremental pass, the schedule's third row in its own rip-up
mode, then the repair rows) took them to 4,706, 3,517, 326, 123, 53, 21,
8, 6, 6, 5, 5 and 0 by pass 12 in 3 h 16 min. The route, from synthesis
of the partition to the top's routed database, took 5 h 16 min.

Each stage saves its database, and with `AGG_TOP_ROUTE_STOP_AT=HH:MM` the
route stage saves its database before a pass that would not end by then,
so that the next `make signoff` goes on from it.

Open:

- The top's sign-off on the current RTL, and with it its own checks,
  hand-off views and pin-order check; its layout of run
  newmarket_agg_signoff_13 is routed and through the final stage.
- Clock-pin slew at TT at the top: 67.4 ps against 60 ps at 4 of 8,564
  register clock pins, on one row clock of the counter array (run
  newmarket_agg_signoff_13's sign-off, clocks section); not yet repaired.
- The `isp_ready` paths into the ISP stage's registers miss the entry
  check of detailed routing (-37.1 ps at SS against -20 ps), and the flow
  routes on; they are met on the routed wires after the final stage's
  threshold swaps (+13.5 ps at SS in HS, run newmarket_agg_signoff_13).
- Router time: most of the top's routing time goes to the stream
  counters' register array in the east leg, where 87% of the markers
  after pass 1 lie, and its last markers lie where the array's 88 row
  clock gates sit: a box of about 15 by 22 um that held 1,013 of pass 1's
  3,983 markers and every one of the 21 left after pass 6 (run
  newmarket_agg_signoff_13). Spreading those gates further than the
  clock-tree stage's 4 um2 of gates per 10 um bin has not been tried.
- A stage target run by hand without the variables that `make signoff`
  passes (`AGG_TOP_ROUTE_ANYWAY=1`) hashes a different command, so it runs
  the top's first detailed-routing stage again; that stage deletes the
  routed databases before its entry check, which then fails on the
  `isp_ready` paths. `make image-final-newmarket_agg` run that way after
  run newmarket_agg_signoff_13's final stage deleted its routed databases
  (the final database, GDS and sign-off inputs were kept), so the next
  `make signoff` in that build folder routes the top again.
- `tool:` rows at the top: in shift, sign-off times the partitions by
  their HS view, and its port-budget check cannot see the partitions'
  registers (flat timing, `make check-own`, stands in for both); LVS wells
  does not count the partitions' taps (`make check-wells` stands in). The
  record row waits for a top that passes.
- At a release, extra benches do not count for mutants: the partition's
  own bench alone catches 24 of 30 (80%), under the bar of 26 of 30, and
  the top's 26 of 30; control mutants 17 of 20 and 18 of 20 (continuous
  integration at commit 125afa6). The directed cases that catch the rest
  run as an extra bench because the bench has its twelve runs.
- Mutant survivors with every bench: partition 7, 9 and 108 (108 is
  undecided by the proof), top 5, 24, 26 and 96 (continuous integration at
  commit 125afa6).

**RTL freeze: commit 412c7f4.** The RTL of both levels is frozen at that
commit. A later RTL change needs a reason from a report, a review or a
failing test, recorded in `runs/` with the change; the changes since
freeze are those of commits 0afaf94, 94414e0 and d5595cf above.

## Targets and results

Figures of the top's layout are from the tenth pass, commit 3ad45ce
(runs/newmarket_agg_signoff_9.rst), whose RTL has the four faults above;
figures of the partition's layout are from its layout on the current RTL
(commit d5595cf); the bench, coverage and mutant figures are from
continuous integration on the current RTL (commit 125afa6). Timing
includes 5% derates and 3% setup uncertainty; sign-off figures are on
extracted parasitics at every corner.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Partition size | about 23,000 cells | 22,705 cells at 22 contexts (synthesis count) | lane synthesis at d5595cf; synthesis count, 9bb4975 |
| Top's own size | about 15,000 cells | 19,051 cells | top sign-off in the tenth pass |
| Whole design | about 107,000 cells, 18 SRAMs | 108,331 cells, 18 SRAMs | both above |
| Starting utilization | partition 54%, top 52% | partition 55.8% at the outline of freeze; top 52.1% | lane floorplan check at d5595cf; top floorplan check, a6b9ed6 |
| Channels between partitions | at most 12 um | 10.15 um | floorplan check, a6b9ed6 |
| Die area (outline at RTL freeze) | partition 7,886 um2, top 92,050 um2 | 7,886 um2, 92,043 um2 | sign-off goals in the tenth pass and the partition's at d5595cf |
| Setup and hold, routed, all modes, SS and FF | 0 ps or more | partition met (sign-off at d5595cf: setup +67.4 ps at SS, hold +6.6 ps at FF); top met in HS and LS at SS, TT and FF (setup +2.4 ps at SS, hold +3.1 ps at FF) and in shift but for the partitions' lane-tree chain ends, which sign-off times with the HS view (`tool:` rows) | lane and top sign-off in the tenth pass |
| Lane clock insertion, skew | 350 ps, 80 ps | at most 299.1 ps, 25.8 ps (flat, SS) | check-clocks in the tenth pass |
| Core clock insertion, skew (flat, slow corner) | 600 ps, 100 ps | 585.0 ps, 96.7 ps | check-clocks in the tenth pass |
| Clock-pin slew at typical | 60 ps | top 46.0 ps; partition met (sign-off) | top and lane sign-off in the tenth pass |
| SLVT share | at most 28% | partition 0%; top 0.1% (34 SLVT cells, the post-route swaps of its `scan_clk` delay stages to the partitions; 126 LVT cells) | check-vt in the tenth pass |
| Static IR drop | partition 1.0%, top 2.0% | partition 0.59% (d5595cf); top 1.33% (VDD) | lane and top sign-off in the tenth pass |
| Power in HS, sustained workload (TT) | reported | partition 23.9 mW (d5595cf); whole hub 141.3 mW, 135.6 mW of it in the macros (partitions and SRAMs, each SRAM taken as 2 mW) | lane and top sign-off in the tenth pass |
| DRC, LVS, routing | no marker beyond a stock block's | partition: pass; top: routing, DRC and LVS shorts pass; LVS wells fails on the partitions' taps, which sign-off does not count (`tool:` row), and `make check-wells` passes | lane and top sign-off, check-wells, tenth pass |
| Throughput, full four-lane load | 100% of offered payload | 100% in HS and LS | bench at both levels, CI at 125afa6 |
| Bypass latency without contention | at most 7 core cycles | 5 | bench at both levels, CI at 125afa6 |
| Rate switch: narrowest pulse at a glitch-free mux | 45% of the faster period | core 0.500 ns (0.45), lanes 1.250 ns (1.125), at the glitch-free and test muxes, on the RTL and on both final netlists at zero delay (Verilator takes no SDF) | check-switch and check-switch-netlist in the tenth pass |
| Rate switch: streams flow again | within two superframes | met in ten switches on the RTL and on both final netlists | bench rate_switch, check-switch-netlist |
| Mutants caught | 26 of 30, 14 of 20 | partition 28 of 30, 19 of 20; top 27 of 30, 19 of 20, both with the extra bench of directed cases; with the design's own bench alone, which binds at a release, partition 24 of 30 (under the bar) and 17 of 20, top 26 of 30 and 18 of 20 | CI at 125afa6 |
| Coverage | 90% lines and branches | partition 100% and 100%; top 99.6% and 99.5% | CI at 125afa6 |
| Control outputs known after reset (Icarus) | no X | met in HS and LS | check-four-state in the tenth pass |

What is closed: the specification, interface, review table and integration
guide; the RTL of both levels at full size, frozen, with the four mends
after freeze; the reference model and the twelve-run testbench with its
directed cases, coverage in CI; constraints for the three modes at both
levels, with the top's PHY budget counted from the partitions' lane
registers; the lane partition from RTL to GDS with SIGNOFF PASS on the
current RTL; on the current RTL, the top's detailed routing with no
violation and its final stage's setup and hold at SS and FF in HS (run
newmarket_agg_signoff_13, not yet signed off); and, on the RTL before the
mends (tenth pass), the top's sign-off figures, hand-off views and
pin-order tables.

Steps of run newmarket_agg_signoff_13 (commit c7d203c, empty build folder,
15 cores at 2.45 GHz):

| Step | Time | Result |
|---|---|---|
| Partition, synthesis to final stage and views, 8 threads | 44 min 7 s | setup +67.4 ps at SS, hold +6.6 ps at FF |
| Partition sign-off, 6 threads, alongside the top | 18 min 48 s | SIGNOFF PASS, 29 checks, record 17 of 17 |
| Top, synthesis to placement, 4 threads | 5 min 28 s | |
| Top, clock tree | 5 min 16 s | skew 122.8 ps, insertion 596.4 ps on placement parasitics |
| Top, global route and five repair rounds | 7 min 41 s | no overflow; entry check setup -37.1 ps at SS (fails; routed on) |
| Top, detailed routing passes 0 and 1, 14 threads | 57 min 35 s (pass 0 21 min 37 s, pass 1 34 min 40 s) | 21,043 and 3,983 violations |
| Top, route stage: delay cells for hold | 2 min 24 s | 89 HB1xp67 at 74 endpoints |
| Top, route stage: router, 14 threads (incremental pass, pass 2, passes 3 to 12) | 3 h 12 min 50 s (24 min 21 s, 32 min 24 s, 2 h 16 min 5 s) | 4,706, 3,517, then 326, 123, 53, 21, 8, 6, 6, 5, 5 and 0 violations; no antenna net |
| Top, route stage, all with fill | 3 h 15 min 43 s | |
| Top, final stage (threshold swaps, fill, report, GDS) | 7 min 15 s | 193 swaps; setup +13.5 ps at SS, hold +3.1 ps at FF |

Steps of the top in the tenth pass (commit 3ad45ce, RTL before the mends), on a machine of about the same speed (its router's pass 1 took 34 min 38 s, that of run newmarket_agg_signoff_13 34 min 40 s; runs/newmarket_agg_route_7.rst):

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
