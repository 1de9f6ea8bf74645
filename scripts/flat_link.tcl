# Flat link of both levels in sta

namespace eval flat {
  variable lanes {u_lane0 u_lane1 u_lane2 u_lane3}
  variable tag $::env(FLAT_TAG)
}

proc flat::say {text} {
  puts "$flat::tag: $text"
  flush stdout
}

# Report a value for the driver to collect
proc flat::result {args} {
  puts "RESULT [join $args { }]"
  flush stdout
}

proc flat::elapsed {start} {
  return "[expr {([clock milliseconds] - $start) / 1000}] s"
}

# Read the kit's and the SRAMs' Liberty for the corner
set start [clock milliseconds]
foreach library $::env(FLAT_LIBS) {
  read_liberty $library
}
flat::say "read [llength $::env(FLAT_LIBS)] Liberty files in [flat::elapsed $start]"

# Link the top with the lane netlist under every partition instance
set start [clock milliseconds]
read_verilog $::env(FLAT_LANE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design newmarket_agg
foreach lane $flat::lanes {
  set cells [llength [get_cells -quiet $lane/*]]
  if {$cells < 100} {
    error "$lane holds $cells cells: the lane netlist did not link under it"
  }
}
flat::say "linked newmarket_agg flat, [llength [get_cells -hierarchical *]] instances, in [flat::elapsed $start]"

# Read parasitics, the top first. The lane networks join the top's at the
# partition pins only in this order; reading the top again afterwards leaves
# the nets that cross a partition pin without wire parasitics.
proc flat::read_parasitics {} {
  set start [clock milliseconds]
  read_spef $::env(FLAT_TOP_SPEF)
  foreach lane $flat::lanes {
    read_spef -path $lane $::env(FLAT_LANE_SPEF)
  }
  flat::say "read the top SPEF and the lane SPEF four times in [flat::elapsed $start]"

  # Count drivers of loaded nets that lack parasitics in full or in part
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  set section ""
  set loaded {}
  set partial 0
  foreach line [split $text "\n"] {
    if {[regexp {Found (\d+) unannotated drivers} $line]} {
      set section none
    } elseif {[regexp {Found (\d+) partially unannotated drivers} $line -> partial]} {
      set section part
    } elseif {$section eq "none" && [regexp {^ (\S+)$} $line -> name]} {
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        set pin [get_ports -quiet $name]
      }
      if {$pin eq "" || [llength [get_fanout -from $pin -flat -pin_levels 1]] > 1} {
        lappend loaded $name
      }
    }
  }
  flat::result annotation [llength $loaded] $partial [lrange $loaded 0 4]
}

set flat::parasitics [expr {$::env(FLAT_LANE_SPEF) ne ""}]
if {$flat::parasitics} {
  flat::read_parasitics
} else {
  flat::say "no parasitics: wires count as ideal"
}

# Record clock-path transition limits while the SDC is read
set flat::clock_slew_limits {}
rename set_max_transition flat::set_max_transition_original
proc set_max_transition {args} {
  if {"-clock_path" in $args} {
    lappend flat::clock_slew_limits $args
  }
  uplevel 1 [list flat::set_max_transition_original {*}$args]
}

# Read the mode's constraints with the tree counted as built and with the
# partitions' own crossings bounded, since both levels are linked flat
set ::clock_tree_built 1
set ::flat_hierarchy 1
set start [clock milliseconds]
cd $::env(FLAT_ROOT)
source $::env(FLAT_SDC)
source [file join $::env(FLAT_ROOT) constraints flat_newmarket_agg.tcl]
set_propagated_clock [all_clocks]
flat::say "read $::env(FLAT_SDC) and the flat exceptions in [flat::elapsed $start]"
