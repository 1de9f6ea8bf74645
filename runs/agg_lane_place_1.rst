Lane partition, first placement
===============================

This run took the first lane RTL (16 contexts) through synthesis, the floorplan
generator and detailed placement, and timed the placed database at the slow
corner in HS and LS with ideal clocks.

Synthesis gave 18,292 standard cells (3,618 flops, 43% LVT and 57% RVT, no
SLVT) and the three SRAMs. With the scan swap counted (3,611 flops to SDFH,
+263 um2), the floorplan generator sized the partition at 81.864 x 81.81 um for
54.0% utilization. Placement ended at 3,244 um2, 53%.

Cause
-----

Both modes failed by the same 97 ps on one endpoint:

.. code-block:: text

   Startpoint: phy_lock (input port clocked by rx_clk)
   Endpoint: u_regs.u_lock_sync.stages[0]$_DFF_P_ (core_clk)
   max_delay/setup group path delay  983.69  1081.07  -97.38 (VIOLATED)

``phy_lock`` also feeds the core side's lock synchronizer. The crossing from
``rx_clk`` to ``core_clk`` was bounded by one core period, and a bound that
starts at a port counts the port's input delay (1,050 ps in HS), so no layout
could meet it. In LS both the input delay and the core period double, hence the
same slack.

The early sign-off run then showed that OpenSTA drops every path between
``rx_clk`` and ``ref_clk`` under ``set_clock_groups -logically_exclusive``,
``-allow_paths`` included. That left the glitch-free mux's own enable
synchronizers, which cross between the two sources ahead of the mux, without a
bound (``constrained: crossings``).

Fix
---

- ``phy_lock`` into ``core_clk`` has its own bound, the PHY budget plus one
  core period.
- Once the tree is built, the lane mux output carries the generated clocks
  ``rx_clk_lane`` and ``ref_clk_lane``, and only these two form the exclusive
  group. ``rx_clk`` and ``ref_clk`` themselves are bounded like any other
  crossing. Before the tree, where two generated clocks on one pin would stop
  the tree builder, the lane tree carries the source clocks.
- Uncertainty is set from the mode's periods, since a generated clock reports
  no period before timing is updated.

Results
-------

==== ============ ========= ========= ========== ================================
Mode Run          WNS (ps)  TNS (ps)  Hold (ps)  Worst endpoint
==== ============ ========= ========= ========== ================================
HS   before fix   -97.4     -97.4     29.2       ``u_regs.u_lock_sync.stages[0]``
LS   before fix   -97.4     -97.4     29.2       ``u_regs.u_lock_sync.stages[0]``
==== ============ ========= ========= ========== ================================

The fixed constraints were timed on the next RTL (Lane partition, placement at
22 contexts). Routing overflow and DRC were not measured at this stage.
