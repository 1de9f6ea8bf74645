Top level, fourth pass: make signoff from a clean checkout
==========================================================

``make signoff`` ran in a fresh clone with an empty HOME and an empty
``build/`` on a machine that kept nothing of the earlier passes, so both
levels were rebuilt from the RTL: 4 h 30 min from the first start to the
end, the two restarts below included. It is the first pass of the frozen RTL
(commit 412c7f4) to reach the GDS and a full sign-off run at both levels.
The top's detailed routing was stopped after its third pass by the new
cap (``SIGNOFF_ROUTE_LAST_PASS``, below), so the top's layout keeps the
violations that the router had left then, and sign-off lists them.

Attempts
--------

==================== ========================================================
Commit               Outcome
==================== ========================================================
f75bfe2              Started at 06:06 (UTC, 2026-12-27), stopped at
                     06:14, in the partition's placement, to take the next
                     commit: at the third pass's pace the whole run would not
                     end within the session.
5568881              Routes the top on 14 threads and stops its detailed
                     routing after the fourth pass. Started at 06:15; the
                     partition's steps ended at 07:17 (3,815 s in this run,
                     after the first run's 8 minutes), and the top reached
                     the end of its clock tree at 07:33. Four passes and the
                     top's sign-off would then have ended too late for the
                     session, so a script stopped the run as soon as the
                     top's clock-tree stage had written its stamp.
4498455              The run recorded here, with the cap at the third pass.
                     Started at 07:33 by the same script, ended at 10:36.
                     Every stage up to and including the top's clock tree
                     was up to date by content hash; the partition's
                     sign-off, which the stop had ended, ran again.
==================== ========================================================

The partition
-------------

The partition was rebuilt from the RTL with the flow of commit 929bb6b
(unchanged since), on 8 threads.
Its stages ended at 07:17: detailed routing 24 min 55 s (5_2_route, 0
violations), the final report 5 min 32 s, the three modes' views at three
corners, one corner a session, 223 s. Its sign-off ran alongside the top's
flow (1,298 s on 6 threads, after the stop of 07:33 had ended the first
one): SIGNOFF PASS, 27 passed, with the signed-off figures (setup
+27.3 ps, hold +6.2 ps, 20,947 cells).

The top up to detailed routing
------------------------------

Synthesis 32 s, floorplan 37 s, global placement 3 min 2 s, the placement
resizer 1 min 32 s, detailed placement 1 min 23 s, clock tree 5 min 10 s
(4 threads each). Every figure of the clock tree, the global route and the
repair rounds equals the third pass's (runs/newmarket_agg_signoff_2.rst),
as the same inputs at the same thread counts should give:

- Clock tree, slow corner, placement parasitics: core insertion 441.2 to
  545.7 ps, skew 104.6 ps (limit 100), partition pins up to 373.9 ps (plan
  350); HS setup +22.2 ps, hold -2.8 ps; at the fast corner setup
  +211.8 ps, hold -18.6 ps.
- Global route (8 min 18 s): no overflow, 9.37% of the resources,
  404,752 um; M2 14.1%, M3 12.4%, M4 13.6%, M5 4.3%, M6 7.2%, M7 0.4%.
- Repair rounds (07:41 to 07:46): slow HS setup -61.6 to +0.2 ps and hold
  -25.4 to +15.1 ps (66 cells, 11 resized); fast HS hold -35.0 to -9.8 ps
  (1,973 cells, 20 endpoints left); shift fast hold -20.7 ps (47 to 33
  endpoints, 39 cells); the last slow round +3.0 ps setup, +15.1 ps hold
  (21 cells).
- Entry check, placement parasitics: HS setup +24.5 ps (slow) and
  +211.8 ps (fast), hold +6.8 ps (slow) and -4.2 ps (fast): passed.

Detailed routing
----------------

Detailed routing started at 07:47 on 14 threads with
``-droute_end_iter 2``. Pin access took 3 min 53 s (30 min of CPU). Its
passes, from the router's own report of each:

========= ============ ========= =========
Pass      Violations   Elapsed   CPU time
========= ============ ========= =========
0         18,024       30:04     5:05:12
1         3,812        45:37     7:49:33
2         2,800        38:03     6:33:52
========= ============ ========= =========

The three passes took 1 h 54 min and 19.5 CPU hours, and left the same
counts as the third pass's first three (18,024, 3,812, 2,800), on 14
threads against 13 there; the second pass, which was 51 min there, took
46. The route stage then took the layout on to the GDS, as ``make
signoff`` asks, with ``drc_count 2800`` in its check
(``gate_detail_route.rpt``), and no antenna net (the kit's LEF has no
antenna rules).

