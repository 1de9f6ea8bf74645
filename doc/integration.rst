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

- ``phyN_ref_clk`` runs whenever ``phyN_lock`` is low, and for at least 8 of
  its cycles after ``phyN_lock`` rises. The lane runs on it while lock is
  low, and the release of ``phyN_rst_n`` and the accesses to the lane
  schedule and drop counters need the lane clock.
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
``scan_in``, ``scan_en``     scan_clk  0 to 4.0 ns
``scan_out``                 scan_clk                 0 to 4.0 ns
============================ ========= ============== ===============

The shares apply to the period of each mode, so the core ports of HS take
their budget from 1.0 ns and those of LS from 2.0 ns. In shift every
register runs on ``scan_clk``, and the ISP, bypass and register ports take
their shares from its 10 ns period. ``core_rst_n``, ``cfg_rst_n``,
``phyN_rst_n`` and ``core_clk_sel`` are asynchronous and take a delay of 0.

The PHY budget counts from the lane registers that capture the data, at
the end of each partition's lane tree. The partition's own constraints
and flat timing find those registers themselves. The top's constraints see
the partitions as macros, so they take each partition's ``rx_clk`` pin for
the reference and add the lane tree's mean insertion from that pin, which
``make views-agg_lane`` measures at each corner beside the views (about
249 ps at SS, 180 ps at TT and 142 ps at FF).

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
and reads of ``LANE_DROPS_c`` complete at once with read data 0 and
``LANE_STATUS.rx_access_missed`` set. A write to ``LANE_SCHED_s`` may or may
not have reached the table, so write it again.

``core_rst_n`` also holds every lane's rx side in reset through the elastic
buffer handshake, so its framing, half words and lost bits are cleared. The
schedule table and ``LANE_DROPS_c`` keep their contents.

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
   ``LANE_STATUS.rx_access_missed`` is 0. If it is 1, a write may have been
   dropped, so clear the bit through ``LANE_CLEAR`` and write the schedule
   again.
3. Write ``STREAM_MAP_c`` for each context in use.
4. Write all 256 entries ``OUT_SCHED_k``. They reach the inactive table.
5. Write 1 to ``SCHED_SWAP``. Its ``cfg_ack`` rises only after the swap, at the
   next wrap of the slot counter, and ``HUB_STATUS[0]`` then shows the new
   active table.
6. Write 1 to ``HUB_CTRL`` to set run.
7. Write ``0x00600401`` to the ``LANE_CTRL`` of each lane. This sets sync
   enable and keeps the reset values of the low and high marks.

Streams flow within two superframes of lock, unless payload words that read as
the sync word hide it (specification, Sync hunt and lock).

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
- At a swap, slot 0 of the new table must not name the lane of slot 255 of
  the old one.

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
again within two superframes of lock, with the exception given in Programming
after reset.

Hand-off views
--------------

``make handoff`` writes the views of both levels from the final databases of
one sign-off run into ``build/handoff``, one folder a level, and ``make
check-handoff`` reads them back. ``manifest.json`` names each file with its
size and checksum, the stage and database that produced it, and the commit
of the checkout whose sign-off it comes from. Modes are ``hs``, ``ls`` and
``shift``; corners are ``slow`` (SS), ``fast`` (FF) and ``typical`` (TT).

======== ======================================= ================================================
View     Files, for LEVEL ``newmarket_agg``      Contents
         or ``agg_lane``
======== ======================================= ================================================
GDS      ``LEVEL.gds``                           layout; the top's holds the four ``agg_lane``
                                                 instances
LEF      ``LEVEL.lef``                           abstract with the outline, pins and routing
                                                 obstructions
Liberty  ``LEVEL_MODE_CORNER.lib``               timing model of the ports, one a mode and corner
Netlist  ``LEVEL.v``, ``LEVEL.pg.v``             gate-level Verilog, scan stitched, without and
                                                 with supply pins; fill, tap and decap cells
                                                 included
SPEF     ``LEVEL_CORNER.spef``                   parasitics as sign-off extracted them
SDC      ``LEVEL_MODE_CORNER.sdc``               constraints as sign-off read them, in ps
======== ======================================= ================================================

Read them with these points in mind:

- Both levels use the kit's RVT and LVT cells. The partition mixes them
  throughout; the top uses RVT cells, with LVT twins on its longest paths,
  swapped in after routing, and SLVT twins on the delay stages that carry
  scan_clk to the partitions. Read the three flavours' Liberty and LEF with
  the netlists.
- ASAP7 has one set of extraction rules, so the three SPEF files of a level
  are one extraction.
- Each SDC file is written from the constraints of its mode as sign-off
  reads them, with the tree built. Its port budgets count from a reference
  register that was chosen at that corner, so use the file of the corner
  you time.
- A timing model is written at one corner, with the corner's parasitics and
  without driving cells on the ports. Its supply pins are ``pg_pin`` groups.
  The top's models are timed with the partition's models of the same mode
  and corner.
