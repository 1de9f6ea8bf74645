Top level: where the router's first passes work, and two placement trials
==========================================================================

The tenth pass (run newmarket_agg_signoff_9, commit 3ad45ce) routed the top
in 2 h 6 min 35 s on 14 threads, and its passes 0 and 1 cost 21 to 35 min
each (runs/newmarket_agg_route_5.rst). This record reads where those
passes work on the tenth pass's global-routed top, and judges two
placement changes that would spread the cells there. Nothing in the flow
changed; the figures come from ``scripts/trials/route_map.py`` (a trial
script that the flow does not run) and from the router's own log.

Where the passes work
---------------------

Probe A read the tenth pass's ``5_1_grt.odb`` (the database that its
detailed routing read) and ran ``detailed_route -droute_end_iter 1
-verbose 1 -output_drc ... -drc_report_iter_step 1`` on 14 threads, alone
on the machine:

.. code-block:: text

   pass  violations after  elapsed  CPU
   0     21,775            22:38    4:23:34
   1      4,040            33:39    6:45:13

These equal the tenth pass's own counts. The router prints its progress
by tenths of its workers; it takes the workers in four interleaved sets
(even and odd columns and rows of the worker grid), each set column by
column from west to east. Pass 0's slow tenths were 10-20% (1:30),
40-50% (3:34), 60-70% (6:43) and 90-100% (9:03), and the other six took
2 min together. In each set these tenths cover its columns from about 40%
or 60% of the die's width to its end, and they overlap at x = 266 to
355 um: the stream counters' registers in the east leg.

Pass 1's report (``route_map.py markers``, 20 um bins) puts 3,431 of its
4,040 markers (85%) in the box x = 280 to 380 um, y = 120 to 200 um, most
of them 767 metal spacing markers on M3, 447 and 343 end-of-line keep-out
markers on M2 and M4, and 277 spacing markers on M4. The box holds
12,035 cells after the tree (``route_map.py fill`` on the tenth pass's
``4_cts.odb``): 5,556 SDFHx1, 2,647 OAI22x1, 734 OR4x1 and 602 BUFx12,
the counters' register array with its hold muxes, read OR trees and clock
leaves. Its fullest 10 um bin holds 74.4% cells (cell area over bin area,
each cell in the bin of its centre), 34 bins hold over 60% and 2 over 70%.

The partition routes a similar load much faster: its global-routed
database holds 4,595 SDFHx1 and 1,230 OAI22x1 among 20,656 nets at a
placement density of 0.62, and its pass 0 took 4:15 on its 8 threads
(31:47 of CPU) in the tenth pass, an eighth of the top's CPU.

Trials
------

Each trial ran in a clean clone of commit 6e795c7 with the tenth pass's
partition build copied in, from synthesis to the clock tree (and global
route where it ran), and then timed passes 0 and 1 of the router on 7
threads. The two trials ran side by side (14 threads on the 15 cores), as
the as-built trial of runs/newmarket_agg_route_5.rst (A, 41:01 and 4:24:10
of CPU for pass 0 on 7 threads) ran beside another.

1. A placement density of 0.45 in place of 0.55 (``PLACE_DENSITY``).
   After the tree the fullest bin held 58.2% and none over 60%. Global
   route wire rose from 425,970 to 447,273 um. On global-route
   parasitics, the first repair round read setup at SS in HS of -30.4 ps
   before its repair (tenth pass -17.0 ps) and -34.4 ps after it at 58
   endpoints (tenth pass -1.7 ps at one), and the fifth round stopped in
   the incremental global route (GRT-0228, an edge usage of 65,531 over a
   limit of 3,300). Pass 0 on the fourth round's database: 33:15 and
   3:39:26 of CPU with 19,173 violations, 17% less CPU than as built.

2. Cell padding of 2 sites a side in global placement and 1 in detailed
   placement (``CELL_PAD_IN_SITES_GLOBAL_PLACEMENT``,
   ``CELL_PAD_IN_SITES_DETAIL_PLACEMENT``), with the repair sessions of the
   flow setting the same padding. The legalizer's padding check failed at
   the two fixed core clock-mux cells ``_24060_`` and ``_24061_`` (DPL-0033),
   first in detailed placement; with the optimizer after it off and no
   padding on the fixed cells, placement passed, but the slow-corner
   repair after the tree and global routing's legalization stopped on the
   same check. Padding was therefore judged without the repair rounds:
   pin access, global route and passes 0 and 1 on the tree stage's
   database. After the tree the fullest bin held 62.5% and 2 bins over
   60%; global-route wire 458,883 um. Pass 0: 34:43 and 3:45:43 of CPU with
   16,541 violations, 15% less CPU than as built, on a database without
   the repair rounds' cells. Pass 1 of both trials was stopped unfinished.

What this says
--------------

- Passes 0 and 1 spend most of their time in the counters' register
  array, and 85% of pass 1's markers lie there.
- Spreading it does not remove the cost: at 58% in its fullest bin pass 0
  still cost 83% of the CPU that it costs at 74%, and the lower density
  cost 33 ps of setup at global route. Local cell density is therefore
  not what sets the time, and neither change goes into the flow.
- Not found yet: why a worker in this array costs several times one in
  the partition, whose register logic is of the same kind and as dense.
  Next reading: dump one worker of the box and one of the partition
  (``detailed_route_debug -dump_dr``) and time each alone, and compare
  what each holds (the top's supply stacks from M5 to the M8 mesh, the
  clock leaves on M4 and above, long nets that cross the array).
- Not reached: the first route is still about 2 h 7 min against the aim
  of about an hour.
