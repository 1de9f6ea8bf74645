# Newmarket-AGG top hook before the clock tree

source [file join [file dirname [file normalize [info script]]] .. common sram_clocks.tcl]

# Estimate clock wires on M5, where the trunks run
set_wire_rc -clock -layer M5

# Take the SRAM clock pins off the tree builder. It would put them on the
# macro tree with the partitions' pins, clocked apart from the registers.
sram_clocks::detach
