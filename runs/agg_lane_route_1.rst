Lane partition, first routed layout
===================================

This run routed the tree of the clock tree run (Lane partition, clock tree),
wrote the final database and GDS, timed it on extracted parasitics in every
mode and corner, and gave it to sign-off's layout, decks and timing groups.
Function and logic checks were left for the final layout.

Global and detailed route
-------------------------

Global routing needed two extra iterations and then ended without overflow.
No layer is above 44% of its derated tracks:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              177632         77894           43.85%             0 /  0 /  0
   M3              254869        106597           41.82%             0 /  0 /  0
   M4              195986         30594           15.61%             0 /  0 /  0
   M5              194757         15539            7.98%             0 /  0 /  0
   M6              130596          8062            6.17%             0 /  0 /  0

Repair on global-route parasitics added 119 hold buffers and left
+38.7 ps of setup (``reg_req`` to ``u_regs.wdata[15]``, a port budget) and
+10.0 ps of hold at the fast corner. Detailed routing took 29 minutes of its
41 on 4 threads, from 8,637 violations after the first pass to none after
the seventh.

Cause
-----

Sign-off failed four checks:

.. code-block:: text

   FAIL  electrical   fail port_buffers: 2 ports meet logic with no buffer or pad between: ref_clk, rx_clk
   FAIL  clocks       fail tree/hs: ref_clk, rx_clk: drives 2 registers with no tree between
   FAIL  slack        fail hold/shift/FF: -0.000963 ns (at least 0), scan_in[1] to u_pack.half_word[2][111]$_SDFFCE_PN0P_/SI
   FAIL  sdc          fail input_delay/shift: phy_lock: [0.06554, 1.116] ns against the mean clock arrival at SS

- Once the tree builder left ``rx_clk`` and ``ref_clk`` alone, each pin drove
  its clock gate and two enable flops with no buffer.
- The flow times HS only, where ``scan_in`` reaches the lane chains as a
  crossing with no hold check. In shift mode both ends are on ``scan_clk``,
  and the head flops of chains 0 and 1 missed hold by 1.0 and 0.7 ps at FF.
- In shift mode the test mux gives the lane registers ``scan_clk``, so
  ``rx_clk_lane``, the clock of the PHY budget, reaches no register and the
  budget had no mean arrival to count from.

The EB write clock pins hung on leaves 42 and 46 um away and had 101 ps of
slew at the slow corner. Sign-off does not judge macro pins, but their
latency was 29 ps past the latest lane flop.

Static drop passed at 0.92% against the partition's 1.0%. Its worst node was
the schedule SRAM's supply pin, across which one pair of M5 straps runs.

Fix
---

- ``pre_cts.tcl`` puts a ``BUFx4`` behind each raw lane clock pin.
- ``flow.sdc`` leaves ``scan_mode`` free as well as ``scan_en``, so the lane
  tree also carries ``scan_clk`` and the flow repairs hold from ``scan_in``.
- In shift mode the PHY budget counts from ``rx_clk`` at the mux's enable
  flops (the ports' constraints).
- An SRAM clock pin more than 10 um from its nearest leaf gets a buffer of its
  own beside it, driven from the leaf's parent net.
- The M5 straps stand 2.7 um apart instead of 5.4.

Results
-------

======== ====== ========= ========= ========== ===================================
Mode     Corner WNS (ps)  TNS (ps)  Hold (ps)  Worst hold endpoint
======== ====== ========= ========= ========== ===================================
HS       SS     +49.1     0         +29.4
HS       TT     +164.6    0         +14.2
HS       FF     +216.5    0         +7.1       ``u_eb_read.entry_data[33]``
LS       SS     +419.1    0         +29.4
shift    SS     +49.1     0         +3.6
shift    FF     +216.5    0         -1.0       ``u_pack.half_word[2][111]/SI``
======== ====== ========= ========= ========== ===================================

Figures from sign-off. Clock skew 20.9 ps, clock-pin slew 38.7 ps at TT,
port skew 14.2 ps, router violations 0, DRC 0 (15,881 markers in rules that
stock blocks break), power 23.8 mW, static drop 0.92% (6.42 mV).
