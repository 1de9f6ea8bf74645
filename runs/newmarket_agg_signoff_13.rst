Release run on a faster machine: the partition signs off again, the top's route stage runs in the new order of passes
======================================================================================================================

The machine of run newmarket_agg_signoff_12 was replaced before this run,
and its build folder with it, so nothing was up to date: this run began
from an empty build folder at commit c7d203c (the RTL, constraints and
flow of 43ccc2b), on a machine of 15 cores (AMD EPYC, 2.45 GHz). It ran as
one ``make signoff`` from 06:22 UTC with ``AGG_TOP_ROUTE_STOP_AT=11:50`` in
the environment, in the working checkout with ``build`` linked to a new
folder. The stages ran 2.4 to 3.1 times as fast as in run
newmarket_agg_signoff_12.

Partition
---------

The partition's stages repeated the layout of commit d5595cf, figure for
figure (times from the stage stamps):

.. code-block:: text

   stage                     time
   synthesis                   62 s
   floorplan                   59 s
   placement                  136 s
   detailed placement         136 s
   clock tree                 392 s
   route stage              1,315 s
   final stage                407 s    setup +67.4 ps at SS, hold +6.6 ps at FF
   views                      156 s
   all, with the picture    2,647 s

Its sign-off, alongside the top's stages from 07:07 UTC: SIGNOFF PASS,
29 checks passed, 5 not applicable, in 1,128 s. The figures: 22,705 cells,
7,886 um2, setup +67.4 ps, hold +6.6 ps, 23.93 mW, 28,977 timed
endpoints. The picture of its layout (runs/agg_lane.png) came out byte for
byte as committed.

Top, synthesis to global route
------------------------------

Synthesis to placement took 5 min 28 s (07:07:03 to 07:12:31), the clock
tree 316 s, global route with its five repair rounds 461 s; the first
detailed-routing stage started at 07:25 UTC. Every figure repeated runs
newmarket_agg_signoff_11_b and newmarket_agg_signoff_12: clock-tree skew
122.8 ps and insertion 596.4 ps on placement parasitics, 532 cells in
repair round 1, round 5 ending at -27.7 ps, and the entry check at setup
-37.1 ps at SS (fails; ``make signoff`` routes on) and hold -0.8 ps at FF.

Top, first detailed-routing stage
---------------------------------

On 14 threads: pass 0 left 21,043 violations in 21 min 37 s and pass 1
left 3,983 in 34 min 40 s (10 h 55 min of CPU for the two), the counts of
both earlier runs. The stage ended at 08:23 UTC after 3,455 s.

Top, route stage
----------------

The route stage ran with the order of passes of commit 43ccc2b: the delay
cells for hold, one incremental pass, the schedule's third row (pass 2) in
its own rip-up mode, then the repair rows. The hold step put 89 HB1xp67 at
74 endpoints in 144 s, as in run newmarket_agg_route_9.

.. code-block:: text

   pass                 violations   ended at (s from the stage's start)   old order (run newmarket_agg_route_9)
   incremental               4,706     1,461                                4,706
   2 (rip-up, offset -5)     3,517     3,405                                (not run)
   3                           326     4,742                                  374
   4                           123     5,835                                  162
   5                            53     6,544                                  100
   6                            21     7,663                                   24
   7                             8     8,702                                   23 (stopped in pass 8)
   8                             6     9,278
   9                             6     9,720
  10                             5    10,071
  11                             5    10,415
  12                             0    11,570

Times are those that the stage printed, counted from the start of the
router (about 08:30 UTC), after the hold step. Pass 2 took 32 min 24 s,
about 1.3 times the incremental pass, and left 3,517 where the tenth
pass's row left 3,459; the repair rows then ran 22, 18, 12, 19, 17, 10,
7, 6, 6 and 19 min for passes 3 to 12; the router process used one
thread when read in passes 5 and 11. Pass 12 left no violation and no
antenna net, and the stage, with fill, ended at 11:38 UTC after 11,743 s.
The whole route, from the first stage's start, took 4 h 13 min; the
tenth pass's router, in one piece on the RTL before the mends, took
2 h 6 min 35 s to no violation and 45 min 44 s more for its hold cells
(runs/newmarket_agg_signoff_9.rst).

Where the last violations lie
-----------------------------

The router's report after pass 6 (``5_route_drc.rpt-5.rpt``, which the
stage writes at its fifth repair pass) lists 21 violations: 11 metal
spacing (M3, M4, M5), 6 rechecks, 2 cut spacing on V4 and 2 shorts, all
between x = 308 and 321 um and y = 149 and 168 um, most of them between a
row clock of the stream counters (``u_counters.g_lane[L].g_stream[S].row_clk``)
and another clock or supply net. A read of the first stage's database
(``openroad`` on ``5_2_route_first.odb``, a probe outside the flow) puts
87 of the array's 88 row clock gates (ICGx5), 340 buffers (the clock
stage's delay and leaf buffers and the repair rounds' buffers among them),
458 registers and 211 OAI22 cells in the box x = 305 to 322 um,
y = 147 to 169 um; the 88 gates lie between x = 307.3 and 321.9 um and
y = 148.2 and 169.8 um. The same box holds 1,013 of the 3,983 markers of
the first stage's report after pass 1 (``5_route_drc_first.rpt``); the
box x = 280 to 380 um, y = 120 to 200 um of the earlier records holds
3,465 (87%).

