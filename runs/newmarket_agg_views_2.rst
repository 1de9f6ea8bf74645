Partition views on the master clocks
====================================

The partition's views now have arcs on every pin with a timing relation,
and the top's PHY budget counts from the lane registers, as the
partition's does. Both were timed on the fifth pass's final layouts
(commit c918143) without a new layout: the partition's views written
again from its ``6_final.odb`` and ``6_final.spef``, the top timed by
``signoff run --only slack,constrained,sdc,exceptions,clocks`` on its
``6_final.odb``, and flat timing on sign-off's final netlists and SPEF of
both levels.

What changed
------------

- ``make views-agg_lane`` reads the partition's constraints as before the
  tree, as the hand-off does, so the lane tree carries ``rx_clk`` and
  ``ref_clk`` themselves; the routed parasitics still give each view the
  lane tree's insertion. One session a corner, undriven ports, as before.
- The same stage measures, in one session a corner with the tree built,
  the lane registers' mean arrival of ``rx_clk_lane`` and ``ref_clk_lane``
  from the partition pins (``mean_clock_arrival``, ports undriven) and
  writes it beside the views as ``agg_lane_insertion_CORNER.tcl``.
- The top's constraints take ``u_laneN/rx_clk`` as the PHY delays'
  reference pin and add that insertion to ``-min`` and ``-max``: the
  corner's own figure in sign-off's and the hand-off's sessions, one
  corner each, and the earliest corner's for ``-min`` and the latest's for
  ``-max`` in a session with several. The bound from ``phyN_lock`` into
  the core clock takes the insertion as well, since it counts the input
  delay. Linked flat, and without views, the budget counts as before.

Arcs of the views
-----------------

.. code-block:: text

   pin               fifth pass (tree built)    now (HS and LS, every corner)
   phy_data[31:0]    none                       rx_clk, ref_clk
   scan_in[1:0]      none                       rx_clk, ref_clk
   scan_out[1:0]     none                       rx_clk, ref_clk
   phy_lock          core_clk, rx_clk, ref_clk  the same
   shift views       scan_clk on all of them    the same

Left without an arc, as in the hand-off's table: the clock pins,
``scan_en`` and ``scan_mode`` (case analysis), ``reg_addr[1:0]`` and
``reg_wdata[31:23]`` (they reach no cell), and the supplies.

Lane tree insertion from the partition pins, in ps:

.. code-block:: text

   corner    rx_clk   ref_clk
   slow      248.6    250.2
   typical   180.2    181.2
   fast      142.2    143.2

PHY inputs at both levels and flat
----------------------------------

Worst slack in ps of any path from ``phy_data`` or ``phy_lock``
(``phyN_data``, ``phyN_lock`` at the top and flat). Partition and top:
sign-off's worst path of each endpoint, from the partition's own sign-off
of the fifth pass and from the top's timing-only run with the new views
and constraints. Flat: ``make check-flat-timing``, which counts from the
lane registers.

.. code-block:: text

                    data setup            data hold             lock setup            lock hold
   mode  corner   part    top   flat   part   top  flat    part    top   flat   part   top  flat
   hs    SS     1142.7 1194.3  987.4   89.7 137.1  96.9   637.1  989.6  607.1   62.8 112.6  73.5
   hs    FF     1265.6 1319.2 1234.6   33.0  60.6  37.0   803.2 1049.6  788.4   24.0  50.2  28.3
   ls    SS     2567.7 2619.3 2487.4   89.7 137.1  96.9  1637.1 2036.4 1607.1   62.8 112.6  73.5
   ls    FF     2690.6 2744.2 2719.1   33.0  60.6  37.0  1803.2 2049.6 1788.4   24.0  50.2  28.3
   shift SS     8713.4 1194.3 8731.2   none 137.1  none   880.4  989.6 1196.3  105.6 112.6 129.0
   shift FF     8838.1 1319.2 8873.3   none  60.6  none   941.5 1201.0 1320.2   37.5  50.2  49.1

Every figure meets. The fifth pass's top timed no PHY data at all, and its
``phy_lock`` hold read +107.8 ps at SS and +35.9 ps at FF. The top reads
more hold than the partition because the partition counts its inputs from
its pins with a BUFx2 driver, while the top has its own port buffers and
wire in front of them. Lock setup differs most: its worst path at the
top is the view's check against ``rx_clk``, and the bound into the core
clock, which sets the partition's and the flat figure, reads 1,036.4 ps
at SS in HS at the top against 637.1 and 607.1; that gap was not traced
further. Flat data setup is set by the crossing into the ``ref_clk``
view of ``u_front.data_in``, which the partition's clock groups leave
out. In shift the partition and flat time PHY data against ``scan_clk``
registers, bounded by one shift period, with no hold; the top times them
by the HS view against ``rx_clk``.

The top's timing-only run
-------------------------

- constrained: PASS, 26 of 26. The eight lane scan outputs are timed; the
  pending row for them is removed.
- exceptions: PASS.
- sdc: OPEN on the PHY input delays. The check restates a port's delays
  against the mean arrival at the top's own registers, which leaves out
  the partitions, and ``phyN_rx_clk`` reaches none of the top's, so it
  reads them as written, [0.2486, 1.249] ns at SS in HS, and fails the
  minimum of 0. Against the lane registers the budget is the specified 0
  to 40%. A ``tool:`` row holds it.
- slack: HS and LS as in the fifth pass (setup -15.6 ps at SS in HS, hold
  at least +1.5 ps). Shift is worse: sign-off reads the HS view in every
  mode, whose lane chain ends now relate to ``rx_clk`` and ``ref_clk``, so
  the top times ``scan_in`` into ``u_laneN/scan_in[1:0]`` as a 10 ns
  ``scan_clk`` launch into a 2.5 ns ``phyN_rx_clk`` capture (setup
  -3,124.5 ps at SS, 8 endpoints) and ``u_laneN/scan_out[1:0]`` to
  ``scan_out`` from ``phyN_rx_clk`` (output setup -1,939.8 ps, output
  hold -184.0 ps at SS). In shift the partition runs those chains on
  ``scan_clk``, which its shift view shows, but one ``[[macro]]`` takes one
  Liberty view a corner. ``tool:`` rows hold these items; flat timing,
  where those chains run on ``scan_clk``, stands in. The hold miss of
  -5.2 ps at FF from ``scan_in[15]`` stays as it was.
- clocks: the 10 slew pins at TT as before.
- Figures: 53,712 timed endpoints (53,280 before), 33 exceptions (33),
  9,987 excepted endpoints (9,075), max_delays_ns 26.997 (24.5); the
  ``phyN_lock`` bounds, which gained the insertion, are the only bounds
  whose value changed.

Flat timing
-----------

``make check-flat-timing`` on sign-off's final netlists and SPEF of the
fifth pass, every mode at every corner, and again at SS and FF with the
PHY data and lock listed apart: the same figures as the fifth pass's run
(setup -15.6 ps at SS in HS; shift hold -38.5 ps at SS, -50.9 ps at TT,
-59.7 ps at FF, from the scan inputs and ``isp_ready``), since linked flat
the budget counts as before. The check now lists the worst PHY data and
lock paths of each check, and fails when a mode has no setup path from
them; in shift, hold from the PHY pins is dropped and is listed as
untimed. ``make selftest-flat-timing``, whose broken budget now sits on
the new line, passed: the check rejected the broken input, PHY data setup
-1,512.6 ps at SS in HS.

Open
----

The top's layout was built and repaired with the partition's earlier
views and constraints; its clock tree and hold repair have not seen
these. A new top layout, and a full sign-off run of it, would confirm the
figures above.
