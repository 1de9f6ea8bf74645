# Newmarket-AGG: exceptions of the flat timing of both levels
#
# The flat-timing and clock-tree checks read this file after a mode's top
# constraints, with both levels linked flat and $mode set. Sign-off times
# each level with its own constraints and never reads it. It lives apart
# from the top's constraints, which the flow's stages hash.

# In shift every register runs on scan_clk, and the partitions' lane trees
# and core trees, whose insertions differ by up to 300 ps there, meet at the
# partitions' synchronizer first stages and at the scan flops that take
# qualified data across. The partition's own constraints drop hold between
# scan_clk and its functional clocks for these. Flat, both sides are
# scan_clk, so the hold that the partition drops comes back. It is dropped
# here too, inside the partitions only, into the data inputs of their
# synchronizer first stages and of their scan flops; scan inputs stay timed.
# In shift every scan flop loads its scan input, so what these inputs see
# reaches no chain. make check-shift-cuts proves that on the final
# netlists: every scan flop there takes scan_en through buffers alone, and
# no path from a first stage, through logic and plain registers, reaches a
# scan input, a scan enable, a clock pin, a latch, a clock gate's clock or
# test input, or a scan_out port.
if {$mode eq "shift"} {
  set first_stages [get_pins -quiet {u_lane*/*stages[0]*/D}]
  set scan_data [get_pins -quiet -of_objects [get_cells -quiet u_lane*/* -filter "ref_name =~ SDF*"] \
    -filter "lib_pin_name == D"]
  if {[llength $first_stages] == 0 || [llength $scan_data] == 0} {
    error "flat constraints: no synchronizer first stage or no scan flop found in the partitions"
  }
  puts "flat constraints: shift hold dropped into [llength $first_stages] first stages and [llength $scan_data] scan flops' data inputs"
  set_false_path -hold -to [concat $first_stages $scan_data]
}
