Detailed routing of the top in two stages
=========================================

On the machine of the eleventh pass (15 cores at 2.0 GHz) the top's route
stage, global route to the end of the post-route hold step, would take
about seven hours, longer than a working session of that machine
(runs/newmarket_agg_signoff_11.rst). The flow now splits it into stages
that each save their database, and a ``make signoff`` that is stopped
part-way goes on from the last saved stage when it is run again. This
record gives the change, its trial on a small design, and the run that
made the first part of the top's detailed route on the mended RTL.

The stages
----------

- ``grt-newmarket_agg``: global route, the five repair rounds and the
  entry check's timing reports, saving ``5_1_grt.odb`` (what the route
  stage did before detailed routing, unchanged).
- ``droute-newmarket_agg`` (``droute_first.tcl``): the entry check's
  verdict, then the router's passes 0 and 1, with the flow's own
  arguments and ``-droute_end_iter 1``. These are the passes that route
  every net afresh; they leave every net with wires and the violations
  still to repair, in ``5_2_route_first.odb``.
- ``route-newmarket_agg`` (``droute_rest.tcl``): reads that database, puts
  in the delay cells for hold on its wires (``post_drt.tcl``, whose timing
  sessions are those of the tenth pass), then steps the router through its
  own schedule with ``detailed_route -single_step_dr`` and
  ``drt::step_dr``: one pass in incremental mode, which keeps every net
  that has wires and routes the new cells' nets, then the repair passes of
  the schedule from its fourth row to the end or to no violation; then
  fill, as before.

Why one incremental pass. A router started afresh on a routed database
(OpenROAD's ``FlexDR::main``) runs the three first rows of its schedule in
incremental mode, and in the tenth pass such passes took 21 min each on
14 threads whatever was left to fix (runs/newmarket_agg_route_7.rst). A
second incremental pass only routes nets that have no wires, and none are
left after the first, so the route stage makes one and goes on with the
repair rows. The cost of the split is that one pass, against pass 2 of a
run in one piece, which rips up every net of each clip again. The tenth
pass's post-route hold step ran the router a second time in the same
session after its delay cells; that second run is gone, since the route
stage's incremental pass routes the cells' nets. The flow before the split
is that of commit 1f117a0.

The hold cells are now timed on the wires of passes 0 and 1, with some
thousands of local violations still open, rather than on the finished
route; the repair passes move the wires near each violation, which moves
the slack of nearby paths a little, and the trigger of 5 ps above zero was
set for that kind of move.

Trial on a small design
-----------------------

The platform's ``gcd`` example, run to global route in a folder of its
own, then the two scripts on one thread (with a stand-in for the hold
step that puts three HB1xp67 cells before register data pins):

.. code-block:: text

   droute_first.tcl, last pass 0              63 violations      65 s
   droute_rest.tcl: 3 delay cells placed
     pass 1, incremental                      49 violations
     pass 3                                    0 violations      109 s after the start
   antenna check: 0 net violations; every net routed

A first version started its incremental pass with the clip offset of the
next row (-2); the router aborted in ``FlexDR::initDR_mergeBoundaryPin``,
since the first pass of a run takes its boundary pins from clips at offset
0. The incremental pass now takes the schedule's first row, as the router
itself does. A last pass before the first one left (a shorter trial)
makes the incremental pass alone: on gcd, after a middle part had reached
0 violations, three new cells' nets left 6.

Run on the top, commits a84c55c and bcd108c
-------------------------------------------

In the clone and build folder of run B of runs/newmarket_agg_signoff_11.rst
(partition views, top synthesis to clock tree from that run, up to date by
their hashes), ``make droute-newmarket_agg`` at commit a84c55c from 03:03
UTC, then the route stage at commit bcd108c, which found the global route
and the first part up to date by their hashes (their inputs are the same
at both commits).

- Global route and repair rounds, 1,321 s: no overflow; the rounds' and
  the entry check's figures are those of run B to the tenth of a
  picosecond (entry check at SS in HS -37.1 ps, hold -0.8 ps at FF; the
  check fails and ``make signoff`` routes on, as before).
- First part of detailed routing, 14 threads, 10,095 s for the stage:
  pass 0 left 21,043 violations in 1 h 12 min 47 s (13 h 52 min of CPU),
  pass 1 left 3,983 in 1 h 32 min 13 s (18 h 22 min of CPU). The counts
  are run B's; pass 0 took 35% longer than in run B, on 32% more CPU
  time, with 90% of its clips done after 47 min and the last tenth on one
  or two threads (run B: 34 min, then 20 min). Pass 1 took 1% longer.
- The route stage on that database, from 06:14: the hold step timed the
  wires in its six sessions and put 89 HB1xp67 cells at 74 endpoints, in
  263 s (the tenth pass: 52 cells at 47 endpoints on the finished route).
  Before the cells, on these wires:

  .. code-block:: text

     hs at the fast corner (hs view): setup 172.2 ps, hold -7.5 ps, 15 hold endpoints; 32 under 5 ps
     ls at the fast corner (ls view): setup 544.1 ps, hold -7.5 ps, 15 hold endpoints; 32 under 5 ps
     shift at the fast corner (shift view): hold -7.5 ps, 8 hold endpoints; 14 under 5 ps
     shift at the fast corner (hs view): hold -85.6 ps at the lane-tree chain ends (tool: rows)
     shift at the slow corner (shift view): hold -2.4 ps; port paths under the 50 ps guard listed
     hs at the slow corner (hs view): setup -17.2 ps

  The router's pin access and track assignment took 175 s, and its
  incremental pass started at 06:31.
- The incremental pass ended with 4,706 violations in 1 h 6 min 1 s of
  wall time and 12 h 6 min of CPU (continuous integration ran alongside
  for about 20 min of it): the 3,983 that pass 1 left, found again, and
  those of the delay cells' new nets. It costs about as much as pass 0.
  The run was stopped at 07:28 UTC, at the start of pass 3, so that the
  work could land; the route stage runs in full in a session of its own.

What is open
------------

The route stage's full run, the final stage and both sign-offs on the
mended RTL. At this machine's rate the route stage should take about three
and a half hours (8 min of hold step and pin access, the incremental
pass's hour, then repair passes that took 38 min on the tenth pass's
machine, passes 3 to 6 there), and the final stage and the top's sign-off
about two more, so they take a session of their own. The make-level path that
routes on without the cells when the hold step fails has not run.
