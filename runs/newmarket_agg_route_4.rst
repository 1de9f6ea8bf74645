Top level, second pass: the 10.8 um mesh
========================================

The flow of commit 48bd969 (the M8/M9 mesh at a 10.8 um pitch, and the
slow-corner setup repair after the tree aiming 20 ps above zero) ran in the
release clone, from the floorplan on, with ``make route-newmarket_agg
AGG_TOP_ROUTE_ANYWAY=1``; the partition's layout and views were those of
the first full pass. It ran before the repair rounds existed, so its route
stage has none.

After the tree (one corner a session, placement parasitics)
------------------------------------------------------------

========================== ==================== ====================
Figure                     Slow corner          Fast corner
========================== ==================== ====================
HS setup                   +22.2 ps             +211.8 ps
HS hold                    -2.8 ps              -18.6 ps
Core insertion, skew       545.7 ps, 104.6 ps   333.3 ps, 86.5 ps
Partition pins             292.0 to 373.9 ps    174.4 to 230.1 ps
Worst clock-pin slew       100.0 ps             92.6 ps
========================== ==================== ====================

Against the first pass (+0.9 ps setup, skew 98.9 ps) the setup margin took
setup to +22.2 ps, and skew rose by 5.7 ps over the 100 ps budget. The
clock-tree stage took 374 s.

Global route and detailed route
-------------------------------

Global routing had no overflow (9.37% of the resources, as in the first
pass), so the denser mesh's M5-to-M8 stacks cost no global-route capacity
that shows. The entry check failed on fast-corner hold (-18.6 ps against
-5 ps), and routing went on. On global-route parasitics (the first repair
round's input in runs/newmarket_agg_eco_1.rst) this layout reads setup
-61.6 ps and hold -25.4 ps at the slow corner and hold -35.0 ps at the fast
corner.

Detailed routing on 12 threads, pausing twice for the detailed-route trials
of runs/newmarket_agg_eco_1.rst (about 40 minutes in all):

========= ============ =================
Pass      Violations   Elapsed (h:mm:ss)
========= ============ =================
0         17,203       0:30:04
1         3,533        1:24:26
2         2,584        0:50:58
3         142          0:32:05
4         26           0:15:32
5         4            0:07:06
6         4            0:04:19
7         0            0:11:53
========= ============ =================

The first full pass needed eight passes (16,708, 3,261, 2,593, 300, 34, 15,
10, 0). The stage ended with no violation and no antenna net after 14,944 s.
With the pauses and the other runs on the machine, that time says nothing
about what the denser mesh costs the router.

Final stage
-----------

``make final-newmarket_agg`` (326 s), the flow's own timing at the slow
corner on the extracted wires: setup -60.4 ps (TNS -340.3 ps), hold
-33.0 ps; core insertion 407.1 to 541.9 ps, skew 134.9 ps; partition pins
257.9 to 345.8 ps; worst clock-pin slew 90.6 ps. Global-route parasitics
had read setup -61.6 ps, extracted wires -60.4 ps: they track the routed
result, where placement parasitics had read +22.2 ps. This layout has no
repair after the tree, and is not signed off. ``make check-wells`` passes
on its GDS (2,576 n-wells). The picture is runs/newmarket_agg_route_4.png.

Drop
----

``signoff run --only ir`` on this layout (release clone at 48bd969, 8 cores,
544 s): 1.3289% on VDD (9.3 mV, at u_lane0) and 1.2731% on VSS (8.91 mV,
at the clock buffer of a staging data SRAM), against 2%, over 41 M9 pin
shapes for each net. The run failed only on its pending row, which nothing
failed under; the row ``newmarket_agg:ir`` is gone since. The trial on the
first pass's database had read 1.33% and 1.28%.
