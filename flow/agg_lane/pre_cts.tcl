# agg_lane hook before the clock tree

source $::env(PROJECT_ROOT)/flow/common/sram_clocks.tcl

# Estimate clock wires on M5, where the trunks run
set_wire_rc -clock -layer M5

# Buffer the raw lane clock pins. The tree builder leaves them alone (see
# CTS_ARGS), and each drives its mux input's clock gate and enable flops.
foreach port {rx_clk ref_clk} {
  insert_buffer -net $port -buffer_cell BUFx4_ASAP7_75t_L -buffer_name clkbuf_pin_$port -net_name ${port}_buffered
}

# Take the SRAM clock pins off the tree builder, which would give them a
# macro tree of their own, clocked apart from the registers
sram_clocks::detach
