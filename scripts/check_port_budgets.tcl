# ============================================================================
# check_port_budgets.tcl : slice port budgets against flat timing
# ============================================================================

source [file join [file dirname [info script]] check_flat_session.tcl]

if {$mode ne "func"} { abort "the slice budgets are set for func mode" }

set budget_file [setting CHECK_BUDGETS signoff/rop_slice.toml]

# Clock uncertainty of both levels
set setup_uncertainty 30.0
set hold_uncertainty   8.0

# ----------------------------------------------------------------------------
# Budget set
# ----------------------------------------------------------------------------

# The func entries of [[timing.port]] in the slice configuration, in file
# order, since the first entry that matches a port binds. The slice SDC may
# only be stricter than these, so a port that fits them fits the SDC too.
if {![file readable $budget_file]} { abort "input $budget_file is missing" }
set channel [open $budget_file]
set lines [split [read $channel] "\n"]
close $channel

set entries {}
set entry   {}
set in_port 0
foreach line $lines {
  set line [string trim [regsub {#.*$} $line ""]]
  if {$line eq ""} continue
  if {[string match {\[*} $line]} {
    if {$in_port} { lappend entries $entry }
    set in_port [expr {$line eq {[[timing.port]]}}]
    set entry {}
    continue
  }
  if {!$in_port} continue
  if {[regexp {^(name|driver)\s*=\s*"([^"]*)"$} $line -> key value]} {
    dict set entry $key $value
  } elseif {[regexp {^modes\s*=\s*\[(.*)\]$} $line -> value]} {
    dict set entry modes [regsub -all {[",]} $value " "]
  } elseif {[regexp {^(input_ns|output_ns)\s*=\s*\[\s*([-0-9.eE]+)\s*,\s*([-0-9.eE]+)\s*\]$} $line -> key low high]} {
    dict set entry $key [list [expr {1000.0 * $low}] [expr {1000.0 * $high}]]
  } elseif {[regexp {^load_ff\s*=\s*[0-9.]+$} $line]} {
    continue
  } else {
    abort "unparsed line in $budget_file: $line"
  }
}
if {$in_port} { lappend entries $entry }

set budgets {}
foreach entry $entries {
  if {![dict exists $entry name]} { abort "a \[\[timing.port\]\] entry in $budget_file has no name" }
  if {[dict exists $entry modes] && "func" ni [dict get $entry modes]} continue
  lappend budgets $entry
}
if {![llength $budgets]} { abort "$budget_file sets no func port budget" }

# Budget {min max} in ps of a port, or empty where no entry gives one.
proc budget_of {port direction} {
  set key [expr {$direction eq "input" ? "input_ns" : "output_ns"}]
  foreach entry $::budgets {
    if {[string match [dict get $entry name] $port]} {
      if {[dict exists $entry $key]} {
        return [dict get $entry $key]
      }
    }
  }
  return ""
}

# ----------------------------------------------------------------------------
# Mean register clock arrival of each copy
# ----------------------------------------------------------------------------

# The slice counts its budgets from the mean clock arrival at its own
# registers, so each copy is measured against its own mean, late for the
# launch and early for the capture of a setup check, the other way for hold.
set period [get_property [get_clocks clk] period]
set register_pins [all_registers -clock clk -clock_pins]

foreach slice $slices {
  set late  {}
  set early {}
  foreach pin $register_pins {
    set name [get_full_name $pin]
    if {![string match $slice/* $name]} continue
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match fakeregfile_* $cell] || [string match ICG* $cell]} continue
    set max [clock_arrival $pin clk max]
    set min [clock_arrival $pin clk min]
    if {$max eq "" || $min eq ""} {
      abort "no clock arrival at $name"
    }
    lappend late $max
    lappend early $min
  }
  if {![llength $late]} { abort "no register clock pin found in $slice" }
  set late_mean($slice)  [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]
  set early_mean($slice) [expr {[tcl::mathop::+ {*}$early] / [llength $early]}]
  puts [format "info %-9s %5d registers, mean clock arrival early %.1f ps, late %.1f ps" \
    $slice [llength $late] $early_mean($slice) $late_mean($slice)]
}

# ----------------------------------------------------------------------------
# Boundary times
# ----------------------------------------------------------------------------

# Hierarchical pins carry no timing, so each boundary time is read at the
# leaf pins beside it, on the side that errs toward a miss: setup inside the
# slice (loads of an input, driver of an output), hold in the spine (driver
# of an input, loads of an output). The wire segment between always counts
# against the budget.
proc leaf_pins {net direction} {
  set found {}
  foreach pin [get_pins -quiet -of_objects $net] {
    if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq $direction} {
      lappend found $pin
    }
  }
  return $found
}

proc finite {value} {
  return [expr {$value ne "" && ![string match *INF* $value]}]
}

proc worst_time {pins property side} {
  set found ""
  foreach pin $pins {
    foreach edge {rise fall} {
      set value [get_property $pin ${property}_$edge]
      if {![finite $value]} continue
      if {$found eq "" || ($side eq "max" && $value > $found) || ($side eq "min" && $value < $found)} {
        set found $value
      }
    }
  }
  return $found
}

# Required time of a pin, from its slack and arrival edge by edge.
proc required_time {pins side} {
  set found ""
  foreach pin $pins {
    foreach edge {rise fall} {
      set slack   [get_property $pin slack_${side}_$edge]
      set arrival [get_property $pin arrival_${side}_$edge]
      if {![finite $slack] || ![finite $arrival]} continue
      set value [expr {$side eq "max" ? $arrival + $slack : $arrival - $slack}]
      if {$found eq "" || ($side eq "max" && $value < $found) || ($side eq "min" && $value > $found)} {
        set found $value
      }
    }
  }
  return $found
}

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

set report [file join $report_dir port_budgets_$corner.txt]
set channel [open $report w]
puts $channel [format "%-22s %-9s %-6s %8s %8s %9s %9s %9s %9s" \
  port copy dir "max ps" "min ps" "setup ps" "margin" "hold ps" "margin"]

set constant {}
set untimed  {}
set misses   {}
set worst    {}

foreach slice $slices {
  foreach pin [get_pins $slice/*] {
    set port [get_property $pin lib_pin_name]
    if {$port eq ""} {
      set port [string range [get_full_name $pin] [string length $slice/] end]
    }
    set direction [get_property $pin direction]
    if {$port eq "clk"} continue

    set budget [budget_of $port $direction]
    if {$budget eq ""} {
      lappend misses "$slice/$port has no budget"
      continue
    }
    lassign $budget budget_min budget_max

    set outer [get_nets -quiet -of_objects $pin]
    set inner [get_nets -quiet $slice/$port]
    if {$outer eq "" || $inner eq ""} {
      lappend misses "$slice/$port is unconnected"
      continue
    }

    if {$direction eq "input"} {
      set arrival [worst_time [leaf_pins $inner input] arrival_max max]
      set early   [worst_time [leaf_pins $outer output] arrival_min min]
      if {![finite $arrival] || ![finite $early]} {
        lappend untimed "$slice/$port"
        continue
      }
      set setup_share [expr {$arrival - $late_mean($slice)}]
      set hold_share  [expr {$early - $early_mean($slice)}]
    } else {
      set required [required_time [leaf_pins $inner output] max]
      set hold_required [required_time [leaf_pins $outer input] min]
      if {![finite $required] || ![finite $hold_required]} {
        lappend untimed "$slice/$port"
        continue
      }
      set setup_share [expr {$period + $early_mean($slice) - $setup_uncertainty - $required}]
      set hold_share  [expr {$late_mean($slice) + $hold_uncertainty - $hold_required}]
    }

    set setup_fit [expr {$budget_max - $setup_share}]
    set hold_fit  [expr {$hold_share - $budget_min}]
    puts $channel [format "%-22s %-9s %-6s %8.1f %8.1f %9.1f %9.1f %9.1f %9.1f" \
      $port $slice $direction $budget_max $budget_min $setup_share $setup_fit $hold_share $hold_fit]
    lappend worst [list $setup_fit setup $slice $port $setup_share $budget_max]
    lappend worst [list $hold_fit hold $slice $port $hold_share $budget_min]
    if {$setup_fit < 0} { lappend misses [format "%s/%s setup share %.1f ps over %.0f ps" $slice $port $setup_share $budget_max] }
    if {$hold_fit < 0}  { lappend misses [format "%s/%s hold share %.1f ps under %.0f ps" $slice $port $hold_share $budget_min] }
  }
}
close $channel

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

# scan_en is held by case analysis in func mode and carries no path.
foreach name $untimed {
  if {[string match */scan_en $name]} {
    lappend constant $name
  }
}
set untimed [lsearch -all -inline -not -glob $untimed */scan_en]

puts "\nTightest ports (margin in ps, share against budget)"
foreach item [lrange [lsort -real -index 0 $worst] 0 9] {
  lassign $item fit check slice port share budget
  puts [format "  %-5s %-9s %-22s share %8.1f  budget %6.0f  margin %8.1f" $check $slice $port $share $budget $fit]
}

set compared [expr {[llength $worst] / 2}]
verdict [expr {$compared > 0}] "ports compared" "$compared in [llength $slices] copies, [llength $constant] held constant"
verdict [expr {[llength $untimed] == 0}] "untimed ports" "[llength $untimed] [lrange $untimed 0 5]"
verdict [expr {[llength $misses] == 0}] "ports within budget" "[llength $misses] misses [lrange $misses 0 5]"
puts "Every port in $report"

finish check_port_budgets
