Top level, first full pass
==========================

This record follows the first pass of the whole design from a clean
checkout to the GDS and sign-off of both levels, and the trials that came
before it on the last global-routed top of the previous record (Top level,
detailed routing, run C).

Trials on run C's global-routed top
-----------------------------------

Run C's global-routed database (flow of commit a2d1c4c) was copied to a
scratch folder and taken, as if it were routed, through the final stage
and the parts of sign-off that do not need detailed routes. Each trial
found a fault that would have stopped or failed the full pass:

- The final stage stopped in ORFS's final report with ODB-1111: the report
  deletes every obstruction before it writes the DEF, and the notched core
  leaves the database a system-reserved obstruction over the notch on
  every layer, which the database refuses to delete. The top's final-report
  hook now passes over the system-reserved obstructions (commit 79ee12e).
  The final report and the GDS merge then ran; extraction found no routes,
  as expected of that database.
- Sign-off's layout checks on that GDS (``--only drc,lvs,routing,macros,
  grid,placement,antenna,ir,power``, 4 cores; the deck ran on 189 of 945
  windows, drc took 1,199 s) failed two rules that stock blocks do not
  break: M5.W.3, 236 markers at the south-edge ports, whose 48 nm M5 shapes
  are twice the layer's minimum width; and M6.W.2, 171 markers at the
  M5-to-M8 supply stacks, whose M6 pads were 1.57 um tall under a whole
  1.6 um M8 strap (the deck allows 0.64). M5 ports are now one track
  (24 nm) wide, and the stacks have at most eight cut rows, which leaves
  M6 pads of 0.61 um (commit 87f593b). The same checks on a new floorplan
  with both changes showed neither rule. That trial's other markers lie on
  the floorplan's unplaced cells, stacked at one point, and say nothing of
  a placed layout. LVS found every net open, as expected without routes.
- Sign-off's logic checks on run C's netlist: equivalence, rtl, size and
  gate-level simulation passed (gatesim 1,338 s on 4 cores). Structure
  failed on cfg_addr[1:0], unread because every register is a 32-bit word,
  and on five clock-gate latch entries that matched nothing, since the
  gates are library cells. Crossings failed on 16 unlisted crossings in
  each functional mode (the PHY lock, PHY reset and scan inputs that go
  straight to the partitions' pins, whose own synchronizers take them) and
  on scan_out[19], which the register port's held-address entry took
  before the scan-out entry could. The configuration now lists the
  unread bits, drops the stale entries, puts the scan-out entry first and
  lists the partitions' inputs with their reasons (commit e79ecce); the
  three checks then passed on the same netlist. Record failed because
  runs/signoff.csv has no row for the top yet.

The full pass
-------------

``make signoff`` ran in a fresh clone with an empty HOME, started from
commit 79ee12e at 12:31. The clone was brought to commit 87f593b and then
e79ecce while the lane's steps were still running, before the top's first
step began; those commits change only the top's pin and grid scripts, the
top's sign-off configuration, the README and this record, so every lane
stage ran on the same inputs as at 79ee12e. The lane's sign-off now runs
alongside the top's flow (commit c213d9d).

Lane partition, rebuilt from nothing: SIGNOFF PASS, 27 checks passed, the
same figures as its signed-off run (setup +27.3 ps, hold +6.2 ps; 1,063 s
on 6 cores), its views and its picture.

Top, after the tree (one corner a session, placement parasitics), in the
route stage's entry check:

- HS setup at the slow corner -6.3 ps (total -208.1 ps), hold +6.7 ps;
  at the fast corner setup +183.4 ps, hold -7.5 ps. The entry check wants
  hold of -5 ps or better, so it failed, and ``make signoff`` routed
  anyway, as it is meant to.
- Flat core insertion 487.0 to 585.9 ps, skew 98.9 ps (limits 600 and
  100); partition pins 342.3 to 370.1 ps (plan 350); SRAM clock pins 520.3
  to 533.7 ps; worst clock-pin slew 77.3 ps at the slow corner
  (u_bypass.safety_valid), 68.9 ps at the fast corner.
- Global route: no overflow, 9.37% of the resources, 405,099 um.

The narrower M5 ports moved the pins, and so the placement and the tree,
from run C's: setup went from +0.9 to -6.3 ps and fast hold from -28.7 to
-7.5 ps, and skew from 72.4 to 98.9 ps. Tree figures of this design still
move by tens of picoseconds with small placement changes.

Detailed routing, 12 threads (elapsed and CPU time from the router's own
report of each pass):

========= =========== ========= ========= ==================================
Pass      Violations  Elapsed   CPU time  Kinds left
========= =========== ========= ========= ==================================
0         16,708      26 min    4.0 h     spacing, shorts, end-of-line on
                                          M2 to M4 mostly
1         3,261       42 min    6.6 h     M3 spacing 562, eolKeepOut 851
2         2,593       33 min    5.2 h     M3 spacing 466, eolKeepOut 716
3         300         24 min    3.2 h     M3 spacing 69, eolKeepOut 56
4         34          14 min    0.9 h     spacing 19, recheck 12
5         15          12 min    0.3 h     spacing 10, recheck 5
6         10          11 min    0.2 h     spacing: M2 1, M3 5, M4 2, M5 1,
                                          M6 1
7         0           38 min    6.8 h     (stubborn tiles)
========= =========== ========= ========= ==================================

Detailed routing took 3 h 22 min and 27.3 CPU hours, and ended with no
violation and no antenna net; the route stage's check passed (12,736 s
for the stage, global route included).

