# ============================================================================
# check_flat_timing.tcl : setup and hold across both levels
# ============================================================================

source [file join [file dirname [info script]] check_flat_session.tcl]

set report [file join $report_dir flat_timing_${mode}_$corner.rpt]

# ----------------------------------------------------------------------------
# Constraint coverage
# ----------------------------------------------------------------------------

# A register that no clock reaches drops its paths without a word, so the
# clock and endpoint warnings of check_setup count as misses. In shift mode
# the clock gates' test enables are left free by the session and are the
# only endpoints allowed to go unconstrained.
set coverage [file join $report_dir flat_timing_${mode}_${corner}_setup.txt]
check_setup -verbose -no_clock -unconstrained_endpoints -loops -generated_clocks > $coverage
set channel [open $coverage]
set warnings {}
set listed   {}
set freed    0
foreach line [split [read $channel] "\n"] {
  if {[regexp {^Warning: (.*)$} $line -> warning]} {
    dict set listed $warning 0
  } elseif {[regexp {^\s+(\S+)$} $line -> name] && [info exists warning]} {
    dict incr listed $warning
    set pin [get_pins -quiet $name]
    if {$mode eq "shift" && [string match *unconstrained* $warning] && $pin ne ""
        && [string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]
        && [get_property $pin lib_pin_name] eq "SE"} {
      incr freed
    } else {
      lappend warnings "$warning $name"
    }
  } elseif {[string trim $line] ne ""} {
    lappend warnings $line
  }
}
close $channel

# A warning whose items are not all listed stands as a miss.
dict for {warning count} $listed {
  if {![regexp {(\d+)} $warning -> expected] || $count < $expected} {
    lappend warnings $warning
  }
}
verdict [expr {[llength $warnings] == 0}] "check_setup" \
  [string trim "[llength $warnings] warnings, $freed free clock gate enables [lrange $warnings 0 3]"]

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# Drivers without parasitics are allowed only where nothing is loaded, such
# as unused register file outputs and ignored address bits.
set annotation [file join $report_dir flat_timing_${mode}_${corner}_parasitics.txt]
report_parasitic_annotation -report_unannotated > $annotation
set channel [open $annotation]
set section ""
set sections {}
set loaded  {}
set partial {}
set bare    0
foreach line [split [read $channel] "\n"] {
  if {[regexp {^Found \d+ unannotated} $line]} {
    set section whole
    lappend sections $section
  } elseif {[regexp {^Found \d+ partially} $line]} {
    set section partial
    lappend sections $section
  } elseif {[regexp {^ (\S+)$} $line -> name]} {
    if {$section eq "partial"} {
      lappend partial $name
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq "" && [get_ports -quiet $name] ne ""} {
      set pin [sta::get_port_pin [get_ports $name]]
    }
    if {$pin in {"" NULL}} {
      lappend loaded "$name (not found)"
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    set loads 0
    if {$net ni {"" NULL}} {
      foreach other [get_pins -quiet -of_objects $net] {
        if {![get_property $other is_hierarchical] && [get_property $other direction] eq "input"} {
          incr loads
        }
      }
    }
    if {$loads} {
      lappend loaded $name
    } else {
      incr bare
    }
  } elseif {![regexp {^(  \S+)?$} $line]} {
    abort "unparsed line in $annotation: $line"
  }
}
close $channel
if {$sections ne {whole partial}} { abort "$annotation lacks a section of report_parasitic_annotation" }
verdict [expr {[llength $loaded] == 0 && [llength $partial] == 0}] "parasitics" \
  "[llength $loaded] loaded and [llength $partial] partly annotated drivers lack parasitics\
   [lrange [concat $loaded $partial] 0 3], $bare without loads"

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------

set setup_wns   [sta::time_sta_ui [sta::worst_slack_cmd max]]
set setup_tns   [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set setup_count [sta::endpoint_violation_count max]
set hold_wns    [sta::time_sta_ui [sta::worst_slack_cmd min]]
set hold_tns    [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
set hold_count  [sta::endpoint_violation_count min]

verdict [expr {$setup_wns >= 0}] "setup" \
  [format "WNS %.2f ps, TNS %.2f ps, %d endpoints violated" $setup_wns $setup_tns $setup_count]
verdict [expr {$hold_wns >= 0}] "hold" \
  [format "WNS %.2f ps, TNS %.2f ps, %d endpoints violated" $hold_wns $hold_tns $hold_count]

# ----------------------------------------------------------------------------
# Worst paths
# ----------------------------------------------------------------------------

puts "\nWorst setup endpoints"
report_checks -path_delay max -format end -group_path_count 3 -digits 2
puts "\nWorst hold endpoints"
report_checks -path_delay min -format end -group_path_count 3 -digits 2

puts "\nWorst setup path of each group"
report_checks -path_delay max -format full -sort_by_slack -digits 2
puts "\nWorst hold path of each group"
report_checks -path_delay min -format full -sort_by_slack -digits 2

report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} \
  -group_path_count 5 -digits 2 > $report
report_checks -path_delay min -format full_clock_expanded -fields {slew cap fanout} \
  -group_path_count 5 -digits 2 >> $report
puts "\nFull paths in $report"

finish check_flat_timing
