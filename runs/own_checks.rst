Own checks at RTL freeze
========================

These own checks ran on the RTL of commit 412c7f4 and on the partition's
signed-off layout (Lane partition, signed off). The checks that need the
top's final layout did not run, because the top was not routed.

======================================= ======= ==========================================
Check                                   Result  Figures
======================================= ======= ==========================================
``make check-four-state``               PASS    no control output unknown after reset, HS and LS
``make check-switch``                   PASS    ten switches; narrowest pulse 0.500 ns at the
                                                core mux, 1.250 ns at each lane mux; no
                                                narrow pulse
``make check-scan-agg_lane``            PASS    four chains of 949, 950, 1,348 and 1,348 flops
                                                return the pattern (chain 0 inverted), 64 s
``make check-floorplan-newmarket_agg``  PASS    52.1% utilization, channels 10.15 um, pins on
                                                their edges, nothing in the notch
``make check-floorplan-agg_lane``       PASS    in CI on the placed partition
``make check-scan-newmarket_agg``       not run the top has no final netlist
``make check-flat-timing``              not run the top has no final netlist and SPEF
``make check-clocks``                   not run the top has no final netlist and SPEF
``make check-vt``                       not run the top has no final netlist; the
                                                partition's final count is 0% SLVT
======================================= ======= ==========================================

Flat timing was last run on the previous lane netlist with an earlier top
layout and a top SPEF estimated from placement, after the top's constraints gained the partitions' own crossing
bounds for flat runs. The lane-internal crossings no longer failed. Hold
misses remained inside one clock: in shift, 44 endpoints a lane into the
synchronizers' first stages (``u_eb_write.write_gray`` into
``g_write_sync.stages[0]``, -461 ps), where the lane and core trees both run
on ``scan_clk``, and at the fast corner 50 endpoints from
``u_regs.reg_req`` into each lane's ``u_regs.request`` (-69.7 ps). These
are listed, not excepted. The self-test of the flat-timing check rejected
its broken input in that run.
