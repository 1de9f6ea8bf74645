Release 1.0: sixth pass of the top
==================================

The fifth pass (commit c918143, run newmarket_agg_signoff_4) routed the
top clean to the router's own end and left it at SIGNOFF FAIL with six
items open: setup into the bypass port's registers, hold at the lane scan
inputs in shift, clock-pin slew on the row counters' gated leaves, four
M5 bend markers, eight lane-tree scan outputs unconstrained, and the wells
item. This pass fixes what could be traced to a cause on trials at global
route, and is the release run of version 1.0.

The run
-------

``make signoff`` ran at commit ed26521 from 19:38 to 22:29 UTC (2 h
50 min), in a clean checkout whose build folder had been empty at the
start of the session, and ``make handoff`` (4 min 30 s) and ``make
check-handoff`` followed it.

- The partition's flow ran from that empty folder at commit d9cf890
  (17:48 to 18:48 UTC, SIGNOFF PASS), and the pass reused its stages by
  content hash: the partition's inputs are the same at both commits. Its
  views were written again at commit fa2a741, since their script changed.
- The top's synthesis, floorplan and placement ran at commit fa2a741 in
  a first start of the pass (19:17 to 19:27 UTC), which was stopped in
  global routing to take the port-branch fix below. The commits between
  fa2a741 and ed26521 change none of their inputs, so the second start
  reused them; every stage from the clock tree on ran at ed26521.
