Release run on a new machine: the partition signs off again, the top's first detailed-routing stage ends
========================================================================================================

The machine of the earlier runs on the mended RTL was replaced before this
run, and its build folder with it, so nothing was up to date: this run
began from an empty build folder at commit 125afa6, on a machine of 15
cores at 2.0 GHz. It ran as ``make final-agg_lane`` from 22:26 UTC, then
``make signoff`` from 00:11 UTC with ``AGG_TOP_ROUTE_STOP_AT=03:45`` in
the environment, in the working checkout with ``build`` linked to a new
folder.

Partition
---------

The partition's stages repeated the layout of commit d5595cf, figure for
figure:

.. code-block:: text

   stage                     time
   synthesis                  120 s
   floorplan                  146 s
   placement                  355 s
   detailed placement         360 s
   clock tree                 943 s
   route stage              3,478 s
   final stage                926 s    setup +67.4 ps at SS, hold +6.6 ps at FF
   views                      384 s

Its sign-off, alongside the top's stages from 00:18 UTC: SIGNOFF PASS,
29 checks passed (the record item 17 of 17 against the row of the d5595cf
layout), 5 not applicable, in 2,410 s. The figures: 22,705 cells,
7,886 um2, setup +67.4 ps, hold +6.6 ps, 23.93 mW, 28,977 timed
endpoints. The picture of its layout (runs/agg_lane.png) came out
byte for byte as committed.

Top, synthesis to global route
------------------------------

Synthesis to placement took 14 min 33 s (00:18:03 to 00:32:36), the
clock tree 735 s, global route with its five repair rounds 1,149 s; the
first detailed-routing stage started at 01:02 UTC. Every figure repeated
run newmarket_agg_signoff_11_b's (runs/newmarket_agg_signoff_11.rst):

.. code-block:: text

   clock tree, placement parasitics   setup -10.3 ps at SS, insertion max 596.4 ps, skew 122.8 ps (the stage's own gate, 100 ps, fails as before)
   global route                       425,068 um, no overflow
   repair round 1, hs slow            setup / hold -42.2 / -17.3 ps before, -30.4 / 19.2 ps after, 532 cells
   repair round 2, hs fast            hold -14.7 ps before, 12.9 ps after, 222 cells
   repair round 3, shift fast         hold -26.4 ps before, 15.0 ps after, 6 cells
   repair round 4, shift fast         -2,385.4 / -134.9 ps, nothing repaired (the tool: rows of shift)
   repair round 5, hs slow            -30.4 ps before, -27.7 ps after, 12 cells
   entry check                        setup -37.1 ps at SS (fails), hold -0.8 ps at FF

``make signoff`` routes on after a failed entry check.

Top, first detailed-routing stage
---------------------------------

From 01:02 UTC on 14 threads: pin access and track assignment took about
9 minutes, and pass 0 left 21,043 violations in 1 h 7 min 0 s of wall
time and 13 h 5 min of CPU, the count of runs newmarket_agg_signoff_11_b
and newmarket_agg_route_8 (their wall times 53 min 52 s and 1 h 12 min
47 s). Pass 1 began at 02:18 UTC; continuous integration ran beside it at
the lowest priority from 02:15 to 02:41.

Pass 1 left 3,983 violations in 1 h 31 min 20 s of wall time and 17 h
6 min of CPU, again the count of both earlier runs (1 h 31 min 11 s in
run newmarket_agg_signoff_11_b). The stage wrote ``5_2_route_first.odb``
and ended at 03:45 UTC after 9,700 s. The route stage then started with
the order of passes of commit 43ccc2b (below); it was stopped 35 s later,
while it read the database, so that the work could land, and has no
result.

The route stage's order of passes
---------------------------------

In the tenth pass the router ran in one piece, and its passes 2 to 6 left
3,459, 204, 1, 1 and 0 violations (runs/newmarket_agg_signoff_9.rst). In
the route stage of runs/newmarket_agg_route_9.rst, which puts the delay
cells for hold in after pass 1, makes one incremental pass and then goes
on with the schedule's repair rows, passes 3 to 7 left 374, 162, 100, 24
and 23 in 4 h 34 min, and from pass 4 on they ran on few threads. Two
differences between the two are known from the scripts:

- The route stage left out the schedule's third row, which in a run in
  one piece rips up every net of each clip once more at a new offset
  (offset -5), since the router itself runs that row in incremental mode
  on a routed database.
- The 89 delay cells go in among wires that still hold 3,983 violations,
  most of them in the stream counters' array. In the tenth pass the 52
  cells went in on a clean route, and the router's second run left 225,
  15, 1 and 0.

The first is the one that the schedule itself sets, so commit 43ccc2b
steps that row in its own rip-up mode after the incremental pass, when the
route stage starts from the first stage's database; a resumed later part
is unchanged. On the platform's ``gcd`` (a probe outside the flow, one
thread) the new order left 13 violations after the incremental pass, 8
after pass 2 and 0 after pass 3, where the order before it left 13 and
then 0 after pass 3; a stop before pass 2 saved pass 1, and the next run
went on from it with the same counts. A design of that size does not show
which order converges faster on the top; the top's route stage has not
run with it, and the row costs about one and a half incremental passes.

What is open
------------

- The rest of the top: the route stage, the final stage, the top's
  sign-off, the own checks, the hand-off views and the pin-order check on
  the current RTL.
- The ``tool:`` rows of the top could not be tried again with this
  version of signoff, since the top has no final layout.
