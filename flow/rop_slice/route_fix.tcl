# ============================================================================
# route_fix.tcl : one repair round of the router's violations, and the fill
# ============================================================================

# A short can stay at a register file's pin, whose M4 shape ends 24 nm from
# one of the macro's own M4 rails: slice run 22's two-row slice ended all
# 64 passes with one (rd_data[30] of a sample-store file), which slice runs
# 14 and 15 had cleared only at pass 42. The wires of the nets that the
# report names are removed and the router runs again (flow/common/
# eco_route.tcl). Each round runs in a session of its own, on the database
# that the last one wrote, without jemalloc: on the same database a round
# in a fresh session cleared the short in four passes (slice run 22 O),
# while two rounds inside the route stage's own session, with jemalloc,
# left it as it was (make signoff run 1). Which of the two differences
# matters was not found.
# With no violation left in the report, the round routes nothing and only
# the fill is placed.

source flow/common/session.tcl
source flow/rop_slice/settings.tcl
source flow/common/eco_route.tcl

set build_dir [expr {[info exists ::env(ROP_BUILD)] ? $::env(ROP_BUILD) : "build/rop_slice"}]
set round $::env(ROP_ROUTE_ROUND)

load_corners {slow fast}
read_db $build_dir/droute.odb
load_wire_model $signal_layers

set block [ord::get_db_block]
if {[eco_route_round $block $build_dir/route_drc.rpt $round -verbose 1]} {
  write_db $build_dir/droute.odb
}
puts "router violations: [llength [eco_report_nets $block $build_dir/route_drc.rpt]] nets left in $build_dir/route_drc.rpt after round $round"

check_antennas -report_file $build_dir/route_antennas.rpt

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

filler_placement $filler_cells
global_connect
check_placement -verbose

write_db $build_dir/route.odb
