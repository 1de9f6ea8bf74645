Own checks at RTL freeze
========================

These own checks ran on the RTL of commit 412c7f4 and on the partition's
signed-off layout (Lane partition, signed off). The checks that need the
top's final layout did not run, because the top was not routed.

======================================= ======= ==========================================
Check                                   Result  Figures
======================================= ======= ==========================================
``make check-four-state``               PASS    no control output unknown after reset, HS and LS
``make check-switch``                   PASS    ten switches; narrowest pulse 0.500 ns at the
                                                core mux, 1.250 ns at each lane mux; no
                                                narrow pulse
``make check-scan-agg_lane``            PASS    four chains of 949, 950, 1,348 and 1,348 flops
                                                return the pattern (chain 0 inverted), 64 s
``make check-floorplan-newmarket_agg``  PASS    52.1% utilization, channels 10.15 um, pins on
                                                their edges, nothing in the notch
``make check-floorplan-agg_lane``       PASS    in CI on the placed partition
``make check-scan-newmarket_agg``       not run the top has no final netlist
``make check-flat-timing``              not run the top has no final netlist and SPEF
``make check-clocks``                   not run the top has no final netlist and SPEF
``make check-vt``                       not run the top has no final netlist; the
                                                partition's final count is 0% SLVT
======================================= ======= ==========================================

Flat timing was last run on the previous lane netlist with an earlier top
layout and a top SPEF estimated from placement, after the top's constraints gained the partitions' own crossing
bounds for flat runs. The lane-internal crossings no longer failed. Hold
misses remained inside one clock: in shift, 44 endpoints a lane into the
synchronizers' first stages (``u_eb_write.write_gray`` into
``g_write_sync.stages[0]``, -461 ps), where the lane and core trees both run
on ``scan_clk``, and at the fast corner 50 endpoints from
``u_regs.reg_req`` into each lane's ``u_regs.request`` (-69.7 ps). These
are listed, not excepted. The self-test of the flat-timing check rejected
its broken input in that run.

Checks added after the first full pass
--------------------------------------

Run on the first full pass's final files (run newmarket_agg_signoff_1,
commit e79ecce), with the scripts of the commits named.

======================================= ======= ==========================================
Check                                   Result  Figures
======================================= ======= ==========================================
``make check-wells`` (0425e0a)          PASS    2,576 n-wells under logic cells, each
                                                reaches a tap (partitions' ``TAPCELL_..._L``
                                                included); 14 s
``make selftest-wells``                 PASS    the copy without the partition's taps
                                                fails: 1,212 of 2,600 n-wells untied
``make check-shift-cuts`` (c3b8874)     PASS    26,817 scan flops take scan_en through
                                                buffers; 116 first stages followed
                                                through 15,237 cells, every path ends at
                                                a scan flop's data input (13,818) or a
                                                clock gate's enable with a scan test
                                                input (92); 14 s
``make selftest-shift-cuts``            PASS    a lane netlist whose first stage feeds a
                                                scan input fails at that SI pin
flat timing, shift, slow and fast       FAIL    with the shift-mode exceptions of
(c3b8874)                                       c3b8874: hold -23.8 ps at the slow corner
                                                (1 endpoint) and -43.1 ps at the fast
                                                corner (12), all from scan_in ports into
                                                chain heads' scan inputs; before the
                                                exceptions -294.1 ps (slow, 266)
======================================= ======= ==========================================

The scan_in misses are real shift-mode hold misses: the chain heads clock up
to 112 ps after the mean arrival that the scan budget counts from. Those in
the partitions are not seen by the top's sign-off, since the partition's
HS view has no arc for the lane tree's scan inputs (runs/newmarket_agg_views_1.rst).

The clock-tree check at the typical corner
------------------------------------------

The flat checks took the slow and fast corners only, so the clock-pin slew
at typical, the corner of its 60 ps target, was not measured at the top.
Commit 9471e17 adds the typical corner (TT parasitics, the kit's TC
Liberty) to both flat checks' defaults. ``scripts/clock_tree.py --corners
typical`` on the first full pass's files (sign-off's netlist and TT
parasitics of the top, commit e79ecce, and the partition's, whose
database is byte for byte the one that each pass placed), 2 sta sessions:

=============== ============ =========== ======= =======================
Tree            Insertion    Skew        Sinks   Budget
=============== ============ =========== ======= =======================
core (HS, LS)   422.1 ps     72.5 ps     19,276  600 ps, 100 ps
lane trees      216.7 to     22.9 ps     1,931   350 ps, 80 ps
                218.4 ps                 each
=============== ============ =========== ======= =======================

The slowest clock pin at typical is 48.1 ps
(``u_bypass.safety_valid$_SDFF_PN0_/CLK``), against the 60 ps target.
The check passed. The SDC sets no ``set_max_transition -clock_path``, so
the check compares no pin with an SDC limit; the figure is printed.

The rate switches on the final netlists
---------------------------------------

``make check-switch-netlist`` runs the bench's ``rate_switch`` run (ten
live HS/LS switches under traffic, seed 1) on sign-off's final netlists of
both levels: the top's, with the lane netlist in each of ``u_lane0`` to
``u_lane3``, the bench's SRAM models and zero-delay cell models from the
kit's Liberty. It ran at zero delay, with no SDF, since Verilator takes no
SDF. Every output pulse is then a whole input pulse unless the muxes' logic
cuts one, so the check tests that logic on the routed netlists, and not the
widths that the layout's delays give. A latch model updates as a flip-flop
sees it, so a flip-flop clocked on the edge that opens a latch takes the
latch's old value. ``scan_mode`` and ``scan_en`` stay at 0 throughout,
and ``scan_in`` is tied to 0.

Run on the fifth pass's final netlists (commit c918143), 4 build threads:

================ ============================== ========= ========= ======== =======
Output           Net                            Narrowest Narrowest Limit    Narrow
                                                high      low                pulses
================ ============================== ========= ========= ======== =======
core mux         ``u_clocking.core_source_clk`` 0.500 ns  0.500 ns  0.450 ns 0
core test mux    ``core_clk``                   0.500 ns  0.500 ns  0.450 ns 0
lane muxes (4)   ``u_clocking.selected_clk``    1.250 ns  1.250 ns  1.125 ns 0
lane test muxes  ``lane_clk``                   1.250 ns  1.250 ns  1.125 ns 0
(4)
================ ============================== ========= ========= ======== =======

The lane nets are those of ``u_lane0`` to ``u_lane3``, each with the same
figures.

Each of the ten outputs changed rate ten times, ``core_clk_sel`` changed
ten times and each ``phy_lock`` 23 times. The bench passed: it delivered
all 8,443 expected entries exactly, those of the two superframes that each
lane sends after each switch included. The build took 168 s and the run
335 s, 509 s for the target; from the two final databases instead of the
netlists it took 517 s and gave the same figures.

``make selftest-switch-netlist`` replaces the core mux's output OR in a
copy of the top netlist by an AO22 that picks ``core_a_clk`` or
``core_b_clk`` on ``core_clk_sel`` at once. The check then fails with 7
narrow pulses at the core mux and 7 at the core test mux, the narrowest a
low pulse of 0.174 ns (512 s).
