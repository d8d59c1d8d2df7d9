# ============================================================================
# handoff_results.tcl : flat timing and slice budgets for hand-off
# ============================================================================

proc abort {message} {
  puts "fail $message"
  exit 1
}

foreach name {HANDOFF_CHECKS HANDOFF_SLICE_OUT HANDOFF_TOP_OUT HANDOFF_SLICE_PINS HANDOFF_SOURCES} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { abort "$name is not set" }
}
set checks_dir $::env(HANDOFF_CHECKS)
set slice_out  $::env(HANDOFF_SLICE_OUT)
set top_out    $::env(HANDOFF_TOP_OUT)

proc read_file {name} {
  if {![file readable $name]} { abort "input $name is missing" }
  set channel [open $name]
  set text [read $channel]
  close $channel
  return $text
}

# A result older than any database it describes belongs to an earlier build.
set newest_source 0
foreach source $::env(HANDOFF_SOURCES) {
  if {![file readable $source]} { abort "input $source is missing" }
  set newest_source [expr {max($newest_source, [file mtime $source])}]
}

proc check_age {name} {
  if {[file mtime $name] < $::newest_source} {
    abort "$name is older than the databases handed off"
  }
}

proc write_lines {name lines} {
  file mkdir [file dirname $name]
  set channel [open $name w]
  puts $channel [join $lines "\n"]
  close $channel
}

file mkdir $slice_out $top_out
set failures 0

# ----------------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------------

set number {-?[0-9]+(?:\.[0-9]+)?}
set summary {}
lappend summary "# Flat timing of kewanee_rop with its four slice netlists, from the project's flat timing check."
lappend summary "# Written by scripts/handoff_results.tcl. Slack in ps."
lappend summary ""
lappend summary [format "%-6s %-7s %10s %10s %9s %10s %10s %9s  %s" \
  mode corner "setup WNS" "setup TNS" endpoints "hold WNS" "hold TNS" endpoints verdict]

foreach mode {func shift} {
  foreach corner {slow fast} {
    set log [file join $checks_dir logs flat_timing.$mode.$corner.log]
    set report [file join $checks_dir flat_timing_${mode}_$corner.rpt]
    set text [read_file $log]
    check_age $log
    check_age $report
    if {![regexp "(?n)^check_flat_timing (PASS|FAIL) \\($corner corner, $mode mode\\)$" $text -> verdict]} {
      abort "$log has no verdict for $mode mode at the $corner corner"
    }
    foreach check {setup hold} {
      set pattern "(?n)^(?:ok|MISS)\\s+$check\\s+WNS ($number) ps, TNS ($number) ps, (\[0-9\]+) endpoints violated$"
      if {![regexp $pattern $text -> wns($check) tns($check) violated($check)]} {
        abort "$log has no $check line"
      }
    }
    file copy -force $report [file join $top_out [file tail $report]]
    lappend summary [format "%-6s %-7s %10.2f %10.2f %9d %10.2f %10.2f %9d  %s" $mode $corner \
      $wns(setup) $tns(setup) $violated(setup) $wns(hold) $tns(hold) $violated(hold) $verdict]
    puts [format "%-4s %-30s setup %.2f ps, hold %.2f ps" [expr {$verdict eq "PASS" ? "pass" : "fail"}] \
      "flat timing $mode $corner" $wns(setup) $wns(hold)]
    if {$verdict ne "PASS"} { incr failures }
  }
}
write_lines [file join $top_out flat_timing_summary.txt] $summary

# ----------------------------------------------------------------------------
# Copy orientations
# ----------------------------------------------------------------------------

set orientation {}
foreach line [split [read_file $::env(HANDOFF_SLICE_PINS)] "\n"] {
  if {[regexp {^copy (\S+) (\S+) at } $line -> copy orient]} {
    dict set orientation $copy $orient
  }
}
if {![dict size $orientation]} { abort "$::env(HANDOFF_SLICE_PINS) lists no copy" }

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Every row of the budget check's report is read, and an unknown row stops
# the hand-off. The tightest setup and hold port of each copy and corner
# are then tabulated.
set header_pattern {^port\s+copy\s+dir\s+max ps\s+min ps\s+setup ps\s+margin\s+hold ps\s+margin$}
set row_pattern "^(\\S+)\\s+(u_slice\\d)\\s+(input|output)\\s+($number)\\s+($number)\\s+($number)\\s+($number)\\s+($number)\\s+($number)$"

