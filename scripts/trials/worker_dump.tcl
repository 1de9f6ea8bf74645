# Dump one detailed-routing worker of pass 0 (a trial script, not part of
# the flow; runs/newmarket_agg_route_7.rst)
#
# Usage: DB=5_1_grt.odb THREADS=n OUT=dir BOX="x0 y0 x1 y1" openroad -exit worker_dump.tcl
# BOX is in DBU. The router writes the design and the router settings to
# OUT, and each worker of pass 0 whose box meets BOX to OUT/worker*; stop
# the run once the worker's folder holds worker.bin. Then time the worker
# alone with worker_run.tcl.
foreach name {DB THREADS OUT BOX} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "worker_dump.tcl: $name is not set"
  }
}
read_db $::env(DB)
set_thread_count $::env(THREADS)
detailed_route_debug -dump_dr -dump_dir $::env(OUT) -box $::env(BOX) -iter 0
detailed_route -droute_end_iter 1 -verbose 1
