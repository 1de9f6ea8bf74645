Newmarket-AGG interface
=======================

This document gives what you see at the ports and registers of
``newmarket_agg`` and of its lane partition ``agg_lane``. Line format, data
path and resets are in the specification (Newmarket-AGG specification).

Top ports
---------

============================ ===== ====== ============ ==========================================
Port                         Dir   Width  Clock        Function
============================ ===== ====== ============ ==========================================
``phyN_rx_clk``              in    1      clock        PHY recovered word clock, lane N
``phyN_ref_clk``             in    1      clock        PHY local word clock, lane N
``phyN_data``                in    32     rx_clkN      line words
``phyN_lock``                in    1      rx_clkN      PHY lock, asynchronous to the core
``phyN_rst_n``               in    1      async        lane N rx reset, active low
``isp_valid``                out   1      core         a word is offered
``isp_ready``                in    1      core         the ISP takes the word
``isp_data``                 out   64     core         payload, ``[31:0]`` first in line order
``isp_stream_id``            out   8      core         stream ID from the lane's map
``isp_line_flags``           out   4      core         ``[0]`` frame start, ``[1]`` frame end,
                                                       ``[2]`` line start, ``[3]`` line end
``isp_keep``                 out   2      core         ``[0]`` for ``[31:0]``, ``[1]`` for ``[63:32]``
``isp_error``                out   1      core         CRC error, cut slot, unterminated line or abort
``safety_valid``             out   1      core         a bypass word is on ``safety_data``
``safety_data``              out   32     core         bypass word
``cfg_clk``                  in    1      clock        register port clock, 100 MHz
``cfg_rst_n``                in    1      async        register port reset, active low
``cfg_req``                  in    1      cfg_clk      request, 4-phase
``cfg_write``                in    1      cfg_clk      1 write, 0 read
``cfg_addr``                 in    16     cfg_clk      byte address, ``[1:0]`` ignored
``cfg_wdata``                in    32     cfg_clk      write data
``cfg_ack``                  out   1      cfg_clk      acknowledge, 4-phase
``cfg_rdata``                out   32     cfg_clk      read data, valid while ``cfg_ack`` is 1
``core_a_clk``               in    1      clock        core clock source A (HS, 1.0 GHz)
``core_b_clk``               in    1      clock        core clock source B (LS, 500 MHz)
``core_clk_sel``             in    1      async        0 selects ``core_a_clk``; changes only in a rate switch
``core_rst_n``               in    1      async        core reset, active low
``scan_clk``                 in    1      clock        shift clock, 100 MHz
``scan_mode``                in    1      static       test mode
``scan_en``                  in    1      scan_clk     shift enable
``scan_in``                  in    20     scan_clk     chain inputs
``scan_out``                 out   20     scan_clk     chain outputs
============================ ===== ====== ============ ==========================================

``N`` is 0 to 3. Lane ports are on the south edge (lane 0 west), ISP ports on
the north edge of the east leg, and all other ports on the east edge.

ISP stream
----------

A word moves on a rising core clock edge at which ``isp_valid`` and
``isp_ready`` are both 1. While ``isp_valid`` is 1 and ``isp_ready`` is 0 the
word and its sideband are held. ``isp_valid`` does not depend on
``isp_ready``. With ``isp_ready`` held at 1 a word can move on every cycle.

``isp_keep`` tells which halves carry payload. A half entry (``01``) comes at
a line end, frame end, CRC error or a line that was never ended. An abort word
has ``isp_keep = 00``, ``isp_error = 1``, data 0 and flags 0.

``isp_error`` is 1 on the last word of a slot that failed its CRC or lost an
entry to elastic-buffer overflow, on the first word of a stream that follows
words dropped at a full staging FIFO, on a half word flushed because a line was
not ended, and on an abort word.

Bypass port
-----------

``safety_valid`` is 1 for each word, and there is no backpressure. A full
entry gives two words on consecutive cycles, ``[31:0]`` first, and a half
entry gives one. Entries leave in the order the lanes returned them.

