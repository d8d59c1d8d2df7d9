# ============================================================================
# route.tcl : global and detailed routing of the top on M2 to M7
# ============================================================================

source $::env(KEWANEE_ROP_ROOT)/flow/kewanee_rop/load.tcl
load_stage cts

set block [ord::get_db_block]
set_dont_use $flow_dont_use
file mkdir $build_dir/reports

set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# The first route is resistance-aware: on the clock-tree database of top run 14 the
# first route read setup -236.8 ps with it and -963.9 ps without, both with
# no overflow after 60 iterations (top run 15). 30 iterations had left 9
# overflowed tiles.
global_route -resistance_aware -congestion_iterations $route_congestion_iterations -verbose \
  -congestion_report_file $build_dir/reports/route_congestion.rpt

# ----------------------------------------------------------------------------
# Repair on global-route parasitics
# ----------------------------------------------------------------------------

unset_case_analysis [get_ports scan_en]
set_multicycle_path -setup 10 -from [get_ports scan_en]
set_multicycle_path -hold  9  -from [get_ports scan_en]

# Routed wires came out longer than their global routes, and 378 pins broke
# the slew limit after extraction, so the repair keeps a margin.
estimate_parasitics -global_routing
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -skip_pin_swap -repair_tns 100 -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# Only the repaired nets are routed again, resistance-aware as well. In the
# frozen outline (top run 15) the legalization after a repair to +0.8 ps
# setup and +10.1 ps hold moved cells up to 104 um, and a reroute of the
# changed nets without the mode read -1,794.7 ps setup and -74.2 ps hold on
# the reset and clock nets of the crowded south strip east of the spine; a
# second whole route read -214.1 ps. With the mode the stage read -52.7 ps
# setup and +6.3 ps hold at the end of global routing.
global_route -start_incremental
detailed_placement -max_displacement $legalize_displacement
global_route -resistance_aware -end_incremental -congestion_report_file $build_dir/reports/route_congestion_repair.rpt

global_connect
write_db $build_dir/grt.odb

estimate_parasitics -global_routing
report_worst_slack -max
report_tns
report_worst_slack -min

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

# The layers come from set_routing_layers, M2 to M7.
detailed_route -output_drc $build_dir/reports/route_drc.rpt \
  -droute_end_iter $route_end_iteration -verbose 1

write_db $build_dir/route.odb