Where the violations are, from the router's report
(``5_route_drc.rpt``): M3 spacing 509, end-of-line keep-out on M2 279, M4
255 and M3 177, recheck markers on M2 210 and M3 139, M4 spacing 195,
shorts on M3 150, M2 88 and M4 83, M1 spacing 136, cut spacing on V3 94
and V4 66. All but 43 lie in the east leg between x = 200 and 350 um and
y = 100 and 200 um; the 50 x 50 um square at x = 300, y = 150 holds 1,206
of them.

Cell density there, from the stage databases: cell area counts every
standard cell, and the bins (10 x 10 um) count those other than taps and
fill:

======================= ============= ============ ====================
Database                Cell area     Fullest bin  Bins above 70%
======================= ============= ============ ====================
3_place (placed)        4,601 um2     58%          0
4_1_cts (tree, repair)  5,941 um2     94%          39
5_1_grt (after rounds)  6,067 um2     96%          44
======================= ============= ============ ====================

The clock-tree stage adds 6,730 HB4xp67 hold cells (687 um2) and 1,259
BUFx24 clock buffers (551 um2), and the detailed placer puts them beside
the logic they serve, where the placer had left the logic at its target
density of 0.55; the bins then hold 85 to 96% cells and 1,500 to 2,500
pins per 100 um2. The die's free core area (core less macros) is about
10% full of cells, so the east leg has room to spread. This is the likely cause of
the router's long passes and of the violations the passes leave; it was
found from this pass's databases and is not yet tried in a routed pass.

Trials on this pass's databases
-------------------------------

Each ran in a scratch folder on copies of the release clone's databases
(flow of commit 4498455), beside the pass, at low priority.

Supply vias. The router holds 4.17 million V1 cuts at the top (0.75
million in the partition), nearly all in the M1-to-M2 rail arrays, whose
cuts stand 36 nm apart along every row. On a copy of the partition's
global route with those 633 arrays deleted, the router's first pass on one
thread took 38 min 7 s of CPU against 40 min 6 s with them (9,321 and
9,328 violations). So the supply vias are not what makes the top's passes
long.

Layer adjustments. Global routing of the top's clock-tree database with
adjustments of 0.6 on M2, 0.5 on M3, 0.3 on M4 and 0.15 above (the
platform sets 0.25 on every layer) moved demand from M2 and M3 (163,373 to
108,604 and 185,681 to 155,351 tracks) to M4 to M7, for 2.4% more wire
(414,525 um) and no overflow. Its effect on detailed routing was not
tried.

Placement density. The top placed again at a target density of 0.40 in
place of 0.55 (from synthesis, with the same inputs otherwise), in the
project's own build folder:

- Placed, the fullest bin held 43% cells (58% at 0.55). After the clock
  tree it held 80%, and 5 bins were above 70% (39 at 0.55); the stage
  added 6,913 HB4xp67 and 1,280 BUFx24.
- After the tree, on placement parasitics: HS setup +8.1 ps at SS (+22.2
  at 0.55), hold -1.4 ps (SS) and -15.3 ps (FF); core skew 72.9 ps at SS
  (104.6) and 104.7 ps at FF (86.5); partition pins up to 395.5 ps
  (373.9).
- Global route: no overflow, 9.85% of the resources, 419,097 um (3.5% more
  than at 0.55).
- The first repair round found setup -81.0 ps with 515 failing endpoints
  on global-route parasitics (-61.6 ps and 21 at 0.55), and stopped with
  GRT-0228 (an edge usage of 65,535 against a limit of 3,300) in the
  incremental global route of its setup repair.

