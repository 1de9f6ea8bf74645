Partition views, arcs of the lane tree
======================================

The first full sign-off run of the top (run newmarket_agg_signoff_1)
failed ``constrained`` on eight scan_out ports: scan_out[0], [1], [4],
[5], [8], [9], [12] and [13], the partitions' scan_out[1:0]. Sign-off times
the top with one Liberty view of the partition in every mode, its HS view.

Diagnosis
---------

The arcs of the partition's HS view, by pin (slow corner, written from the
routed partition as ``make views-agg_lane`` writes it)::

   phy_data[*]      none (32 pins)
   scan_in[1:0]     none         scan_in[3:2]   core_clk
   scan_out[1:0]    none         scan_out[3:2]  core_clk
   phy_lock         core_clk, ref_clk, rx_clk

The shift view has all of them, related to scan_clk. In HS the lane-tree
registers are clocked by the generated clocks ``rx_clk_lane`` and
``ref_clk_lane`` on the lane mux output, which the partition's constraints
create once the tree is built. In the same session, ``report_checks -to
scan_out[0]`` times the path (from ``u_pack.half_word[0][44]``, clocked by
rx_clk_lane, 201 ps, under the bound of one shift period), but
``write_timing_model`` writes no arc for it. With the generated clocks left
out (the constraints as before the tree, where the lane tree carries rx_clk
and ref_clk themselves), the view has every arc: phy_data, scan_in[1:0]
and scan_out[1:0] related to rx_clk and ref_clk.

So the top's sign-off times neither the PHY data into the partitions nor
the lane-tree chains' ends. Flat timing (``make check-flat-timing``) does,
against the lane registers themselves.

A trial of the fuller view
--------------------------

The top's final layout of the first full pass was timed in HS with the
fuller views (slow and fast, written in a session each) in place of the
partition's views, with the top's final SPEF, one corner a session. The
worst setup slack did not move (-48.1 ps slow, +207.2 ps fast). PHY data
meets setup by 1,464 ps at the fast corner, but misses hold by up to
115.4 ps at the slow corner and 83.4 ps at the fast one
(``u_laneN/phy_data[30]`` at fast: 96.9 ps required, 13.5 ps arrival), and
``phy_lock`` by 139.8 ps at the slow corner, where the old views showed
hold slack of +107.9 ps on it. The top's PHY budget counts from the mean arrival of
rx_clkN at its registers, and at the top rx_clkN reaches no register of
its own, since the partitions are macros that the arrival leaves out, so
the budget counts from the port's edge; the partition's view counts the
lane tree's insertion (about 250 ps) into its hold requirement. In the
partition's own constraints the same budget counts from the lane registers.

Not adopted yet: the views with master clocks need the top's PHY budget to
count from the partitions' lane registers, as the partition's own
constraints do; both change the top's clock-tree inputs and so need a new
top layout. The pending row ``newmarket_agg:constrained`` says so.