Register port
-------------

The port uses a four-phase handshake on ``cfg_clk``.

1. You set ``cfg_write``, ``cfg_addr`` and ``cfg_wdata``, then raise
   ``cfg_req``. They stay stable until ``cfg_ack`` rises.
2. The hub performs the access and raises ``cfg_ack``. For a read,
   ``cfg_rdata`` is valid while ``cfg_ack`` is 1.
3. You lower ``cfg_req``. The hub then lowers ``cfg_ack``.
4. You may raise ``cfg_req`` again once ``cfg_ack`` is 0.

Unmapped addresses read 0 and ignore writes, and are acknowledged. Read-only
registers ignore writes.

Register map
------------

Bits that the tables do not list read 0 and ignore writes. SCHED_SWAP and
LANE_CLEAR read 0.

Hub registers
~~~~~~~~~~~~~

============= ============== ==== ========== =================================================
Address       Name           Type Reset      Fields
============= ============== ==== ========== =================================================
0x0000        HUB_ID         RO   4E4D4147   identification
0x0004        HUB_CTRL       RW   0          ``[0]`` run: strobe lanes under the schedule
0x0008        HUB_STATUS     RO   0          ``[0]`` active output table
0x000C        SCHED_SWAP     WO   0          write ``[0] = 1`` to swap the output tables
0x0010+4L     STAGE_DROPS_L  RO   0          staging drops of lane L (32 bits)
0x0400+4k     OUT_SCHED_k    RW   --         entry k (0 to 255) of the inactive output table
============= ============== ==== ========== =================================================

Lane registers
~~~~~~~~~~~~~~

Lane L (0 to 3) occupies ``0x1000 * (L + 1)`` to ``0x1000 * (L + 1) + 0xFFF``.
Offsets within the lane window:

============= ============== ==== ========== =================================================
Offset        Name           Type Reset      Fields
============= ============== ==== ========== =================================================
0x000         LANE_CTRL      RW   0x600400   ``[0]`` sync enable, ``[14:8]`` low mark,
                                             ``[22:16]`` high mark
0x004         LANE_STATUS    RO   0          ``[0]`` lock, ``[1]`` in sync (SYNC state),
                                             ``[2]`` rx_access_missed (sticky),
                                             ``[3]`` rx side in reset
0x008         LANE_CLEAR     WO   --         write ``[0] = 1`` to clear rx_access_missed
0x100+4c      STREAM_MAP_c   RW   0          ``[7:0]`` stream ID of context c
0x200+16c     LANE_WORDS_c   RO   0          lane words of context c
0x204+16c     LANE_FRAMES_c  RO   0          lane frames of context c
0x208+16c     LANE_CRCERR_c  RO   0          lane CRC errors of context c
0x600+4c      LANE_DROPS_c   RO   0          EB drops of context c (rx side)
0x800+4s      LANE_SCHED_s   RW   --         schedule entry of slot s (0 to 63), 21 bits (rx side)
============= ============== ==== ========== =================================================

``c`` runs from 0 to ``CONTEXTS - 1``. LANE_DROPS reads and LANE_SCHED
accesses are reached through a handshake into the lane clock domain and take
about 17 core cycles in HS. While the lane's rx side is in reset, LANE_STATUS
reads in-sync 0 and rx-in-reset 1.

Stream counters
~~~~~~~~~~~~~~~

============================ ============== ==== ===== ==============================
Address                      Name           Type Reset Fields
============================ ============== ==== ===== ==============================
0x8000 + 0x400L + 8c         ISP_WORDS_Lc   RO   0     32-bit words delivered
0x8004 + 0x400L + 8c         ISP_FRAMES_Lc  RO   0     words with frame end delivered
============================ ============== ==== ===== ==============================

Where requests meet
-------------------

