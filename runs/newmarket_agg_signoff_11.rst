Release runs on the mended RTL: the partition again, the top to detailed routing
================================================================================

Two runs of ``make signoff``, each in a clean clone whose build folder was
empty at its start, set out to lay out and sign off both levels on the
mended RTL (runs/newmarket_agg_signoff_10.rst gives the reason for each RTL
change). Neither reached the top's final layout. The partition came out
as in the second layout of that record, figure for figure, and signed off
both times. The top's clock tree and global route were read, one fault of
the flow was found and mended between the runs, and the second run was
stopped during the top's first detailed route.

Run A, commit d5c7c42
---------------------

- The partition's flow and views: 6,635 s. Sign-off of the partition:
  SIGNOFF PASS, 28 checks, in 2,534 s. Its record item passed all 17
  figures against the row recorded from the second layout at d5595cf
  (setup +67.4 ps at SS, hold +6.6 ps at FF, 22,705 cells, 23.93 mW).
- The top's clock tree: setup -29.3 ps at SS in HS on placement
  parasitics.
- First repair round after global route: setup -67.3 ps at 97 endpoints,
  all from ``isp_ready`` into ``u_stage.isp_data*``.
- The fifth repair round stopped in the incremental global route inside
  ``repair_timing``::

     [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed.
     (364, 295) usage=65533 limit=3300

  A usage of 65,533 is an unsigned 16-bit count gone below zero, and
  OpenROAD issue #10254 reports this failure of the incremental global
  route during ``repair_timing``. With no routed top, the top's sign-off
  failed (2,639 s), and 8 of the 12 own checks failed for want of a final
  layout. The run was stopped there.

Cause of the setup reading
--------------------------

The port budgets count from the register nearest the mean clock arrival
(``at_mean_arrival``), which the constraints pick when they are read.
Sign-off extracts parasitics first and reads the constraints after. The
clock-tree repair, the repair rounds and the stage timing reports of the
flow read the constraints before any parasitics, so they picked the
reference without wires: in run A's first round a scan lockup latch on a
gated branch (``scan_lockup_17_25``), 865.1 ps after the clock source
against a mean of 785 ps once wires are counted. The ``isp_ready`` paths
then read about 80 ps short of what sign-off reads, and repair worked
against a figure that sign-off would not see.

Commit 1f117a0 reads the constraints again once parasitics are loaded in
those three sessions. On the same placement the clock-tree stage's setup
at SS went from -29.3 ps to -10.3 ps and the first repair round's from
-67.3 ps to -30.4 ps. The same commit reruns a repair round that stops on
GRT-0228 or GRT-0229, after routing every net globally afresh. In run B no
round stopped, so that path has not run yet.

Run B, commit 1f117a0
---------------------

``make signoff`` from 20:18 UTC. The flow differs from run A's only by the
commit above.

- The partition's flow and views: 6,521 s (synthesis 100 s, floorplan
  128 s, placement 423 s, detailed placement 348 s, clock tree 741 s,
  route stage 3,454 s, final stage 934 s, views 393 s). Sign-off of the
  partition: SIGNOFF PASS, 28 checks, record 17 of 17, in 2,312 s, the
  same figures as run A.
- The top's clock tree, 782 s. On placement parasitics:

  .. code-block:: text

     summary mode hs corner slow parasitics placement wns_ps -10.3 tns_ps -313.7 hold_ps 7.5
     core_tree top_registers_min_ps 473.6 top_registers_max_ps 596.4 srams_min_ps 514.0 srams_max_ps 542.4
     core_tree insertion_min_ps 473.6 insertion_max_ps 596.4 skew_ps 122.8
     summary mode hs corner fast parasitics placement wns_ps 160.6 tns_ps 0.0 hold_ps 8.6

  The clock stage's own gate fails the 100 ps skew on this estimate, as
  in earlier passes (122.1 ps in the fifth pass, which sign-off's
  extraction read as 96.7 ps flat). On the clock-tree stage's database,
  8,454 of the top's 8,473 core registers lie between 473.6 and 540 ps. The latest is
  ``u_bypass.safety_valid`` at 596.4 ps, alone on a leaf of the port
  branch (``clkport_leaf_1_4``) at the east end of its group; after it
  come scan lockup latches at 550 to 576 ps. The flat check on the final
  layout (``make check-clocks``) decides the item.
