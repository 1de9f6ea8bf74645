# Newmarket-AGG top hook after global placement

source [file join [file dirname [info script]] plan.tcl]
source [file join [file dirname [info script]] scan_top.tcl]

# No cell stays in the notch, whatever global placement did
plan_clear_notch

# Fix the core clock muxes at the sinks' centroid
plan_place_clock_mux

# Stitch the top's chains by clock group and location
scan_stitch

# buffer_ports skips inputs under case analysis, so buffer those here
foreach port {core_clk_sel scan_mode scan_en} {
  scan_buffer_input $port
  puts "scan: buffered port $port"
}
