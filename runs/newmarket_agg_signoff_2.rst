Top level, third pass: make signoff with the repair rounds
===========================================================

``make signoff`` ran in the release clone, a clean clone of the repository
whose ``build/`` had been filled from empty by the run of commit 48bd969
(the second pass, runs/newmarket_agg_route_4.rst). The clone was updated to
each commit named below before the run started; every stage hashes its
inputs and command, so only stages whose inputs changed ran again. The
partition's stages, its views and its sign-off were up to date (the
partition's sources have not changed since 929bb6b), as were the top's
synthesis, floorplan and placement. The top ran again from the clock tree
on, since its constraints changed after the second pass.

Attempts
--------

==================== ========================================================
Commit               Outcome
==================== ========================================================
f306644              Stopped by the flow: the third repair round (shift, fast
                     corner) ended on ``STA-0100 unsupported object type
                     Port``. Its new code path for output ports passed a
                     port to ``get_nets -of_objects``. The dry runs of the
                     rounds in runs/newmarket_agg_eco_1.rst predate that
                     code path.
8e00dc1              The port's net is found through the database. Round 3
                     alone, run again on the stopped run's round-2 database,
                     passed (45 s). Started, then stopped by hand during
                     global routing, to take the next commit.
ef3e5a9              The run recorded here. ``make signoff`` now starts the
                     own checks once the partition's sign-off has ended and
                     the top's has passed its parasitics check.
==================== ========================================================

Clock tree
----------

The clock-tree stage gave the same figures as the second pass, since its
inputs are those of commit 48bd969 but for the shift-mode constraints,
which it does not time: core insertion 545.7 ps and skew 104.6 ps at the
slow corner on placement parasitics, partition pins up to 373.9 ps. The
flow's gate flags both; sign-off and the flat clock check judge the
routed tree.

Global route and repair rounds
------------------------------

Global routing: no overflow, 9.37% of the resources, 404,752 um. The
repair rounds (``flow/newmarket_agg/repair_rounds.tcl``; figures on
global-route parasitics, margins 25 ps setup and 15 ps hold):

===== ============= ================================ ================================ ==========
Round Mode, corner  Before                           After                            New cells
===== ============= ================================ ================================ ==========
1     HS, slow      setup -61.6 ps (21), hold        setup +0.2 ps, hold +15.1 ps,    66 (11
                    -25.4 ps (9), 58 slew pins       4 slew pins                      resized)
2     HS, fast      hold -35.0 ps (281 endpoints)    hold -9.8 ps (20)                1,973
3     shift, fast   hold -20.7 ps (47)               hold -20.7 ps (33)               39
4     HS, slow      setup +3.0 ps, hold +15.1 ps     the same; 18 branch cells for    21
                                                     fast-corner misses
===== ============= ================================ ================================ ==========

The figures of rounds 1 and 2 equal those of the dry run on the second
pass's global route, as the same inputs should give. The flow's own check
before detailed routing then read, on placement parasitics: HS setup +24.5 ps
(slow) and +211.8 ps (fast), hold +6.8 ps (slow) and -4.2 ps (fast), and
passed its gate (-20 ps setup, -5 ps hold).

What the rounds leave: the registers behind ``isp_ready``
---------------------------------------------------------

Rounds 2 and 3 leave the registers that ``isp_ready`` reaches
(``u_stage.isp_*``, ``u_counters.update_*``, ``u_counters.read_pending``):
up to -9.8 ps of fast-corner hold in HS and -20.7 ps in shift, with 15 to
58 ps of slow-corner setup slack. A delay cell (HB1xp67) gives about 12 ps
at the fast corner for about 50 ps at the slow one, so no delay cell fits.
Round 4 put 18 delay cells on branches, and found no pin with 60 ps of
slow-corner setup to spare on the shortest path of the other 93 endpoints
that the fast rounds handed on.
The timer's reports on the repaired global route (one corner a session)
show why the window is small:

- The port budget counts from the reference register that
  ``at_mean_arrival`` picks. The timer applies no clock reconvergence
  credit between that register's clock path and the endpoint's, although
  the two share the tree down to ``clkbuf_0_core_clk_regs`` (about 350 ps
  at the fast corner). So the 5% derates cost their full share on both
  paths: ``isp_ready`` to ``u_stage.isp_stream_id[5]`` in shift at the fast
  corner reads a reference arrival of 489.4 ps (early), a capture arrival
  of 596.4 ps (late) and "clock reconvergence pessimism 0.0".
- The registers' clocks lie 20 to 37 ps after the reference at the fast
  corner, and within about 10 ps of it at the slow one (188 register clock
  pins on 20 leaves, midway between early and late arrival). The
  reference's branch runs through a clock gate and delay cells, whose delay
  scales with the corner; the ISP registers' leaves carry long wires, whose
  delay does not.
- The path itself takes 105.6 ps at the fast corner and 269.3 ps at the
  slow one (``input413``, ``_26205_``, ``place4695`` with a fanout of 18,
  ``_26760_``).

A trial on a copy of the repaired global route moved the clock pins of 93
of these registers to the nearby leaf (within 40 um) with the earliest
fast-corner arrival, 13 to 18 ps earlier, and timed the copy one corner a
session: fast-corner hold in HS fell from -6.6 ps (15 endpoints) to
-33.7 ps (43), in shift from -17.5 ps (33) to -42.7 ps (90), and
slow-corner setup from +3.0 ps to -29.6 ps (15). The moved registers
launch too (their scan chains, ``u_counters.row_*``), and those paths lost
what the capture paths gained. It was not adopted.

Closing these needs the ISP registers' clocks moved earlier at the fast
corner without moving them at the slow one, or a faster slow-corner path
that leaves room for delay cells. Neither is in this pass.

Detailed routing
----------------

Detailed routing started at about 01:16 (UTC, 2026-12-27) on 13 threads, with
the 2,099 cells of the rounds in place. Its passes, as the router printed
them:

========= ============ =================
Pass      Violations   Elapsed (h:mm:ss)
========= ============ =================
0         18,024       0:35:04
1         3,812        0:51:13
2         2,800        0:55:06
3         277          0:34:00
4         59           0:22:29
5         24           0:30:43
6         11           0:06:40
7         6            0:07:09
8         6            0:05:37
========= ============ =================

The tenth pass (the router's iteration 9, over stubborn tiles) was still
running at 05:49, 60% through with 4 violations left, 4 h 33 min after
detailed routing started. The run ended there, when the session's work
was landed.

Against the second pass (17,203, 3,533, 2,584, 142, 26, 4, 4, 0 on 12
threads), pass 0 found 5% more violations (18,024 against 17,203), and
passes 3 to 8 left about twice as many. The rounds' 2,099 new cells are a
likely cause, but that was not tested. The second
pass's passes 1 and 2 took 1:24:26 and 0:50:58, and had two pauses in
them, so the two runs' times cannot be compared pass by pass.

Not reached in this session
---------------------------

Detailed routing did not finish, so this pass has no final stage, GDS,
picture, sign-off run or own checks. The route stage wrote no stamp, so
the next ``make signoff`` in the release clone starts again from global
routing. Its inputs are unchanged, and at the same thread count the router
should repeat these passes.

Figures of this record come from the flow's logs in the release clone:
``5_1_grt_repair_*.log``, ``repair_*.rpt``, ``timing_grt_*.rpt`` and
``5_2_route.tmp.log``. The trial of the moved clock pins and the timer
reports quoted above ran in a scratch folder on a copy of the repaired
global route. Nothing of them is committed, since they are databases and
logs.
