Eighth pass of the top: flat shift hold
=======================================

The seventh pass (commit e6b2786, run newmarket_agg_signoff_6) closed the
top's own setup and hold at sign-off and left one own check failing: flat
timing in shift, 2 endpoints at FF (-0.9 ps) and 31 at SS (-10.4 ps).
Run newmarket_agg_eco_3 finds the cause (the flat mean arrival of
``scan_clk``, pulled early by the partitions' lane-tree registers) and
judges the fixes that this pass carries: delay cells for the port paths
inside the routing step, SLVT delay stages on ``scan_clk`` to the
partitions and a hold guard on the port paths in the final stage.

The run
-------

``make signoff`` in a clean checkout whose build folder was empty at its
start (04:06 UTC, commit 1682523); every stage ran in that folder, none
was copied in.

- 04:06 to 04:46: the partition's flow and views (at 1682523; its inputs
  are the same at every later commit of this pass). At 04:38, while the
  partition was in detailed routing, the checkout moved to commit 8f02fbb
  (the routing step's port session, which only the top's route stage
  reads).
- 04:46 to 04:57: the top's synthesis, floorplan, placement and clock tree;
  the route stage began at 04:57.
- 04:58 the checkout moved to commit a5858f3 (final stage). The running
  make had read the final stage's recipe of 8f02fbb, so ``make signoff``
  was stopped at 04:59, 1.5 min into the route stage, and started again at
  a5858f3 in the same build folder: the partition's flow, views and
  picture and the top's clock tree were up to date (the stage hashes of
  their inputs and commands matched), the partition's sign-off ran again
  (SIGNOFF PASS, 28 checks), and the route stage ran from its start.
- 05:03 the checkout moved to commit 71beb2c, which changes a comment in
  eco_vt.tcl and adds a run record; the final stage read it at 07:59.
- Route stage 04:59 to 07:59 (3 h 0 min): global route and the five repair
  rounds as in the seventh pass; the first detailed route 2 h 6 min 37 s on
  14 threads, seven passes, 21,775 / 4,040 / 3,459 / 204 / 1 / 1 / 0
  violations, the same as in the two passes before; then the post-route
  hold step, 45 min 37 s with the router's second run (190 / 5 / 1 / 0).
- Final stage 5 min 20 s, the top's sign-off 23 min 33 s, the own checks
  alongside, and the picture step. ``make signoff`` ended with one step
  failed, check-own (flat timing, below).
- After it, in the same checkout: ``make handoff`` and ``make
  check-handoff`` (PASS, 18 views and the manifest agree with the
  netlists) and ``make check-pin-order-newmarket_agg`` (PASS, all 390 pins
  of the integration guide as in the layout), 08:45 to 08:51.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS agg_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF OPEN newmarket_agg (not signed off): 25 passed; open: lvs, slack, sdc, record;
                not applicable: lock, frozen, antenna, rebuilt, faults

The open items are the same as in the seventh pass, each on its pending
row: the three ``tool:`` rows of the lane-tree chain ends in shift (setup
-2,925.4 ps, output setup -2,022.1 ps, output hold -144.6 ps at SS), the
PHY input budget (``tool:``), the wells item (``tool:``; ``make
check-wells`` passes) and the record row. Tried again with signoff 1.6d
in this run, each ``tool:`` item read as before.

Post-route closure
------------------

Hold on the routed wires (``post_drt.tcl``, ``eco_hold.tcl``)
  The fast sessions listed 11 endpoints under 5 ps, as in the seventh
  pass; the new session in shift at SS listed 36 endpoints of port paths
  under the 50 ps guard. 40 HB1xp67 cells went in at 35 endpoints: the
  seventh pass's 14 on its 11 endpoints, and one or two on each of the 24
  register-port and first-chain-flop endpoints (``u_reg_port.cfg_ack``
  and ``u_mux.channel_data[37]/SI`` two each). The nine
  ``u_counters.update_*`` endpoints, ``u_stage.skid_valid`` and two
  ``u_stage.isp_context`` bits got none, for lack of setup at SS in HS.
  The router's second run ended clean.

Threshold swaps (``eco_vt.tcl``)
  slow: the 34 cells that carry ``scan_clk`` to the partitions alone to
  SLVT, then 201 logic cells to LVT; setup at SS in HS -17.3 ps (15
  endpoints) to +16.0 ps. guard: 95 of those back to RVT on the port
  paths under the guard, 178 cells kept in their flavour, ``input413`` and
  ``_26208_`` left in LVT for the setup through them. slow again: +9.8 ps,
  nothing left under the margin that it could swap. fast: hold +3.3 ps at
  FF in HS, nothing back. 140 swaps stand: 34 SLVT, 106 LVT.