- Top steps at ed26521: clock tree 4 min 35 s, global route with the five
  repair rounds 7 min, detailed route 2 h 5 min 28 s on 14 threads (seven
  passes, to the router's own end), final stage 3 min 27 s, sign-off
  23 min. The own checks ran alongside sign-off.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS agg_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL newmarket_agg (not signed off): 23 passed; failed: drc, clocks; open: lvs, slack, sdc, record;
                not applicable: lock, frozen, antenna, rebuilt, faults
     drc     pending/rule/*  nothing fails under the pending row newmarket_agg:drc:rule/*: remove the row
     clocks  pending/slew/*  nothing fails under the pending row newmarket_agg:clocks:slew/*: remove the row

drc and clocks failed only on their pending rows, under which nothing
failed any more; both rows are removed. What stays open at the top:

- Setup -17.3 ps at SS in HS, 15 of 17,726 endpoints (-36.2 ps in all),
  worst ``u_mux.channel_valid[3]`` to ``u_bypass.g_entry[12].stored_data[40]``.
  The repair rounds ended at +1.0 ps on global-route parasitics.
- Hold -28.8 ps at SS (-26.0 at TT, -26.7 at FF) in every mode, at one
  endpoint: the scan link from ``u_bypass.safety_data[16]``, a port
  register on its own branch (clock at 667 ps), into
  ``u_regs.lane_rdata[1][11]/SI`` (826 ps). The rounds read it as met on
  global-route parasitics.
- In shift, sign-off times the partitions by their HS view, whose
  lane-tree chain ends relate to the lane clocks (``tool:`` rows; setup
  -2,925 ps into ``u_lane0/scan_in[0]``, output hold -144 ps from
  ``u_lane3/scan_out[0]``). Flat timing stands in and meets every path
  across the partitions' boundaries in shift (worst hold +16.1 ps at FF).
- The port-budget check reads the PHY delays with the lane insertion
  included (``tool:`` row), the wells item (``tool:`` row, 1,196 n-wells),
  and the record row.

Own checks: check-clocks now passes (flat core skew 96.7 ps at SS against
100, insertion 585.0 ps against 600, clock-pin edge 46.0 ps at TT).
check-flat-timing fails on the same setup and hold endpoints as sign-off
(HS and LS setup -17.3 ps at SS, two endpoints; hold -28.8 ps at the scan
link) and on shift hold (-28.8 ps at SS, 6 endpoints; -26.0 ps at TT, 9;
-26.7 ps at FF, 23), where the fifth pass read -38.5, -50.9 and -59.7 ps.

Causes and fixes
----------------

Clock-pin slew on gated leaves
  The row counters' 64 registers a gate were clustered into five leaves of
  at most 14, which left six spare places among five clusters, so
  registers that met a full cluster went to a far one: the leaves that
  read 71.1 ps at typical spanned 25 to 65 um, up to 14 registers on one
  BUFx12. The leaves now hold about 10 registers (at most 13), seven a
  gate. On trials from the fifth pass's placement the worst clock-pin edge
  at global route (slow corner, placement parasitics) fell from 72.0 to
  49.9 ps, and sign-off now reads 46.0 ps at typical, 0 of 8,561 pins
  over.

Port register at the east edge
  The port-register branches took the gated leaves' buffer and size
  (BUFx12, about 10 registers), so that they keep tracking the gated
  reference register. The fast-corner hold behind ``isp_ready`` at global
  route (placement parasitics) read -12.3 ps on the trial with BUFx8
  leaves of 16 and +9.6 ps on the next, with the new leaves and a new
  placement. The bypass port's
  ``safety_valid`` register sits beside its pin at the east edge, 170 um
  from the other registers of its group, and shared a leaf with two of
  them: 108.7 ps at its clock pin on that trial. A register more than
  25 um from its leaf group's centre now has a leaf of its own. Its edge
  is sharp, but its leaf hangs on the branch root 170 um away.

Lane-tree chains in shift
  In shift the partitions' lane-tree chains run on ``scan_clk`` through
  the lane test mux, straight from the top's ``scan_clk`` net, while the
  core chains run through the core tree. At the slow corner the lane-tree
  registers clocked 250 to 310 ps before the core registers on the
  placement estimate, and flat timing's scan budgets, counted from the
  mean of both, left the hold of the chain heads 39 to 60 ps under zero.
  The partitions' ``scan_clk`` pins are now delayed with clock buffers
  until the lane trees line up with the core tree in shift (within 7 ps on
  the placement estimate). Flat shift hold at the partitions' scan inputs
  went from -59.7 to +16.1 ps at FF.

Hold at the lane scan inputs
  Sign-off times the partitions with their HS view in every mode. On the
  fifth pass it read -5.2 ps of hold at FF in shift at
  ``u_lane3/scan_in[3]``, where the shift round, with the shift view, had
  left no miss. A second shift round now repairs against the HS view,
  leaving the lane-tree chain ends, whose HS-view arcs relate to the lane
  clocks, to the shift view. The item passes.

M5 bends
  The SRAM row's bottom edge at 129.6 um lies on an M8 VDD strap. With the
  SRAM grid's 1.0 um halo the core grid's M5 straps ended 48 nm into that
  strap, and both grids put a via stack there, 1 nm apart, at nine straps.
  The SRAM grid's bottom halo is 1.2 um, so the core straps end below the
  strap. On the supply grid of a floorplan, the deck's M5.AUX.3 corners
  fell from 18 to 0; in this run drc has no marker beyond a stock block's.
  IR drop is unchanged (1.33% on VDD, 1.16% on VSS).

Partition views and the PHY budget
  Run record Partition views on the master clocks gives the cause, the fix
  and the figures on the fifth pass's layouts. In this run constrained
  passes (0 unconstrained endpoints in every mode), and flat timing reads
  PHY data hold +37.3 ps and lock hold +71.5 ps at FF in HS, data setup
  +987.8 ps at SS.

Trials
------

Each trial took the fifth pass's placement (the last one a new synthesis
and placement) through the clock tree and global route with the repair
rounds, and stopped before detailed routing. Figures are the rounds' own,
on global-route parasitics, in ps: setup and hold after the first slow
round, hold after the fast HS round, the last slow round; then the gate
report on placement parasitics (skew, worst clock-pin edge at SS).

.. code-block:: text

   trial                                          slow 1        fast hs   last slow     skew   edge
   fifth pass (leaves of 14)                      -0.4 / 3.4      9.3     2.2 / 7.0    106.3   72.0
   leaves of 10, wide leaves split, repeaters     0.6 / 12.8       -          -        106.4   49.9
   leaves of 10, split, lane scan, HS view      -20.0 / -5.1    -21.5    -1.3 / 21.1   108.5   49.9
   the same and late leaves lifted a level       -1.1 / 3.4    -11.7     1.4 / 9.4    101.4   49.9
   leaves of 10, lane scan, HS view              -2.1 / 15.3    -8.8    -2.0 / 15.3   104.0   60.4
   leaves of 14, lifted, rounded leaf delays    -18.4 / 15.7     4.3   -18.4 / 17.7      -      -
   leaves of 10, lifted, rounded leaf delays     -6.4 / 13.9   -13.5    -6.1 / 15.2      -      -
   release recipe, port leaves of 10            -4.5 / -9.1     -3.7     1.6 / -2.7   122.1  108.7
   this run (port outliers on own leaves)        -1.7 / 2.8     -0.9     1.0 / 16.7   122.1   57.2

Not adopted: repeaters midway on long leaf inputs (the latest leaf went
from 909 to 956 ps on the placement estimate), splitting wide free leaves
and lifting late ones a level (setup and fast-corner hold worse), and
rounding the leaf delays to whole buffers (setup worse). Skew on the
placement estimate (122.1 ps) is set by ``safety_valid``'s leaf; on
extraction the flat skew reads 96.7 ps.

Routing and area
----------------

.. code-block:: text

                                     fifth pass          this run
   detailed route passes             9                   7
   violations by pass                20,239 ... 0        21,775 4,040 3,459 204 1 1 0
   detailed route time, 14 threads   2 h 20 min 40 s     2 h 5 min 28 s
   cell area (um2)                   4,858.5             4,967.0
   wire length (um)                  371,970             371,976
   IR drop VDD / VSS                 1.33% / 1.15%       1.33% / 1.16%
   power in HS, TT (mW)              141.29              141.31

Hand-off and pin order
----------------------

``make handoff`` wrote 50 files (489 MB) with their manifest from the run's
final databases, and ``make check-handoff`` read the 18 Liberty views and
both LEF views back against the netlists: PASS. The top's shift views
have 4 pins without an arc (the clocks and case-held pins) and its HS and
LS views 5. ``make check-pin-order-newmarket_agg`` on the run's
``6_final.odb``: all 390 pins of the integration guide's tables as in the
layout.

Own checks
----------

.. code-block:: text

   check-scan-agg_lane PASS, check-scan-newmarket_agg PASS, check-flat-timing FAIL,
   check-clocks PASS, check-vt PASS (0% SLVT at both levels), check-four-state PASS,
   check-switch PASS, check-switch-netlist PASS (zero delay, no SDF),
   check-floorplan-agg_lane PASS, check-floorplan-newmarket_agg PASS,
   check-wells PASS, check-shift-cuts PASS: 1 of 12 failed

The switch check on both final netlists: narrowest pulses 0.500 ns at the
core glitch-free and test muxes (limit 0.45 ns) and 1.250 ns at every
lane's (limit 1.125 ns), ten rate changes at each, and BENCH PASS.

Not run or not checked
----------------------

- No ``--record`` run, since the top does not pass.
- The switch check runs at zero delay; Verilator takes no SDF, and no
  delay-annotated simulation was run.
- The hold miss at the port register's scan link and the setup miss are
  not fixed by ECO in this run.
