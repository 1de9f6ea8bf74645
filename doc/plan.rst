Newmarket-AGG specification
===========================

Newmarket-AGG takes four camera links from one PHY quad, checks and unpacks
their time-division superframes, and merges their streams onto one 64-bit
stream to the ISP. Reserved slots go to the safety island on a 32-bit bypass
port. The core clock runs at 1.0 GHz in HS mode and 500 MHz in LS mode. The
design is built in ASAP7 with OpenROAD-flow-scripts.

The port and register view is in the interface document (Newmarket-AGG
interface). This document covers the line format, the data path, clocks and
resets, the physical plan and the budgets that follow from it.

Levels and names
----------------

============== ============== ================================== ========================
Level          Module         Instances                          Hardened
============== ============== ================================== ========================
Top            newmarket_agg  1                                  yes
Lane partition agg_lane       ``u_lane0`` (west) to ``u_lane3``  once, placed 4 times
============== ============== ================================== ========================

The modes are ``hs`` (main), ``ls`` and ``shift``. One netlist and one layout
serve all three. The number of stream contexts per lane is ``CONTEXTS`` in the
package ``agg_pkg``. It was planned at 16 and may lie from 8 to 24, and it is
set to 22, which brings the partition nearest its planned 23,000 cells (see
the synthesis count in the run records). The partition is instantiated without
a parameter override.

Line format
-----------

The PHY delivers word-aligned 32-bit words, one per rx cycle. A superframe is
one sync word followed by 64 slots. Slot ``s`` is a header word, ``L(s)``
payload words and a trailer word. ``L(s)`` comes from the lane schedule and runs
from 1 to 255. With every slot at 7 payload words a superframe is
``1 + 64 * 9 = 577`` words, of which 448 (78%) are payload.

Sync word
   ``32'h1ACF_FC1D``, sent unscrambled.

Header word (after descrambling)
   ``[5:0]`` slot index, ``[8]`` frame start, ``[9]`` line start. Other bits
   are sent as 0 and ignored, but they are covered by the CRC.

Trailer word (after descrambling)
   ``[15:0]`` CRC-16, ``[16]`` line end, ``[17]`` frame end. Other bits are sent
   as 0 and ignored.

Descrambler
   Every word after the sync word (headers, payload and trailers) is XORed with
   a keystream from a 31-bit LFSR with the polynomial ``x^31 + x^28 + 1``. The
   LFSR is loaded with all ones at every sync word. One keystream bit is made
   per step: ``b = s[30] ^ s[27]``, then ``s = {s[29:0], b}``. Each word takes
   32 steps, and the first bit made is bit 31 of the keystream word. The first
   word after the sync word uses the first 32 steps after loading.

CRC-16
   Polynomial ``0x1021``, initial value ``0xFFFF``, no reflection, no final
   XOR, computed over the descrambled header and payload words, 32 bits a
   cycle, each word from bit 31 down to bit 0. The trailer carries it in
   ``[15:0]``.

Lane schedule
-------------

Each lane has a 64-entry schedule table (``u_sched``, fakeram7_64x21), one
entry per slot, in the lane clock domain.

======= ========= =====================================================
Bits    Field     Meaning
======= ========= =====================================================
[7:0]   length    payload words ``L(s)``, 1 to 255; 0 is taken as 1
[12:8]  context   stream context, 0 to ``CONTEXTS - 1``
[13]    reserved  slot goes to the bypass port
[14]    enable    slot is delivered
[20:15] spare     stored and read back, no function
======= ========= =====================================================

A slot whose enable bit is 0, or whose context is ``CONTEXTS`` or above, is
received and framed but nothing of it is written. The table is read once per
slot (the entry of slot ``s + 1`` is prefetched in the header cycle of slot
``s``, the entry of slot 0 in the sync word's cycle, and, when a check passes,
the entry of slot 1 in the trailer cycle of that slot 0), so every slot leaves
at least two free cycles for a register access.

Length and enable bits may be changed only while the lane's sync enable is 0.
The lane hunts again when it is set. Context and reserved bits may change
live. A prefetch between ``cfg_req`` and ``cfg_ack`` reads the old or the new
entry. Every prefetch after ``cfg_ack`` reads the new one.

