The top's route stage in full on the mended RTL
================================================

``make signoff`` at commit 5656d2f, in the clone and build folder of
runs/newmarket_agg_route_8.rst, from 09:59 UTC on the machine of the
eleventh pass (15 cores at 2.0 GHz). The partition's stages and sign-off,
and the top's stages up to the first part of detailed routing, were up to
date by their hashes (their inputs are those of commits a84c55c and
bcd108c), so the run began with the route stage (``droute_rest.tcl``) on
the database of passes 0 and 1 (21,043 and 3,983 violations).

Route stage
-----------

The hold step repeated the trial's figures of
runs/newmarket_agg_route_8.rst to the tenth of a picosecond on the same
wires, and put the same 89 HB1xp67 cells at 74 endpoints. Then, on 14 threads:

.. code-block:: text

   pass                        violations   wall time    CPU time
   2, incremental                  4,706      1:00:53    12:30:46
   3                                 374      1:29:52    16:41:06
   4                                 162        40:21     3:45:47
   5                                 100        32:27     1:20:17
   6                                  24      1:15:55     1:20:05
   7                                  23        34:57       39:02
   8                     (stopped)

The hold step and the router's pin access took 8 min, as in the trial.
Pass 3, the schedule's first repair row, cost more than pass 0 (1 h 13 min
on 13 h 52 min of CPU in the first stage). From pass 4 on the passes ran
on few threads: their CPU time over wall time is 5.6 in pass 4, 2.5 in
pass 5 and 1.05 in pass 6, and the router's process read 100% of one core at 13:12 in
pass 4, at 13:41 in pass 5 and at 14:33 in pass 6. In the tenth pass's
route in one piece, passes 3 to 6 left 204, 1, 1 and 0 violations after
pass 2's 3,459 (runs/newmarket_agg_signoff_9.rst); here pass 3 starts from the incremental pass's 4,706, and passes 3 to 5
leave 374, 162 and 100, each taking half an hour or more.

Where the violations are. The router's report after pass 1 (3,983
markers; the route stage writes its own only at the router's end) was
read by position: 3,294 of them (83%) lie in x 280 to 340 um, y 120 to
200 um, which holds 5,001 of the 6,225 cells of the stream counters
(``u_counters``, read from the first stage's database), the place that
runs/newmarket_agg_route_5.rst to runs/newmarket_agg_route_7.rst found for
the tenth pass. By kind: metal spacing 1,403, end-of-line keep-out 1,126,
shorts 482, rechecks 455, end-of-line spacing 266, cut spacing 241; by
layer M3 1,555, M2 936, M4 892. The later passes' markers were not read.

The run was stopped at 15:47 UTC in pass 8, 5 h 47 min after it began,
so that the work could land; no database of the route stage was saved.

Stopping and going on
---------------------

The route stage as run here writes its database only at the router's
end, so a stop loses it all: this run's 5 h 40 min of routing is lost
with it. Commit 22b1ae5 adds a time to stop by (``AGG_TOP_ROUTE_STOP_AT``
in the environment): ``droute_rest.tcl`` ends the router before a repair
pass that would not end by then, writes the database with a line that
names the stage's inputs, the last pass and its violations, and the stage
fails; its next run with the same inputs goes on from that database with
one incremental pass, which finds the violations again, and the schedule's
rows after the saved pass. Trials on the platform's ``gcd`` example (one
thread, the delay-cell stand-in of runs/newmarket_agg_route_8.rst):

.. code-block:: text

   stop after pass 1                          49 violations, database and line written, exit 3
   resumed: pass 2, incremental               49 violations
            pass 3                             0 violations; drt::check_drc on the result: 0

Two other ways were tried and rejected on the same example:

- A database written with ``write_db`` between two router passes holds
  the wires of before the router's run (425 nets with wires at 12,082
  segments, against 428 at 12,238 after the router's end): the router
  writes its wires into the database at ``drt::step_end`` alone.
- A resumed first pass in rip-up mode 0 (the repair passes' mode) at clip
  offset 0 reported 0 violations while ``drt::check_drc`` found 48 on its
  result: a router started afresh has no violations on record, so that
  mode skips every clip. The resumed run therefore starts with the
  incremental pass, which costs about an hour on the top.

The make logic (a saved database used only when its line names the same
inputs, the earlier log kept, the stage up to date afterwards) was tried
with a stand-in for the router in a scratch clone.

What is open
------------

The route stage to the router's end, the final stage and both sign-offs
on the mended RTL. At this run's rate the route stage takes more than
5 h 40 min to pass 8 with 23 violations left, so it will take two working
sessions with a stop in between: the first run, with
``AGG_TOP_ROUTE_STOP_AT`` set, to about pass 6; the second, an incremental
pass (about an hour) and the passes left, then the final stage and
sign-off (about 2 h). The slow repair passes come from the violations
packed in the counter array; what in that array holds the router's
clips to one thread has not been read.