============================================== ==========================================================
Case                                           Outcome
============================================== ==========================================================
Lane schedule write while the lane reads it    The write uses a cycle in which the table is not read. A
                                               prefetch between ``cfg_req`` and ``cfg_ack`` reads the old
                                               or the new entry. Every prefetch after ``cfg_ack`` reads the
                                               new one.
Output schedule write around a swap            ``cfg_ack`` of the swap request rises only after the swap.
                                               Every later access reaches the new inactive table, so a write
                                               never reaches the table that is about to go live.
Two swap requests in one output superframe     Impossible, since the first one's acknowledge waits for the
                                               swap.
Access to a lane whose rx side is in reset     LANE_SCHED accesses and LANE_DROPS reads complete at once
                                               with read data 0 and rx_access_missed set. A LANE_SCHED
                                               write may or may not have reached the table, so write it
                                               again. A LANE_DROPS write is ignored at once and never sets
                                               rx_access_missed. Core-side lane registers work normally.
Access during ``core_rst_n``                   ``cfg_ack`` stays 0. A request still high when the reset ends
                                               is served then.
Access during ``cfg_rst_n``                    ``cfg_ack`` is 0 and no request is taken. An access already
                                               in the core domain completes there, and its result is lost.
Lanes contending for the bypass port           Entries leave in return order through a 16-entry queue. The
                                               multiplexer strobes no lane while the queue cannot take
                                               every entry in flight, so no bypass word is lost.
ISP stall                                      The staging FIFO fills, payload entries that meet it full
                                               are dropped and counted per lane, and the bypass port goes on.
Counter read while it counts                   The value before or after the current cycle's increment;
                                               the order is free. A read of ISP_WORDS or ISP_FRAMES waits
                                               for a core cycle in which no ISP word moves, up to about
                                               1,400 core cycles while a full staging FIFO drains and
                                               every strobe returns a payload entry.
============================================== ==========================================================

Partition ports (agg_lane)
--------------------------

============================ ===== ====== ============ =============================================
Port                         Dir   Width  Clock        Function
============================ ===== ====== ============ =============================================
``rx_clk``                   in    1      clock        PHY recovered word clock
``ref_clk``                  in    1      clock        PHY local word clock
``phy_data``                 in    32     rx_clk       line words
``phy_lock``                 in    1      rx_clk       PHY lock
``phy_rst_n``                in    1      async        rx side reset, active low
``core_clk``                 in    1      clock        core clock from the top's tree
``core_rst_n``               in    1      core_clk     core reset from the top's synchronizer, active low
``scan_clk``                 in    1      clock        shift clock
``scan_mode``                in    1      static       test mode
``scan_en``                  in    1      scan_clk     shift enable
``scan_in``                  in    4      scan_clk     chain inputs
``scan_out``                 out   4      scan_clk     chain outputs
``rd_strobe``                in    1      core_clk     read request, from the top's channel register
``ret_valid``                out   1      core_clk     an entry is returned
``ret_kind``                 out   2      core_clk     0 payload, 2 bypass, 3 abort
``ret_data``                 out   64     core_clk     entry data
``ret_keep``                 out   2      core_clk     valid halves
``ret_flags``                out   4      core_clk     frame start, frame end, line start, line end
``ret_error``                out   1      core_clk     error bit
``ret_context``              out   5      core_clk     context
``ret_stream_id``            out   8      core_clk     stream ID from the lane's map
``reg_req``                  in    1      core_clk     one-cycle access request
``reg_write``                in    1      core_clk     1 write
``reg_addr``                 in    12     core_clk     byte offset in the lane window
``reg_wdata``                in    32     core_clk     write data
``reg_ack``                  out   1      core_clk     one-cycle acknowledge, with read data
``reg_rdata``                out   32     core_clk     read data
============================ ===== ====== ============ =============================================

``rd_strobe`` comes from the top's channel register (edge 3 of the pipeline in
the specification). When an entry is returned, ``ret_valid`` comes from the
lane output register at edge 7, four cycles after the strobe. The top
issues at most one ``reg_req`` at a time and waits for ``reg_ack``.
