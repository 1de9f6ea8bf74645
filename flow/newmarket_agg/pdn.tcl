# Newmarket-AGG top power grid

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and the M8/M9 mesh, with the top's supply pins on M9
#
# The mesh has a pair of straps every 10.8 um on both layers. At 21.6 um the
# sign-off drop analysis of the first full pass (run newmarket_agg_signoff_1)
# read 2.29% on VDD and 2.13% on VSS (limit 2%), at the staging tag SRAM,
# whose 10.7 mA flowed along the M8 straps to the nearest M9 straps. Rebuilt
# on that pass's final database and analysed the same way (run
# newmarket_agg_ir_1), this mesh read 1.33% and 1.28%; M9 alone at 10.8 um
# read 1.78% on VDD, and M8 alone 1.46%.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 4.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 4.0
add_pdn_connect -grid top -layers {M1 M2}

# Rails under an M8 strap cannot reach M9, so thin M5 straps carry them up
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_connect -grid top -layers {M2 M5}

# The stacks from M5 to M8 keep the V6 cut pitch that the layout deck wants,
# and at most eight rows of cuts: a stack under the whole 1.6 um M8 strap
# has 20 rows and an M6 pad 1.57 um tall, where the deck allows 0.64
# (M6.W.2: 171 markers in a sign-off trial of the global-routed layout).
# Eight rows at 80 nm leave pads of 0.61 um on M6.
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch {0.08 0.08} -max_rows 8

# Cuts between M8 and M9 at the default pitch break the layout deck
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# M7 straps join the partitions' M6 supply pins to the mesh
define_pdn_grid -name lanes -macro -cells agg_lane -voltage_domains CORE -halo {0 0 0 0}
add_pdn_stripe -grid lanes -layer M7 -width 0.544 -spacing 2.0 -pitch 10.8 -offset 2.0

# V6 cuts at the default pitch stand 34 nm apart, and the deck wants 45
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid lanes -layers {M7 M8}

# M5 straps cross the SRAMs' M4 pins and stack up to the mesh
#
# The SRAM row's bottom edge at 129.6 um lies on the M8 VDD strap at 128.48
# to 130.08 um. With a 1.0 um halo the core M5 straps ended 48 nm into it, and
# each grid put its own stack there, 1 nm apart (M5.AUX.3 in sign-off). At
# 1.2 um they end below the strap; keep the halo edges clear of the M8 straps
# if the SRAMs move.
define_pdn_grid -name srams -macro -cells {fakeram7_256x32 fakeregfile_128x64} -voltage_domains CORE \
  -halo {1.0 1.2 1.0 1.0}
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.5 -pitch 2.16 -offset 0.8
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M8} -cut_pitch {0.08 0.08} -max_rows 8