- In the partition's own sign-off constraints the lane tree runs on two
  clocks generated on the lane mux output inside the block, which a model
  cannot carry. Its models take the lane tree on ``rx_clk`` and ``ref_clk``
  instead, so that the PHY data and the lane tree's scan ends have arcs on
  both.
- A pin without an arc is held by the mode's case analysis or reaches no
  cell. ``build/handoff/check`` lists the arcs of every pin in every mode.

The SRAMs are the ASAP7 kit's fakeram7 and fakeregfile macros. The kit gives
them LEF and Liberty views but no layout, so the GDS holds no drawn SRAM cells.

Power
-----

On the sustained HS workload of the testbench (all four lanes at full load,
51.4 us of activity on the final netlist with extracted parasitics, TT
corner), sign-off reads 24.0 mW for one partition and 141.3 mW for the
whole hub, of which the four partitions and the ten SRAMs of the top take
135.6 mW. These figures are from the fifth full pass of the flow; the README
gives those of the release run. Each SRAM macro is counted as 2 mW, since
the kit's SRAM models carry no power.

Known limitations
-----------------

- Sign-off reads one timing model of the partition at each corner, its HS
  model, in every mode. In shift the lane-tree chain ends of the
  partitions (``scan_in`` and ``scan_out`` bits 0 and 1 of each lane) run on
  ``scan_clk``, which that model does not relate them to, so the top's
  sign-off cannot time them there. Flat timing over both levels times them.
  When you time the block in shift, use the partition's shift model.
- The top's port-budget check measures the PHY delays from the top's own
  registers, which ``phyN_rx_clk`` does not reach, and so reads the PHY
  delays as they are written, with the lane insertion included.
- Sign-off's n-well check counts only the tap cells that the top
  instantiates, so it counts no tap inside the partitions. The project's
  own check of every level's taps stands in.
- In shift the top drives each partition's ``core_clk`` from ``scan_clk``,
  but the partition's own constraints drop hold between ``scan_clk`` and its
  other clocks, so the partition's sign-off does not time the paths from
  its core-tree registers into its lane-tree registers and SRAMs in shift.
  Flat timing over both levels times them; the README gives what it
  reads.
- The SRAM macros have LEF and Liberty views but no layout, and their
  timing is the kit's abstract model. Figures that depend on them are
  estimates.
- The README states, for the release, which sign-off items of the top are
  still open and by how much.

Pin order
---------

The layout places each lane's PHY pins (``phyN_data``, ``phyN_lock``,
``phyN_rst_n`` and the two lane clocks) on the south edge under its
partition, in bit order. The ISP pins are on the north edge of the east leg,
above the multiplexer and the staging FIFO. All other pins are on the east
edge.

This pin order is the project's proposal. It becomes binding only when the PHY
and ISP owners agree to it, and until then you should treat the pin positions
below and in the LEF view as provisional.

.. pin-order: begin
.. This section is generated by make pin-order-newmarket_agg (scripts/pin_order.py) from 6_final.odb.
   Run it again on a new layout rather than editing the tables.

The tables below are generated from the layout, and the project's floorplan
check holds the layout to them, so they give the pins of the layout they are
delivered with. A position is the pin's centre along its edge, in um from the
southwest corner of the outline: x on the south and north edges, y on the east
edge. The width is the pin's size along the edge and the length its depth into
the block. The south and north edges are listed west to east and the east edge
north to south. The supply pins are the straps of the power mesh (Outline and
power) and are not listed.

Lane 0 PHY pins
~~~~~~~~~~~~~~~

================= ========= ===== ===== ============= ========== ===========
Pin               Direction Side  Layer Position (um) Width (um) Length (um)
================= ========= ===== ===== ============= ========== ===========
``phy0_rx_clk``   input     south M5    19.068        0.024      0.300
``phy0_ref_clk``  input     south M5    19.164        0.024      0.300
``phy0_rst_n``    input     south M5    19.260        0.024      0.300
``phy0_lock``     input     south M5    19.356        0.024      0.300
``phy0_data[0]``  input     south M5    19.452        0.024      0.300
``phy0_data[1]``  input     south M5    19.548        0.024      0.300
``phy0_data[2]``  input     south M5    19.644        0.024      0.300
``phy0_data[3]``  input     south M5    19.740        0.024      0.300
``phy0_data[4]``  input     south M5    19.836        0.024      0.300
``phy0_data[5]``  input     south M5    19.932        0.024      0.300
``phy0_data[6]``  input     south M5    20.028        0.024      0.300
``phy0_data[7]``  input     south M5    20.124        0.024      0.300
``phy0_data[8]``  input     south M5    20.220        0.024      0.300
``phy0_data[9]``  input     south M5    20.316        0.024      0.300
``phy0_data[10]`` input     south M5    20.412        0.024      0.300
``phy0_data[11]`` input     south M5    20.508        0.024      0.300
``phy0_data[12]`` input     south M5    20.604        0.024      0.300
``phy0_data[13]`` input     south M5    20.700        0.024      0.300
``phy0_data[14]`` input     south M5    20.796        0.024      0.300
``phy0_data[15]`` input     south M5    20.892        0.024      0.300
``phy0_data[16]`` input     south M5    20.988        0.024      0.300
``phy0_data[17]`` input     south M5    21.084        0.024      0.300
``phy0_data[18]`` input     south M5    21.180        0.024      0.300
``phy0_data[19]`` input     south M5    21.276        0.024      0.300
``phy0_data[20]`` input     south M5    21.372        0.024      0.300
``phy0_data[21]`` input     south M5    21.468        0.024      0.300
``phy0_data[22]`` input     south M5    21.564        0.024      0.300
``phy0_data[23]`` input     south M5    21.660        0.024      0.300
``phy0_data[24]`` input     south M5    21.756        0.024      0.300
``phy0_data[25]`` input     south M5    21.852        0.024      0.300
``phy0_data[26]`` input     south M5    21.948        0.024      0.300
``phy0_data[27]`` input     south M5    22.044        0.024      0.300
``phy0_data[28]`` input     south M5    22.140        0.024      0.300
``phy0_data[29]`` input     south M5    22.236        0.024      0.300
``phy0_data[30]`` input     south M5    22.332        0.024      0.300
``phy0_data[31]`` input     south M5    22.428        0.024      0.300
================= ========= ===== ===== ============= ========== ===========

