# Route one dumped worker alone on one thread (a trial script, not part of
# the flow; runs/newmarket_agg_route_7.rst)
#
# Usage: DUMP=dir WORKER=workerx..._y... RPT=markers.rpt openroad -exit worker_run.tcl
# WORKER is the worker's folder inside DUMP, as the router names it. DUMP
# may hold a changed design.odb (worker_probe.py strip) beside the dumped
# router settings.
foreach name {DUMP WORKER RPT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "worker_run.tcl: $name is not set"
  }
}
if {![file exists [file join $::env(DUMP) $::env(WORKER) worker.bin]]} {
  error "worker_run.tcl: no worker.bin in $::env(DUMP)/$::env(WORKER)"
}
set_thread_count 1
detailed_route_run_worker -dump_dir $::env(DUMP) -worker_dir $::env(WORKER) -drc_rpt $::env(RPT)
