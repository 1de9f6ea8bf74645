# agg_lane sources

LANE_RTL = $(addprefix $(PROJECT_ROOT)/rtl/,agg_pkg.sv sync_bit.sv reset_sync.sv \
             clock_gate.sv clock_mux_glitch_free.sv clock_mux_test.sv \
             mem_sched_64x21.sv mem_dual_128x64.sv) \
           $(sort $(wildcard $(PROJECT_ROOT)/rtl/lane_*.sv)) \
           $(PROJECT_ROOT)/rtl/agg_lane.sv
LANE_CONSTRAINTS = $(addprefix $(PROJECT_ROOT)/constraints/,agg_lane.tcl agg_lane_ports.sdc \
                     agg_lane_hs.sdc agg_lane_ls.sdc agg_lane_shift.sdc)
