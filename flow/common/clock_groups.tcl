# ============================================================================
# clock_groups.tcl : clock arrival by sink group and corner
# ============================================================================

# Flop and macro clock pins are reported apart, because the skew limit spans
# both and report_clock_skew mixes them. Times are the midpoint of early and
# late arrival at the active edge, in ps.
proc report_clock_groups {clock} {
  sta::worst_slack_cmd max
  set groups {}
  foreach pin [sta::all_registers -clock_pins] {
    set group [expr {[[[$pin instance] cell] name] in [::clock_arrival::macros] ? "macros" : "flops"}]
    set vertex [lindex [$pin vertices] 0]
    set edge [::clock_arrival::active_edge $vertex]
    if {$edge eq ""} continue
    set arrivals [::clock_arrival::at_vertex $vertex $edge]
    if {![dict exists $arrivals $clock]} continue
    dict for {corner time} [dict get $arrivals $clock] {
      dict lappend groups "$corner $group" [expr {$time * 1e12}]
    }
  }

  puts [format "%-8s %-7s %6s %8s %8s %8s %8s" corner group sinks min mean max spread]
  foreach key [lsort [dict keys $groups]] {
    set times [dict get $groups $key]
    set low  [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts [format "%-8s %-7s %6d %8.1f %8.1f %8.1f %8.1f" {*}$key [llength $times] $low $mean $high [expr {$high - $low}]]
  }
}
