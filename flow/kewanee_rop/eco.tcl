# ============================================================================
# eco.tcl : timing and slew repair on the routed top
# ============================================================================

source $::env(KEWANEE_ROP_ROOT)/flow/kewanee_rop/load.tcl
load_stage route

set block [ord::get_db_block]
set_dont_use $flow_dont_use
file mkdir $build_dir/reports

eco_constraints

# ----------------------------------------------------------------------------
# Extracted parasitics
# ----------------------------------------------------------------------------

# The kit has one set of extraction rules, so both corners read the same
# parasitics.
read_spef -corner slow $build_dir/route.spef
read_spef -corner fast $build_dir/route.spef

# Slack and slew as routed
report_worst_slack -max
report_tns
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators > $build_dir/reports/eco_drv_before.rpt

# ----------------------------------------------------------------------------
# Threshold voltage swaps
# ----------------------------------------------------------------------------

# Swaps move no wire, so they come first. On top run 8 the repair round
# below (slew buffers, sizing and hold buffers) left the router at 1,261
# violations, unchanged over its last 30 passes, while the routed top had
# none; on the slice, the same round's repair_timing damaged the stored wire
# of an unchanged net.
source $::env(KEWANEE_ROP_ROOT)/flow/common/eco_route.tcl
eco_swap_setup $eco_setup_margin 1
eco_swap_slew

# The SDC times the inputs from the register nearest the mean clock
# arrival, which the swaps move: on top run 8 they read hold +3.00 ps in
# this session and -4.92 ps in the final stage's, where the SDC picked
# another register (an input buffer made faster for setup). Constraints
# and parasitics are therefore read again before hold is judged.
eco_unswap_hold {
  eco_constraints
  read_spef -corner slow $build_dir/route.spef
  read_spef -corner fast $build_dir/route.spef
}

# Hold misses of the routed top (top run 9: four endpoints, three of them
# scan shift paths in the spine, worst -2.95 ps at the fast corner) are
# mended by slower threshold flavours where setup allows.
eco_slow_hold {
  eco_constraints
  read_spef -corner slow $build_dir/route.spef
  read_spef -corner fast $build_dir/route.spef
} $eco_hold_swap_target $eco_hold_swap_setup_floor

set worst_setup [expr {[sta::worst_slack_cmd max] * 1e12}]
set worst_hold  [expr {[sta::worst_slack_cmd min] * 1e12}]
set slew_misses [eco_slew_misses]
puts [format "after the swaps: setup %.2f ps, hold %.2f ps, %d slew misses" $worst_setup $worst_hold $slew_misses]
report_check_types -max_slew -max_capacitance -violators > $build_dir/reports/eco_drv_swapped.rpt

# The repair round runs only for what the swaps leave: negative setup or
# hold, or a pin over the slew limit.
if {$worst_setup >= 0 && $worst_hold >= 0 && !$slew_misses} {
  puts "repair round with reroute left out: nothing left to repair"
  check_antennas -report_file $build_dir/reports/eco_antennas.rpt
  write_db $build_dir/eco.odb
  exit
}

# ----------------------------------------------------------------------------
# Long nets
# ----------------------------------------------------------------------------

# A net over the slew limit after the swaps gets one buffer halfway along
# a Manhattan path from its driver to its farthest load, the path turning
# once, at the first of the two such points that lies outside every block
# with a margin. Top run 11: a BUFx16f buffer drove 187 um to one load
# (wire6904/A, 387 ps at the slow corner against 320 ps) down the spine and
# along the south strip.
# The buffer has the flavour of the long-wire buffers that placement puts
# in. (Set here and not in settings.tcl, which every stage reads.)
set eco_split_buffer BUFx16f_ASAP7_75t_R

proc eco_outside_blocks {block x y margin} {
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {$x > [$box xMin] - $margin && $x < [$box xMax] + $margin &&
        $y > [$box yMin] - $margin && $y < [$box yMax] + $margin} {
      return 0
    }
  }
  return 1
}