Lane 1 PHY pins
~~~~~~~~~~~~~~~

================= ========= ===== ===== ============= ========== ===========
Pin               Direction Side  Layer Position (um) Width (um) Length (um)
================= ========= ===== ===== ============= ========== ===========
``phy1_rx_clk``   input     south M5    117.996       0.024      0.300
``phy1_ref_clk``  input     south M5    118.092       0.024      0.300
``phy1_rst_n``    input     south M5    118.188       0.024      0.300
``phy1_lock``     input     south M5    118.284       0.024      0.300
``phy1_data[0]``  input     south M5    118.380       0.024      0.300
``phy1_data[1]``  input     south M5    118.476       0.024      0.300
``phy1_data[2]``  input     south M5    118.572       0.024      0.300
``phy1_data[3]``  input     south M5    118.668       0.024      0.300
``phy1_data[4]``  input     south M5    118.764       0.024      0.300
``phy1_data[5]``  input     south M5    118.860       0.024      0.300
``phy1_data[6]``  input     south M5    118.956       0.024      0.300
``phy1_data[7]``  input     south M5    119.052       0.024      0.300
``phy1_data[8]``  input     south M5    119.148       0.024      0.300
``phy1_data[9]``  input     south M5    119.244       0.024      0.300
``phy1_data[10]`` input     south M5    119.340       0.024      0.300
``phy1_data[11]`` input     south M5    119.436       0.024      0.300
``phy1_data[12]`` input     south M5    119.532       0.024      0.300
``phy1_data[13]`` input     south M5    119.628       0.024      0.300
``phy1_data[14]`` input     south M5    119.724       0.024      0.300
``phy1_data[15]`` input     south M5    119.820       0.024      0.300
``phy1_data[16]`` input     south M5    119.916       0.024      0.300
``phy1_data[17]`` input     south M5    120.012       0.024      0.300
``phy1_data[18]`` input     south M5    120.108       0.024      0.300
``phy1_data[19]`` input     south M5    120.204       0.024      0.300
``phy1_data[20]`` input     south M5    120.300       0.024      0.300
``phy1_data[21]`` input     south M5    120.396       0.024      0.300
``phy1_data[22]`` input     south M5    120.492       0.024      0.300
``phy1_data[23]`` input     south M5    120.588       0.024      0.300
``phy1_data[24]`` input     south M5    120.684       0.024      0.300
``phy1_data[25]`` input     south M5    120.780       0.024      0.300
``phy1_data[26]`` input     south M5    120.876       0.024      0.300
``phy1_data[27]`` input     south M5    120.972       0.024      0.300
``phy1_data[28]`` input     south M5    121.068       0.024      0.300
``phy1_data[29]`` input     south M5    121.164       0.024      0.300
``phy1_data[30]`` input     south M5    121.260       0.024      0.300
``phy1_data[31]`` input     south M5    121.356       0.024      0.300
================= ========= ===== ===== ============= ========== ===========

Lane 2 PHY pins
~~~~~~~~~~~~~~~

