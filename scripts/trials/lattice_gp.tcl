# Global placement with and without the register lattice (a trial script,
# not part of the flow; runs/newmarket_agg_route_7.rst)
#
# Usage: DB=3_2_place_iop.odb OUT=gp.odb LATTICE=0|1 openroad -exit lattice_gp.tcl
# Runs the top's global placement settings without timing and routability
# driving on 4 threads, so that both runs see the same placer; compare the
# outputs with worker_probe.py rows.
foreach name {DB OUT LATTICE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "lattice_gp.tcl: $name is not set"
  }
}
read_db $::env(DB)
set_thread_count 4
source [file join [file dirname [info script]] array_lattice.tcl]
if {$::env(LATTICE)} {
  array_place
}
global_placement -density 0.55 -pad_left 0 -pad_right 0 -force_center_initial_place \
  -min_phi_coef 0.95 -max_phi_coef 1.05
if {$::env(LATTICE)} {
  array_release
}
write_db $::env(OUT)
