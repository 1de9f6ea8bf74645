Newmarket-AGG design review
===========================

Before design work began, the specification (Newmarket-AGG specification) was
reviewed in two rounds by readers who had only the requirements and the
specification, each working concrete cases through it. Every finding was fixed
in the specification, and the last column names the testbench run or script
that covers the case. The table records no results.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 40 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Only one idle entry per superframe could be skipped, so a lane read at
       about its write rate could not absorb a writer 300 ppm fast. Reading
       much faster emptied the buffer in the middle of a 255-word slot. Only
       the write pointer crossed to the other side, so a full buffer was
       overwritten without notice.
     - high
     - Fixed in the specification. Each lane is read in 52 of the 256 output
       slots (0.203 entries per core cycle against 0.2 written), never in
       adjacent slots and at most 5 slots apart. The reader never pops past
       the synchronized write pointer, and the read pointer crosses back in
       Gray code. An entry that meets a full buffer is dropped and counted per
       context.
     - ``drift`` at +300 and -300 ppm with 1-word and 255-word slots (no lost
       or repeated word, drop counters at 0), the overflow case of
       ``isp_stall`` with its counters compared with the model, and
       ``read_marks`` (idle entries skipped without strobes above the high
       mark, a 255-word slot delivered to its end below the low mark).
   * - R2
     - Frame and line flags and the CRC came in the trailer, after up to 127
       entries of the slot had left. A slot that failed its CRC reached the
       ISP unmarked, and an odd-length line ended in a padded half word that
       nothing marked.
     - high
     - Fixed in the specification. A header word (slot index, frame start,
       line start) now precedes the payload, and the trailer carries the CRC
       and the end flags. The last payload word is held for one cycle and its
       entry is written in the trailer cycle with slot end, the end flags and
       the CRC verdict. A lone last word is written as a half entry at a line
       end, frame end or CRC failure, and a held half word is flushed with
       the error bit when a new line starts without an end. Half words are
       dropped at lock or sync loss (R3). The ISP port gained
       ``isp_keep[1:0]`` and ``isp_error``.
     - ``errors`` with 1-word and 255-word slots and odd-length lines,
       compared with the model word by word.
   * - R3
     - Lock fell 100 words into a 255-word slot. The slot never ended, the
       reader ran past the writer and sent up to 127 entries again, and the
       half words were left stale.
     - high
     - Fixed in the specification. Lock or sync loss inside a delivered slot
       closes it. A normal slot gets an abort entry of its context, and all
       held half words, the reserved one included, are dropped. The abort
       reaches the ISP as a word with ``isp_error = 1`` and
       ``isp_keep = 00``. The reader never pops past the write pointer.
     - ``lock_loss`` at several offsets into a slot, and ``rate_switch``.
   * - R4
     - ``phy2_rst_n`` alone moved the write pointer from 45 to 0, five Gray
       bits at once. The core side read a mixture and sent about 83 entries
       again. A schedule access to a lane in reset waited for ever and hung
       the register port.
     - high
     - Fixed in the specification. Each side's reset is synchronized into the
       other, and neither side leaves reset until both have seen it, so no
       pointer jumps. The core side returns nothing meanwhile. Accesses that
       need the rx side complete at once (read 0, write dropped,
       ``LANE_STATUS.rx_access_missed`` set and sticky), and ``cfg_ack`` is
       withheld during ``core_rst_n``. The handshake holds each side in reset
       for as long as it needs, so the 40 ns minimum lengths do not have to
       cover it.
     - ``resets``
   * - R5
     - With ``isp_ready`` going only into a flop, the output stage learned of
       a transfer one cycle late. It repeated or lost a word, or dropped
       ``isp_valid`` every other cycle and moved 0.5 words a cycle against
       0.8 offered.
     - high
     - Fixed in the specification. ``isp_ready`` drives the output register's
       load enable and the skid buffer's state directly, which leaves about
       420 ps for that path in HS. The staging FIFO sees only the registered
       ready behind the skid buffer.
     - ``isp_stall`` with random, toggling and held-high ``isp_ready`` (one
       word per cycle when held high), and port timing at sign-off.
   * - R6
     - A 128x64 staging macro per lane held only data. Keeping the sideband
       in flops would have cost about 6,600 flops.
     - high
     - Fixed in the specification. Four fakeregfile_128x64 macros form one
       256-entry staging FIFO in schedule order, as two data banks and two
       tag banks (even entries in bank 0, odd entries in bank 1).
     - ``workload_hs`` and ``workload_ls``, which compare order and sideband
       with the model.
   * - R7
     - At 0.09 um2 a cell, 23,000 cells at 54% utilization need about
       5,000 um2, not the 6,500 um2 planned. Two elastic buffer macros
       stacked are 67.2 um tall in a partition 68 um tall.
     - high
     - Fixed in the specification. The estimate now takes 0.12 um2 a cell,
       about 6,300 um2 a partition. The two macros stand side by side, one
       mirrored, with their pins facing the logic between them. The first
       synthesis sets the real outline.
     - The floorplan script and its CI check of utilization and macro
       placement.
   * - R8
     - A bypass entry left as two words at cycles 5 and 6, and a repeater on
       each lane would have made that 7, the bound. One lane read in
       adjacent slots overran a one-entry split register.
     - medium
     - Fixed in the specification. The safety output register takes the low
       half straight from the channel register (4 and 5 cycles). No repeater
       stage is used, because lane 0's return path past the notch fits one
       channel register. The split register became a queue, now 16 entries
       (S1), and no lane is read in adjacent slots.
     - ``bypass_hs`` and ``bypass_ls``, which print the latency, and
       ``bypass_contention``.
   * - R9
     - The insertion budget of 600 ps was counted from the test mux, but the
       requirement counts from the glitch-free mux output, and the test mux
       adds about 50 ps.
     - medium
     - Fixed in the specification. The core budget counts from the output of
       ``u_core_clk_mux`` and is split into 50 ps for the test mux, 300 ps
       for the top's tree, 200 ps in the partition and 50 ps for OCV and
       extraction. The measurement starts at that pin.
     - The clock-tree measurement script on the routed design, for both core
       sources. It has not been run yet.
   * - R10
     - A 2 us ISP stall made the rx side discard about 200 entries that were
       never written, so drop counters taken from the tags stayed at 0.
     - medium
     - Fixed in the specification. Elastic buffer drops are counted per
       context in the rx domain (``LANE_DROPS_c``, read through the lane's rx
       handshake), and staging drops per lane at the top
       (``STAGE_DROPS_L``). Since S2, an ISP stall drops at the staging FIFO.
     - ``isp_stall``, which checks every counter against the model.
   * - R11
     - Lane schedule lengths changed live took effect at each slot's next
       prefetch, which software cannot align with a superframe boundary, and
       the framing broke.
     - medium
     - Fixed in the specification. Length and enable bits may be changed only
       while the lane's sync enable is 0, and the lane hunts again when it is
       set. Context and reserved bits may change live.
     - ``schedules``
   * - R12
     - A write issued after the swap request had been acknowledged reached
       the output table that was about to go live.
     - medium
     - Fixed in the specification. The swap request's ``cfg_ack`` is held
       until the swap, ``HUB_STATUS.active_table`` shows the active table,
       and register accesses reach only the inactive table.
     - ``schedules``, with back-to-back writes after a swap request.
   * - S1
     - Reserved slots that coincide on several lanes overflowed the bypass
       queue. Each lane returns up to 0.2 entries a cycle, 0.8 together,
       while the port drains 0.5, so four entries filled in about 14 cycles.
       No rule limited the load and no counter recorded the loss.
     - high
     - Fixed in the specification. The multiplexer strobes no lane while the
       16-entry queue cannot take every entry in flight. The port's sustained
       capacity is stated as one word per core cycle (0.5 full entries). A
       higher reserved load holds the strobes, the elastic buffers absorb it,
       and once they are full the entries are dropped and counted.
     - ``bypass_contention``
   * - S2
     - An ISP stall also stopped the bypass port, because the multiplexer
       stopped strobing when the staging FIFO was full. The staging drop
       counter could therefore never count.
     - high
     - Fixed in the specification. Strobing goes on while the staging FIFO is
       full. Payload and abort entries that meet it full are dropped and
       counted per lane, and bypass entries still go through.
     - ``isp_stall``
   * - S3
     - Packing across slots put a reserved slot's word and a later normal
       slot's word of the same context into one entry, which can have only
       one kind. A reserved word could also wait a whole superframe.
     - medium
     - Fixed in the specification. Reserved slots use a separate half-word
       register per lane, which is flushed in the trailer cycle of each
       reserved slot.
     - ``bypass_hs`` and ``bypass_ls``, with a reserved 1-word slot and a
       normal slot of the same context.
   * - S4
     - The low mark stranded the last entries of a lane that stopped writing,
       for example a frame end or a safety word.
     - medium
     - Fixed in the specification. The low mark is ignored while the
       synchronized write pointer has not moved for 64 core cycles, so the
       buffer drains.
     - ``lock_loss`` and the bypass runs, with a sparse lane.
   * - S5
     - A slot that lost an entry to overflow was delivered as good.
     - medium
     - Fixed in the specification. Each context has a lost bit that any
       dropped entry sets. The next slot-end entry of that context that is
       written carries the error bit and clears the lost bit.
     - ``isp_stall``

Two further points were noted that are not faults. The static IR-drop limit of
3% a rail is split into 1.0% inside a partition and 2.0% at the top. The
channel between the partition row and the notch carries about 175 lane 0 nets
on about 400 horizontal tracks, which fits but leaves little room.