- Global route: no overflow, 425,068 um. The repair rounds, each on
  global-route parasitics in a session of its own:

  .. code-block:: text

     round  mode   corner  before: setup / hold (ps)  after: setup / hold (ps)  cells added
     1      hs     slow     -42.2 / -17.3               -30.4 / 19.2              532
     2      hs     fast     148.3 / -14.7               148.3 / 12.9              222
     3      shift  fast     530.5 / -26.4               530.5 / 15.0                6
     4      shift  fast   -2385.4 / -134.9            -2385.4 / -134.9              0
     5      hs     slow     -30.4 / 19.2                -27.7 / 19.2               12

  Round 4 times shift with the partition's HS view, where the lane-tree
  chain ends relate to the lane clocks (the ``tool:`` rows of shift setup
  and output timing); it finds nothing it can repair, as in earlier passes.
- The entry check of detailed routing, on placement parasitics:

  .. code-block:: text

     FAIL mode hs corner slow: wns_ps -37.1 >= -20 (timing_grt_hs_slow.rpt)
     PASS mode hs corner fast: wns_ps 158.2 >= -20 (timing_grt_hs_fast.rpt)
     PASS mode hs corner slow: hold_ps 16.2 >= -5 (timing_grt_hs_slow.rpt)
     PASS mode hs corner fast: hold_ps -0.8 >= -5 (timing_grt_hs_fast.rpt)

  ``make signoff`` routes on after a failed entry check. The five worst
  paths of the report, and the endpoints that the repair rounds name, run
  from ``isp_ready`` into the ISP stage's output registers
  (``u_stage.isp_context``, ``isp_lane``, ``isp_data``); the other failing
  endpoints were not listed. The worst, read by the stage report's script
  on the first round's database (-44.4 ps there): 550 ps of input delay counted from the
  reference register's late arrival (846.1 ps), then about 307 ps of logic
  (the port's input buffer, a NOR2, a clone and a buffer that fan the
  stall out to the stage's enables, an AND2 and an AO21), against a
  capture clock of 725.8 ps, early. In the tenth pass the final stage's
  threshold swaps (126 RVT cells to LVT) closed the setup paths left on
  the routed wires; they run on the routed top only.
- Detailed routing on 14 threads from about 22:51 UTC. Pass 0 ended with
  21,043 violations in 53 min 52 s of wall time and 10 h 28 min of CPU,
  where the same pass on the tenth pass's global-routed top took 22 min
  38 s and 4 h 24 min of CPU for 21,775 (probe A of
  runs/newmarket_agg_route_6.rst). Pass 1 ended with 3,983 violations in
  1 h 31 min 11 s and 18 h 25 min of CPU (there 4,040 in 33 min 39 s and
  6 h 45 min). The run was stopped at 01:19 UTC, early in pass 2.

The rerun of a round after GRT-0228 has not run inside the flow. Its
script part was run by hand once, on run B's database after round 4: round
5 with ``REPAIR_FRESH_ROUTE=1`` routed every net afresh, repaired and wrote
its database, ending at setup -27.2 ps and hold +15.7 ps at SS (the flow's
round 5, on the incremental route alone, ended at -27.7 ps and +19.2 ps).

Run times
---------

The stages of these runs took 2.4 to 2.8 times as long as the same stages
in the tenth pass (runs/newmarket_agg_signoff_9.rst), on a machine of
15 cores at 2.0 GHz: the partition's flow
and views 6,521 s against 2,747 s, the partition's sign-off 2,312 s against
861 s, the top's stages from synthesis to the start of detailed routing
about 44 min against 16 min, and the router's pass 0 2.4 times the CPU
time. The tenth pass's record does not name its machine's clock rate. The partition's cell count rose by 8% with the mends, which does not
account for the ratio. At that rate the top's first route and the
post-route hold step, 2 h 52 min in the tenth pass, take about seven
hours, and a ``make signoff`` from an empty build folder more than ten. The run was
stopped during detailed routing, and the top's layout and sign-off on the
mended RTL remain to be made.