Sync hunt and lock
------------------

The lane's rx logic is in one of four states.

======= ===========================================================
State   Behaviour
======= ===========================================================
IDLE    sync enable is 0 or the PHY lock is low: nothing is written
HUNT    each received word is compared with the sync word
CHECK   the slot 0 after a sync word is checked, not written
SYNC    slots are delivered
======= ===========================================================

From HUNT, a sync word starts a check of the slot 0 that follows it, and the
lane is in CHECK while a check runs. A check passes when slot 0 has header
index 0 and a good CRC. The lane then moves to SYNC and delivers from slot 1 of
that superframe. A check fails at a header index other than 0 or at a bad CRC.

Payload words are arbitrary, so one can read as the sync word. While checks
run, every word is still compared with the sync word, and a match starts
another check unless two others are still running after that word. A sync word
seen during CHECK therefore gets its own check, and a false candidate that
fails never costs the real sync word that came while it was checked. When the
last check fails the lane returns to HUNT and compares the next word with the
sync word. At most two checks run at once, so a sync word is missed only when
two earlier candidates, each with a header index of 0, are both still being
checked. Otherwise streams flow again within two superframes of lock.

In SYNC, the lane loses sync (and returns to HUNT) when a header index differs
from the slot counter, or when the word after slot 63's trailer is not the
sync word. The next word is then compared with the sync word. A CRC error
alone does not lose sync. When lock falls or sync enable is cleared the lane
goes to IDLE.

Each good sync word in SYNC writes one idle entry to the elastic buffer.

Lock or sync loss while a delivered slot is open (between its header and its
trailer) closes the slot. Clearing sync enable in mid-slot counts as lock
loss. ``phy_lock`` passes two lane-clock flops, and the word sampled with lock
low and every word after it are discarded, a trailer among them. A trailer in
the cycle where a cleared sync enable is seen was sampled with lock high, so it
completes its slot first. For a normal slot an abort entry of its context is
written. Any loss of lock or sync drops every context's half word and the
reserved half word. A reserved slot cut this way ends without a marker, since
the bypass port has no status bit.

Packing
-------

Each context packs its 32-bit words in pairs into 64-bit entries. The first
word of a pair goes to ``[31:0]`` and the second to ``[63:32]``. A context
holds at most one half word, which may wait across slots of that context.

Each payload word carries flags. The first word of a slot takes frame start
and line start from its header. The last word of a slot takes line end and
frame end from its trailer, and the CRC verdict. An entry's flags are the OR
of its words' flags.

Because the trailer comes after the last payload word, the last word is held
for one cycle and its entry is written in the trailer cycle with slot end set.
In that cycle:

- If the context holds a half word, the pair is written.
- Otherwise, if the trailer has line end or frame end, or the CRC failed, the
  word is written alone as a half entry (keep ``01``).
- Otherwise the word becomes the context's half word, and no entry is written.

A context's half word is also flushed as a half entry when a slot of that
context starts with frame start or line start (the previous line was never
ended). That entry has its error bit set.

Reserved slots use one separate half-word register per lane, never the
contexts' registers. Their words pair the same way, and the register is always
flushed in the trailer cycle, so a reserved slot never shares an entry with
another slot.

At most one entry is written per rx cycle.

Overflow
   An entry that meets a full elastic buffer is dropped and counted in the
   context's drop counter (rx domain). The context's lost bit is then set. An
   idle entry that meets a full buffer is dropped without a count. The
   next slot-end entry of that context that is written carries the error bit,
   and clears the lost bit. A cut slot is therefore marked at the ISP.

Elastic buffer
--------------

The elastic buffer is two fakeregfile_128x64 macros (``u_eb_data``,
``u_eb_tag``) at the same addresses: 128 entries of a 64-bit data word and a
64-bit tag. The write clock is the lane clock and the read clock is the core
clock. The write pointer crosses to the core side in Gray code, and the read
pointer crosses back in Gray code. Each pointer is 8 bits (7 address bits and
a wrap bit).