Its detailed routing, the first pass alone on 5 threads, from the
global route before the rounds (so without the rounds' 2,099 cells),
started at 10:22: 14,863 violations in 1 h 8 min 57 s, 5 h 19 min 56 s of
CPU, against the pass's own 18,024 in 30 min 4 s on 14 threads, 5 h 5 min
12 s of CPU. So the lower density left 18% fewer violations after the
first pass, for about the same CPU time; what it does to the later passes
was not tried.

So the lower density relieves the crowding where the router works
hardest and leaves fewer violations, but it does not shorten the router's
first pass, it costs setup on the longer wires, and the repair round's
incremental route failed on it. It was not adopted.

Top sign-off
------------

``signoff run signoff/newmarket_agg.toml`` inside ``make signoff`` (10
threads, 09:54 to 10:34, with the pending rows of commit 4498455):
SIGNOFF FAIL newmarket_agg (not signed off): 21 passed; failed: routing,
drc, lvs, clocks; open: slack, electrical, constrained, record.

============ ======= ==========================================================
Check        Result  Figures
============ ======= ==========================================================
size         PASS    19,051 cells of the top's own
placement    PASS
structure    PASS    one latch and two unread inputs, both listed
crossings    PASS    15 items
design       PASS
grid         PASS
equiv        PASS    with scan_en and scan_mode at 0
parasitics   PASS
electrical   open    5 pins over the 0.32 ns transition limit at SS in every
                     mode, worst _24881_/Y at 0.411 ns
corners      PASS
slack        open    setup -21.4 ps at SS in HS (5 endpoints, -45.8 ps in
                     all), u_counters.update_valid to u_counters.row_frames[4];
                     hold -13.3 ps at FF in HS (22 endpoints), -13.9 ps at FF
                     and -1.8 ps at TT in LS, -19.8 ps at FF and -11.5 ps at
                     TT in shift; the five worst paths that each
                     report lists start at isp_ready (worst into
                     u_counters.update_read)
lvs          FAIL    129 shorts (the unfinished routing); wells: 1,196 n-wells
                     untied inside the partitions (``tool:`` row)
power        PASS    142.2 mW, 135.6 mW of it the SRAM views' figures
macros       PASS
coverage     PASS    99.6% of lines, 99.5% of branches
clocks       FAIL    u_bypass.safety_valid/CLK at 85.0 ps at TT (limit 60);
                     every other limit met
constrained  open    the 8 scan_out ports of the partitions' lane-tree chains
exceptions   PASS
sdc          PASS    40 items
bench        PASS    26 items
ir           PASS    static drop 1.33% (9.3 mV) against 2%
routing      FAIL    2,033 router violations in 28 rule items and 286 shorts,
                     from the detailed routing stopped after its third pass
gatesim      PASS    24 items
rtl          PASS
mutants      PASS    90% caught
drc          FAIL    341 markers in 13 rules that stock blocks do not break,
                     at the routing's violations; 89,104 in 21 rules that
                     stock blocks break too, not judged (189 of 945 windows)
levels       PASS    the partition's run on the same GDS passed
goals        PASS    throughput 100%, bypass latency 5 cycles
record       open    runs/signoff.csv has no row for the top
============ ======= ==========================================================

Against the first full pass (commit e79ecce, routed to the router's own
end), setup at SS went from -48.1 to -21.4 ps and the hold misses moved
from the partitions' read data to the registers behind ``isp_ready``; the
drop from 2.29% to 1.33% with the 10.8 um mesh. Routing, drc and the LVS
shorts fail because this pass's routing was stopped, and the clock slew
at ``u_bypass.safety_valid`` is new.

The pending rows have since been written from this run: each miss above is
on a row with its figure, the clock slew, routing, drc and LVS shorts rows
new. Partial runs on the same files with them (``--only
lvs,clocks,record,electrical`` on 8 threads and ``--only
routing,slack,constrained`` on 4) read each of those checks as open.
drc was not run again, so its row has not been judged by a run.

Own checks
----------

``make check-own`` ran inside ``make signoff`` once the top's sign-off had
passed its parasitics check: 8 passed, 3 failed.

======================== ======= =============================================
Check                    Result  Figures
======================== ======= =============================================
check-scan-agg_lane      PASS    87 s
check-scan-newmarket_agg PASS    all 20 chains returned the pattern on the
                                 final netlists, 756 s
check-flat-timing        FAIL    HS setup -21.4 ps at SS (6 endpoints); shift
                                 hold -67.8 ps (SS), -81.9 ps (TT), -39.1 ps
                                 (FF), 91 to 103 endpoints, worst isp_ready
                                 into u_counters.update_read; every other
                                 mode and corner met
check-clocks             FAIL    flat core skew 115.0 ps at SS and 104.5 ps
                                 at FF in HS and LS (limit 100)
check-vt                 PASS    no SLVT
check-four-state         PASS
check-switch             PASS
check-floorplan-agg_lane PASS
check-floorplan-         FAIL    one cell in the notch on the global
newmarket_agg                    placement (place4596, a BUFx5 of the
                                 placement repair at x = 153.1 um); the
                                 detailed placement and the final layout
                                 have none (read from 3_place.odb and
                                 6_final.odb); every other item passed,
                                 utilization 52.1%, channels 10.15 um
check-wells              PASS    every n-well of every level reaches a tap
check-shift-cuts         PASS
======================== ======= =============================================

Flat shift hold from ``isp_ready`` reads worse than the top's own (-19.8 ps
at FF in sign-off); why was not looked into in this pass.

Not run, and why
----------------

The top's detailed routing was not run to its end, so this pass does not
say how many violations a full route of this layout leaves. The pending
rows were not judged by a whole sign-off run; the two partial runs above
are the only ones made with them, and they left out drc.

Figures of this record come from the release clone's logs and reports
(``build/signoff_steps``, the flow's logs and reports, ``5_route_drc.rpt``,
``build/signoff/newmarket_agg/report.json``) and from the scratch trials
named above. Nothing of them is committed, since they are databases and
logs.
