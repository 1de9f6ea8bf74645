Hand-off views of the fourth pass
=================================

``make handoff`` wrote the views of both levels from the final databases of
the fourth pass (commit 4498455, the build folder of that checkout), and
``make check-handoff`` read them back. The hand-off took 5 min 14 s to
6 min 57 s in four runs, on three openroad sessions of one thread; the
check takes about 30 s and its self-test as long.

What was written
----------------

Per level: the flow's GDS, the netlist with and without supply pins and the
abstract from ``6_final.odb``, sign-off's three SPEF files (one extraction,
ASAP7 having one set of rules), and a timing model and an SDC file for each
of the three modes at each of the three corners: 50 files, 484 MB.

- The SDC files are ``write_sdc`` output of the constraints read as
  sign-off reads them: parasitics first, the tree built, clocks propagated.
  Written again in ns, each holds the same commands as sign-off's own
  record of what it read, at every mode and corner of both levels. That
  needs the cell libraries that sign-off rewrote, which drop the ``when``
  of the clock gates' CLK to GCLK arcs: with the kit's libraries the top's
  shift-mode clock arrivals move, and 476 input and output delays
  took another reference register.
- With sign-off's parasitics gone, the hand-off extracts with OpenRCX
  instead; on this pass its extraction equals sign-off's but for the date.
- ``write_timing_model`` writes each supply port as a signal input, so the
  hand-off rewrites VDD and VSS as ``pg_pin`` groups.

Arcs of the timing models
-------------------------

The partition's models read its constraints as before the tree
(``HANDOFF_LANE_TREE_BUILT = 0``), with the lane tree on ``rx_clk`` and
``ref_clk``. The top's are read as sign-off reads them and timed with the
partition's models of the same mode and corner. The three corners of a mode
have the same arcs.

.. code-block:: text

   agg_lane           hs, ls                          shift
   phy_data[31:0]     rx_clk, ref_clk                 scan_clk
   phy_lock           core_clk, rx_clk, ref_clk       the same and scan_clk
   phy_rst_n          the same, setup only            the same and scan_clk
   scan_in[1:0]       rx_clk, ref_clk                 scan_clk
   scan_out[1:0]      rx_clk, ref_clk                 scan_clk
   scan_in[3:2], scan_out[3:2], register and return ports   core_clk in every mode
   scan_en, scan_mode none: held by case analysis
   reg_addr[1:0], reg_wdata[31:23]   none: they reach no cell

   newmarket_agg      hs (ls: core_b_clk for core_a_clk)     shift
   phyN_data          phyN_rx_clk, phyN_ref_clk       scan_clk
   phyN_lock          phyN_rx_clk, phyN_ref_clk,      phyN_rx_clk, phyN_ref_clk,
                      core_a_clk setup                scan_clk
   phyN_rst_n         the same, setup only            the same, setup only
   scan_in, scan_out  of the lanes: phyN_rx_clk, phyN_ref_clk; of the rest:
                      core_a_clk (scan_out[19]: cfg_clk)      scan_clk
   isp_*, safety_*    core_a_clk                      scan_clk
   cfg_*              cfg_clk                         scan_clk
   core_rst_n         core_a_clk, core_b_clk (setup)  the same and scan_clk
   core_clk_sel       none: held                      core_a_clk, core_b_clk
   scan_en, scan_mode none: held by case analysis
   cfg_addr[1:0]      none: they reach no cell

Nothing else lacks an arc. Read as sign-off reads them, the partition's
constraints put the lane tree on the clocks generated on the lane mux
output, and ``write_timing_model`` puts an arc only on a clock's own source
pins, which for those clocks lie inside the block. The HS model then has no
arc for ``phy_data``, ``scan_in[1:0]`` and ``scan_out[1:0]``, and the top's
HS model none for ``phyN_data`` and the eight lane scan bits of each
direction (run record Partition views, arcs of the lane tree). That model is
also optimistic where it does have arcs: ``phy_lock`` holds for -94.0 ps
after ``rx_clk`` at the slow corner against +126.2 ps with the lane tree
counted, and ``rx_clk`` and ``ref_clk`` have a longest clock tree path of
26.1 ps (only the lane mux's own flops) against 267.1 and 268.2 ps.

Clock tree paths are on every clock port that reaches a register in the
mode: the partition's ``scan_clk`` has none in HS and LS, nor the top's
``scan_clk`` there or its lane clocks and ``cfg_clk`` in shift.

The check
---------

Each model is read back with its mode's SDC file against the level's
netlist: pins and directions against the netlist, supply pins against the
LEF, clock pins against the clocks that the SDC defines on ports, and
every check arc's pin must be a clock. The netlists and LEF are compared
once a level. On the hand-off: PASS, 18 models and the manifest. On a
copy with ``phy_lock`` turned into an output and ``rx_clk``'s clock
attribute dropped in the partition's HS slow model, and ``isp_ready``
renamed in the top's LEF, it fails on each, and on the two changed files'
checksums.

Open
----

The views with the lane tree on its master clocks are not what the top was
built or signed off with: the flow's partition views, which the top read,
have no arcs on the lane tree's pins, and the top misses hold on the PHY
data with the fuller ones (run record Partition views, arcs of the lane
tree). That is closure work on the constraints of both levels.