======== ============ ================================================
Tag bits Field        Meaning
======== ============ ================================================
[1:0]    kind         0 payload, 1 idle, 2 bypass, 3 abort
[6:2]    context      the slot's context
[7]      slot end     written in a trailer cycle
[8]      frame start
[9]      frame end
[10]     line start
[11]     line end
[13:12]  keep         ``[12]`` for ``[31:0]``, ``[13]`` for ``[63:32]``
[14]     error        CRC error, cut slot, unterminated line, or abort
[63:15]  0
======== ============ ================================================

An idle entry has kind 1 and all other fields 0. An abort entry has kind 3,
its context, error 1 and keep ``00``.

Read side and realignment
-------------------------

The top strobes each lane under the output schedule. Each strobe returns at
most one entry, a fixed number of cycles later.

- The reader never pops past the synchronized write pointer. A strobe to an
  empty buffer returns nothing.
- The reader is at a slot boundary after it has popped a slot-end, idle or
  abort entry, and after reset.
- Insert: at a slot boundary, a strobe returns nothing and pops nothing when
  the fill is below the low mark (``LANE_CTRL.low_mark``, reset value 4).
- Drain: the low mark is ignored while the synchronized write pointer has not
  moved for 64 core cycles, so the last entries of a lane that stops writing
  are delivered.
- Skip: an idle entry is never returned. A strobe that pops it returns
  nothing. When the fill is above the high mark (``LANE_CTRL.high_mark``,
  reset value 96), an idle entry at the head is dropped between strobes, so it
  costs no strobe. This happens in a free cycle at least 3 cycles after the
  last pop, so a lane strobed at every chance may skip none.

The decision (fill compare, insert or pop, read-pointer update and SRAM
address) takes one core cycle. The fill compare is precomputed from registered
pointers, and the SRAM address is chosen by a small mux from registers.

