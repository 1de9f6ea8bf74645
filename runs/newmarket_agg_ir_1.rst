Top level, drop trials on the first full pass
=============================================

The first full sign-off run of the top (run newmarket_agg_signoff_1, commit
e79ecce) read a static drop of 2.29% on VDD and 2.13% on VSS, against the
specification's 2%, at the staging tag SRAM ``u_stage.u_stage_tag0``
(16.0 mV at 236.612, 146.544 um). The SRAMs and partitions are single
current points in that analysis: each tag SRAM draws 7.48 mW (10.7 mA) and
each partition 24.0 mW, of 142 mW in all. The partitions' own pins read
up to 1.98%.

Diagnosis
---------

Sign-off's current file (``ir/VDD.current.csv``) shows the tag SRAMs'
current running along the M8 straps at y = 140.48 and 162.08 um, 2.6 to
2.9 mA in each segment of 3 to 6 um between the M9 straps and the SRAMs'
stacks, and 1.4 to 1.5 mA in each V6 cut array of the stacks. M9 is the
ideal source in the analysis (the top's supply pins are its straps), so the
drop grows with the M8 distance from an SRAM to the nearest M9 strap,
21.6 um apart on a 21.6 um mesh.

Trials
------

Each trial copied the run's final database (``6_final.odb``), destroyed
the supply wires and pins of VDD and VSS, rebuilt the grid from a variant of
``flow/newmarket_agg/pdn.tcl`` with ``pdngen``, and ran sign-off's own
drop script of that run (``build/signoff/newmarket_agg/ir/VDD.tcl``, the
same instance powers and layer resistances) on the copy, with the source
list replaced by the new M9 pin shapes. The script was run by hand, from
the sign-off build folder; no copy of it is kept in the repository.

========================================= ========= ========= ==========
Grid                                      M9 pins   VDD drop  VSS drop
========================================= ========= ========= ==========
as built: M8 and M9 at 21.6 um            21        2.29%     not run
M9 at 10.8 um                             41        1.78%     not run
M8 at 10.8 um                             21        1.46%     not run
M8 and M9 at 10.8 um                      41        1.33%     1.28%
M8 3.2 um wide, M9 at 10.8 um             stopped   not run   not run: PDN-0107, M8 is at most 2.0 um wide
========================================= ========= ========= ==========

The first row reproduces sign-off's figure, so the rebuilt grid and the
script agree with the run. Commit 48bd969 takes the last row: a pair of
1.6 um straps every 10.8 um on M8 and M9. M8 doubles the M5-to-M8 stacks,
and with them the M6 and M7 pads that routing has to pass; whether that
costs detailed routing time is judged by the next routed top. The second pass, routed
with this grid (runs/newmarket_agg_route_4.rst), reads 1.33% on VDD and
1.27% on VSS in sign-off's ir check, so the pending row
``newmarket_agg:ir`` is gone.
