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

Closing these needs the ISP registers' clocks moved earlier at the fast
corner without moving them at the slow one, or a faster slow-corner path
that leaves room for delay cells. Neither is in this pass.

Detailed routing
----------------

(in progress)
