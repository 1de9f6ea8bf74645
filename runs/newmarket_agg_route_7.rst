Top level: the cost of one router worker, and a lattice for the counter array
=============================================================================

The top's router passes 0 and 1 spend most of their time in the stream
counters' register array in the east leg (runs/newmarket_agg_route_6.rst).
This record times single router workers there and in the partition, reads
what such a worker holds, and judges a placement trial that puts the
array's registers on a lattice. Nothing in the flow changed. The databases
were those of the tenth pass (run newmarket_agg_signoff_9, commit 3ad45ce),
and the trial scripts are in ``scripts/trials/`` (``worker_dump.tcl``,
``worker_run.tcl``, ``worker_probe.py``, ``array_lattice.tcl``,
``lattice_gp.tcl``), which the flow does not run. The build folders of these
trials were lost with the machine before the next session, so the router's
passes 0 and 1 on the lattice placement, which were running then, have no
result.

One worker alone
----------------

``worker_dump.tcl`` runs ``detailed_route_debug -dump_dr`` with a box in
database units and then the router's pass 0, which writes the worker's
inputs. ``worker_run.tcl`` runs that worker alone with
``detailed_route_run_worker`` on one thread. The times below come from one
run each, and the split from perf samples at 200 Hz.

=============================== =========== ====== ===== ============ ======= =======
Worker                          Total       Worker Setup Fixed shapes Routing Markers
=============================== =========== ====== ===== ============ ======= =======
Top, box x327180_y159600        13.6-14.2 s 9.9 s  5.0 s 4.06 s       4.76 s  65
Partition, box x43890_y43890    5.6-5.9 s   2.9 s  1.6 s 0.42 s       1.15 s  11
=============================== =========== ====== ===== ============ ======= =======

"Fixed shapes" is the cost lookup of fixed objects. The top worker's 65
markers are 36 end-of-line keep-outs and 20 shorts at the worker's edges.

``worker_probe.py strip`` removed classes of supply shapes from the dumped
top design before the worker ran: the upper straps (12.57 s), the via
stacks (13.04 s), everything above M2 (12.10 s, worker 8.0 s) and all of
them (9.59 s, worker 6.6 s, fixed shapes 1.94 s, routing 3.8 s). Supply
shapes are thus about a third of this worker's time. The partition has a
similar grid (M5 straps at a 2.7 um pitch), so they do not explain the gap
between the two levels.

On average the top's pass 0 takes 2.7 s per worker (15,814 CPU-s over about
5,772 workers) and the partition's 3.9 s (1,907 CPU-s over 484). The top is
slow because it is large and because the array's workers cost about 10 s
each.

What an array worker holds
--------------------------

The top worker holds 57 cells, 184 nets and 38 clock nets. The partition
worker holds 64 cells, 163 nets and 6 clock nets. The top's clock nets are
the counter pairs' gated clocks ``u_counters.g_lane[L].g_stream[S].row_clk``
(8 leaf sinks each, spread over 45 to 68 um by 45 to 59 um) and their
leaves (10 to 14 sinks each, about 20 to 30 um across).

The array has 88 row clocks (4 lanes by 22 streams), each clocking the 64
registers of one stream's word and frame counts. The registers of one bit
share the write net (89 pins) and a read multiplexer, so global placement
gathers them by bit, and each row clock spans the array. The mean
half-perimeter of a row clock is 137.3 um in the tenth pass's placement
(132.5 um in the trial's own global placement). The placer ignores net
weights (``dbNet setWeight`` 10 gave identical results). Of pass 1's
4,040 markers, 1,176 involve a clock net, and 1,138 of the 3,431 in the
array's box (33%).

The read multiplexer's first level is 5,632 OAI22x1 cells, each joining the
registers of two pairs in one bit. The pairing differs in each of the 64
bit slices, so no single row order keeps every paired row adjacent.

Lattice trial
-------------

``array_lattice.tcl`` places pair r = lane * 22 + stream in placement rows
3r (words) and 3r + 1 (frames) and bit b in column b at a 46-site pitch from
(272.0, 121.0) um, stepped past the taps. The registers are FIRM during
global placement and released after it. ``lattice_gp.tcl`` alone gave
HPWL 226,897 to 302,982 and row clocks 132.5 to 79.4 um. The full trial
ran the tenth pass's flow in a clone of ca175d9 with the lattice as a
``PRE_GLOBAL_PLACE_TCL`` hook, through global route and its repair rounds:

================================= ===================== =====================
Measure                           Tenth pass            Lattice trial
================================= ===================== =====================
Global placement HPWL             200,890               267,092 (+33%)
Placer iterations, time           920, 79 s             4,286, 233 s
Row clock half-perimeter          137.3 um              79.6 um
Global route wire length          425,970 um            396,815 um (-6.8%)
Vias                              265,669               252,239
Clock buffers at global route     1,392                 1,130
Hold buffers                      1,710                 908
Round 2 hold before (FF)          -30.0 ps, 153 ends    -10.5 ps, 17 ends
Round 1 setup at SS, before/after -17.0 / -1.7 ps       -23.5 / -10.4 ps
Round 5 setup at SS, after        +1.0 ps               -8.2 ps, 41 ends
Gate check, setup at SS           +15.9 ps              +17.3 ps
Gate check, hold at SS / FF       +14.7 / +10.8 ps      +3.2 / -4.0 ps
Fullest 10 um bin after the tree  74.4%                 74.8%
================================= ===================== =====================

The lattice shortens the row clocks by 42% and the routed wire by 6.8%, and
halves the hold buffers, but the data nets of each bit now cross every row
and the repair rounds end with 8.2 ps of setup missing at 41 endpoints. It
passed the gate before detailed routing only on the -5 ps hold threshold.
It is not in the flow. The next cause to pursue is a read multiplexer whose
tree has the same shape in every bit slice, so that rows and columns of
registers keep the data nets short too.

Per-pass floor
--------------

In the tenth pass the router's second run took 21:21 and 21:10 for passes 0
and 1 with 225 and 15 violations left, so a full pass on the top costs about
21 min on 14 threads whatever is left to fix, and a first route costs at
least about 45 min plus its tail. The first route's passes took 22:54,
34:38, 30:08, 21:25, 10:55, 2:33 and 3:00.

The post-route hold step's 47 endpoints (its list from the tenth pass) are
11 at FF under the 5 ps trigger, of which only ``lane_rdata[1][11]/SI`` is
negative (-26.65 ps), and 36 port paths in shift at SS between 20 and
50 ps, under the 50 ps guard. Moving the port guard into the repair rounds
before detailed routing, or skipping the second router run when no endpoint
truly misses, would save most of that step's 45 min. Neither was tried.

What was not done
-----------------

The lattice trial's router passes have no result, and no worker was timed
more than once. The read multiplexer change was not tried.