Passes 5 and 6 (guide tiles) each ended with ten spacing markers, the same
count on each layer. The seventh pass (stubborn tiles) went over the whole
die on all 12 threads and removed them.

Final stage (fill, extraction, GDS merged with the partition's, 278 s),
timed by the flow on its own extraction, HS at the slow corner:

- Setup -48.1 ps (total -853.7 ps), hold -22.5 ps.
- Flat core insertion 450.0 to 573.9 ps, skew 123.9 ps (limit 100);
  partition pins 300.9 to 325.7 ps (plan 350); SRAM clock pins 486.0 to
  498.0 ps; worst clock-pin slew 54.1 ps.
- The flow's own drop analysis: 0.92% worst case.

Extracted wires moved the tree from its placement estimate: the top's
registers stayed near 574 ps at the latest while the earliest fell from
487 to 450 ps, so skew grew from 98.9 to 123.9 ps, and setup fell from
-6.3 to -48.1 ps.

Top sign-off
------------

``signoff run signoff/newmarket_agg.toml`` on the final layout, inside
``make signoff`` (6 cores), with the pending rows of commit e79ecce. It
printed these verdicts as it went (seconds from its start):

============ ======= ==========================================================
Check        Result  Figures
============ ======= ==========================================================
size         PASS    9 s
structure    PASS    one latch and two unread inputs, both listed
placement    PASS
crossings    PASS    15 items; the entries of kind other are not verified
design       PASS
grid         PASS
equiv        PASS    with scan_en and scan_mode at 0
lvs          FAIL    wells: 1,192 n-wells reach no tap, from x = 342.468 um,
                     y = 83 to 91 um; every net traced (no LVS deck for the
                     kit: metal and vias traced to the cells' pins)
bench        PASS    26 items
coverage     PASS
electrical   FAIL    16 pins over the 0.32 ns transition limit at SS in every
                     mode; worst _24922_/Y at 0.38 ns
parasitics   PASS
corners      PASS
power        PASS
macros       PASS
ir           FAIL    static drop 2.29% on VDD, 2.13% on VSS (limit 2%), at
                     the tag SRAM u_stage.u_stage_tag0
slack        open    setup -48.1 ps at SS in HS (43 endpoints, -0.854 ns in
                     all); hold -18.7 ps at SS, -17.8 ps at FF from
                     u_lane2/reg_rdata into u_regs.lane_rdata; shift hold
                     -32.4 ps at FF into u_reg_port.u_request_sync.stages[0]
clocks       FAIL    every limit met; the pending row for it, written before
                     the layout existed, is stale and is removed
constrained  FAIL    8 of the 20 scan_out ports unconstrained in every mode
exceptions   PASS
sdc          PASS    40 items
routing      PASS    after detailed routing with no violation
rtl          PASS    1,782 s
gatesim      PASS    24 items, 2,526 s
drc          PASS    no marker beyond the rules that stock blocks break, on
                     the deck's 189 windows, 3,321 s
mutants      PASS
levels       PASS    the partition's run on the same GDS passed
goals        PASS    throughput 100%, bypass latency 5 cycles
record       ERROR   runs/signoff.csv has no row for the top
============ ======= ==========================================================

Its last line: SIGNOFF FAIL newmarket_agg (not signed off): 22 passed;
failed: ir, lvs, clocks, electrical, constrained, record; open: slack. The
run took 56 minutes. The pending rows have since been rewritten from it
(ir, lvs, electrical, constrained, record and slack listed with this
run's figures, the stale clocks row removed); no run has been made with
them yet, so the verdict they lead to is not known from a run.

``make signoff`` was stopped after this step, at 18:12, 5 h 41 min after
it started: its next step would have drawn the picture, and a make call
made by hand in that clone beside the run, without the route stage's
variable, had already made the route stage stale and removed its
5_route.odb, so the picture step would have routed the top again. The
final database, GDS and sign-off inputs were untouched; the picture and
the own checks below were made from them outside ``make signoff``.

A run of ``--only drc,lvs`` on the same files and 6 more cores, started
alongside it in case the full run did not end in time, passed drc as well:
no marker beyond the 83,129 in rules that stock blocks break too, on
189 of the die's 945 windows (the deck's default draw), with every wire,
via, pin and cell of the database in the GDS. Its lvs repeated the wells
failure.

The lock check was not applicable in the clean clone, which has no locked
limits beside it to compare with; the project's own checkout compares
them in CI.

Own checks on the final layouts
-------------------------------

``make check-own`` ran on both levels' final netlists and sign-off's
parasitics as soon as the top's sign-off run had written them (into a
work folder of its own, ``OWN_WORK=build/scripts_early``, beside the
sign-off run):

======================================= ======= ==========================================
Check                                   Result  Figures
======================================= ======= ==========================================
``check-scan-agg_lane``                 PASS    four chains return the pattern, 72 s
``check-scan-newmarket_agg``            PASS    all 20 chains (lanes 949, 950, 1,348 and
                                                1,348 each; top 2,110, 2,110, 2,110 and
                                                2,107), 4,292 scan_clk cycles, 722 s
``check-flat-timing``                   FAIL    setup -48.9 ps (HS, slow); hold -28.9 ps
                                                (HS and LS, slow), -24.4 ps (fast); shift
                                                hold -294.1 ps (slow), -191.4 ps (fast),
                                                up to 422 endpoints
``check-clocks``                        PASS    core tree 574.8 ps, skew 95.0 ps (HS,
                                                slow; 338.0 ps and 69.7 ps fast); lane
                                                trees 297.5 to 299.7 ps, skew 25.8 ps;
                                                clock-pin slew 54.1 ps slow, 45.8 ps fast;
                                                the SDC sets no clock-path transition
                                                limit, so none is judged
``check-vt``                            PASS    0% SLVT at both levels (20,633 and 28,631
                                                cells)
``check-four-state``                    PASS
``check-switch``                        PASS
``check-floorplan-agg_lane``            PASS
``check-floorplan-newmarket_agg``       PASS
======================================= ======= ==========================================

Flat timing's shift-mode misses are the lanes' synchronizer first stages,
where the lane and core trees both run on scan_clk and the partition's
own constraints, which drop hold between scan_clk and its functional
clocks, do not apply; they are listed and not excepted.

The top-level picture (runs/newmarket_agg.png) was drawn from this run's
final database by the top's image script, at 2,000 pixels, since at 900 the
viewer draws no standard cell.

The same layout, judged again
-----------------------------

The final files of this run (database, GDS and synthesized netlist, with
the partition's views, GDS and sign-off report of the same run) were judged
again by a full ``signoff run`` (6 cores) with the configuration and
constraints of commit c3b8874: SIGNOFF OPEN, 23 checks passed, open: ir,
lvs, slack, electrical, constrained and record, each on its pending row.
The figures are those above, except:

- lvs: the wells item is open on its ``tool:`` row; every other item
  passes.
- slack in shift, with hold from the data inputs of scan flops dropped:
  -12.0 ps at SS (9 of 9,034 endpoints, a scan input of
  ``u_mux.channel_data[223]``), -20.0 ps at TT and -32.4 ps at FF (42
  endpoints), the worst still into ``u_reg_port.u_request_sync.stages[0]``.
  The first stages' pattern of c3b8874 matched nothing in openroad, where
  sign-off times; commit 7304621 mended it.
- constrained: besides the 8 scan outputs, ``port_hold`` failed: 49
  register-port inputs were timed for setup in shift with their hold cut by
  the new exception. The pending row then covered the whole check and
  hid it. Commit 8bde511 keeps hold from ports and narrows the rows to
  their items.

With commit 8bde511, ``signoff run --only constrained,exceptions,sdc,slack``
(4 cores) on the same files: constrained fails only on the 8 scan outputs
(port_hold passes), exceptions and sdc pass, and shift-mode hold reads
-12.0 ps at SS (8 of 9,179 endpoints), -11.1 ps at TT (``isp_ready`` into
``u_stage.isp_valid``) and -21.4 ps at FF (59 endpoints, the worst from
``scan_in[15]`` into ``u_lane3/scan_in[3]``); setup and the HS and LS hold
figures are unchanged. SIGNOFF PARTIAL, as ``--only`` runs are.
