# Newmarket-AGG: exceptions of the flat timing of both levels
#
# The flat-timing and clock-tree checks read this file after a mode's top
# constraints, with both levels linked flat and $mode set. Sign-off times
# each level with its own constraints and never reads it. It lives apart
# from the top's constraints, which the flow's stages hash.

# In shift every register runs on scan_clk, and the partitions' lane trees
# and the core tree, whose insertions differ by up to 300 ps there, meet at
# the partitions' synchronizer first stages. The partition's own constraints
# drop hold between scan_clk and its functional clocks for these. Flat, both
# sides are scan_clk, so the hold that the partition drops comes back. It is
# dropped here too, into the data inputs of those stages only: in shift
# every scan flop loads its scan input, so what a first stage captures can
# reach no chain. make check-shift-cuts proves that on the final netlists:
# it follows every path from these registers through logic and plain
# registers, and fails if one reaches a scan input, a scan enable, a clock
# pin, a latch, a clock gate's clock or test input, or a scan_out port.
if {$mode eq "shift"} {
  set first_stages [get_pins -quiet {u_lane*/*.stages\[0\]$_DFF*/D}]
  if {[llength $first_stages] == 0} {
    error "flat constraints: no synchronizer first stage found in the partitions"
  }
  set_false_path -hold -to $first_stages
}
