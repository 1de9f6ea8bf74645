First synthesis and the context count
=====================================

The number of stream contexts per lane sets the size of both levels. The
partition was synthesized with the project's ORFS settings (slow corner, LVT
and RVT, flops kept to DFFHQN for the scan swap) at the planned 16 contexts and
at 24, and the top's own logic at 16.

=================== ========= ========= ================================
Level               Contexts  Cells     Cell area (um2, SRAMs included)
=================== ========= ========= ================================
agg_lane            16        18,295    3,104
agg_lane            24        24,521    4,039
newmarket_agg (own) 16        12,908    not recorded
=================== ========= ========= ================================

A context costs about 780 cells in the partition (packing state, counters
and their read mux) and about 490 at the top (the ISP counters). At 22
contexts the partition is estimated at 22,960 cells and the top at 15,800,
about 107,600 in all, against the specification's 23,000 and 107,000. At 23
the partition would be about 23,740. ``CONTEXTS`` is therefore set to 22. The
counts at 22 are taken from the next synthesis of each level and entered in
the runs table.

The counts at 16 and 24 come from ORFS synthesis (``1_2_yosys`` statistics)
of the partition; the top's count at 16 is the Yosys map of its own logic
with the lanes and SRAMs as black boxes, before buffering.
