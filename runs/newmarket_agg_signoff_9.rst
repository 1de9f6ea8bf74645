Tenth pass of the top: one straight make signoff
================================================

The ninth pass (run newmarket_agg_signoff_8) ran its stages at three
commits and stood stopped for 18 min between two starts of ``make
signoff``. This pass runs the same flow once, straight through, at commit
3ad45ce, whose flow files are those of ba84dfa (the ninth pass's final
stage and sign-off), so that the status comes from one run at one commit,
and to measure the whole ``make signoff``.

The run
-------

``make signoff`` in a clean clone of commit 3ad45ce whose build folder was
empty at its start; every stage ran in that folder, none was copied in.

- 16:49 to 17:35 UTC: the partition's flow and views (45 min 47 s). Until
  17:15 the trials of runs/newmarket_agg_route_5.rst shared the machine,
  and continuous integration ran beside it from 17:17 to 17:28. Every
  stage's thread count is pinned, so they slowed these stages but changed
  none of their results.
- 17:35 to 17:51: the top's synthesis, floorplan, placement, clock tree and
  global route with the five repair rounds. The partition's sign-off ran
  alongside (861 s, to 17:49).
- Route stage, 17:51 to 20:43 (2 h 52 min 36 s): the first detailed route
  7,595 s (2 h 6 min 35 s) on 14 threads, seven passes, 21,775 / 4,040 /
  3,459 / 204 / 1 / 1 / 0 violations; the post-route hold step 2,744 s
  (45 min 44 s) with 52 HB1xp67 cells at 47 endpoints and the router's
  second run, 225 / 15 / 1 / 0.
- Final stage to 20:48 (5 min): 160 threshold swaps (34 SLVT, 126 LVT),
  setup at SS in HS -17.3 ps, then +16.0, -2.4 after the guard, +2.4 ps;
  hold at FF +3.1 ps.
- The top's sign-off 20:49 to 21:13 (1,447 s), the own checks alongside to
  21:20 (1,711 s), then the picture. ``make signoff`` ended at 21:20 with
  every step passed.

The whole run took 4 h 31 min from the empty build folder. The router's
passes took the ninth pass's times to within half a minute each.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS agg_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF OPEN newmarket_agg (not signed off): 25 passed; open: lvs, slack, sdc, record;
                not applicable: lock, frozen, antenna, rebuilt, faults

The open items are those of the ninth pass, with the same figures, each on
its pending row: the three ``tool:`` rows of the lane-tree chain ends in
shift (setup -2,925.4 ps, output setup -2,022.1 ps and output hold
-144.6 ps at SS), the PHY input budget (``tool:``), the wells item
(``tool:``, 1,196 n-wells; ``make check-wells`` passes) and the record row.
Sign-off is still version 1.6d, and each ``tool:`` item read as before.

Against the ninth pass
----------------------

Every figure of both sign-off reports (132 of the partition, 125 of the
top) equals the ninth pass's but the RTL simulation's run time. The
final stage's four session reports and its list of swaps are the same
files, byte for byte, and the committed pictures came out unchanged. So
the figures of runs/newmarket_agg_signoff_8.rst stand for this run:

.. code-block:: text

   top setup at SS in HS       +2.4 ps, isp_ready to u_counters.update_context[2]
   top hold at FF in HS        +3.1 ps, u_counters.update_valid to u_counters.row_valid
   hold at SS in HS            +15.1 ps
   cells (check-vt count)      24,220, 0.1% SLVT
   cell area                   4,970.1 um2
   wire length                 372,002 um
   IR drop VDD                 1.33%
   power in HS, TT             141.31 mW
   clock-pin edge at TT        46.0 ps

Own checks
----------

.. code-block:: text

   check-scan-agg_lane PASS, check-scan-newmarket_agg PASS, check-flat-timing PASS,
   check-clocks PASS, check-vt PASS, check-four-state PASS, check-switch PASS,
   check-switch-netlist PASS, check-floorplan-agg_lane PASS,
   check-floorplan-newmarket_agg PASS, check-wells PASS, check-shift-cuts PASS: 12 of 12 passed

Their logs differ from the ninth pass's only in run times and in the order
in which parallel sessions printed; flat timing in shift reads +16.6 ps
at SS, +15.2 ps at TT and +4.3 ps at FF, and the flat core clock 585.0 ps
of insertion and 96.7 ps of skew at SS.

Hand-off
--------

``make handoff``, ``make check-handoff`` and ``make
check-pin-order-newmarket_agg`` ran in the same checkout after ``make
signoff``, 21:20 to 21:26: PASS, 18 views and the manifest agree with the
netlists; PASS, all 390 pins of the integration guide as in the layout.
