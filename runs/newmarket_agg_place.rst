Top level, first placement
==========================

This run took the top RTL at 22 contexts through synthesis, the floorplan
generator and placement with ``make place-newmarket_agg``, against the
partition's placed views from ``make abstract-agg_lane`` (89.748 x 89.91 um).
The placed database was timed at the slow corner in HS and LS with ideal
clocks, each mode in a session of its own with the partition's view of that
mode.

Synthesis gave 19,051 standard cells of the top's own (8,451 flops) and
3,624 um2. The first synthesis, on the first top RTL with 16 contexts and the
stock adder map, gave 41,951 cells (6,694 flops, 4,017 of them BUFx2 from
ABC). The scan swap turned 8,437 flops into SDFH, and four synchronizer stages
stay plain. The floorplan generator counted the swap (+615 um2) and the macro
halos, and sized the die at 456.84 x 204.12 um with a 159.894 x 102.06 um
notch, for 52.1% utilization at placement as the floorplan check measures it.

Cause
-----

The first placements, on a stand-in partition of 96 x 66 um, missed HS by
912 ps in the stream counters:

.. code-block:: text

   Startpoint: u_counters.row_words[0]$_DFF_P_ (core_a)
   Endpoint: u_counters.row_words[31]$_DFF_P_ (core_a)
   ... a ripple of HAxp5_ASAP7_75t_R and INVx1_ASAP7_75t_R stages
   -911.9   slack (VIOLATED)

The stock adder map builds each counter's adder as a ripple of half adders.

With the partition's own views the die grew to 204 um, and the miss moved to
the register decode, between the register port's access word at the east edge
and the read mux in ``u_regs``:

.. code-block:: text

   Startpoint: u_reg_port.access_addr[8]$_DFFE_PP_ (core_a)
   Endpoint: u_regs.response_rdata[31]$_DFFE_PP_ (core_a)
   -73.7   slack (VIOLATED)

Fix
---

- ``ADDER_MAP_FILE`` is empty, so that synthesis builds prefix adders.
- The SRAM band stands halfway up the east leg, with the channel logic below
  it and the ISP output registers above it, near their pins.
- Setup is repaired after the placement resizer (``resize.tcl``), since the
  stock flow repairs timing only after the tree.

A placement region that held the register decode, counters and bypass at the
east end broke detailed placement (DPL-0036 on 1,572 cells, since repair
buffers and unnamed gates may not enter a region), so the placer decides
there. The counters sit in the middle of the east leg, between the staging
FIFO and the register port.

Results
-------

======================== ========= ========= ========= ==========
Run                      HS WNS    HS TNS    LS WNS    Hold
                         (ps)      (ps)      (ps)      (ps)
======================== ========= ========= ========= ==========
Stand-in, stock adders   -911.9    -49,823   45.0      -130.3
Stand-in, prefix adders  -6.9      -27.4     313.8     -130.3
Real views, SRAMs low    -24.2     -402.0    395.8     48.1
Real views, 52% sizing   -73.7     -2,584.5  377.4     47.9
Setup repair (this run)  2.9       0.0       377.5     48.5
======================== ========= ========= ========= ==========

The worst HS path is now ``isp_ready`` into the load enable of the ISP output
register (``u_stage.isp_data[55]``, 2.9 ps): 550 ps of port budget, 101 ps
from the port's driver over the wire from the north edge, and 285 ps of logic
through a select of 27 loads. In
LS the worst is the glitch-free mux's bound from core_b to core_a (377.5 ps),
and the worst core_b path is the same ISP path (422.9 ps). The stand-in
partition's hold arcs caused the negative hold of the first two rows.

Global routing of the placed database (30 extra iterations) ended with no
overflow and 9% of the M2 to M7 tracks in use.

Not checked
-----------

Hold is not repaired, and clocks are ideal. No clock tree, detailed routing,
DRC or drop analysis has run at this level.

The early sign-off check stops on the project's configuration, which names no
view of ``agg_lane``. With the partition's LEF and Liberty (slow, typical and
fast), a budget for the scan ports and the HS budgets carried over to shift,
it gave SIGNOFF PARTIAL with no failure on both the netlist and the placed
database.
