Lane partition, final layout
============================

This run took the lane from synthesis to GDS again with the fixes of the first
routed layout (Lane partition, first routed layout), wrote the views for the
top and ran the full sign-off. Synthesis and the flow up to detailed
placement gave the same cell count. Placement differed, because the flow's
constraints now leave ``scan_mode`` free.

Global and detailed route
-------------------------

Global routing again ended without overflow, after three extra iterations.
The closer M5 straps took 4% of the M3 tracks, and no layer is above 44%:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              177496         78087           43.99%             0 /  0 /  0
   M3              243425        105623           43.39%             0 /  0 /  0
   M5              181991         16602            9.12%             0 /  0 /  0

Repair on global-route parasitics added 133 hold buffers. Setup stood at
+7.4 ps, on the register address decode into the statistics counters, which
passed the gate ahead of detailed routing (-20 ps). Detailed routing took 31
minutes, from 9,379 violations after the first pass to none after the
seventh, with no antenna violation.

The worst setup path after extraction ends in the same counters:

.. code-block:: text

   Startpoint: u_eb_read.ret_context[0]$_SDFFE_PP0P_ (core_clk)
   Endpoint: u_stats.frames_carry$_SDFF_PN0_ (core_clk)
                         217.8  217.8   clock network delay (propagated)
                        1123.1   data arrival time
                         180.0 1180.0   clock network delay (propagated)
                            13.1   slack (MET)

It has 15 levels of logic from the returned context to the carry of the
shared 32-bit counter, and launches 38 ps after it captures. It passes, but
with little room: a later change of the counters should pipeline the context
decode.

Sign-off
--------

A run with ``--record`` wrote the figures to the sign-off record, and
``make signoff-agg_lane`` then took 25 minutes on 4 threads and gave SIGNOFF
OPEN: 27 checks passed, record included, and only ``crossings`` failed, on
its pending row (the drop counters' select, see the pending list). The figures below are
sign-off's, and those for the clocks are the flow's own report at the slow
corner.

=========================== ============ ============ ===================
Figure                      Route 1      This run     Limit
=========================== ============ ============ ===================
Setup, HS at SS             +49.1 ps     +13.1 ps     0
Setup, LS at SS             +419.1 ps    +425.1 ps    0
Setup, shift at SS          +49.1 ps     +13.1 ps     0
Hold, HS and LS at FF       +7.1 ps      +5.0 ps      0
Hold, shift at FF           -1.0 ps      +5.0 ps      0
Hold at SS                  +3.6 ps      +29.6 ps     0
Lane insertion, flops       244.7 ps     275.3 ps     350 ps
Lane insertion, SRAMs       273.6 ps     284.1 ps     350 ps
Lane skew, with SRAMs       48.2 ps      39.0 ps      80 ps
Core insertion              170.4 ps     172.3 ps     200 ps
Core skew, with SRAMs       22.1 ps      23.0 ps      --
Clock-pin slew at TT        38.7 ps      33.1 ps      60 ps
Port skew                   14.2 ps      18.1 ps      50 ps
Static drop                 0.92%        0.59%        1.0%
DRC, router violations      0, 0         0, 0         0
Cells, cell area            21,343       21,353       --
Utilization                 55.4%        55.4%        --
Power (HS workload)         23.8 mW      24.0 mW      --
=========================== ============ ============ ===================

TNS is 0 in every mode and corner. No cell is SLVT (limit 28%). The
DRC deck ran on 36 of 81 windows and found no marker outside the 15 rules
that stock blocks break (23,593 markers there).

Not judged: the top's view of these clocks. The views were written from the
final database, one corner a session and with the clock pins undriven, but
the top has not read them yet.
