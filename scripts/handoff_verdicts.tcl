# ============================================================================
# handoff_verdicts.tcl : settings and verdict lines of the read-back
# ============================================================================

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc abort {message} {
  puts "fail $message"
  puts "$::check_name FAIL (input not read)"
  exit 1
}

set failures 0

proc verdict {ok item detail} {
  puts [format "%-4s %-36s %s" [expr {$ok ? "pass" : "fail"}] $item $detail]
  if {!$ok} {
    incr ::failures
  }
}