set tightest {}
lappend tightest "# Tightest slice port of each placed copy and corner against the one budget set, in ps."
lappend tightest "# Written by scripts/handoff_results.tcl from the project's port budget check (func mode)."
lappend tightest "# Share is the port's time from the copy's mean register clock arrival, margin its distance to the budget."
lappend tightest ""
lappend tightest [format "%-9s %-6s %-7s %-22s %8s %8s %8s  %-22s %8s %8s %8s" \
  copy orient corner "setup port" share budget margin "hold port" share budget margin]

set best {}
foreach corner {slow fast} {
  set log [file join $checks_dir logs port_budgets.func.$corner.log]
  set report [file join $checks_dir port_budgets_$corner.txt]
  set text [read_file $log]
  check_age $log
  check_age $report
  if {![regexp "(?n)^check_port_budgets (PASS|FAIL) \\($corner corner, func mode\\)$" $text -> verdict]} {
    abort "$log has no verdict for the $corner corner"
  }
  if {![regexp {(?n)^(?:ok|MISS)\s+ports compared\s+([0-9]+) in ([0-9]+) copies} $text -> compared copy_count]} {
    abort "$log does not say how many ports were compared"
  }
  if {![regexp {(?n)^Every port in (\S+)$} $text -> named] || [file tail $named] ne [file tail $report]} {
    abort "$log does not name $report"
  }

  set lines [split [string trimright [read_file $report] "\n"] "\n"]
  if {![regexp $header_pattern [lindex $lines 0]]} { abort "$report has no header line" }
  set rows 0
  set ports {}
  foreach line [lrange $lines 1 end] {
    if {![regexp $row_pattern $line -> port copy direction max min setup setup_margin hold hold_margin]} {
      abort "unparsed line in $report: $line"
    }
    incr rows
    dict lappend ports $copy $port
    foreach {check share budget margin} [list setup $setup $max $setup_margin hold $hold $min $hold_margin] {
      if {![dict exists $best $corner $copy $check] || $margin < [lindex [dict get $best $corner $copy $check] 3]} {
        dict set best $corner $copy $check [list $port $share $budget $margin]
      }
    }
  }
  if {$rows != $compared} { abort "$report holds $rows ports, the check compared $compared" }
  if {[dict size $ports] != $copy_count || $copy_count != [dict size $orientation]} {
    abort "$report covers [dict size $ports] copies, the check $copy_count, the top [dict size $orientation]"
  }
  set first [lsort [dict get $ports [lindex [dict keys $ports] 0]]]
  dict for {copy names} $ports {
    if {[lsort $names] ne $first} { abort "$report lists other ports for $copy than for the first copy" }
  }

  file copy -force $report [file join $slice_out [file tail $report]]
  foreach copy [lsort [dict keys $ports]] {
    if {![dict exists $orientation $copy]} { abort "$copy is not a copy in $::env(HANDOFF_SLICE_PINS)" }
    lassign [dict get $best $corner $copy setup] setup_port setup_share setup_budget setup_margin
    lassign [dict get $best $corner $copy hold] hold_port hold_share hold_budget hold_margin
    lappend tightest [format "%-9s %-6s %-7s %-22s %8.1f %8.1f %8.1f  %-22s %8.1f %8.1f %8.1f" \
      $copy [dict get $orientation $copy] $corner $setup_port $setup_share $setup_budget $setup_margin \
      $hold_port $hold_share $hold_budget $hold_margin]
  }
  puts [format "%-4s %-30s %d ports in %d copies" [expr {$verdict eq "PASS" ? "pass" : "fail"}] \
    "port budgets $corner" $rows $copy_count]
  if {$verdict ne "PASS"} { incr failures }
}
write_lines [file join $slice_out port_budgets_tightest.txt] $tightest

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$failures} {
  puts "handoff_results FAIL ($failures checks failed)"
  exit 1
}
puts "handoff_results PASS"
