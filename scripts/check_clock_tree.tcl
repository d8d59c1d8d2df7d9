# ============================================================================
# check_clock_tree.tcl : insertion delay and skew at every clock sink
# ============================================================================

source [file join [file dirname [info script]] check_flat_session.tcl]

set insertion_limit 600.0
set skew_limit      100.0

# ----------------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------------

# Sinks are the clock pins of flops and register files. Clock gates belong
# to the tree and are left out.
proc sink_group {pin} {
  set name [get_full_name $pin]
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  set kind [expr {[string match fakeregfile_* $cell] ? "macros" : "flops"}]
  if {[regexp {^(u_slice\d)/} $name -> slice]} {
    return "$slice $kind"
  }
  return "spine $kind"
}

# The latency of a sink is taken midway between its early and late
# arrival, which removes the symmetric derates, and counts from the arrival
# at the clock port, so that the port driver of the SDC is not charged to
# the tree.
proc latency {pin clock} {
  set early [clock_arrival $pin $clock min]
  set late  [clock_arrival $pin $clock max]
  if {$early eq "" || $late eq ""} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

set report [file join $report_dir clock_tree_$corner.txt]
set channel [open $report w]

foreach clock {clk apb_clk} {
  set origin [latency [sta::get_port_pin [get_ports $clock]] $clock]
  if {$origin eq ""} {
    verdict 0 "clock $clock" "no arrival at the port"
    continue
  }

  set sinks {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match ICG* $cell] || [string match fakeregfile_* $cell]} continue
    lappend sinks $pin
  }

  # The register files list only one clock pin as a register clock, so
  # both of their clock pins are added by name.
  foreach cell $leaf_cells {
    if {![string match fakeregfile_* [get_property $cell ref_name]]} continue
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin lib_pin_name] in {rclk wclk} && [clock_arrival $pin $clock max] ne ""} {
        lappend sinks $pin
      }
    }
  }

  set unreached {}
  set latencies {}
  foreach pin $sinks {
    set arrival [latency $pin $clock]
    if {$arrival eq ""} {
      lappend unreached [get_full_name $pin]
      continue
    }
    set latency [expr {$arrival - $origin}]
    lappend latencies [list $latency [get_full_name $pin] [sink_group $pin]]
    puts $channel [format "%-8s %8.2f  %s" $clock $latency [get_full_name $pin]]
  }
  verdict [expr {[llength $sinks] > 0 && [llength $unreached] == 0}] "sinks of $clock" \
    "[llength $latencies] reached, [llength $unreached] unreached [lrange $unreached 0 3]"
  if {![llength $latencies]} continue

  # Figures by group
  set groups {}
  foreach entry $latencies {
    dict lappend groups [lindex $entry 2] [lindex $entry 0]
  }
  foreach group [lsort [dict keys $groups]] {
    set values [dict get $groups $group]
    puts [format "info %-8s %-16s %5d sinks  min %6.1f  mean %6.1f  max %6.1f ps" $clock $group \
      [llength $values] [tcl::mathfunc::min {*}$values] \
      [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::max {*}$values]]
  }

  set sorted    [lsort -real -index 0 $latencies]
  set earliest  [lindex $sorted 0]
  set latest    [lindex $sorted end]
  set insertion [lindex $latest 0]
  set skew      [expr {$insertion - [lindex $earliest 0]}]
  verdict [expr {$insertion <= $insertion_limit}] "insertion delay of $clock" \
    [format "%.1f ps at %s, limit %.0f ps" $insertion [lindex $latest 1] $insertion_limit]
  verdict [expr {$skew <= $skew_limit}] "skew of $clock" \
    [format "%.1f ps (%.1f ps at %s), limit %.0f ps" $skew [lindex $earliest 0] [lindex $earliest 1] $skew_limit]
}

close $channel
puts "Latency of every sink in $report"

finish check_clock_tree