Each row clock drives the 64 registers of one stream's counts, which
global placement gathers by bit across the whole array, so every gate's
registers have their centre near the array's centre, and the clock stage
(``gated_clocks::spread 4.0`` in ``flow/newmarket_agg/post_cts.tcl``)
spreads the gates only until no 10 um bin holds more than 4 um2 of them,
about 12 ICGx5 a bin. The 88 row clocks and their delay buffers therefore
leave one box of about 330 um2, and the router's last passes work there,
in few clips at a time. Spreading the gates over the array (a lower area
a bin, or each gate at the centre of its own leaves' bins) is the next
change to try there; it changes the clock stage and every stage after
it, and was not tried.

Top, final stage
----------------

The threshold swaps on the routed wires' extraction:

.. code-block:: text

   slow   (hs, SS)     setup -9.6 ps at 9 endpoints before, +13.5 ps after; 193 swaps; hold +5.2 ps
   guard  (shift, SS)  184 swaps left, 65 cells guarded; shift setup -2,938.4 ps and hold
                       -115.1 ps, the partitions' chain ends that sign-off times by the HS
                       view (the tool: rows)
   slow2  (hs, SS)     +10.0 ps before, +13.5 ps after; 185 swaps
   fast   (hs, FF)     setup +177.2 ps, hold +3.1 ps; no swap undone

The ``isp_ready`` paths that missed 37.1 ps at the entry check are met
after routing and the swaps. The stage wrote the GDS, merged with the
partition's, and its own timing report on the extracted wires (setup
+13.5 ps, hold +5.2 ps at SS in HS) in 435 s, ending at 11:46 UTC.

Top, sign-off
-------------

``signoff-newmarket_agg`` (signoff 1.6d, 10 threads) started at 11:46 UTC
and had not ended when the run was stopped so that the work could land;
it has no verdict. The sections it had ended by 12:01 UTC, from its log:

.. code-block:: text

   PASS  lock         2 of 2
   PASS  placement    4 of 4
   PASS  size         2 of 2
   PASS  structure    7 of 7
   PASS  design       14 of 14
   PASS  grid         7 of 7
   PASS  crossings    15 of 15
   PASS  parasitics   3 of 3
   PASS  electrical   19 of 19
   OPEN  slack        54 of 63   the 9 left: setup, output setup and output hold in shift
                                 at SS, TT and FF, the partitions' chain ends (tool: rows)
   PASS  corners      14 of 14
   PASS  bench        26 of 26
   PASS  power        13 of 13
   OPEN  lvs          6 of 7     wells: 1,204 n-wells reach no tap (tool: row; 1,196 in
                                 the tenth pass)
   PASS  macros       15 of 15
   PASS  routing      6 of 6
   PASS  coverage     3 of 3
   PASS  ir           2 of 2
   PASS  equiv        6 of 6
   FAIL  clocks       18 of 21   clock-pin slew at TT in hs, ls and shift: 67.4 ps against
                                 60 ps, at 4 of 8,564 pins, the worst
                                 u_counters.g_lane[3].g_stream[8].words_count[12]/CLK
   PASS  constrained  26 of 26
   PASS  exceptions   3 of 3
   OPEN  sdc          37 of 40   input_delay in hs, ls and shift (tool: row)
   N/A   rebuilt, frozen, antenna

Every slack item of HS and LS passed at the three corners. The shift
items read as in the tenth pass (setup -2.925 ns at SS, scan_in[1] to
u_lane0/scan_in[1]); flat timing, which stands in for them, and
``make check-wells`` were not run on this layout. The clock-pin slew miss is
the design's own: four registers of one row clock in the counter array
see 67.4 ps at TT, where the tenth pass read 46.0 ps at its worst; it
needs a repair of that row's clock drive, which was not made. The
sections after sdc (DRC, the record and the rest) have no result.

What is open
------------

- Clock-pin slew at TT: 67.4 ps against 60 ps at 4 register clock pins
  of one row clock of the counter array (sign-off's clocks section).
- The top's sign-off on this layout: it had not ended when the run was
  stopped, so that the work could land, and has no verdict. The own
  checks, the hand-off views and the pin-order check were not run on it,
  and the ``tool:`` rows were not tried again with this version of
  signoff.
- At 11:47 UTC, while sign-off ran, ``make image-final-newmarket_agg``
  was run by hand for the layout picture without ``AGG_TOP_ROUTE_ANYWAY=1``;
  the first detailed-routing stage's command then hashed differently, so
  the stage ran again, deleted the routed databases (``5_2_*.odb``,
  ``5_route.odb``) and stopped at its failed entry check. The final
  database, GDS and sign-off's inputs were kept, and the pictures were
  then made with the target's own commands. The next ``make signoff`` in
  this build folder routes the top again.
- The last violations of the route lie where the row clock gates are
  packed (above); spreading the gates was not tried.