The low mark covers the longest read gap (5 core cycles, about one entry) and
the write pointer's crossing (2 lane cycles and 3 core cycles, about 2
entries), with one entry to spare. The high mark leaves 32 entries, about 160
core cycles of writing, for recovery after the strobes were held (``HUB_CTRL.run``
at 0, or a bypass load above the port's capacity). An ISP stall does not hold
the strobes.

Output schedule and multiplexer
-------------------------------

The top reads one entry of its 256-entry output schedule per core cycle from a
slot counter that counts 0 to 255 and wraps.

======= ======== ==========================================
Bits    Field    Meaning
======= ======== ==========================================
[1:0]   lane     the lane to strobe
[2]     enable   strobe in this slot
[31:3]  spare    stored and read back, no function
======= ======== ==========================================

There are two tables (fakeram7_256x32). One is active and read by the slot
counter. The other is read and written over the register port. A swap request
takes effect when the counter wraps from 255 to 0, and its acknowledge is held
until then. ``HUB_STATUS.active_table`` shows the active table.

Rule for a schedule. A lane delivers at most one entry per two rx words, which
is 0.2 entries per core cycle in both modes. Each lane must be read at least at
that rate plus 300 ppm, so 52 of the 256 slots (0.203) are given to each lane.
Reads of one lane are never in adjacent slots and at most 5 slots apart. At a
swap, slot 0 of the new table must not name the lane of slot 255 of the old
one. The standard schedule is 52 groups, each naming lanes 0, 1, 2, 3 in order:
groups 0 to 47 have a fifth, empty slot and groups 48 to 51 have none. Four
lanes then fill 208 of 256 slots (81%) of the strobes, and at most 80% of the
ISP output slots, because some strobes return nothing.

The multiplexer strobes a lane when the entry is enabled, ``HUB_CTRL.run`` is
1 and the bypass queue has room for every entry in flight. Returned entries
come back at a fixed latency that is the same for every lane, with the stream
ID that the lane's map gives.

- Payload and abort entries go to the staging FIFO. If it is full, the entry
  is dropped and counted in the lane's staging drop counter, and the lost bit
  of that lane and context is set. The next entry of that lane and context
  that is written to the FIFO carries the error bit and clears the lost bit,
  so the ISP sees where words are missing.
- Bypass entries go to the bypass path.

An ISP stall therefore never stops the bypass port.

Staging FIFO and ISP port
-------------------------

The staging FIFO holds 256 entries in schedule order, in four
fakeregfile_128x64 macros with both ports on the core clock: two data banks
and two tag banks. Even entries go to bank 0 and odd entries to bank 1.

The ISP output register and a skid buffer follow it. ``isp_ready`` drives the
output register's load enable and the skid buffer's state directly. The FIFO
sees only the registered ready behind the skid buffer. With ``isp_ready`` held
high the port moves one word per cycle. With ``isp_ready`` at 0 the port holds
260 entries before it drops: the FIFO's 256 and four in its read pipeline, the
skid buffer and the output register among them.

Words leave in the order the multiplexer returned them, so the words of one
stream stay in arrival order and the order between lanes is the schedule's.
An abort entry leaves as a word with ``isp_error = 1``, ``isp_keep = 00``, data
0 and line flags 0.

Bypass path
-----------

Bypass entries go through a 16-entry queue in return order to the safety
output register. A full entry leaves as two words on consecutive cycles,
``[31:0]`` first. A half entry leaves as one word. The output register takes
the low half straight from the channel register when the queue is empty, and
the high half one cycle later.

The port carries one word per core cycle, that is 0.5 full entries per cycle.
The reserved load of all lanes together must stay below that. A higher load
holds the strobes, and the elastic buffers absorb it until they drop.

Bypass latency is counted from the clock edge at which a lane's EB macro takes
the entry's read address to the edge that puts the word on ``safety_data``.
Without contention the low half takes 4 cycles and the high half 5, against a
bound of 7.

Core-side pipeline
------------------

Cycle numbers count core clock edges from the edge that captures the output
schedule address.

===== ================================================ ======
Edge  Register                                         Where
===== ================================================ ======
1     output schedule SRAM takes the slot address      top
2     strobe register                                  top
3     channel register                                 top
4     lane input register                              lane
5     EB macro takes the read address (decision)       lane
6     EB data register, beside the macro               lane
7     lane output register, at the lane's north edge   lane
8     channel register                                 top
9     top multiplexer register, or safety output (low) top
10    safety output (high half)                        top
===== ================================================ ======

Every lane has the same depth. The slot counter is cleared by the top's core
reset and reads 0 in the first cycle after that reset ends.

Start after reset
   The glitch-free muxes load the selected input's enable while their reset
   is low, so ``core_clk`` and each lane clock run during reset and the
   synchronous resets act. The top's core reset is released by a three-stage
   synchronizer on ``core_clk``, so it is still applied at the third
   ``core_clk`` edge after ``core_rst_n`` rises. The slot counter therefore
   reads 0 between the third and fourth edges, and edge 1 of slot 0 is the
   fourth ``core_clk`` edge after ``core_rst_n`` rises.

Lane 0's return path past the notch is about 370 um, about 200 ps of buffered
wire, so it fits one channel register without a repeater stage.

Counters
--------

================ ======== ========== ==========================================
Counter          Domain   Width      Counts
================ ======== ========== ==========================================
lane words       core     32         32-bit words of payload and bypass entries
                                     popped, per context
lane frames      core     32         entries with frame end popped, per context
lane CRC errors  core     32         slot-end entries with the error bit (a CRC
                                     error or an entry lost to overflow), per
                                     context. Abort entries are not counted.
lane drops       rx       32         entries dropped at a full EB, per context
staging drops    core     32         entries dropped at a full staging FIFO
ISP words        core     32         32-bit words delivered, per lane and context
ISP frames       core     32         words with frame end delivered, per lane
                                     and context
================ ======== ========== ==========================================

Counters wrap and are cleared only by their domain's reset. Throughput is ISP
payload words delivered as a percentage of payload words offered in delivered
(enabled, not reserved) slots after the lane reached SYNC, measured after the
pipeline has drained.

Clocks
------

================ ================ ======== ======== ==========
Clock (SDC name) Source port      HS       LS       Entry
================ ================ ======== ======== ==========
core_a           core_a_clk       1.0 ns   off      east edge
core_b           core_b_clk       off      2.0 ns   east edge
rx_clk0..3       phy0..3_rx_clk   2.5 ns   5.0 ns   south edge
ref_clk0..3      phy0..3_ref_clk  2.5 ns   5.0 ns   south edge
cfg_clk          cfg_clk          10 ns    10 ns    east edge
scan_clk         scan_clk         10 ns    10 ns    east edge
================ ================ ======== ======== ==========

``scan_clk`` runs only in the ``shift`` mode.

All clocks are asynchronous to each other. At the partition the clocks are
``core_clk``, ``rx_clk``, ``ref_clk`` and ``scan_clk``.

The core clock is one tree. The glitch-free mux ``u_core_clk_mux`` (select
``core_clk_sel``, 0 selects ``core_a``) feeds a test mux that selects
``scan_clk`` when ``scan_mode`` is 1. The mux is placed at the centroid of the
core sinks, just north of the partition row. Each lane has its own glitch-free
mux that selects ``ref_clk`` while ``phy_lock`` is low, then a test mux. Clock
muxes, clock gates and synchronizers are behind wrapper modules.

A glitch-free mux gates each input with an integrated clock gate, whose enable
comes from a two-flop synchronizer in that input's own domain, and ORs the
gated clocks. An input is enabled only after the other has been disabled, so
both inputs must run during a switch. No pulse at the output is shorter than
the shorter of the two input pulses.

Clock budgets
   Core: insertion at most 600 ps from the glitch-free mux output to every
   flop and SRAM pin, skew at most 100 ps, for both sources. The split is
   50 ps for the test mux, 300 ps for the top's tree to each partition's
   ``core_clk`` pin, 200 ps inside the partition and 50 ps for OCV and
   extraction. The top's own flops and SRAMs are balanced to the partitions'
   flops. Lane: insertion at most 350 ps from the partition pin, skew at most
   80 ps, for both mux inputs.

Modes
-----

====== =========================================================
Mode   Case analysis
====== =========================================================
hs     ``core_clk_sel = 0``, ``scan_mode = 0``, ``scan_en = 0``
ls     ``core_clk_sel = 1``, ``scan_mode = 0``, ``scan_en = 0``
shift  ``scan_mode = 1``, ``scan_en = 1``; every register on scan_clk
====== =========================================================

In ``hs`` and ``ls`` the rx and ref clocks of one lane are logically
exclusive behind their mux, and all other clock pairs are asynchronous.

In ``shift`` every scan flop loads its scan input, so hold into the data
inputs of scan flops and of synchronizer first stages is not timed there;
scan inputs, scan enables and all other pins are. ``make check-shift-cuts``
proves on the final netlists that each scan flop takes ``scan_en`` through
buffers alone and that nothing a first stage captures reaches a chain.

Rate switch
   A live HS/LS switch follows this sequence. The PHYs drop lock, and the
   lanes move to ``ref_clk`` and write nothing. ``core_clk_sel`` changes. The
   PHYs change rate and lock again. The PHY must keep ``rx_clk`` running for at
   least 8 cycles after lock falls, ``ref_clk`` must change its period without
   a pulse shorter than the faster period's half, and both core sources must
   run while ``core_clk_sel`` changes. ``ref_clk`` runs whenever lock is low,
   and for at least 8 of its cycles after lock rises. Streams flow again within
   two superframes of lock, but for the one case in Sync hunt and lock.

Resets
------

========== ========== =========== =============================================
Reset      Domain     Min. length Effect alone
========== ========== =========== =============================================
core_rst_n core       40 ns       clears the top and every lane's core side,
                                  holds every lane's rx side in reset
cfg_rst_n  cfg        80 ns       clears the register port's cfg side
phyN_rst_n lane N rx  40 ns       clears lane N's rx side
========== ========== =========== =============================================

Each reset asserts asynchronously and is released through a synchronizer in
its own domain. Every other register has a synchronous reset, because no
ASAP7 scan flop has an asynchronous one. In ``shift`` mode the synchronized
resets are held inactive.

The minimum length is four cycles of the slowest clock the reset must clear,
doubled for margin: the lane clock in LS (5 ns) for ``phyN_rst_n``, the core
clock in LS (2 ns) for ``core_rst_n`` (rounded up to 40 ns), and ``cfg_clk``
(10 ns) for ``cfg_rst_n``. The handshakes below hold each side in reset for as long as they need,
so the minimum does not have to cover them.

Elastic buffer reset
   Each side's reset is synchronized into the other side. A side that is reset
   holds a reset request until the other side has seen it. Each side clears
   its pointers and stays in reset while its own request is held or the other
   side's request is seen, so neither side leaves reset until both have seen
   it, and no pointer jumps in Gray code. ``core_rst_n`` also holds every
   lane's rx side in reset through this handshake, so its framing, half words
   and lost bits are cleared. The schedule table and LANE_DROPS keep their
   contents.

What others see
   While a lane's rx side is in reset, its core side returns nothing. A
   register access that needs the rx side (a schedule table access or a drop
   counter read) completes at once with read data 0 and the sticky bit
   ``LANE_STATUS.rx_access_missed`` set. A schedule write may or may not
   have reached the table, so write it again. While ``core_rst_n`` is low
   the register port withholds ``cfg_ack``, and a request that is held high
   is served after the reset ends. While ``cfg_rst_n`` is low, ``cfg_ack``
   is 0 and no request is taken.

Physical plan
-------------

Size
   A cell is taken as 0.12 um2 on average (a sixth of the cells are scan flops
   of 0.36 um2). A partition of 23,000 cells and its three SRAMs
   (``2 * 8.36 * 33.6 + 5.51 * 11.2 = 623 um2``) at 54% utilization needs about
   6,300 um2. The first synthesis sets the real figures, and the floorplan
   script sizes the outlines from them.

Outline
   The die is the bounding box less its northwest notch (35% of the width and
   50% of the height), which belongs to the PHY common block. The notch has no
   rows, cells, wires or grid. Utilization counts standard cells, SRAMs and, at
   the top, the partitions, over the notched core: 54% in the partition and
   52% at the top.

Partition row
   The four partitions stand in one row along the south edge in lane order,
   all R0, with 10 um channels (at most 12). A horizontal channel of about
   11 um lies between the row and the notch. Lane 0's core-side bus runs east
   in it on M4 and M6 until it clears the notch, about 175 nets on about 400
   horizontal tracks.

Partition pins
   PHY pins and lane clocks on the south edge, in bit order. Core-side pins
   (strobe, returned entry, register bus, ``core_clk``, scan and resets) on the
   eastern part of the north edge.

Inside a partition
   Data flows north. The front end and the schedule SRAM are at the south, the
   packer in the middle, the two EB macros side by side with one mirrored so
   that their pin edges face the EB logic between them, and the read side and
   output registers at the north edge. Each SRAM input has room for about five
   hold buffers.

Top
   The east leg north of the row holds the top's logic. The multiplexer, the
   output schedule and the staging FIFO are at its west end near the lanes'
   outputs, with the ISP pins above them on the north edge. The register
   decode, counters, bypass path and the register, bypass and clock pins are at
   the east end.

Layers and power
   Partitions route M1 to M6 with supply pins on M6. The top routes M1 to M7,
   and M8 and M9 carry its power mesh, a VDD and VSS pair of 1.6 um straps
   every 10.8 um on each, joined to the partitions' M6 pins through M7. The static IR-drop limit of 3% a rail is shared: 1.0% inside a
   partition and 2.0% at the top. Each SRAM is taken as 2 mW in HS.

Scan
   Each partition has four chains (two on the lane clock tree, two on the core
   tree), and the top has four: 20 in all, on ``scan_in[19:0]`` and
   ``scan_out[19:0]``. Lane N uses bits ``4N`` to ``4N+3``, and the top bits
   16 to 19. A chain changes tree only through a lockup latch, and no chain
   ends on a synchronizer's first stage. Scan flops (SDFH) are swapped in by
   an odb script.
