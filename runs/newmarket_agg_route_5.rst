Top level: where the detailed router's time goes
================================================

The ninth pass (run newmarket_agg_signoff_8) routed the top in about
2 h 7 min on 14 threads, then ran the router a second time, 43 min 7 s,
after the post-route delay cells. The aim is a clean route in about an
hour. This record reads the ninth pass's router log and times single
router passes on copies of its databases, to find what sets that time.
Nothing here changes the flow; the trial databases come from
``scripts/trials/route_cost.py``, a trial script that the flow does not
run.

The router's passes in the ninth pass
-------------------------------------

From the top's route log of the ninth pass (14 threads):

.. code-block:: text

   run     pass  violations after  elapsed   CPU
   first   0     21,775            23:19     4:32:01
   first   1      4,040            34:30     6:55:04
   first   2      3,459            30:28     5:53:41
   first   3        204            21:27     3:51:56
   first   4          1            10:43       48:50
   first   5          1             2:26        2:27
   first   6          0             3:02       34:09
   second  0        225            21:41     4:22:10
   second  1         15            21:11     4:17:23
   second  2          1               13          14
   second  3          0                1           1

- Passes 0 and 1 of each run cost 21 to 35 min whatever is left to fix:
  in the second run they started from a clean route with 52 new delay
  cells and still took 21:41 and 21:11, close to the first route's pass 0.
  From pass 2 on, a pass costs about what its violations cost (13 s for
  15 violations in the second run, 30 min for 4,040 in the first).
- So each run of the router costs at least about 43 min on this layout,
  and the first route's passes 2 and 3 (about 52 min) are the part that
  depends on how many violations pass 1 leaves. Pass 1 left 4,040, most
  on M3 (767 metal spacing, 259 end-of-line keep-out, 194 shorts), M4
  and M2; the partition's pass 1 left 1,340.
- The partition, with 22,297 instances against the top's 31,980 and
  182,805 um of global-route wire against 425,970 um, routes a pass 0 in
  3 min 48 s (28 min 30 s of CPU), a tenth of the top's.

Trials on copies
----------------

Each trial read a copy of the ninth pass's database into OpenROAD and ran
``detailed_route -droute_end_iter 1 -verbose 1`` on 7 threads, and was
stopped after pass 0 (or during it). A and C ran side by side, 7 threads
each, for their last minutes beside the start of the tenth pass; R ran
beside the partition's flow stages of the tenth pass.

.. code-block:: text

   trial                                   pass 0    CPU       peak memory   violations
   A  global-routed top, as built          41:01     4:24:10   14,484 MB     21,775
   C  A without the rails' M1-M2 cuts      38:40     4:09:49    8,592 MB     21,799
   R  routed top, clean, routed again      40% of the workers in 11:51 (A: 3:55), 880 violations; stopped

- Pass 0 on 7 threads takes 4 h 24 min of CPU against 4 h 32 min on 14,
  and ends with the same 21,775 violations: the pass scales with threads.
- The first 10% of pass 0's workers, over the partitions and the notch,
  took 3 s (A); the time goes into the east leg.
- The power grid fills each overlap of the M1 and M2 rails with cuts:
  4,042,597 cuts in 2,623 arrays (27.8 a micron of rail, 145,548 um of
  M1 rails), against 594,032 cuts of every other supply via together
  (``route_cost.py count``). Without them (C) the router's peak memory
  falls by 41%, and its pass 0 by 5.4% of its CPU time (5.7% elapsed). They are not what
  makes the top slow. With ``-cut_pitch {0.54 0.54}`` on the M1-M2
  connection, the top's power grid built on the ninth pass's floorplan
  database has 270,313 such cuts; that grid has not been through a
  sign-off drop analysis or DRC, and the flow keeps the default.
- Routing the clean routed top again (R) is slower than routing from the
  global route: the router builds its cost grid again from every routed
  shape. A perf sample of R over 60 s put 23% of the samples in
  ``frLayer::getMinSpacingValue`` and 5% in the ``modMinSpacingCost``
  helpers, which fill each worker's spacing costs from the shapes around
  it, and about 4% in the grid graph's set-up; this is one sample of one trial,
  not a profile of the first route.

What this says about the aim
----------------------------

- A run of the router on this layout costs at least its passes 0 and 1,
  about 43 to 58 min on 14 threads, so the post-route hold step's second
  run is not a small ECO route: it costs as much as the first two passes of
  a new route. The way to save it is a route that needs no post-route
  edit. In the ninth pass the post-route sessions listed 47 endpoints:
  11 from the fast-corner sessions (hold under the trigger on the routed
  wires, worst -26.65 ps at the scan input of
  ``u_regs.lane_rdata[1][11]``) and 36 from the ports session at the slow
  corner (the guard that keeps flat shift hold on the port paths). Both
  would have to be met before the first route, by estimate, without
  costing setup at SS (2.4 ps to spare in the ninth pass). Not tried.
- The first route comes near an hour only if pass 1 leaves few violations,
  so that passes 2 and 3 cost minutes instead of 52 min. Where pass 1's
  M2 to M4 violations lie has not been read yet: that needs a route with
  ``-drc_report_iter_step 1`` to pass 1 (about an hour on 14 threads).
- Not reached: the first route is still about 2 h 7 min, and the route
  stage about 2 h 53 min.