Sign-off's timing (slack in ps, worst endpoint):

.. code-block:: text

   mode   corner   setup    hold
   hs     SS        +9.8    +15.1
   hs     TT      +122.0    +13.8
   hs     FF      +186.7     +3.3
   ls     SS      +142.8    +15.1
   ls     TT      +395.1    +13.8
   ls     FF      +538.7     +3.3
   shift  all      the lane-tree chain ends only (tool: rows)

Setup at SS is now ``isp_ready`` into ``u_stage.isp_data[26]`` (+9.8 ps;
the seventh pass +16.0 ps), the guard having taken back the LVT cells that
sped the port paths' shortest paths.

Own checks
----------

.. code-block:: text

   check-scan-agg_lane PASS, check-scan-newmarket_agg PASS, check-flat-timing FAIL,
   check-clocks PASS (core 585.0 ps, skew 96.7 ps at SS; lanes at most 299.1 ps, 25.8 ps),
   check-vt PASS (top 0.1% SLVT: 34 cells), check-four-state PASS, check-switch PASS,
   check-switch-netlist PASS, check-floorplan-agg_lane PASS, check-floorplan-newmarket_agg PASS,
   check-wells PASS, check-shift-cuts PASS: 1 of 12 failed

Flat timing over both levels (worst slack in ps, failing endpoints):

.. code-block:: text

   mode   corner   setup     hold             seventh pass (hold)
   hs     SS       +16.0     +8.3             +8.3
   hs     TT      +123.8     +6.1             +6.1
   hs     FF      +175.9     +2.7             +2.7
   ls     SS      +142.8     +8.3             +8.3
   ls     TT      +395.1     +6.1             +6.1
   ls     FF      +538.7     +2.7             +2.7
   shift  SS      +142.8     -8.1 (10 ends)  -10.4 (31 ends)
   shift  TT      +395.1     +0.8             +3.9
   shift  FF      +538.7     +4.3             -0.9 (2 ends)

- FF: the schedule SRAMs' write data inside the partitions meet; the worst
  hold is now ``scan_in[15]`` into partition 3 (+4.3 ps).
- SS: the 31 ``isp_ready`` paths into the ISP stage and the register
  port's paths meet. Ten endpoints miss, all from ``isp_ready``: the nine
  ``u_counters.update_*`` registers (worst ``update_read``, -8.1 ps) and
  ``u_stage.skid_valid``. Their paths begin with ``input413``, which the
  ISP stage's setup needs in LVT, and their own setup at SS in HS (31 to
  47 ps at the routing step) is under the 70 ps that the cells session
  asks for one HB1xp67 (its cost estimate of 50 ps and its guard of
  20 ps), while the cell gives 22 to 34 ps at SS. This is the third
  attempt at flat shift hold (LVT stages in the seventh pass; the port
  session, SLVT stages and guard here; the port branch's delay stages in
  LVT, which broke hold at FF, in run newmarket_agg_eco_3). A cost
  estimate from the cell's own delay at the pin, with the final stage's
  setup swaps to restore the margin, is the next step.

Routing and area
----------------

.. code-block:: text

                                     seventh pass        this pass
   detailed route (14 threads)        2 h 8 min 57 s      2 h 6 min 37 s, and the post-route
                                                          step 45 min 37 s with the second run
   violations by pass                 21,775 ... 0        the same; then 190 5 1 0
   delay cells after routing          14 at 11 endpoints  40 at 35 endpoints
   threshold swaps                    235 LVT             34 SLVT, 106 LVT
   placed cells                       24,182              24,208
   cell area (um2)                    4,967.9             4,969.4
   wire length (um)                   371,983             371,994
   IR drop VDD                        1.33%               1.33%
   power in HS, TT (mW)               141.31              141.31 (leakage 0.78)
   clock-pin edge at TT (ps)          46.0                46.0

The final stage's own timing report (``timing_final_hs_slow.rpt``) reads
hold -8.3 ps at SS in HS; it reads the constraints before the parasitics,
so its port budgets count from an arrival without the wires. Sign-off,
which reads the wires first, reads hold +15.1 ps there.

The commit that records this pass also corrects a figure in the comments
of ``post_drt.tcl`` and ``eco_hold.tcl`` (the difference between the flat
and the top's hold readings, about 34 ps rather than 37.6 ps); the code is
as the pass ran it, but the route stage hashes those files, so a ``make
signoff`` at that commit in this pass's build folder would route again.
