Top level, clock tree to sign-off
=================================

This run took the placed top (Top level, first placement) through clock tree
synthesis, routing, fill and GDS with ``make cts-newmarket_agg``,
``route-newmarket_agg`` and ``final-newmarket_agg``, and then through
sign-off. The partition was taken as hardened, with views written from its
final database and parasitics.

Partition views
---------------

The partition's own view folder still held the views of its placed database,
whose ideal clock puts 1.3 pF on ``core_clk``. The first tree built on them
gave 5.8 ns of latency, because the tree builder drove four such pins from
one leaf:

.. code-block:: text

   12 2661.2 1255.0  266.9  862.6 ^ clkbuf_3_0_1_core_clk/Y (BUFx24_ASAP7_75t_R)
             8835.9 2944.2 3806.8 ^ u_lane0/core_clk (agg_lane)

``lane_views.sh`` therefore writes the views from the partition's
``6_final.odb`` and ``6_final.spef``, one session a corner, with the
partition's own ``abstract.tcl`` and constraints (clock ports undriven). It
takes the partition flow's views instead once they are newer than its final
database. The routed views give ``core_clk`` 9.7 fF and 136 to 166 ps of
insertion at the slow corner, and the LEF is unchanged.

Cause and fix
-------------

- The tree builder puts the partitions and the 108 clock gates on the macro
  tree and balances the register tree to their insertion, so the top's
  registers follow the partitions' own tree from the views.
- The SRAM clock pins leave the tree builder and join the nearest register
  leaf after it (``flow/common/sram_clocks.tcl``), and clock wires are
  estimated on M5.
- One leaf drove two partitions over 90 um, which gave 183 ps of slew at
  ``core_clk``. Each partition pin now has its own buffer beside it.
- ``scan_en`` reached its 8,550 loads through one BUFx2, since case analysis
  holds it constant in every mode and the placement repair skipped it
  (188 ns of slew). It is buffered after the tree with the case analysis
  lifted.
- The ISP output and skid registers sat 137 ps before the mean arrival that
  the ``isp_ready`` budget counts from (-123 ps). Three buffers on their
  leaves moved them later, and the worst setup path moved to the counters
  (-68 ps).
- Hold repair needed more than the default fifth of the design in buffers
  (RSZ-0060 at 6,004), mostly on scan paths between gated and free
  branches. It now runs with ``-max_buffer_percent 40``.
- The partitions stand 24 nm off the platform's M5 tracks, so none of their
  216 M5 pins is on a track, and pin access found no access point for
  ``core_clk`` (DRT-0073), on the placed database too. ``tracks.tcl`` moves
  the M5 tracks by half a pitch before global routing. The lasting fix is to
  place the partitions on a multiple of 432 nm in x (site and M5 pitch).

Results
-------

Clock tree at the slow corner in HS, from the glitch-free mux output, with
placement parasitics:

=========================== ========== ========== ==========
Figure                      Limit      First tree This run
=========================== ========== ========== ==========
Top registers (ps)                     455 - 579  491 - 665
SRAM clock pins (ps)                   534 - 553  534 - 553
Partition pins (ps)         350        326 - 362  348 - 382
Partition registers (ps)               477 - 513  499 - 533
Flat insertion, max (ps)    600        579        665
Flat skew (ps)              100        124        175
Clock-pin slew, max (ps)               184        79
HS WNS (ps)                            -123.4     -68.3
HS hold (ps)                           -58.2      13.0
=========================== ========== ========== ==========


Global route
------------

The repair after global routing inserted 192 buffers and legalized some of
them up to 86 um away, and the incremental route then stopped with
GRT-0232 (congestion too high). Without that repair, global routing ended
with no overflow and 11% of the M2 to M7 tracks in use:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1164401        196031           16.84%             0 /  0 /  0
   M5             1131319         63393            5.60%             0 /  0 /  0
   Total          6617469        725932           10.97%             0 /  0 /  0

On global-route parasitics, with both corners loaded, the entry check for
detailed routing (setup -20 ps, hold -5 ps) failed, and detailed routing did
not start. Setup also missed the -80 ps that this run tried as a bound:

.. code-block:: text

   summary stage grt wns_ps -90.5 tns_ps -9186.5 hold_ps -95.3
   u_clocking.u_core_reset_sync.stages[2] -> u_counters.g_lane[2].g_stream[19].u_row_gate.u_icg  max slow  -90.5
   u_mux.channel_valid[0] -> u_bypass.g_entry[15].u_entry_gate.u_icg                              max slow  -87.4
   isp_ready -> u_stage.isp_data[5]                                                               max slow  -78.4
   u_counters.g_lane[2].g_stream[2].frames_count[22] -> u_counters.g_lane[1].g_stream[13].frames_count[30]  min fast  -95.3

Every miss comes from the tree's spread rather than from logic depth. The
tree builder lines up each clock gate's output with the free registers, so
a gate's own clock pin is about 70 ps early and its enable check loses that
much. Between gated and free branches the scan paths of the counters lose
hold at the fast corner. The ISP input budget counts from the mean arrival,
which the late gated branches pull up.

=========================== =========== ===========
Figure                      After tree  Global route
=========================== =========== ===========
HS setup WNS (ps)           -68.3       -90.5
HS setup TNS (ps)           -4,613.8    -9,186.5
Hold (ps)                   13.0        -95.3
Overflow                                0
=========================== =========== ===========

Sign-off
--------

Only the early sign-off ran, on the clock tree database with the partition
views above (``-D lane_views=build/flow/newmarket_agg/lane_views``):

.. code-block:: text

   PASS  lock, placement (taps), constrained, sdc, exceptions
   SIGNOFF PARTIAL newmarket_agg (not signed off): 5 passed

Not done
--------

Detailed routing, fill, GDS, the picture of the final layout and the
sign-off run were not reached. The picture in ``runs/newmarket_agg.png``
shows the clock tree database. LS and shift were timed after the tree only
in LS (WNS +99.5 ps), and shift-mode hold was not repaired in the flow.

The next round should balance the gated branches against the free ones
(their gates clocked later, or the tree built with the gated nets listed and
balanced by hand), repair hold and setup at global route, and place the
partitions on the M5 grid in the floorplan so that ``tracks.tcl`` can go.

An interrupted first run of the clock tree stage rebuilt synthesis with the
wrong cell list before it was stopped. The synthesis results were written
again with the committed settings, byte for byte equal to those of the
placed database (3,634,747 bytes of netlist, 19,051 cells).
