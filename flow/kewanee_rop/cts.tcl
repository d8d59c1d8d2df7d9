# ============================================================================
# cts.tcl : clock trees of the top and repair at both corners
# ============================================================================

source $::env(KEWANEE_ROP_ROOT)/flow/kewanee_rop/load.tcl
load_stage place

set block [ord::get_db_block]
set_dont_use $flow_dont_use
file mkdir $build_dir/reports

# The platform models clock wires at 51 ohm/um, while the trunk is routed on
# M5 to M7 at about 19 ohm/um or less.
set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------

# Each slice clk pin is a sink whose own tree is read from the slice timing
# view, so the builder delays the near slices and the spine registers to
# meet the far slices.
repair_clock_inverters
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -dont_use_dummy_load
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Slice clock drivers
# ----------------------------------------------------------------------------

# A slice's clk pin carries about 19 fF of the slice's own wire to its root
# gate. Top run 10 drove two slices from one buffer across the spine: 139 ps
# of slew at each pin at the fast corner, and in flat timing the slice
# registers saw the clock about 16 ps later than the slice's timing view
# gives, since the view is written with an ideal edge at the pin (of this,
# about 6 ps is the slew: a fast view written with 139 ps at clk moved
# app_qaddr[2]'s hold from 84.6 to 90.9 ps). Each slice pin therefore gets a
# driver of its own, outside the slice next to the pin.
set driver_gap 0.5
foreach slice [lsort [lmap cell [get_cells u_slice*] {get_full_name $cell}]] {
  set inst [$block findInst $slice]
  set box  [$inst getBBox]
  lassign [[$inst findITerm clk] getAvgXY] found pin_x pin_y
  set width [[[ord::get_db] findMaster $clock_root_buffer] getWidth]
  set to_west [expr {$pin_x - [$box xMin]}]
  set to_east [expr {[$box xMax] - $pin_x}]
  if {$to_east <= $to_west} {
    set x [expr {[ord::dbu_to_microns [$box xMax]] + $driver_gap}]
  } else {
    set x [expr {[ord::dbu_to_microns [expr {[$box xMin] - $width}]] - $driver_gap}]
  }
  set y [ord::dbu_to_microns $pin_y]
  set index [string range $slice end end]
  insert_buffer -buffer_cell $clock_root_buffer -load_pins [get_pins $slice/clk] \
    -location [list $x $y] -buffer_name slice_clk_driver_$index
  set driver [[[[$inst findITerm clk] getNet] getFirstOutput] getInst]
  $driver rename slice_clk_driver_$index
  puts [format "slice clock driver %s at (%.2f, %.2f) um" $slice $x $y]
}

repair_clock_nets
detailed_placement -max_displacement $legalize_displacement

estimate_parasitics -placement
report_clock_skew > $build_dir/reports/cts_skew_before_repair.rpt

# ----------------------------------------------------------------------------
# Register tree against the slice trees
# ----------------------------------------------------------------------------

# The builder balances the slice clk pins against the registers with less
# than the slice's own tree latency, which left the slice flops about 50 ps
# after the spine registers and most slice inputs short of hold. Buffers go
# in front of the register tree until its mean arrival meets the middle of
# the slice tree, read from the slow view.
set view [open $::env(ROP_SLICE_LIB_SLOW)]
set text [read $view]
close $view
regexp {min_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"} $text -> slice_tree_min
regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"} $text -> slice_tree_max
set slice_tree [expr {($slice_tree_min + $slice_tree_max) / 2}]

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

set register_pins {}
foreach pin [get_pins -hierarchical */CLK] {
  if {[get_full_name [get_property $pin clocks]] eq "clk"} {
    lappend register_pins $pin
  }
}
set slice_pins [get_pins u_slice*/clk]

for {set count 0} {$count < $register_delay_limit} {incr count} {
  set registers [mean_arrival $register_pins]
  set slices    [expr {[mean_arrival $slice_pins] + $slice_tree}]
  puts [format "register tree %.1f ps, slice sinks %.1f ps" $registers $slices]
  if {$slices - $registers < $register_delay_step / 2} break
  set root [[[$block findNet clk_regs] getFirstOutput] getInst]
  insert_buffer -net [[[$root findITerm A] getNet] getName] -buffer_cell $register_delay_cell \
    -buffer_name register_delay_$count
  estimate_parasitics -placement
}
detailed_placement -max_displacement $legalize_displacement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Budgets against the built tree
# ----------------------------------------------------------------------------

# The port delays count from the mean register arrival, which exists only
# once the tree is built, so the SDC is read again now.
set ::clock_tree_built 1
read_sdc $sdc_func

# Shift paths need hold repair too, so the scan enable is left free here.
# It changes only in shift mode, so its setup is given ten cycles.
unset_case_analysis [get_ports scan_en]
set_multicycle_path -setup 10 -from [get_ports scan_en]
set_multicycle_path -hold  9  -from [get_ports scan_en]

estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

repair_timing -setup -skip_pin_swap -repair_tns 100 -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement -max_displacement $legalize_displacement
optimize_mirroring
check_placement -verbose

global_connect
write_db $build_dir/cts.odb

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_clock_skew -include_internal_latency > $build_dir/reports/cts_skew.rpt
report_clock_min_period
report_checks -path_delay max -group_path_count 5 -corner slow -format full_clock_expanded \
  > $build_dir/reports/cts_setup.rpt
report_checks -path_delay min -group_path_count 5 -corner fast -format full_clock_expanded \
  > $build_dir/reports/cts_hold.rpt
report_worst_slack -max
report_tns
report_worst_slack -min
report_design_area