proc eco_split_point {block driver load margin} {
  lassign $driver x0 y0
  lassign $load x1 y1
  set half [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / 2}]
  set sx [expr {$x1 >= $x0 ? 1 : -1}]
  set sy [expr {$y1 >= $y0 ? 1 : -1}]
  # Vertical leg first, then horizontal first.
  set dy [expr {min($half, abs($y1 - $y0))}]
  set dx [expr {min($half, abs($x1 - $x0))}]
  set points [list \
    [list [expr {$x0 + $sx * ($half - $dy)}] [expr {$y0 + $sy * $dy}]] \
    [list [expr {$x0 + $sx * $dx}] [expr {$y0 + $sy * ($half - $dx)}]]]
  foreach point $points {
    if {[eco_outside_blocks $block {*}$point $margin]} {
      return $point
    }
  }
  return {}
}

proc eco_split_slew_nets {block buffer} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set nets {}
  foreach {line pin} [regexp -all -inline -line {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $text] {
    set split [string last / $pin]
    set inst  [$block findInst [string range $pin 0 [expr {$split - 1}]]]
    if {$inst eq "NULL"} {
      error "slew miss on $pin: no such instance"
    }
    set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
    lappend nets [$net getName]
  }
  set margin [ord::microns_to_dbu 2.0]
  set count 0
  foreach name [lsort -unique $nets] {
    set net    [$block findNet $name]
    set output [$net getFirstOutput]
    if {$output eq "NULL"} {
      error "slew miss on net $name: no cell drives it"
    }
    lassign [$output getAvgXY] found x0 y0
    set far {}
    set reach -1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [$iterm getAvgXY] found x y
      set length [expr {abs($x - $x0) + abs($y - $y0)}]
      if {$length > $reach} {
        set reach $length
        set far [list $x $y]
      }
    }
    set point [eco_split_point $block [list $x0 $y0] $far $margin]
    if {![llength $point]} {
      error "slew miss on net $name: no point halfway outside the blocks"
    }
    lassign $point x y
    insert_buffer -buffer_cell $buffer -net $name \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name eco_split_$count
    puts [format "split net %s (%.1f um to its farthest load) at (%.2f, %.2f) um" $name \
      [ord::dbu_to_microns $reach] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    incr count
  }
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# A net that the repair changes loses its extracted parasitics and is timed
# without wire load (EST-0027) until the final stage extracts again, so
# every repair keeps a margin.
eco_snapshot $block
global_route -start_incremental

# repair_timing runs only for a negative slack that the swaps left, since
# on the slice it damaged a stored wire. (A make of this stage on top run 8
# with repair_timing in every round also ended on a segmentation fault, with
# nothing in its log after the start; where was not found.) repair_design
# is not run here: on top run 9 it stopped on a segmentation fault in
# odb::dbBTerm::getFirstPinLocation, and on top run 11, entered for the one
# slew miss that the swaps left, on an assertion in
# sta::Table::findValueOrder2 (an index out of range) after EST-0027.
# A net that the swaps leave over the slew limit is split instead.
report_checks -path_delay min -corner fast -group_path_count 10 \
  > $build_dir/reports/eco_hold_before.rpt
if {$slew_misses} {
  eco_split_slew_nets $block $eco_split_buffer
}
if {$worst_setup < 0} {
  repair_timing -setup -skip_pin_swap -repair_tns 100 -setup_margin $eco_setup_margin
}
if {$worst_hold < 0} {
  repair_timing -hold -hold_margin $eco_hold_margin
}

# ----------------------------------------------------------------------------
# Reroute of changed nets
# ----------------------------------------------------------------------------

eco_legalize $block -max_displacement $legalize_displacement
eco_clear_changed $block
global_route -end_incremental -congestion_report_file $build_dir/reports/eco_congestion.rpt
global_connect

eco_detailed_route $block $eco_route_retries -output_drc $build_dir/reports/eco_drc.rpt \
  -droute_end_iter $route_end_iteration -verbose 1

# Antennas and database
check_antennas -report_file $build_dir/reports/eco_antennas.rpt

write_db $build_dir/eco.odb
