Trials: flat shift hold on the seventh pass's layout
=====================================================

The seventh pass (run newmarket_agg_signoff_6) left one own check failing:
flat timing over both levels in shift, with 2 misses at FF (-0.9 ps,
schedule-SRAM write data inside partitions 0 and 2) and 31 at SS
(-10.4 ps, ``isp_ready`` into ``u_stage.isp_*``). These trials find the
cause and judge fixes on copies of that pass's final netlist and
databases; the pass's own files were not changed. Each flat figure comes
from ``scripts/flat_timing.tcl`` (the session of ``make
check-flat-timing``) or from a probe session on the same flat link
(``scripts/flat_link.tcl``) with report commands of its own, on sign-off's
SPEF of both levels. Figures for the top alone were timed in OpenROAD with
sign-off's Liberty and in sign-off's order (wires before constraints).

Cause
-----

Flat timing counts each port's budget from the mean clock arrival of the
port's clock over the registers of both levels, as signoff's
``at_mean_arrival`` takes it over a flat netlist; sign-off takes it over
the top's own registers, since it reads the partitions as macros. In
shift every register runs on ``scan_clk``. The mean arrivals (midway
between early and late) as that helper measures them, in ps:

.. code-block:: text

   registers                                  SS       FF
   the top's own                             764.3    436.9
   partitions, on the lane trees (scan_clk)  680.1    412.2
   partitions, on their core trees           757.2    456.5

The partitions' lane-tree registers come 84 ps before the top's at SS,
with their ``scan_clk`` delay stages in LVT (the seventh pass's final
stage put them there to mend the FF misses inside the partitions). The flat mean of ``scan_clk`` at
SS was 728.6 ps against the top's 770.8 ps, and the reference register
that the budget counts from arrived (early) at 674.4 ps flat against
708.6 ps at the top alone. The hold of every port path in shift at SS
therefore reads about 30 to 34 ps lower flat than at the top alone:
``isp_ready`` into ``u_stage.isp_stream_id[1]`` read +23.8 ps at the top
alone and -10.4 ps flat, ``cfg_req`` into ``u_reg_port.cfg_ack`` +20.3 ps
(with the swaps undone) and -9.7 ps. The final stage's setup swaps had also put LVT
cells on those paths (their HS setup at SS was within 10 ps), about 26 ps
faster, while its hold check looked at FF only.

The FF misses are the other side of the same stages: the schedule SRAMs
inside the partitions clock from the lane trees and take their write data
from registers on the core trees, and the SRAMs ask for 50 ps of hold.

Variants of the final netlist
-----------------------------

Cells renamed to another threshold flavour in a copy of sign-off's final
netlist of the top (same wires and SPEF), timed flat in shift:

.. code-block:: text

   variant                                           SS hold                FF hold
   seventh pass as built                             -10.4 ps, 31 ends      -0.9 ps, 2 ends
   A  the 34 scan_clk-to-partition cells in SLVT     -13.8 ps, 36 ends      +4.4 ps, 0 ends
   B  A, and the 17 LVT cells on the shortest        -13.0 ps, 3 ends       not timed
      paths of the 36 ends back to RVT
   C  B, and the register tree's 11 shift delay      -11.8 ps, 2 ends       no end under 5 ps
      stages (clkshift_delay_*) in LVT

- A: the SLVT stages close the FF misses and move the flat mean of
  ``scan_clk`` 15 ps earlier at SS (713.6 ps).
- B: the ISP-stage paths meet; the top alone keeps setup +16.0 ps at SS in
  HS, since the setup-critical branch from ``isp_ready`` (the NOR gate
  into ``u_stage``) is not on those shortest paths. Left:
  ``cfg_req`` into ``u_reg_port.cfg_ack`` (-13.0 ps), ``scan_in[16]`` into
  ``u_mux.channel_data[37]/SI`` (-11.8 ps) and ``isp_ready`` into
  ``u_counters.update_read`` (-1.4 ps).
- C: the register port's capture moves earlier and ``cfg_ack`` meets.
  Not adopted: the routing step's port guard (below) mends the same path
  with a delay cell and leaves the register tree as built.
- The two delay stages of the port branch that clocks
  ``u_counters.update_*`` (``clkport_delay_*``) in LVT: hold at FF in HS
  at the top alone fell to -2.6 ps (``u_counters.row_read`` and
  ``row_valid``). Not adopted.

What landed
-----------

- Routing step (commit 8f02fbb): a session in shift at SS lists the port
  paths under a 50 ps guard (``isp_ready``, the register port and the scan
  inputs; the PHY inputs count from the lane registers in both readings),
  and the cells session gives each such endpoint delay cells, about 25 ps
  each at SS, as far as setup at SS in HS keeps its guard. On the seventh
  pass's routed top (its swaps undone) it listed 34 endpoints and gave 24
  of them 26 cells, ``cfg_ack`` and ``channel_data[37]/SI`` two each. The
  nine ``u_counters.update_*`` endpoints and ``u_stage.skid_valid`` got
  none: their setup at SS in HS lies between 31.3 and 46.6 ps, under the
  70 ps that one cell's estimated cost and the guard ask for.
- Final stage (commit a5858f3): the 34 cells in SLVT; then a guard session
  in shift at SS swaps back to RVT the swapped cells of each port
  endpoint's shortest path under 50 ps where the setup session left 30 ps
  of setup through them, and keeps those paths' cells in their flavour; a
  second setup session follows. On the same routed top: 95 cells back to
  RVT, two kept in LVT (``input413`` and ``_26208_``, the first cells of
  every ``isp_ready`` path, with under 30 ps of setup through them),
  setup at SS in HS +9.8 ps, hold at FF in HS +3.3 ps (the top alone).
  Flat timing of that netlist (without the routing step's new cells, which
  need a routing run):

.. code-block:: text

   mode   corner   setup     hold
   hs     SS       +16.0     +8.3
   hs     TT      +123.8     +6.1
   hs     FF      +175.9     +2.7
   ls     SS      +142.8     +8.3
   ls     TT      +395.1     +6.1
   ls     FF      +538.7     +2.7
   shift  SS      +142.8    -13.0 (12 ends)
   shift  TT      +395.1     -1.7 (2 ends)
   shift  FF      +538.7     +4.4

  At SS the 12 ends are ``cfg_ack`` (-13.0 ps) and
  ``channel_data[37]/SI`` (-11.8 ps), which the routing step's cells cover
  (the worst of the two at TT is ``channel_data[37]/SI``), and ten that
  nothing here mends: the nine
  ``u_counters.update_*`` registers (-8.1 to -3.7 ps) and
  ``u_stage.skid_valid`` (-2.9 ps). Their paths from ``isp_ready`` run
  through ``input413``, which the ISP stage's setup needs in LVT, and
  their own setup at SS in HS leaves no room for an HB1xp67.

Open
----

- The ISP-port counters' window: hold in shift at SS read flat wants
  about 10 ps more on paths whose HS setup at SS has 31 to 47 ps. One
  HB1xp67 gives 22 to 34 ps at SS (the kit's table at light loads), so it
  fits only with a cost estimate taken from the cell's delay at the pin
  rather than the cells session's fixed 50 ps and 20 ps guard, and with
  the final stage's setup swaps to restore the margin.
- Lining the lane trees up with the core trees at every corner in the
  clock-tree stage, so that neither corner pulls the flat mean.
