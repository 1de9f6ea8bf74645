Fifth pass: scan hold, clock tree and port clocks of the top
=============================================================

The fourth pass (commit 4498455, run newmarket_agg_signoff_3) left the top
with 2,800 router violations after three capped passes, all in the east
leg, where the clock-tree stage had lifted the 10 um bins from 58% to 95%.
This pass removes the cause of that density and of the port hold misses,
and routes to the router's own end.

Causes
------

Hold cells on scan inputs
  At the end of the fourth pass's clock-tree stage the top held 6,730
  HB4xp67 delay cells, 6,614 of them in front of a scan flop's SI pin. The
  chains were stitched by location before the tree, so 6,886 of the 8,437
  links crossed from one clock group to another (a gate's registers or the
  free registers), and the SDFH cell's unconditional hold check on SI saw
  the skew between the groups' branches in HS too. Within one leaf the
  985 links needed no cell, within one gate 84 cells for 561 links.

Clock buffers
  The platform's list holds BUFx24 alone, so the tree builder put one
  BUFx24 on every 8.8 sinks. The gates' H-trees ended in eight leaves of
  eight registers, and the free tree had leaves up to 109 um long (85 ps
  at typical at ``u_bypass.safety_valid``). After the post-tree hook moved
  the 108 gates to their leaves' centres, 69 of the row counters' gates
  stood in one 10 um bin.

Port registers
  The ISP and bypass ports' budgets count from the register nearest the
  mean arrival, a gated one. The port registers sat on the free tree, whose
  large buffers drive long wires and change less between the corners: on
  a trial's global route they clocked 45 ps before the reference at SS and
  57 ps after it at FF, so ISP data setup missed at SS and hold behind
  ``isp_ready`` at FF.

Slew pins
  The five pins over the transition limit drive the register port's write
  data to all four partitions (``reg_wdata[121]`` and ``[124]`` to
  ``[127]``, about 300 um each). Global-route parasitics read 285 to
  366 ps on them, sign-off's extraction 350 to 411 ps, so the repair
  rounds, which repaired to the limit itself, left them.

Fixes
-----

- The top's chains are stitched by clock group: each gate's registers
  whole, the free registers in 20 um tiles, units in serpentine order and
  flops in nearest-neighbour order within a unit, with a lockup latch
  (111 in all) wherever a chain passes to another group.
- The tree builder gets a BUFx24 root, BUFx16f trunks and leaves of up to
  20 sinks within 30 um. After it, each gate's registers are clustered
  again into leaves of up to 14 on BUFx12, the gates (ICGx5) are spread
  so that no 10 um bin holds more than 4 um2 of them, each gate is delayed
  until its latest register meets the free registers' median, and early
  leaves and the partitions' pins are then delayed to the registers'
  median, each delay buffer beside its load. The register port's shift
  balance uses clock buffers only.
- The port registers hang on three branches of their own, taken from the
  clock input of the nearest gate through a buffer in the gate's place,
  so that they track the gated registers at both corners.
- The repair rounds repair slew to 40% under the limit.
- The global placement hook moves any cell out of the notch.
- ``make signoff`` routes the top to the router's own end.

Before and after
----------------

Figures of the fourth pass (commit 4498455) against this pass (commit
c918143), from the same measuring scripts on each database.

=========================================== ==================== ====================
Figure                                      Fourth pass          Fifth pass
=========================================== ==================== ====================
Delay cells at the end of the tree stage     6,730 (6,614 on SI)  292 (152 on SI)
Clock-net drivers                            1,059 BUFx24, 123    67 BUFx24, 146
                                             BUFx4, 3 HB4xp67     BUFx16f, 537 BUFx12,
                                                                  134 BUFx4, 13 BUFx8
Area of the clock-net drivers and gates      554.4 um2            253.6 um2
Fullest 10 um bin, placement                 58.5%                60.7%
Fullest 10 um bin after the tree             95.1% (41 over 70%)  68.5% (none over 70%)
SI nets, HPWL after the tree                 27,951 um            74,398 um
Global route, wire                           404,752 um           425,455 um
Global route, overflow                       none                 none
Repair rounds, setup at SS in HS             +0.2 ps, then +3.0   -0.4 ps, then +2.2
Repair rounds, hold at FF in HS              -9.8 ps (20 ends)    +9.3 ps
Repair rounds, hold at FF in shift           -20.7 ps (33 ends)   0.0 ps
Cells added by the repair rounds             2,099                1,443
=========================================== ==================== ====================

The figures of the fourth pass come from its own databases in the clean
checkout that ran it; both columns were measured with the same scripts
(delay cells are the HB4xp67 instances, clock-net drivers the buffers,
inverters and gates that drive a clock net, bins the cell area over the
row area of each 10 um bin).

Trials before the pass
----------------------

Each idea was judged on a copy of the fourth pass's build folder, at the
clock tree or the global route, with the numbers of the stage report
(placement parasitics) unless said otherwise.

- Stitch by clock group with serpentine bands inside each group, the
  platform's tree with BUFx8 buffers: 99 hold cells inserted (215 delay
  cells in all); the fullest bin stayed at 93.5%, where 69 gates had moved
  onto their leaves' common centre. SI wire rose to 112,067 um. Its first
  detailed-routing pass had 16,044 violations at 90% after 32 minutes on
  7 threads (10,954 at 90% in the fourth pass) and was stopped.
- The leaves rebuilt in clusters and the gates spread: fullest bin 79.0%
  with ICGx8DC gates and 8 um2 a bin, 69.8% with ICGx5 and 4 um2. With
  leaves of 20 on BUFx8 the typical clock-pin slew reached 64.0 ps at 36
  pins; leaves of 16 on BUFx12 gave 54.5 ps.
