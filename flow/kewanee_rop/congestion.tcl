# ============================================================================
# congestion.tcl : trial global route of the placed top
# ============================================================================

source $::env(KEWANEE_ROP_ROOT)/flow/kewanee_rop/load.tcl
load_stage place

# The route shows whether the south pins and the buses up the spine escape.
# It is not written back to the placed database, and its overflow rounds are
# bounded so that a floorplan that cannot route still gives its report.
# It is resistance-aware, as the route stage's first route is.
global_route -resistance_aware -allow_congestion -verbose \
  -congestion_iterations $route_congestion_iterations \
  -congestion_report_file $build_dir/reports/congestion.rpt
