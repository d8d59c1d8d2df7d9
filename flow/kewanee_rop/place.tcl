# ============================================================================
# place.tcl : placement and timing repair of the top
# ============================================================================

source $::env(KEWANEE_ROP_ROOT)/flow/kewanee_rop/load.tcl
load_stage pdn

set block [ord::get_db_block]
set_dont_use $flow_dont_use
file mkdir $build_dir/reports

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R

# buffer_ports passes over inputs under case analysis, so scan_en gets its
# buffer by hand.
set scan_enable [$block findNet scan_en]
insert_buffer -net scan_en -buffer_cell BUFx4_ASAP7_75t_R \
  -buffer_name scan_en_buffer -net_name scan_en_buffered

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

# Timing-driven net weights are applied late and resizing is not kept: with
# the stock schedule the small guide regions made the placer diverge.
global_placement -timing_driven -density $place_density \
  -keep_resize_below_overflow 0 \
  -timing_driven_net_reweight_overflow $reweight_overflow

# ----------------------------------------------------------------------------
# Fan-out registers
# ----------------------------------------------------------------------------

# The guides keep each slice's fan-out registers in a column beside it, but
# the placer slides them along the column towards their sources. Each one is
# put back level with the slice pin that it drives, and legalization then
# spreads them along the column.
source $::env(KEWANEE_ROP_ROOT)/flow/kewanee_rop/query.tcl

set moved 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set west_side [expr {[$inst getOrient] in {R0 MX}}]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL" || [$iterm getIoType] ne "INPUT"} continue
    set pin_y [[$iterm getBBox] yMin]
    foreach name [driver_chain [$iterm getNet]] {
      set cell  [$block findInst $name]
      set width [[$cell getMaster] getWidth]
      if {$west_side} {
        set x [expr {[$box xMax] + [dbu $row_halo]}]
      } else {
        set x [expr {[$box xMin] - [dbu $row_halo] - $width}]
      }
      $cell setLocation $x $pin_y
      incr moved
    }
  }
}
puts "fan-out registers and inverters moved level with their pins: $moved"

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# scan_en is constant in both modes, so repair_design would leave its 3,000
# loads on one buffer. The case analysis is lifted while the tree is built.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
set_case_analysis 0 [get_ports scan_en]

# The placer stops near 25% overflow in the narrow strips, so a few cells
# need more than the default 100 rows to reach a legal site.
detailed_placement -max_displacement $legalize_displacement

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement -max_displacement $legalize_displacement
optimize_mirroring
check_placement -verbose

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $build_dir/place.odb

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_checks -path_delay max -sort_by_slack -group_path_count 200 -format end -corner slow \
  > $build_dir/reports/place_setup_ends.rpt
report_checks -path_delay max -sort_by_slack -group_path_count 10 -corner slow -fields {slew cap fanout} \
  > $build_dir/reports/place_setup.rpt
report_checks -path_delay min -group_path_count 5 -corner fast > $build_dir/reports/place_hold.rpt
check_setup -verbose > $build_dir/reports/place_check_setup.rpt
report_worst_slack -max
report_tns
report_worst_slack -min
report_design_area

# Cell count of the spine by threshold voltage, taps apart
set counts {L 0 R 0 SL 0 buffers 0 taps 0}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {_ASAP7_75t_(L|R|SL)$} $master -> vt]} continue
  if {[string match TAPCELL* $master]} {
    dict incr counts taps
    continue
  }
  dict incr counts $vt
  if {[regexp {^(BUF|HB|TIE)} $master]} {
    dict incr counts buffers
  }
}
set cells [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
puts [format "cells %d (LVT %d, RVT %d, SLVT %d = %.1f%%), buffers and ties %d, taps %d" \
  $cells [dict get $counts L] [dict get $counts R] [dict get $counts SL] \
  [expr {100.0 * [dict get $counts SL] / $cells}] [dict get $counts buffers] [dict get $counts taps]]
