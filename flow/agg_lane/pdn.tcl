# agg_lane power grid

# Connect supplies
add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net {VSS} -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name {CORE} -power {VDD} -ground {VSS}

# Build the standard cell grid
#
# M1 and M2 follow the rails, and M5 and M6 carry the straps. The M6 straps
# are the partition's supply pins, which the top joins through M7.
#
# The M5 straps stand 2.7 um apart rather than 5.4, so that two pairs cross
# the 5.5 um wide schedule SRAM. With one pair its supply pins took 0.92% of
# static drop against the partition's 1.0%.
define_pdn_grid -name {top} -voltage_domains {CORE} -pins {M6}
add_pdn_stripe -grid {top} -layer {M1} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {top} -layer {M2} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {top} -layer {M5} -width {0.12} -spacing {0.072} -pitch {2.7} -offset {0.300}
add_pdn_stripe -grid {top} -layer {M6} -width {0.288} -spacing {0.096} -pitch {5.4} -offset {0.513}
add_pdn_connect -grid {top} -layers {M1 M2}
add_pdn_connect -grid {top} -layers {M2 M5}
add_pdn_connect -grid {top} -layers {M5 M6}

# Reach the SRAMs
#
# Their VDD and VSS pins are M4 bars across the macro. The M5 straps that
# pass over a macro drop vias onto them.
define_pdn_grid -name {sram} -voltage_domains {CORE} -macro -cells {fakeram7_64x21 fakeregfile_128x64} \
  -orient {R0 R180 MX MY} -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid {sram} -layers {M4 M5}