================= ========= ===== ===== ============= ========== ===========
Pin               Direction Side  Layer Position (um) Width (um) Length (um)
================= ========= ===== ===== ============= ========== ===========
``phy2_rx_clk``   input     south M5    216.924       0.024      0.300
``phy2_ref_clk``  input     south M5    217.020       0.024      0.300
``phy2_rst_n``    input     south M5    217.116       0.024      0.300
``phy2_lock``     input     south M5    217.212       0.024      0.300
``phy2_data[0]``  input     south M5    217.308       0.024      0.300
``phy2_data[1]``  input     south M5    217.404       0.024      0.300
``phy2_data[2]``  input     south M5    217.500       0.024      0.300
``phy2_data[3]``  input     south M5    217.596       0.024      0.300
``phy2_data[4]``  input     south M5    217.692       0.024      0.300
``phy2_data[5]``  input     south M5    217.788       0.024      0.300
``phy2_data[6]``  input     south M5    217.884       0.024      0.300
``phy2_data[7]``  input     south M5    217.980       0.024      0.300
``phy2_data[8]``  input     south M5    218.076       0.024      0.300
``phy2_data[9]``  input     south M5    218.172       0.024      0.300
``phy2_data[10]`` input     south M5    218.268       0.024      0.300
``phy2_data[11]`` input     south M5    218.364       0.024      0.300
``phy2_data[12]`` input     south M5    218.460       0.024      0.300
``phy2_data[13]`` input     south M5    218.556       0.024      0.300
``phy2_data[14]`` input     south M5    218.652       0.024      0.300
``phy2_data[15]`` input     south M5    218.748       0.024      0.300
``phy2_data[16]`` input     south M5    218.844       0.024      0.300
``phy2_data[17]`` input     south M5    218.940       0.024      0.300
``phy2_data[18]`` input     south M5    219.036       0.024      0.300
``phy2_data[19]`` input     south M5    219.132       0.024      0.300
``phy2_data[20]`` input     south M5    219.228       0.024      0.300
``phy2_data[21]`` input     south M5    219.324       0.024      0.300
``phy2_data[22]`` input     south M5    219.420       0.024      0.300
``phy2_data[23]`` input     south M5    219.516       0.024      0.300
``phy2_data[24]`` input     south M5    219.612       0.024      0.300
``phy2_data[25]`` input     south M5    219.708       0.024      0.300
``phy2_data[26]`` input     south M5    219.804       0.024      0.300
``phy2_data[27]`` input     south M5    219.900       0.024      0.300
``phy2_data[28]`` input     south M5    219.996       0.024      0.300
``phy2_data[29]`` input     south M5    220.092       0.024      0.300
``phy2_data[30]`` input     south M5    220.188       0.024      0.300
``phy2_data[31]`` input     south M5    220.284       0.024      0.300
================= ========= ===== ===== ============= ========== ===========

Lane 3 PHY pins
~~~~~~~~~~~~~~~

================= ========= ===== ===== ============= ========== ===========
Pin               Direction Side  Layer Position (um) Width (um) Length (um)
================= ========= ===== ===== ============= ========== ===========
``phy3_rx_clk``   input     south M5    315.852       0.024      0.300
``phy3_ref_clk``  input     south M5    315.948       0.024      0.300
``phy3_rst_n``    input     south M5    316.044       0.024      0.300
``phy3_lock``     input     south M5    316.140       0.024      0.300
``phy3_data[0]``  input     south M5    316.236       0.024      0.300
``phy3_data[1]``  input     south M5    316.332       0.024      0.300
``phy3_data[2]``  input     south M5    316.428       0.024      0.300
``phy3_data[3]``  input     south M5    316.524       0.024      0.300
``phy3_data[4]``  input     south M5    316.620       0.024      0.300
``phy3_data[5]``  input     south M5    316.716       0.024      0.300
``phy3_data[6]``  input     south M5    316.812       0.024      0.300
``phy3_data[7]``  input     south M5    316.908       0.024      0.300
``phy3_data[8]``  input     south M5    317.004       0.024      0.300
``phy3_data[9]``  input     south M5    317.100       0.024      0.300
``phy3_data[10]`` input     south M5    317.196       0.024      0.300
``phy3_data[11]`` input     south M5    317.292       0.024      0.300
``phy3_data[12]`` input     south M5    317.388       0.024      0.300
``phy3_data[13]`` input     south M5    317.484       0.024      0.300
``phy3_data[14]`` input     south M5    317.580       0.024      0.300
``phy3_data[15]`` input     south M5    317.676       0.024      0.300
``phy3_data[16]`` input     south M5    317.772       0.024      0.300
``phy3_data[17]`` input     south M5    317.868       0.024      0.300
``phy3_data[18]`` input     south M5    317.964       0.024      0.300
``phy3_data[19]`` input     south M5    318.060       0.024      0.300
``phy3_data[20]`` input     south M5    318.156       0.024      0.300
``phy3_data[21]`` input     south M5    318.252       0.024      0.300
``phy3_data[22]`` input     south M5    318.348       0.024      0.300
``phy3_data[23]`` input     south M5    318.444       0.024      0.300
``phy3_data[24]`` input     south M5    318.540       0.024      0.300
``phy3_data[25]`` input     south M5    318.636       0.024      0.300
``phy3_data[26]`` input     south M5    318.732       0.024      0.300
``phy3_data[27]`` input     south M5    318.828       0.024      0.300
``phy3_data[28]`` input     south M5    318.924       0.024      0.300
``phy3_data[29]`` input     south M5    319.020       0.024      0.300
``phy3_data[30]`` input     south M5    319.116       0.024      0.300
``phy3_data[31]`` input     south M5    319.212       0.024      0.300
================= ========= ===== ===== ============= ========== ===========

