# ============================================================================
# eco.tcl : threshold voltage repair on the routed slice
# ============================================================================

source flow/common/session.tcl
source flow/common/clock_groups.tcl
source flow/rop_slice/settings.tcl

set build_dir [expr {[info exists ::env(ROP_BUILD)] ? $::env(ROP_BUILD) : "build/rop_slice"}]

load_corners {slow fast}
read_db $build_dir/route.odb
load_wire_model $signal_layers

set ::clock_tree_built 1
read_sdc constraints/rop_slice.func.sdc
set_propagated_clock [all_clocks]

# Shift paths need hold repair in the flow, so the scan enable is left free
# here. Its setup is given ten cycles because it only changes in shift mode.
unset_case_analysis [get_ports scan_en]
set_multicycle_path -setup 10 -from [get_ports scan_en]
set_multicycle_path -hold  9  -from [get_ports scan_en]

set_dont_use $flow_dont_use

# The kit has one set of extraction rules, so both corners read the same
# parasitics.
read_spef -corner slow $build_dir/route.spef
read_spef -corner fast $build_dir/route.spef

report_worst_slack -max
report_worst_slack -min
report_tns -max

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Threshold voltages first, for setup to a margin and for slew, so that no
# wire moves (flow/common/eco_route.tcl).
source flow/common/eco_route.tcl
eco_swap_setup $setup_margin
eco_swap_slew

# ----------------------------------------------------------------------------
# Repair with reroute
# ----------------------------------------------------------------------------

# What the swaps leave is repaired by sizing and buffering, and the changed
# nets are routed again. Changed nets are timed without wires until the
# final stage extracts again (EST-0027), so the repairs keep margins.
set slew_misses [eco_slew_misses]
set worst_setup [expr {[sta::worst_slack_cmd max] * 1e12}]

# Signal nets in the router's last violations are routed again from their
# guides in the same round.
set drc_nets {}
if {[file size $build_dir/route_drc.rpt]} {
  set file [open $build_dir/route_drc.rpt]
  foreach {match name} [regexp -all -inline {net:(\S+)} [read $file]] {
    if {$name ni {VDD VSS}} {
      lappend drc_nets $name
    }
  }
  close $file
}
set drc_nets [lsort -unique $drc_nets]
puts [format "after the swaps: WNS %.2f ps, %d slew misses, %d nets in router violations" \
  $worst_setup $slew_misses [llength $drc_nets]]

# The detailed route of this round stopped on a segmentation fault in the
# router's reading of the design (drt::io::Parser::updateNetRouting) on
# slice run 12, so the round runs only when ROP_ECO_REROUTE is 1. A second
# attempt on the same database, saved just before the route, showed a
# corrupt stored wire on net419 (the scan enable's fan-out, whose pins the
# round did not change): decoding it reads past its end. The wire was
# whole in the routed and in the swapped database, so the repairs of the
# round damaged it. A round with repair_design alone left all 40,590
# wires whole, so the damage comes from repair_timing.
set reroute [expr {[info exists ::env(ROP_ECO_REROUTE)] && $::env(ROP_ECO_REROUTE)}]
if {!$reroute} {
  puts "repair round with reroute left out (ROP_ECO_REROUTE is not 1)"
}

if {$reroute && ($worst_setup < 0 || $slew_misses || [llength $drc_nets])} {
  set block [ord::get_db_block]

  remove_fillers
  eco_snapshot $block
  global_route -start_incremental
  repair_design -slew_margin 10 -cap_margin 10
  repair_timing -setup -skip_pin_swap -repair_tns 100 -setup_margin $setup_margin
  repair_timing -hold -hold_margin $hold_margin
  eco_legalize $block
  eco_clear_changed $block
  foreach name $drc_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "net $name of the router's report is not in the database"
    }
    eco_clear_wire $net
  }
  global_route -end_incremental -congestion_report_file $build_dir/eco_congestion.rpt
  global_connect

  eco_detailed_route $block 3 -output_drc $build_dir/eco_drc.rpt -verbose 1
  check_antennas -report_file $build_dir/eco_antennas.rpt
}

# ----------------------------------------------------------------------------
# Dead tie-offs
# ----------------------------------------------------------------------------

# The RTL ties scan_out low, and a buffered tie cell survived the scan stage
# on a net that carries the port's name without its pin. The netlist then
# gives each scan output two drivers, so every cone that drives nothing is
# removed and its row space filled again.
proc unloaded {net} {
  if {[llength [$net getBTerms]] || ![llength [$net getITerms]]} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      return 0
    }
  }
  return 1
}

set block   [ord::get_db_block]
set queue   [lmap net [$block getNets] {expr {[$net getSigType] eq "SIGNAL" && [unloaded $net] ? $net : [continue]}}]
set removed 0
while {[llength $queue]} {
  set queue [lassign $queue net]
  if {![unloaded $net]} continue
  set drivers [lmap iterm [$net getITerms] {$iterm getInst}]
  set live 0
  foreach inst $drivers {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(DFF|SDF|ICG)} [$master getName]]} {
      set live 1
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
        set live 1
      }
    }
  }
  if {$live} continue
  foreach inst $drivers {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend queue [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    incr removed
  }
  odb::dbNet_destroy $net
}
puts "removed $removed cells that drive nothing"

filler_placement $filler_cells
global_connect
check_placement -verbose

report_worst_slack -max
report_worst_slack -min
report_tns -max

write_db $build_dir/eco.odb
