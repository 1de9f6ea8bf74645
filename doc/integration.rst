Newmarket-AGG integration guide
===============================

Newmarket-AGG is delivered as one hardened block, ``newmarket_agg``, which
contains four placed copies of the lane partition ``agg_lane``. You connect a
PHY quad to its south edge, the ISP to the north edge of its east leg, and the
core clocks, resets, register port, scan and safety island to its east edge.
Port functions and registers are in the interface document (Newmarket-AGG
interface), and the data path is in the specification (Newmarket-AGG
specification).

Outline and power
-----------------

The block's outline is its bounding box less a notch at the northwest corner
(35% of the width and 50% of the height). The notch is reserved for the PHY
common block and holds no rows, cells, wires or power grid of the hub. The
four lane partitions stand in a row along the south edge, lane 0 at the west,
and the top-level logic is in the east leg. The exact outline follows from the
first synthesis and is given in the LEF view.

The hub routes its signals on M1 to M7, and its power mesh is on M8 and M9,
a VDD and VSS pair of 1.6 um straps every 10.8 um on each layer, where you
connect the chip's grid. The static IR-drop limit inside the hub is
3% a rail, split into 1.0% inside a partition and 2.0% at the top. Each SRAM
macro is taken as 2 mW in HS.

Clocks
------

Each clock has a dedicated port, and all clocks are asynchronous to each
other.

================ ============ =========================== ==========================
Port             SDC name     Period                      Entry
================ ============ =========================== ==========================
``core_a_clk``   core_a       1.0 ns in HS                east edge
``core_b_clk``   core_b       2.0 ns in LS                east edge
``cfg_clk``      cfg_clk      10 ns                       east edge
``scan_clk``     scan_clk     10 ns in shift              east edge
``phyN_rx_clk``  rx_clkN      2.5 ns in HS, 5.0 ns in LS  south edge, under lane N
``phyN_ref_clk`` ref_clkN     2.5 ns in HS, 5.0 ns in LS  south edge, under lane N
================ ============ =========================== ==========================

``core_a_clk`` is used only in HS and ``core_b_clk`` only in LS. The unused
source may be stopped, except while ``core_clk_sel`` changes. The core clock
is one tree behind the glitch-free mux ``u_core_clk_mux`` (``core_clk_sel = 0``
selects ``core_a_clk``) and a test mux that selects ``scan_clk`` when
``scan_mode`` is 1. A second glitch-free mux in each lane runs the lane on
``phyN_ref_clk`` while ``phyN_lock`` is low and on ``phyN_rx_clk`` otherwise.

A glitch-free mux enables one input only after it has disabled the other, so
both inputs must run while it switches. You must therefore provide the
following:

- ``phyN_ref_clk`` runs whenever ``phyN_lock`` is low or changes. The lane
  runs on it while lock is low, and the release of ``phyN_rst_n`` and the
  accesses to the lane schedule and drop counters need the lane clock.
- ``phyN_rx_clk`` runs whenever ``phyN_lock`` is high or changes, and for at
  least 8 cycles after ``phyN_lock`` falls.
- Both core sources run while ``core_clk_sel`` changes.
- The selected core source runs when ``core_rst_n`` is released.
- ``cfg_clk`` runs for every register access and for the release of
  ``cfg_rst_n``.

Modes
-----

One netlist and one layout serve three modes, and the SDC of each mode sets
this case analysis.

====== ================================================================
Mode   Case analysis
====== ================================================================
hs     ``core_clk_sel = 0``, ``scan_mode = 0``, ``scan_en = 0``
ls     ``core_clk_sel = 1``, ``scan_mode = 0``, ``scan_en = 0``
shift  ``scan_mode = 1``, ``scan_en = 1``, every register on ``scan_clk``
====== ================================================================

In operation you hold ``scan_mode`` and ``scan_en`` at 0. The scan chains map
to the ports as follows.

==================== ===================================================
Scan ports           Chains
==================== ===================================================
``scan_in[4N+3:4N]`` lane N (two on the lane clock, two on the core clock)
``scan_in[19:16]``   top
==================== ===================================================

``scan_out`` uses the same bit numbers.

Port timing
-----------

Sign-off times the ports with the external delays below, given as a share of
the period of the port's clock or in nanoseconds. They count from the mean
arrival of that clock at the hub's registers, not from the clock port. The
core clock reaches its registers up to 600 ps after the output of
``u_core_clk_mux``. Balance the clocks of the ISP and the safety island to that
arrival, or take the difference from their budgets.

