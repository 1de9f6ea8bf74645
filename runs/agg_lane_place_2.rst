Lane partition, placement at 22 contexts
========================================

This run took the lane RTL at 22 contexts through synthesis, the floorplan,
scan swap and stitch, and detailed placement, with the constraints fixed after
the first placement (Lane partition, first placement). The flow's own
constraints leave ``scan_en`` free, so that hold repair after the tree also
covers the shift paths. Timing is at the slow corner with ideal clocks and
placement parasitics.

Synthesis gave 22,320 standard cells (4,650 flops, 40% LVT and 60% RVT, no
SLVT) and the three SRAMs. Of the flops, 4,589 became SDFH scan flops, and 54
synchronizer stages and 7 flops with an asynchronous reset stayed plain.

Floorplan
---------

=============================== ==========================================
Item                            Value
=============================== ==========================================
Standard cells at synthesis     3,126 um2
Scan swap                       +338 um2
SRAMs                           624 um2
Die                             89.748 x 89.91 um
Core                            87.048 x 87.21 um, 1.35 um margin
Utilization at the floorplan    53.8% (target 54%)
Design area after placement     4,006 um2, 53%
EB pair                         x 31.2 to 58.5 um, y 45.4 to 79.0 um
Hold room                       2.27 um beside each EB macro, 1.35 um
                                beside the schedule SRAM
=============================== ==========================================

Timing
------

======= ========= ========= ========== ======================================
Mode    WNS (ps)  TNS (ps)  Hold (ps)  Worst setup endpoint
======= ========= ========= ========== ======================================
HS      +74.7     0         +27.3      ``u_eb_write.drop_count[1][220]``
LS      +444.9    0         +27.3      ``u_regs.addr[3]`` (from ``reg_addr``)
======= ========= ========= ========== ======================================

An intermediate run of the same RTL with ``scan_en`` held at 0 in the flow
gave +28.0 ps in HS on the same crossing. Timing-driven placement moves this
margin by a few tens of picoseconds from run to run.

The worst HS path is a crossing, bounded to one core period:

.. code-block:: text

   Startpoint: u_regs.addr[6]$_SDFFE_PN0P_ (core_clk)
   Endpoint: u_eb_write.drop_count[1][220]$_SDFFCE_PN0P_ (rx_clk, ref_clk)
   max_delay/setup group path delay   slack 74.7 (MET)

``u_regs.addr[7:2]`` reaches the lane side as ``rx_request_index``, and
``lane_rx_access`` passes it on unregistered as ``drop_select``. In
``lane_eb_write`` it selects a drop counter for the shared 32-bit incrementer,
so about 15 cells of core-domain logic sit in front of every drop counter's
D pin. The value is held by the request handshake and the counter takes it
only while no read is pending, so the path is functionally safe, but it is an
unsynchronized crossing through logic. Capturing ``request_index`` in the lane
domain once ``request_seen`` rises would end the crossing in a flop. The
worst path inside the core clock ends at ``u_regs.wdata[15]`` (+74.9 ps) and
is the ``reg_wdata`` port budget, 600 ps outside and 271 ps inside.

The early sign-off run on this database gave SIGNOFF PARTIAL with no failure
once the partition's port entries (drivers, loads and the budgets of the
constraints) were added to a trial configuration. Without them, the committed
configuration fails only its ``sdc`` items for the port budgets, drivers and
loads.

Not checked yet: clock tree, hold after the tree, routing overflow, DRC and IR
drop.

======= ========= ========= ========= ========== ========= ==========
Run     Contexts  Cells     WNS HS    WNS LS     Hold      Area
======= ========= ========= ========= ========== ========= ==========
1       16        18,292    -97.4     -97.4      +29.2     3,244 um2
2       22        22,320    +74.7     +444.9     +27.3     4,006 um2
======= ========= ========= ========= ========== ========= ==========
