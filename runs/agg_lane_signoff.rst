Lane partition, signed off
==========================

This run took the lane from synthesis to GDS with the RTL change below,
wrote the views for the top one corner a session, and ran the full sign-off
with ``signoff run signoff/agg_lane.toml -j 6 --record``. The verdict is
SIGNOFF PASS, on the flow and RTL of commit 412c7f4 with the views of
c2298ad.

RTL change
----------

The partition's first full sign-off (Lane partition, final layout) failed
only on crossings: 3,520 paths ran from the core side's register address
(``u_regs.addr[6:2]``) into every drop counter flop of the lane domain,
because ``lane_rx_access`` passed the request index on unregistered as the
drop counter select, which reaches the counters' D pins through their shared
incrementer. The index is now a lane-domain register (``drop_index``, which
synthesis names ``drop_select``) loaded once the synchronized request rises,
and the counter read waits one cycle for it. The crossing list names the
register under the qualified register-access entry. The bench, coverage and
mutants are unchanged (100% throughput, 5-cycle bypass latency).

.. code-block:: text

   before: fail unlisted/hs: u_regs.addr[6] (core_clk) to u_rx_access.drop_select[4] (ref_clk+rx_clk)
   after:  PASS  crossings    16 of 16 items passed

Views
-----

The views are now written from constraints without any ``set_driving_cell``
(earlier the data inputs kept a BUFx2 driver), because
``write_timing_model`` counts that driver into every arc, which made the
input hold the top reads optimistic. Each mode and corner is written in a
session of its own.

Thread count
------------

A sign-off run started with another thread count than the flow's reran
synthesis and placement, since each stage hashes its command, and it was
stopped. The lane flow now always runs on 8 threads and sign-off on 6; the
rerun at 8 threads reproduced the routed database, and the route, final and
views stages were found up to date.

Results
-------

=============================== ============ =============
Figure                          Limit        This run
=============================== ============ =============
Cells after synthesis                        20,947
Setup, worst, all modes (ps)    0            +27.3 (HS, SS)
Hold, worst, all modes (ps)     0            +6.2 (FF)
Lane clock insertion (ps)       350          256 (SS)
Core clock insertion (ps)       200          191 (SS)
Clock skew (ps)                 80           16.7
Clock-pin slew, typical (ps)    60           37.7
Static IR drop                  1.0%         0.59%
SLVT share                      28%          0%
Global route overflow                        0 (26% of tracks)
Detailed route violations                    0
DRC, LVS                                     pass
Lines, branches covered         90%          100%, 100%
Mutants caught                               90%, control 85%
=============================== ============ =============

.. code-block:: text

   SIGNOFF PASS agg_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The record check was not compared in this run, since ``--record`` wrote its
figures to ``runs/signoff.csv``; later runs are compared with them.