============================ ========= ============== ===============
Ports                        Clock     Input delay    Output delay
                                       (min to max)   (min to max)
============================ ========= ============== ===============
``phyN_data``, ``phyN_lock`` rx_clkN   0 to 40%
``isp_ready``                core      0 to 55%
``isp_*`` outputs            core                     0 to 50%
``safety_*``                 core                     0 to 45%
``cfg_*``                    cfg_clk   0 to 4.5 ns    0 to 4.5 ns
============================ ========= ============== ===============

Sign-off drives each input with a BUFx2_ASAP7_75t_R and loads each output
with 10 fF.

Resets
------

Each reset is active low, asserts asynchronously and is released through a
synchronizer in its own domain.

============== ========== ============= =========================================
Reset          Domain     Min. length   Clears
============== ========== ============= =========================================
``core_rst_n`` core       40 ns         the top and every lane's core side
``cfg_rst_n``  cfg        80 ns         the register port's cfg side
``phyN_rst_n`` lane N rx  40 ns         lane N's rx side
============== ========== ============= =========================================

No release order is required. The two sides of a lane's elastic buffer hold
each other in reset until both have seen it, and the register port withholds
``cfg_ack`` while ``core_rst_n`` is low and serves a request that is still
held when the reset ends. While a lane's rx side is in reset its core side
returns nothing, ``LANE_STATUS[3]`` reads 1, and accesses to ``LANE_SCHED_s``
and ``LANE_DROPS_c`` complete at once with read data 0, the write dropped and
``LANE_STATUS.rx_access_missed`` set.

At power-up, start ``cfg_clk``, the four ``phyN_ref_clk`` and the selected
core source, set ``core_clk_sel``, and assert all resets for at least their
minimum lengths before you release them. The core clock runs while
``core_rst_n`` is low, and the output schedule takes the address of slot 0 at
the fourth core clock edge after ``core_rst_n`` rises.

Programming after reset
-----------------------

After reset the sync enable of each lane is 0, ``HUB_CTRL.run`` is 0 and the
schedule SRAMs hold no defined values. Program the hub in this order, so that
the multiplexer is reading before any lane delivers:

1. Wait until ``LANE_STATUS[3]`` reads 0 on all four lanes.
2. Write the 64 entries ``LANE_SCHED_s`` of each lane (Newmarket-AGG
   specification, Lane schedule). Then check that
   ``LANE_STATUS.rx_access_missed`` is 0. If it is 1, a write was dropped, so
   clear the bit through ``LANE_CLEAR`` and write the schedule again.
3. Write ``STREAM_MAP_c`` for each context in use.
4. Write all 256 entries ``OUT_SCHED_k``. They reach the inactive table.
5. Write 1 to ``SCHED_SWAP``. Its ``cfg_ack`` rises only after the swap, at the
   next wrap of the slot counter, and ``HUB_STATUS[0]`` then shows the new
   active table.
6. Write 1 to ``HUB_CTRL`` to set run.
7. Write ``0x00600401`` to the ``LANE_CTRL`` of each lane. This sets sync
   enable and keeps the reset values of the low and high marks.

Streams flow within two superframes of lock.

To change the output schedule later, write all 256 entries of the inactive
table and swap again. After a swap the inactive table holds the previous
schedule, or no defined values after the first swap. Context and reserved bits
of a lane schedule may be changed live. Length and enable bits may be changed
only while the lane's sync enable is 0, and the lane hunts again when you set
it.

Output schedule
---------------

The hub reads one output schedule entry per core cycle, slots 0 to 255 in a
loop.

====== ======== ====================================
Bits   Field    Meaning
====== ======== ====================================
[1:0]  lane     the lane to strobe
[2]    enable   strobe in this slot
[31:3] spare    stored and read back, no function
====== ======== ====================================

A lane delivers at most 0.2 entries per core cycle in both modes, and it must
be read at that rate plus 300 ppm. A schedule must therefore meet these
rules:

- Each lane has 52 of the 256 slots (0.203 of them).
- Two slots of one lane are never adjacent, counting the wrap from 255 to 0.
- Two slots of one lane are at most 5 slots apart.

