Ninth pass of the top: flat shift hold closed
=============================================

The eighth pass (commit a5858f3, run newmarket_agg_signoff_7) left one own
check failing: flat timing in shift at SS, 10 endpoints at -8.1 ps, all
from ``isp_ready`` (the nine ``u_counters.update_*`` registers and
``u_stage.skid_valid``). This pass carries two changes, each judged first
on copies of the eighth pass's databases:

- commit 7c49dc8, routing step (``eco_hold.tcl``, ``post_drt.tcl``): a
  port endpoint that only the shift session at SS lists counts its delay
  cell at 30 ps of setup at SS in HS with no guard of its own, in place of
  the general 50 ps and 20 ps guard. The HB1xp67 cells on port paths in the
  eighth pass added 28 to 37 ps of late delay at SS (read on its final
  layout); the ten endpoints had 31 to 47 ps of setup at the routing step,
  under the 70 ps that the general rule asks for one cell.
- commit ba84dfa, final stage (``eco_vt.tcl``): an endpoint that still
  misses setup after the second slow session takes the guard's cells of
  its worst path, one at a time from the endpoint back, until it has 2 ps.

The run
-------

``make signoff`` in a clean checkout whose build folder was empty at its
start (10:21 UTC, commit 1a6e1a7); every stage ran in that folder, none
was copied in.

- 10:21 to about 11:00: the partition's flow and views. At 10:57, while
  the partition was in its flow, the checkout moved to commit 7c49dc8,
  which changes only the top's route-stage scripts.
- About 11:00 to 11:18: the top's synthesis to clock tree and global
  route with the five repair rounds.
- Route stage to 14:11 (2 h 53 min): the first detailed route about 2 h
  7 min on 14 threads, seven passes, 21,775 / 4,040 / 3,459 / 204 / 1 / 1
  / 0 violations, the same as in the three passes before; the post-route
  hold step 46 min, of it the router's second run 43 min 7 s (225 / 15 /
  1 / 0).
- Final stage at 7c49dc8, 14:11 to 14:17: its second slow session ended at
  -1.4 ps of setup at SS in HS (``u_stage.isp_data[0]``, two endpoints),
  as a trial on a copy of the eighth pass's routed top with the same new
  delay cells had read. ``make signoff`` was stopped at 14:25, during the
  top's sign-off, and no figure of that sign-off is used.
- 14:43: the checkout moved to commit ba84dfa (final stage) and ``make
  signoff`` started again in the same build folder. The partition's flow,
  views, picture and sign-off and the top's stages up to and including the
  route stage were up to date (the stage hashes of their inputs and
  commands matched); the final stage ran again (5 min 10 s), then the
  top's sign-off (28 min 57 s, the own checks alongside) and the picture
  step, to 15:23. ``make signoff`` ended with every step passed.
- After it, in the same checkout: ``make handoff``, ``make check-handoff``
  and ``make check-pin-order-newmarket_agg`` (below).

The whole run took 5 h 2 min from the empty build folder, of which 18 min
stood stopped between the two starts.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS agg_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF OPEN newmarket_agg (not signed off): 25 passed; open: lvs, slack, sdc, record;
                not applicable: lock, frozen, antenna, rebuilt, faults

The open items are those of the eighth pass, each on its pending row: the
three ``tool:`` rows of the lane-tree chain ends in shift, the PHY input
budget (``tool:``), the wells item (``tool:``; ``make check-wells``
passes) and the record row.

Post-route closure
------------------

Hold on the routed wires (``post_drt.tcl``, ``eco_hold.tcl``)
  47 endpoints listed (the fast sessions' 11 and 36 port endpoints under
  the 50 ps guard in shift at SS). 52 HB1xp67 cells went in at all 47: the
  eighth pass's 40 at 35 endpoints and one each at the nine
  ``u_counters.update_*`` registers, ``u_stage.skid_valid`` and
  ``u_stage.isp_context[2]`` and ``[4]``. The router's second run ended
  clean.

