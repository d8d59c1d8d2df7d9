# ============================================================================
# route.tcl : antennas and detailed route of the slice
# ============================================================================

source flow/common/session.tcl
source flow/rop_slice/settings.tcl

set build_dir [expr {[info exists ::env(ROP_BUILD)] ? $::env(ROP_BUILD) : "build/rop_slice"}]

load_corners {slow fast}
read_db $build_dir/grt.odb
load_wire_model $signal_layers

set ::clock_tree_built 1
read_sdc constraints/rop_slice.func.sdc
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

repair_antennas -iterations 3

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

# The layers come from set_routing_layers in the wire model.
detailed_route -output_drc $build_dir/route_drc.rpt -output_maze $build_dir/route_maze.log \
  -drc_report_iter_step 5 -verbose 1

# The router's violations are repaired, and the fill is placed, by
# flow/rop_slice/route_fix.tcl, each round in a session of its own.
write_db $build_dir/droute.odb
