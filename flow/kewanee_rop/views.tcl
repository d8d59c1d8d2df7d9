# ============================================================================
# views.tcl : hand-off views of the top, one corner a session
# ============================================================================

source $::env(KEWANEE_ROP_ROOT)/flow/common/session.tcl
source $::env(KEWANEE_ROP_ROOT)/flow/kewanee_rop/settings.tcl

set build_dir $::env(KEWANEE_ROP_BUILD)
set view_dir  $build_dir/views
set corner    $::env(KEWANEE_CORNER)

# One corner a session, because with several loaded every view takes the
# slow clock-to-output.
load_corners $corner
read_liberty -corner $corner $::env(ROP_SLICE_LIB_[string toupper $corner])
read_db $build_dir/final.odb

# The view is written from a copy of the SDC without the input driving
# cell, which would otherwise be counted into every arc.
set sdc_in  [open $::env(KEWANEE_ROP_ROOT)/constraints/kewanee_rop.func.sdc]
set sdc_out [open $build_dir/views_$corner.sdc w]
foreach line [split [read $sdc_in] "\n"] {
  if {![string match set_driving_cell* $line]} {
    puts $sdc_out $line
  }
}
close $sdc_in
close $sdc_out

set ::clock_tree_built 1
read_sdc $build_dir/views_$corner.sdc

set spef_corner [expr {$corner eq "fast" ? "fast" : "slow"}]
read_spef $build_dir/final_$spef_corner.spef

file mkdir $view_dir
write_timing_model -scene $corner -library_name kewanee_rop_$corner $view_dir/kewanee_rop_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/kewanee_rop.lef
  write_sdc -no_timestamp $view_dir/kewanee_rop.sdc
}
