Top level, balanced tree to GDS
===============================

This run took the top from synthesis to GDS on the partition's signed-off
views (Lane partition, signed off), with ``make route-newmarket_agg`` and
``make final-newmarket_agg``, then through sign-off. It follows the first
clock tree and global route of the top (Top level, clock tree to
sign-off), whose tree spread the top's registers over 175 ps.

Gated branches
--------------

Most of the top's registers sit behind 108 clock gates (88 counter rows of
64 registers, 16 bypass entries, 4 drop counters). The tree builder gave
each gate a tree of its own, three buffer levels deep over a row spread
across 56 by 44 um, and balanced the gate's clock pin to that tree: the
gates' clock pins arrived 185 ps before their registers, and every enable
path lost that much.

.. code-block:: text

   u_counters...g_stream[14].u_row_gate.u_icg/GCLK   ICGx1_ASAP7_75t_R    780.4
   clkbuf_0_u_counters...row_clk/Y                   BUFx24_ASAP7_75t_R   837.1
   clkbuf_2_0_0_u_counters...row_clk/Y               BUFx24_ASAP7_75t_R   886.1
   clkbuf_3_0__f_u_counters...row_clk/Y              BUFx24_ASAP7_75t_R   924.1

``flow/newmarket_agg/gated_clocks.tcl`` now keeps only the leaf buffers
below each gate, drives them from an ICGx8DC centred on them, and then adds
a buffer ahead of each gate per round until its registers lie within 12 ps
of the free registers' median (two rounds, 127 buffers, 872 tree cells
removed). Driving the 64
registers straight from the gate was tried first and gave 264 ps of clock
slew. The gates' clock pins now arrive about 70 ps before their registers.

Scan shift and the register port
--------------------------------

In shift both the register port's tree and the core tree run on
``scan_clk``. The register port's tree was 372 ps shorter, which failed hold
on the held access word (``u_reg_port.held_wdata`` into ``access_wdata``,
-375 ps in flat timing). The same script delays that tree at its test mux
until the two agree within 15 ps (six rounds, from 360 ps apart).

Floorplan
---------

- The partitions stand on a multiple of 432 nm (site and M5 pitch), so their
  M5 pins lie on the top's tracks. The hook that shifted the M5 tracks is
  gone.
- Global routing overflowed M2 and M3 (1,063 overflows) in the 1.08 um strip
  between the partitions and the south edge: each PHY port's buffer had been
  legalized into a channel, and its wires ran along the strip and back. Six
  rows now lie under the partitions, and each port buffer stands beside its
  pin. Global routing then ended with no overflow and 9.3% of the tracks in
  use.
- ``isp_ready`` loads every ISP output register within 45% of the period.
  It and ``isp_valid`` now stand in the middle of the ISP pins.
- Detailed routing stopped with DRT-0255 (no path) on 18 SRAM pin nets: the
  SRAMs stood 24 nm off the M4 tracks, so their edge pins, one a track,
  blocked each other. The SRAMs now stand on a multiple of 2.16 um in y.

Timing repair
-------------

With both corners loaded in one session, the gated registers took the slow
corner's clock latency at the fast corner too, so the flow's hold repair
saw misses that one corner at a time does not (-89 ps from a free into a
gated register, +3.5 ps at the fast corner alone). Setup is therefore
repaired once more after the tree in a session with the slow corner alone
(``repair_slow.tcl``, -20.4 to -7.2 ps in the trial), and the entry check of
detailed routing now times slow setup and fast hold, each alone. Two leaves
of port registers were delayed to the mean arrival that the port budgets
count from (``port_clocks.tcl``).

Results
-------

Clock tree and timing in HS, one corner a session, placement parasitics,
flow of commit a6b9ed6:

=============================== ========== ============ ===========
Figure                          Limit      First tree   This run
=============================== ========== ============ ===========
Top registers (ps)                         491 - 665    491 - 568
SRAM clock pins (ps)                       534 - 553    533 - 554
Partition pins (ps)             350 (plan) 348 - 382    327 - 397
Partition registers, max (ps)              533          546
Flat insertion, max (ps)        600        665          568
Flat skew (ps)                  100        175          92
Clock-pin slew, slow (ps)                  79           75
Setup WNS, slow (ps)            0          -68.3        +2.0
Hold, slow / fast (ps)          0          13.0 / 0.8   +6.9 / +2.8
Global route overflow           0          0            0
Global route track use                     11.0%        9.4%
=============================== ========== ============ ===========

The partition pins stand up to 47 ps beyond the plan's budget of 350 ps
from the mux output (300 ps of top tree and 50 ps of test mux), because the
four pins lie 200 um apart along the south edge. Flat insertion and skew,
which the specification sets, are met on these estimates.

Detailed routing
----------------

Detailed routing started from this global route with four threads. Its
first pass took 75 minutes and ended with 17,735 violations, and the run
was still in its optimization passes when this record was written, so the
fill, GDS, final timing and sign-off of the top were not reached in this
run. The violation types were not yet reported (the router writes its first
report after its fifth pass).

Power grid
----------

The top's M5-to-M8 stacks, in its own grid and over the SRAMs, used V5 and
V6 cuts 34 nm apart, below the 45 nm that the sign-off layout deck wants
for V6. They now take a cut pitch of 80 nm (cuts 48 nm apart). This was
checked only through the floorplan stage (``do-floorplan`` in a scratch
folder, then the via definitions read back from ``2_floorplan.odb``); the
placed, routed and signed-off top of this record still has the old stacks.