ISP pins
~~~~~~~~

===================== ========= ===== ===== ============= ========== ===========
Pin                   Direction Side  Layer Position (um) Width (um) Length (um)
===================== ========= ===== ===== ============= ========== ===========
``isp_data[0]``       output    north M5    163.500       0.024      0.300
``isp_data[1]``       output    north M5    164.700       0.024      0.300
``isp_data[2]``       output    north M5    165.948       0.024      0.300
``isp_data[3]``       output    north M5    167.196       0.024      0.300
``isp_data[4]``       output    north M5    168.444       0.024      0.300
``isp_data[5]``       output    north M5    169.692       0.024      0.300
``isp_data[6]``       output    north M5    170.940       0.024      0.300
``isp_data[7]``       output    north M5    172.140       0.024      0.300
``isp_data[8]``       output    north M5    173.388       0.024      0.300
``isp_data[9]``       output    north M5    174.636       0.024      0.300
``isp_data[10]``      output    north M5    175.884       0.024      0.300
``isp_data[11]``      output    north M5    177.132       0.024      0.300
``isp_data[12]``      output    north M5    178.332       0.024      0.300
``isp_data[13]``      output    north M5    179.580       0.024      0.300
``isp_data[14]``      output    north M5    180.828       0.024      0.300
``isp_data[15]``      output    north M5    182.076       0.024      0.300
``isp_data[16]``      output    north M5    183.324       0.024      0.300
``isp_data[17]``      output    north M5    184.572       0.024      0.300
``isp_data[18]``      output    north M5    185.772       0.024      0.300
``isp_data[19]``      output    north M5    187.020       0.024      0.300
``isp_data[20]``      output    north M5    188.268       0.024      0.300
``isp_data[21]``      output    north M5    189.516       0.024      0.300
``isp_data[22]``      output    north M5    190.764       0.024      0.300
``isp_data[23]``      output    north M5    191.964       0.024      0.300
``isp_data[24]``      output    north M5    193.212       0.024      0.300
``isp_data[25]``      output    north M5    194.460       0.024      0.300
``isp_data[26]``      output    north M5    195.708       0.024      0.300
``isp_data[27]``      output    north M5    196.956       0.024      0.300
``isp_data[28]``      output    north M5    198.204       0.024      0.300
``isp_data[29]``      output    north M5    199.404       0.024      0.300
``isp_data[30]``      output    north M5    200.652       0.024      0.300
``isp_data[31]``      output    north M5    201.900       0.024      0.300
``isp_data[32]``      output    north M5    203.148       0.024      0.300
``isp_data[33]``      output    north M5    204.396       0.024      0.300
``isp_data[34]``      output    north M5    205.596       0.024      0.300
``isp_data[35]``      output    north M5    206.844       0.024      0.300
``isp_data[36]``      output    north M5    208.092       0.024      0.300
``isp_data[37]``      output    north M5    209.340       0.024      0.300
``isp_data[38]``      output    north M5    210.588       0.024      0.300
``isp_valid``         output    north M5    211.836       0.024      0.300
``isp_ready``         input     north M5    213.036       0.024      0.300
``isp_data[39]``      output    north M5    214.284       0.024      0.300
``isp_data[40]``      output    north M5    215.532       0.024      0.300
``isp_data[41]``      output    north M5    216.780       0.024      0.300
``isp_data[42]``      output    north M5    218.028       0.024      0.300
``isp_data[43]``      output    north M5    219.228       0.024      0.300
``isp_data[44]``      output    north M5    220.476       0.024      0.300
``isp_data[45]``      output    north M5    221.724       0.024      0.300
``isp_data[46]``      output    north M5    222.972       0.024      0.300
``isp_data[47]``      output    north M5    224.220       0.024      0.300
``isp_data[48]``      output    north M5    225.468       0.024      0.300
``isp_data[49]``      output    north M5    226.668       0.024      0.300
``isp_data[50]``      output    north M5    227.916       0.024      0.300
``isp_data[51]``      output    north M5    229.164       0.024      0.300
``isp_data[52]``      output    north M5    230.412       0.024      0.300
``isp_data[53]``      output    north M5    231.660       0.024      0.300
``isp_data[54]``      output    north M5    232.860       0.024      0.300
``isp_data[55]``      output    north M5    234.108       0.024      0.300
``isp_data[56]``      output    north M5    235.356       0.024      0.300
``isp_data[57]``      output    north M5    236.604       0.024      0.300
``isp_data[58]``      output    north M5    237.852       0.024      0.300
``isp_data[59]``      output    north M5    239.100       0.024      0.300
``isp_data[60]``      output    north M5    240.300       0.024      0.300
``isp_data[61]``      output    north M5    241.548       0.024      0.300
``isp_data[62]``      output    north M5    242.796       0.024      0.300
``isp_data[63]``      output    north M5    244.044       0.024      0.300
``isp_stream_id[0]``  output    north M5    245.292       0.024      0.300
``isp_stream_id[1]``  output    north M5    246.492       0.024      0.300
``isp_stream_id[2]``  output    north M5    247.740       0.024      0.300
``isp_stream_id[3]``  output    north M5    248.988       0.024      0.300
``isp_stream_id[4]``  output    north M5    250.236       0.024      0.300
``isp_stream_id[5]``  output    north M5    251.484       0.024      0.300
``isp_stream_id[6]``  output    north M5    252.732       0.024      0.300
``isp_stream_id[7]``  output    north M5    253.932       0.024      0.300
``isp_line_flags[0]`` output    north M5    255.180       0.024      0.300
``isp_line_flags[1]`` output    north M5    256.428       0.024      0.300
``isp_line_flags[2]`` output    north M5    257.676       0.024      0.300
``isp_line_flags[3]`` output    north M5    258.924       0.024      0.300
``isp_keep[0]``       output    north M5    260.124       0.024      0.300
``isp_keep[1]``       output    north M5    261.372       0.024      0.300
``isp_error``         output    north M5    262.620       0.024      0.300
===================== ========= ===== ===== ============= ========== ===========

