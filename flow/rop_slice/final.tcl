# ============================================================================
# final.tcl : final database, extraction and timing of the slice
# ============================================================================

source flow/common/session.tcl
source flow/common/clock_groups.tcl
source flow/rop_slice/settings.tcl

set build_dir [expr {[info exists ::env(ROP_BUILD)] ? $::env(ROP_BUILD) : "build/rop_slice"}]
set source    [expr {[info exists ::env(ROP_FINAL_SOURCE)] ? $::env(ROP_FINAL_SOURCE) : "route"}]

load_corners {slow fast}
read_db $build_dir/$source.odb

# Extraction drops the router's patches from the database, so the final
# database and DEF are written first.
write_db      $build_dir/final.odb
write_def     $build_dir/final.def
write_verilog $build_dir/final.v

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------

# The kit has one set of extraction rules, so both corners read the same
# parasitics.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final_slow.spef
file copy -force $build_dir/final_slow.spef $build_dir/final_fast.spef

read_spef -corner slow $build_dir/final_slow.spef
read_spef -corner fast $build_dir/final_fast.spef

set ::clock_tree_built 1
read_sdc constraints/rop_slice.func.sdc

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

report_clock_groups clk
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
foreach corner {slow fast} {
  puts "corner $corner"
  report_checks -scenes $corner -path_delay min_max -format slack_only
}
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -scenes slow
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -scenes fast
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

set cells 0
set slvt  0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
puts [format "cells %d, SLVT %d (%.1f%%)" $cells $slvt [expr {100.0 * $slvt / $cells}]]