- Nearest-neighbour order inside the groups: SI wire 70,964 um at
  placement. With the port branches, the repair rounds ended at +0.5 ps of
  setup at SS and -5.7 ps of hold at FF in HS (10 endpoints, all behind
  ``isp_ready``; -13.2 ps with the port registers on the free tree).
- Delaying early leaves to the registers' median first chased a rising
  median, and delayed the clock muxes' own registers and the partitions'
  pins with it (skew 144.7 ps); the median is now held from the first
  round and only leaves below the core test mux count. One late free leaf
  (``clkbuf_leaf_51_core_clk_regs``, 66 um from its parent) stays 50 ps
  after the median, which sets the estimated skew of 106.3 ps at SS.

Detailed routing
----------------

Routed to the router's own end on 14 threads, the top's detailed routing
ended clean after nine passes in 2 h 20 min 40 s (21 h 10 min of CPU). The
first full pass (commit e79ecce) took 3 h 22 min on 12 threads for the
same result; the fourth, capped after three passes, left 2,800
violations after 1 h 54 min.

====== ================ =============== ================ ===============
Pass   Violations       Time (wall)     Fourth pass      Time (wall)
====== ================ =============== ================ ===============
0      20,239           23 min 11 s     18,024           30 min 4 s
1      4,052            29 min 10 s     3,812            45 min 37 s
2      3,218            24 min 31 s     2,800            38 min 3 s
3      187              20 min 39 s     (capped)
4      44               10 min 41 s
5      4                13 min 37 s
6      3                4 min 12 s
7      3                2 min 6 s
8      0                12 min 28 s
====== ================ =============== ================ ===============

The first three passes, which rip up every net, left about as many
violations as the fourth pass's did, in 77 minutes against 114; the six
passes after them brought the count to zero in 64 minutes.

Sign-off and own checks
-----------------------

``make signoff`` ran at commit c918143 in the checkout where the
partition's steps had run from an empty build folder at commit 04b2a51
(the partition's inputs are the same at both), from 13:59 to 17:20 UTC;
the partition's steps were reused by content, its sign-off ran again.

- Partition: SIGNOFF PASS, 28 checks passed (mutants 28 of 30 and 18 of
  20 with the new extra bench).
- Top: SIGNOFF FAIL, 21 checks passed. routing, electrical and the LVS
  shorts failed only on their pending rows, which nothing failed under any
  more; those rows are removed. Open: slack (setup -15.6 ps at SS in HS,
  12 endpoints, worst ``u_mux.channel_valid[0]`` to
  ``u_bypass.safety_data[30]``; hold -5.2 ps at FF in shift, 8 endpoints,
  ``scan_in[15]`` into ``u_lane3/scan_in[3]``), clocks (71.1 ps at TT at
  10 of 8,563 clock pins, all on gated leaves of the row counters), drc
  (4 markers of M5.AUX.3), constrained (the 8 lane-tree scan outputs),
  record, and the LVS wells item (the ``tool:`` row). ir 1.33%, mutants
  27 of 30 and 19 of 20.
- Own checks: 9 of 11 passed. check-flat-timing failed in HS setup
  (-15.6 ps at SS) and in shift hold (-38.5 ps at SS, -50.9 ps at TT,
  -59.7 ps at FF, from the scan inputs and ``isp_ready``); check-clocks
  failed on the flat core skew at SS (110.1 ps against 100; FF passed).
  The top's floorplan check passed on the global placement's database.

The final layout's fullest 10 um bin is 73% (3 bins above 70%), with the
repair rounds' cells (runs/newmarket_agg_density.png).

Surviving mutants
-----------------

Two directed cases (``resync``, ``read_marks``) run as an extra bench at
both levels and catch lane mutants 24 and 103 and top mutant 98. The
survivors, and why no test that the specification supports catches them, as
found by reading the RTL, the specification and each mutant's run (not by
proof):

- Lane 6 (the rx access acknowledge held during an rx hold): only the
  latency of an access at the end of an rx reset changes, by about 12 ns,
  and the interface gives no bound on it.
- Lane 8 (the lane clock mux's ``enable1_on_n``): the two enables differ
  only while the flop's set is low, and the set wins.
- Lane 99 (the lane ``request`` register's reset): its reset and its
  input are cleared by the same top reset.
- Lane 108 (the hold clear of ``pop_read`` and ``pop_data``): everything
  these registers feed is cleared by the hold itself.
- Top 5 (lane 3's ``select_keep[0]`` stuck at 1): every entry that reaches
  the mux carries keep 01 or 11, and aborts are forced to 00.
- Top 24 (lane 0's data SRAM written on the other clock edge): the same
  data at the same address half a cycle earlier, invisible without delays.
- Top 26 and 94 (high bits of a drop and a frames counter): they need
  2^28 drops or 524,288 frames on one stream.

Not done in this pass
---------------------

- The partition's views with the lane-tree arcs, and the top's PHY budget
  counted from the lane registers.
- An RTL change behind ``isp_ready``: the port branches closed HS and LS
  hold at sign-off without it.
- The record row.

With the pending rows rewritten, ``signoff run --only
routing,lvs,electrical,slack,clocks,constrained,record`` on this pass's
layout read routing and electrical as passed and the other five as open;
drc was not run again.

The pin-order tables of the integration guide, written from the fourth
pass's layout, match this pass's final layout:
``make check-pin-order-newmarket_agg`` passed on its ``6_final.odb`` (390
pins). This pass's own floorplan check ran without the pin comparison,
which landed after its commit.