Register port pins
~~~~~~~~~~~~~~~~~~

================= ========= ==== ===== ============= ========== ===========
Pin               Direction Side Layer Position (um) Width (um) Length (um)
================= ========= ==== ===== ============= ========== ===========
``cfg_req``       input     east M4    202.284       0.024      0.300
``cfg_write``     input     east M4    201.036       0.024      0.300
``cfg_addr[0]``   input     east M4    199.836       0.024      0.300
``cfg_addr[1]``   input     east M4    198.588       0.024      0.300
``cfg_addr[2]``   input     east M4    197.340       0.024      0.300
``cfg_addr[3]``   input     east M4    196.140       0.024      0.300
``cfg_addr[4]``   input     east M4    194.892       0.024      0.300
``cfg_addr[5]``   input     east M4    193.644       0.024      0.300
``cfg_addr[6]``   input     east M4    192.396       0.024      0.300
``cfg_addr[7]``   input     east M4    191.196       0.024      0.300
``cfg_addr[8]``   input     east M4    189.948       0.024      0.300
``cfg_addr[9]``   input     east M4    188.700       0.024      0.300
``cfg_addr[10]``  input     east M4    187.500       0.024      0.300
``cfg_addr[11]``  input     east M4    186.252       0.024      0.300
``cfg_addr[12]``  input     east M4    185.004       0.024      0.300
``cfg_addr[13]``  input     east M4    183.804       0.024      0.300
``cfg_addr[14]``  input     east M4    182.556       0.024      0.300
``cfg_addr[15]``  input     east M4    181.308       0.024      0.300
``cfg_wdata[0]``  input     east M4    180.108       0.024      0.300
``cfg_wdata[1]``  input     east M4    178.860       0.024      0.300
``cfg_wdata[2]``  input     east M4    177.612       0.024      0.300
``cfg_wdata[3]``  input     east M4    176.412       0.024      0.300
``cfg_wdata[4]``  input     east M4    175.164       0.024      0.300
``cfg_wdata[5]``  input     east M4    173.916       0.024      0.300
``cfg_wdata[6]``  input     east M4    172.716       0.024      0.300
``cfg_wdata[7]``  input     east M4    171.468       0.024      0.300
``cfg_wdata[8]``  input     east M4    170.220       0.024      0.300
``cfg_wdata[9]``  input     east M4    169.020       0.024      0.300
``cfg_wdata[10]`` input     east M4    167.772       0.024      0.300
``cfg_wdata[11]`` input     east M4    166.524       0.024      0.300
``cfg_wdata[12]`` input     east M4    165.324       0.024      0.300
``cfg_wdata[13]`` input     east M4    164.076       0.024      0.300
``cfg_wdata[14]`` input     east M4    162.828       0.024      0.300
``cfg_wdata[15]`` input     east M4    161.628       0.024      0.300
``cfg_wdata[16]`` input     east M4    160.380       0.024      0.300
``cfg_wdata[17]`` input     east M4    159.132       0.024      0.300
``cfg_wdata[18]`` input     east M4    157.932       0.024      0.300
``cfg_wdata[19]`` input     east M4    156.684       0.024      0.300
``cfg_wdata[20]`` input     east M4    155.436       0.024      0.300
``cfg_wdata[21]`` input     east M4    154.236       0.024      0.300
``cfg_wdata[22]`` input     east M4    152.988       0.024      0.300
``cfg_wdata[23]`` input     east M4    151.740       0.024      0.300
``cfg_wdata[24]`` input     east M4    150.492       0.024      0.300
``cfg_wdata[25]`` input     east M4    149.292       0.024      0.300
``cfg_wdata[26]`` input     east M4    148.044       0.024      0.300
``cfg_wdata[27]`` input     east M4    146.796       0.024      0.300
``cfg_wdata[28]`` input     east M4    145.596       0.024      0.300
``cfg_wdata[29]`` input     east M4    144.348       0.024      0.300
``cfg_wdata[30]`` input     east M4    143.100       0.024      0.300
``cfg_wdata[31]`` input     east M4    141.900       0.024      0.300
``cfg_ack``       output    east M4    140.652       0.024      0.300
``cfg_rdata[0]``  output    east M4    139.404       0.024      0.300
``cfg_rdata[1]``  output    east M4    138.204       0.024      0.300
``cfg_rdata[2]``  output    east M4    136.956       0.024      0.300
``cfg_rdata[3]``  output    east M4    135.708       0.024      0.300
``cfg_rdata[4]``  output    east M4    134.508       0.024      0.300
``cfg_rdata[5]``  output    east M4    133.260       0.024      0.300
``cfg_rdata[6]``  output    east M4    132.012       0.024      0.300
``cfg_rdata[7]``  output    east M4    130.812       0.024      0.300
``cfg_rdata[8]``  output    east M4    129.564       0.024      0.300
``cfg_rdata[9]``  output    east M4    128.316       0.024      0.300
``cfg_rdata[10]`` output    east M4    127.116       0.024      0.300
``cfg_rdata[11]`` output    east M4    125.868       0.024      0.300
``cfg_rdata[12]`` output    east M4    124.620       0.024      0.300
``cfg_rdata[13]`` output    east M4    123.420       0.024      0.300
``cfg_rdata[14]`` output    east M4    122.172       0.024      0.300
``cfg_rdata[15]`` output    east M4    120.924       0.024      0.300
``cfg_rdata[16]`` output    east M4    119.724       0.024      0.300
``cfg_rdata[17]`` output    east M4    118.476       0.024      0.300
``cfg_rdata[18]`` output    east M4    117.228       0.024      0.300
``cfg_rdata[19]`` output    east M4    116.028       0.024      0.300
``cfg_rdata[20]`` output    east M4    114.780       0.024      0.300
``cfg_rdata[21]`` output    east M4    113.532       0.024      0.300
``cfg_rdata[22]`` output    east M4    112.284       0.024      0.300
``cfg_rdata[23]`` output    east M4    111.084       0.024      0.300
``cfg_rdata[24]`` output    east M4    109.836       0.024      0.300
``cfg_rdata[25]`` output    east M4    108.588       0.024      0.300
``cfg_rdata[26]`` output    east M4    107.388       0.024      0.300
``cfg_rdata[27]`` output    east M4    106.140       0.024      0.300
``cfg_rdata[28]`` output    east M4    104.892       0.024      0.300
``cfg_rdata[29]`` output    east M4    103.692       0.024      0.300
``cfg_rdata[30]`` output    east M4    102.444       0.024      0.300
``cfg_rdata[31]`` output    east M4    101.196       0.024      0.300
================= ========= ==== ===== ============= ========== ===========