Threshold swaps (``eco_vt.tcl``)
  slow: the 34 cells that carry ``scan_clk`` to the partitions alone to
  SLVT, then 219 logic cells to LVT; setup at SS in HS -17.3 ps to
  +16.0 ps. guard: 103 of those back to RVT on the port paths under the
  guard, 173 cells kept in their flavour; ``input413`` and ``_26208_``
  (``isp_ready``'s input buffer and first gate), which the first slow
  session had swapped in the eighth pass, were RVT here and stayed so.
  slow again: -2.4 ps (four endpoints), three cells to LVT under the
  margin, then seven of the guard's cells, each next to an endpoint short
  of 2 ps (``_26933_`` for ``u_stage.isp_data[0]``, then
  ``isp_data[5]``, ``[11]``, ``[6]``, ``[26]``,
  ``u_counters.update_lane[1]`` and ``update_context[1]``): +2.4 ps.
  fast: hold +3.1 ps at FF in HS, nothing back. 160 swaps stand: 34
  SLVT, 126 LVT.

The final stage's own timing report (``timing_final_hs_slow.rpt``) reads
setup +16.0 ps and hold +15.1 ps at SS in HS; it reads the constraints
before the parasitics, so its port budgets count from an arrival without
the wires (as in the eighth pass). Sign-off reads the wires first.

On the trial copy, all ten of the guard's cells on the two short paths
in LVT at once (the rule's first form) gave +14.3 ps of setup and flat
hold in shift at SS of -6.6 ps at 22 ISP-stage endpoints; one cell at a
time from the endpoint gave +2.7 ps and +16.5 ps.

Sign-off's timing (slack in ps, worst endpoint):

.. code-block:: text

   mode   corner   setup    hold     eighth pass (setup, hold)
   hs     SS        +2.4    +15.1    +9.8, +15.1
   hs     TT      +118.3    +13.8    +122.0, +13.8
   hs     FF      +185.0     +3.1    +186.7, +3.3
   ls     SS      +142.8    +15.1    +142.8, +15.1
   ls     TT      +395.1    +13.8    +395.1, +13.8
   ls     FF      +538.7     +3.1    +538.7, +3.3
   shift  all      the lane-tree chain ends only (tool: rows)

Setup at SS is now ``isp_ready`` into ``u_counters.update_context[2]``
(+2.4 ps), the price of the new delay cell there; hold at FF is
``u_counters.update_valid`` into ``u_counters.row_valid`` (+3.1 ps).

Own checks
----------

.. code-block:: text

   check-scan-agg_lane PASS, check-scan-newmarket_agg PASS, check-flat-timing PASS,
   check-clocks PASS (core 585.0 ps, skew 96.7 ps at SS), check-vt PASS (top 0.1% SLVT: 34 cells),
   check-four-state PASS, check-switch PASS, check-switch-netlist PASS,
   check-floorplan-agg_lane PASS, check-floorplan-newmarket_agg PASS,
   check-wells PASS, check-shift-cuts PASS: 12 of 12 passed

Flat timing over both levels (worst slack in ps):

.. code-block:: text

   mode   corner   setup     hold     eighth pass (hold)
   hs     SS       +14.7     +8.3     +8.3
   hs     TT      +120.1     +6.1     +6.1
   hs     FF      +174.3     +2.7     +2.7
   ls     SS      +142.8     +8.3     +8.3
   ls     TT      +395.1     +6.1     +6.1
   ls     FF      +538.7     +2.7     +2.7
   shift  SS      +142.8    +16.6     -8.1 (10 ends)
   shift  TT      +395.1    +15.2     +0.8
   shift  FF      +538.7     +4.3     +4.3

The worst hold in shift at SS is now ``cfg_wdata[10]`` into
``u_reg_port.held_wdata[10]`` (+16.6 ps). This closes the own check that
the pending list carried with three attempts; this pass is the fourth.

Routing and area
----------------

.. code-block:: text

                                     eighth pass          this pass
   detailed route (14 threads)        2 h 6 min 37 s       about 2 h 7 min, and the post-route
                                                           step 46 min with the second run
   violations by pass                 21,775 ... 0         the same; then 225 15 1 0
   delay cells after routing          40 at 35 endpoints   52 at 47 endpoints
   threshold swaps                    34 SLVT, 106 LVT     34 SLVT, 126 LVT
   cells (check-vt count)             24,208               24,220
   cell area (um2)                    4,969.4              4,970.1
   wire length (um)                   371,994              372,002
   IR drop VDD                        1.33%                1.33%
   power in HS, TT (mW)               141.31               141.31
   clock-pin edge at TT (ps)          46.0                 46.0
   pins over the slew limit           0                    0 (worst 0.253 ns at SS)

Hand-off
--------

``make handoff``, ``make check-handoff`` and ``make
check-pin-order-newmarket_agg`` ran in the same checkout after ``make
signoff``, 15:23 to 15:29: PASS, 18 views and the manifest agree with the
netlists; PASS, all 390 pins of the integration guide as in the layout.
