Lane partition, clock tree
==========================

This record covers the clock tree of the placed lane (Lane partition,
placement at 22 contexts) and the timing repair after it. Each tree was timed
in every mode at the slow and fast corners, with placement parasitics and the
constraints read again with the tree built.

Cause
-----

The first trial used the stock tree with the constraints read again after it.
Hold repair stalled after about 1,000 buffers:

.. code-block:: text

   Iteration | Resized | Buffers | Cloned Gates |   Area   |   WNS   |   TNS   | Endpoint
         110 |       0 |     309 |            0 |    +0.5% |  -8.496 | -161.618 | u_clocking.core_reset_n$_DFF_P_/D
         780 |       0 |    1035 |            0 |    +1.8% |  -8.496 |   -8.834 | u_clocking.core_reset_n$_DFF_P_/D

Its report showed three problems with the tree itself:

.. code-block:: text

   Clock core_clk
    271.07 source latency u_eb_tag.u_macro/rclk ^
   -225.75 target latency u_eb_read.entry_tag[5]$_SDFF_PP0_/CLK ^
   Clock rx_clk
    438.57 source latency u_clocking.u_lane_clk_mux.g_stage[1].u_enable1/CLK ^
    -67.79 target latency u_clocking.u_lane_clk_mux.u_gate1.u_icg/CLK ^

- The tree builder put the five SRAM clock pins on macro trees of their own,
  clocked up to 45 ps after the registers around them.
- It estimated clock wires at the platform's 51 ohm/um. The trunks run on M5,
  which has 19 ohm/um.
- It built trees on ``rx_clk`` and ``ref_clk`` ahead of the glitch-free mux
  and balanced the mux's four enable flops to the lane tree below it, which
  gave them 440 ps of latency and added two buffers to every lane path.

A second trial took the SRAM pins off the tree builder, estimated clock wires
on M5 and freed the HB delay cells for hold repair. Its hold repair converged,
but with the 20 ps hold margin it stood at +13.1 ps after 788 buffers, mostly
on scan-in pins next to their chain neighbours, and was stopped. A third
trial with a 10 ps margin needed 405 buffers and 287 s.

The first routed layout (Lane partition, first routed layout) then showed
that the raw lane clock pins drove registers with no buffer, and that the EB
write clock pins, hung on leaves 42 and 46 um away, had 101 ps of slew.

Fix
---

- ``pre_cts.tcl`` sets ``set_wire_rc -clock -layer M5``, puts a ``BUFx4``
  behind ``rx_clk`` and ``ref_clk``, and detaches the SRAM clock pins.
- ``post_cts.tcl`` connects each SRAM clock pin to the register leaf of its
  own tree whose driver is nearest. Beyond 10 um a buffer of the leaf's size
  beside the pin, driven from the leaf's parent net, takes the leaf's place.
- ``CTS_ARGS`` lists ``core_clk`` and ``lane_clk`` as the only nets to build.
- The HB delay cells are free for the repair after the tree, and the hold
  margin is 10 ps.

Results
-------

Insertion counts from the arrival at the partition pin (after the driving
cell of the constraints), midway between early and late arrival, at the
slow corner.

=================== =========== =========== =========== =========== ==========
Clock               Trial 3     Route 1     This run    Limit       Skew
=================== =========== =========== =========== =========== ==========
``rx_clk_lane``     313.2 ps    251.6 ps    278.2 ps    350 ps      16.6 ps
``ref_clk_lane``    311.1 ps    254.1 ps    279.3 ps    350 ps      16.6 ps
lane SRAM pins      --          279.4 ps    292.8 ps    350 ps      30.1 ps
``core_clk`` flops  170.0 ps    170.0 ps    170.2 ps    200 ps      18.6 ps
``core_clk`` SRAMs  172.4 ps    172.4 ps    170.9 ps    200 ps      19.3 ps
=================== =========== =========== =========== =========== ==========

The pin buffers and the new placement cost the lane tree about 26 ps. The
skew of the SRAM rows counts the SRAM pins with the flops. Trial 3 was
measured before the EB write clock pins were counted.

======= ====== =========== =========== ========== ==========
Mode    Corner WNS (ps)    TNS (ps)    Hold (ps)  Buffers
======= ====== =========== =========== ========== ==========
HS      slow   +52.2       0           +28.3      379 hold
HS      fast   +220.0      0           +10.0
LS      slow   +428.6      0           +28.3
LS      fast   +590.0      0           +10.0
shift   slow   +52.2       0           +28.3
shift   fast   +220.0      0           +10.0
======= ====== =========== =========== ========== ==========

With ``scan_mode`` free in the flow, hold repair found 817 endpoints below the
margin, against 385 before, and still needed fewer buffers. The stage took
466 s on 4 threads. Clock-pin slew was 38.9 ps at the slow corner.