Bypass pins
~~~~~~~~~~~

=================== ========= ==== ===== ============= ========== ===========
Pin                 Direction Side Layer Position (um) Width (um) Length (um)
=================== ========= ==== ===== ============= ========== ===========
``safety_valid``    output    east M4    99.996        0.024      0.300
``safety_data[0]``  output    east M4    98.748        0.024      0.300
``safety_data[1]``  output    east M4    97.500        0.024      0.300
``safety_data[2]``  output    east M4    96.300        0.024      0.300
``safety_data[3]``  output    east M4    95.052        0.024      0.300
``safety_data[4]``  output    east M4    93.804        0.024      0.300
``safety_data[5]``  output    east M4    92.604        0.024      0.300
``safety_data[6]``  output    east M4    91.356        0.024      0.300
``safety_data[7]``  output    east M4    90.108        0.024      0.300
``safety_data[8]``  output    east M4    88.908        0.024      0.300
``safety_data[9]``  output    east M4    87.660        0.024      0.300
``safety_data[10]`` output    east M4    86.412        0.024      0.300
``safety_data[11]`` output    east M4    85.212        0.024      0.300
``safety_data[12]`` output    east M4    83.964        0.024      0.300
``safety_data[13]`` output    east M4    82.716        0.024      0.300
``safety_data[14]`` output    east M4    81.516        0.024      0.300
``safety_data[15]`` output    east M4    80.268        0.024      0.300
``safety_data[16]`` output    east M4    79.020        0.024      0.300
``safety_data[17]`` output    east M4    77.820        0.024      0.300
``safety_data[18]`` output    east M4    76.572        0.024      0.300
``safety_data[19]`` output    east M4    75.324        0.024      0.300
``safety_data[20]`` output    east M4    74.124        0.024      0.300
``safety_data[21]`` output    east M4    72.876        0.024      0.300
``safety_data[22]`` output    east M4    71.628        0.024      0.300
``safety_data[23]`` output    east M4    70.380        0.024      0.300
``safety_data[24]`` output    east M4    69.180        0.024      0.300
``safety_data[25]`` output    east M4    67.932        0.024      0.300
``safety_data[26]`` output    east M4    66.684        0.024      0.300
``safety_data[27]`` output    east M4    65.484        0.024      0.300
``safety_data[28]`` output    east M4    64.236        0.024      0.300
``safety_data[29]`` output    east M4    62.988        0.024      0.300
``safety_data[30]`` output    east M4    61.788        0.024      0.300
``safety_data[31]`` output    east M4    60.540        0.024      0.300
=================== ========= ==== ===== ============= ========== ===========

