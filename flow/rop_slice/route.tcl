# ============================================================================
# route.tcl : antennas, detailed route and fill of the slice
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

# A short can stay at a register file's pin, whose M4 shape ends 24 nm from
# one of the macro's own M4 rails: slice run 22's two-row slice ended all
# 64 passes with one (rd_data[30] of a sample-store file), which slice runs
# 14 and 15 had cleared only at pass 42. The wires of the nets that the
# report names are removed and the router runs again (flow/common/
# eco_route.tcl); on slice run 22's database this cleared the short in four
# passes (38 minutes at six threads, a whole first pass included).
source flow/common/eco_route.tcl
eco_route_violations [ord::get_db_block] $build_dir/route_drc.rpt 2 -verbose 1

check_antennas -report_file $build_dir/route_antennas.rpt

write_db $build_dir/droute.odb

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

filler_placement $filler_cells
global_connect
check_placement -verbose

write_db $build_dir/route.odb