The standard schedule meets them in both modes. It is 52 groups that name
lanes 0, 1, 2 and 3 in order. Groups 0 to 47 have a fifth, empty slot, and
groups 48 to 51 have none.

============ ================== ============ ==================
Slot ``k``   Condition          Lane         Value
============ ================== ============ ==================
0 to 239     ``k mod 5 < 4``    ``k mod 5``  ``0x4 + k mod 5``
0 to 239     ``k mod 5 = 4``    none         ``0x0``
240 to 255                      ``k mod 4``  ``0x4 + k mod 4``
============ ================== ============ ==================

Four lanes then take 208 of the 256 slots, and the ISP sees ``isp_valid`` in at
most 80% of the core cycles, since some strobes return nothing.

ISP port
--------

A word moves on a core clock edge at which ``isp_valid`` and ``isp_ready`` are
both 1, and ``isp_valid`` never depends on ``isp_ready``. With ``isp_ready``
held at 1 the port moves one word per cycle. While the ISP stalls, the staging
FIFO fills and then drops payload and abort entries, which are counted per lane
in ``STAGE_DROPS_L``. The bypass port is not held up by a stall.

Safety island
-------------

The safety island receives only ``safety_valid`` and ``safety_data`` on the
core clock:

- Each word is marked by ``safety_valid``, and there is no backpressure, so
  the island must take a word on any core cycle.
- A full entry gives two words on consecutive cycles, ``[31:0]`` first. A half
  entry gives one word.
- Entries leave in the order the lanes returned them. Without contention the
  low half leaves 4 core cycles after the elastic buffer macro takes the read
  address and the high half 5 cycles after it, against a bound of 7.
- There is no status bit. A reserved slot cut by lock or sync loss ends
  without a marker, and its held half word is dropped.
- Bypass entries lost at a full elastic buffer show only in ``LANE_DROPS_c``
  of the slot's context.

The bypass port carries one word per core cycle, that is 0.5 full entries.
Choose the lane schedules so that the reserved traffic of the four lanes
together stays below that. A lane's line carries 0.4 words per core cycle in
both modes, so the limit is reached when reserved payload averages 62.5% of
the line words on all four lanes. When reserved slots coincide on several
lanes, the multiplexer holds its strobes to all lanes until the 16-entry
bypass queue can take each entry in flight, and the elastic buffers absorb the
excess. A load that stays higher fills them, and the entries that meet a full
buffer are dropped and counted.

Rate switch
-----------

A live switch between HS and LS follows this sequence:

1. The PHYs drop lock. ``phyN_rx_clk`` keeps running for at least 8 cycles
   after ``phyN_lock`` falls, and the lanes move to ``phyN_ref_clk`` and write
   nothing.
2. With both core sources running, you change ``core_clk_sel``.
3. The PHYs change rate and lock again.

The lanes run on ``phyN_ref_clk`` while the PHY changes rate, so that clock
must change its period without glitches. A normal slot that was open when
lock fell reaches the ISP as an abort word (``isp_error = 1``,
``isp_keep = 00``), and a reserved slot ends without a marker. Streams flow
again within two superframes of lock.

Hand-off views
--------------

The views below are built by the project's flow. The make targets that build
them will be named in a later release of this guide.

======== =====================================================================
View     Contents
======== =====================================================================
GDS      layout of ``newmarket_agg`` with the four ``agg_lane`` instances
LEF      abstract with the notched outline, pins and routing obstructions
Liberty  timing model of the ports, for each mode
Netlist  gate-level Verilog of ``newmarket_agg`` and ``agg_lane``, scan stitched
SPEF     parasitics of the top and of ``agg_lane``
SDC      constraints for ``hs``, ``ls`` and ``shift``
======== =====================================================================

The SRAMs are the ASAP7 kit's fakeram7 and fakeregfile macros. The kit gives
them LEF and Liberty views but no layout, so the GDS holds no drawn SRAM cells.

Pin order
---------

The layout places each lane's PHY pins (``phyN_data``, ``phyN_lock``,
``phyN_rst_n`` and the two lane clocks) on the south edge under its
partition, in bit order. The ISP pins are on the north edge of the east leg,
above the multiplexer and the staging FIFO. All other pins are on the east
edge.

This pin order is the project's proposal. It becomes binding only when the PHY
and ISP owners agree to it, and until then you should treat the pin positions
in the LEF view as provisional.