Clock pins
~~~~~~~~~~

============== ========= ==== ===== ============= ========== ===========
Pin            Direction Side Layer Position (um) Width (um) Length (um)
============== ========= ==== ===== ============= ========== ===========
``cfg_clk``    input     east M4    204.732       0.024      0.300
``core_a_clk`` input     east M4    59.292        0.024      0.300
``core_b_clk`` input     east M4    58.092        0.024      0.300
``scan_clk``   input     east M4    54.396        0.024      0.300
============== ========= ==== ===== ============= ========== ===========

Scan pins
~~~~~~~~~

================ ========= ==== ===== ============= ========== ===========
Pin              Direction Side Layer Position (um) Width (um) Length (um)
================ ========= ==== ===== ============= ========== ===========
``scan_mode``    input     east M4    53.148        0.024      0.300
``scan_en``      input     east M4    51.900        0.024      0.300
``scan_in[0]``   input     east M4    50.700        0.024      0.300
``scan_in[1]``   input     east M4    49.452        0.024      0.300
``scan_in[2]``   input     east M4    48.204        0.024      0.300
``scan_in[3]``   input     east M4    47.004        0.024      0.300
``scan_in[4]``   input     east M4    45.756        0.024      0.300
``scan_in[5]``   input     east M4    44.508        0.024      0.300
``scan_in[6]``   input     east M4    43.308        0.024      0.300
``scan_in[7]``   input     east M4    42.060        0.024      0.300
``scan_in[8]``   input     east M4    40.812        0.024      0.300
``scan_in[9]``   input     east M4    39.612        0.024      0.300
``scan_in[10]``  input     east M4    38.364        0.024      0.300
``scan_in[11]``  input     east M4    37.116        0.024      0.300
``scan_in[12]``  input     east M4    35.916        0.024      0.300
``scan_in[13]``  input     east M4    34.668        0.024      0.300
``scan_in[14]``  input     east M4    33.420        0.024      0.300
``scan_in[15]``  input     east M4    32.220        0.024      0.300
``scan_in[16]``  input     east M4    30.972        0.024      0.300
``scan_in[17]``  input     east M4    29.724        0.024      0.300
``scan_in[18]``  input     east M4    28.476        0.024      0.300
``scan_in[19]``  input     east M4    27.276        0.024      0.300
``scan_out[0]``  output    east M4    26.028        0.024      0.300
``scan_out[1]``  output    east M4    24.780        0.024      0.300
``scan_out[2]``  output    east M4    23.580        0.024      0.300
``scan_out[3]``  output    east M4    22.332        0.024      0.300
``scan_out[4]``  output    east M4    21.084        0.024      0.300
``scan_out[5]``  output    east M4    19.884        0.024      0.300
``scan_out[6]``  output    east M4    18.636        0.024      0.300
``scan_out[7]``  output    east M4    17.388        0.024      0.300
``scan_out[8]``  output    east M4    16.188        0.024      0.300
``scan_out[9]``  output    east M4    14.940        0.024      0.300
``scan_out[10]`` output    east M4    13.692        0.024      0.300
``scan_out[11]`` output    east M4    12.492        0.024      0.300
``scan_out[12]`` output    east M4    11.244        0.024      0.300
``scan_out[13]`` output    east M4    9.996         0.024      0.300
``scan_out[14]`` output    east M4    8.796         0.024      0.300
``scan_out[15]`` output    east M4    7.548         0.024      0.300
``scan_out[16]`` output    east M4    6.300         0.024      0.300
``scan_out[17]`` output    east M4    5.100         0.024      0.300
``scan_out[18]`` output    east M4    3.852         0.024      0.300
``scan_out[19]`` output    east M4    2.604         0.024      0.300
================ ========= ==== ===== ============= ========== ===========

Reset pins
~~~~~~~~~~

============== ========= ==== ===== ============= ========== ===========
Pin            Direction Side Layer Position (um) Width (um) Length (um)
============== ========= ==== ===== ============= ========== ===========
``cfg_rst_n``  input     east M4    203.532       0.024      0.300
``core_rst_n`` input     east M4    55.596        0.024      0.300
============== ========= ==== ===== ============= ========== ===========

Other pins
~~~~~~~~~~

================ ========= ==== ===== ============= ========== ===========
Pin              Direction Side Layer Position (um) Width (um) Length (um)
================ ========= ==== ===== ============= ========== ===========
``core_clk_sel`` input     east M4    56.844        0.024      0.300
================ ========= ==== ===== ============= ========== ===========

.. pin-order: end
