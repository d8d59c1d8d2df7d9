# ============================================================================
# check_flat_session.tcl : flat sta session of top and slices
# ============================================================================

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# A check that cannot load its inputs must fail, never pass.
proc abort {message} {
  puts "FAIL $message"
  exit 1
}

set corner [setting CHECK_CORNER slow]
set mode   [setting CHECK_MODE func]
if {$corner ni {slow fast}} { abort "corner $corner is neither slow nor fast" }
if {$mode ni {func shift}}  { abort "mode $mode is neither func nor shift" }

set top_netlist   [setting CHECK_TOP_NETLIST   build/kewanee_rop/final.v]
set slice_netlist [setting CHECK_SLICE_NETLIST build/rop_slice/final.v]
set top_spef      [setting CHECK_TOP_SPEF      build/kewanee_rop/final_$corner.spef]
set slice_spef    [setting CHECK_SLICE_SPEF    build/rop_slice/final_$corner.spef]
set top_sdc       [setting CHECK_TOP_SDC       constraints/kewanee_rop.$mode.sdc]
set report_dir    [setting CHECK_REPORTS       build/checks]

set slices {u_slice0 u_slice1 u_slice2 u_slice3}

if {![info exists ::env(FLOW_HOME)]} { abort "FLOW_HOME is not set" }
foreach file [list $top_netlist $slice_netlist $top_spef $slice_spef $top_sdc] {
  if {![file readable $file]} { abort "input $file is missing" }
}
file mkdir $report_dir

puts "session  corner $corner, mode $mode"
puts "session  netlists $top_netlist, $slice_netlist"
puts "session  parasitics $top_spef, $slice_spef (once for each of $slices)"
puts "session  constraints $top_sdc"

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set process [dict get {slow SS fast FF} $corner]

set libraries {}
foreach vt {LVT RVT SLVT} {
  foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
    lappend libraries $lib_dir/asap7sc7p5t_${group}_${vt}_${process}_nldm_$release
  }
}

# The register files ship a typical view only, which the SDC derates. They
# are read last, because their time unit is the nanosecond and the first
# library read sets the unit of the SDC, which is in picoseconds.
lappend libraries $lib_dir/fakeregfile_128x64.lib $lib_dir/fakeregfile_64x64.lib

suppress_msg 1212
foreach library $libraries {
  if {![file readable $library]} { abort "library $library is missing" }
  read_liberty $library
}
if {abs([sta::time_sta_ui 1e-12] - 1.0) > 1e-6} { abort "session time unit is not 1 ps" }

# ----------------------------------------------------------------------------
# Netlists and parasitics
# ----------------------------------------------------------------------------

# The slice comes in as its own netlist, never as its timing view, so that
# every path is timed through the slice's real cells and wires.
read_verilog $slice_netlist
read_verilog $top_netlist

# Taps, fillers and decaps have no timing view and are linked as black
# boxes. Any other black box would hide paths, so it stops the check.
suppress_msg 198 199
if {[catch {link_design kewanee_rop} message]} { abort "kewanee_rop does not link: $message" }

set leaf_cells {}
foreach cell [get_cells -hierarchical *] {
  if {![get_property $cell is_hierarchical]} {
    lappend leaf_cells $cell
  }
}
if {![llength $leaf_cells]} { abort "kewanee_rop holds no cells" }

set unknown {}
foreach cell $leaf_cells {
  if {[get_property $cell liberty_cell] in {"" NULL}} {
    set master [get_property $cell ref_name]
    if {![regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
      dict incr unknown $master
    }
  }
}
if {[dict size $unknown]} { abort "cells without a timing view: $unknown" }

# An empty rop_slice module in the top netlist would replace the slice's own
# netlist, so every copy must hold the slice's cells.
foreach slice $slices {
  if {[get_cells -quiet $slice] eq ""} { abort "instance $slice is missing" }
  if {[get_property [get_cells $slice] ref_name] ne "rop_slice"} { abort "$slice is not a rop_slice" }
  set inside($slice) 0
}
foreach cell $leaf_cells {
  if {[regexp {^(u_slice\d)/} [get_full_name $cell] -> slice] && [info exists inside($slice)]} {
    incr inside($slice)
  }
}
foreach slice $slices {
  if {$inside($slice) == 0 || $inside($slice) != $inside([lindex $slices 0])} {
    abort "slice copies hold [lmap slice $slices {set inside($slice)}] cells"
  }
}
puts "session  [llength $leaf_cells] cells, $inside([lindex $slices 0]) in each slice copy"

read_spef $top_spef
foreach slice $slices {
  read_spef -path $slice $slice_spef
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Read after the parasitics, because the SDC places the port budgets at the
# mean clock arrival of the built tree.
set ::clock_tree_built 1
read_sdc $top_sdc
set_propagated_clock [all_clocks]

# OpenSTA passes no clock edge through an ICG whose SE is held at 1, which
# leaves every slice register untimed in shift mode. The constant is moved
# from the scan_en port to the SE pins of the scan flops, and the clock gates'
# test enable is left free, so that the gated clocks run as on silicon.
if {$mode eq "shift"} {
  set scan_enables {}
  foreach cell $leaf_cells {
    if {[string match SDFH* [get_property $cell ref_name]]} {
      lappend scan_enables [get_pins -of_objects $cell -filter "lib_pin_name == SE"]
    }
  }
  if {![llength $scan_enables]} { abort "no scan flop found" }
  unset_case_analysis [get_ports scan_en]
  set_case_analysis 1 $scan_enables
  puts "session  scan_en held at 1 on [llength $scan_enables] scan flop SE pins, clock gates left free"
}

# ----------------------------------------------------------------------------
# Timing update
# ----------------------------------------------------------------------------

sta::worst_slack_cmd max

# Clock arrival of a rising edge at a register clock pin, in ps, taken over
# the paths that reach it; empty where no edge of the clock arrives.
proc clock_arrival {pin clock side} {
  set vertex [lindex [$pin vertices] 0]
  set edge_time [[sta::find_clock $clock] time rise]
  set found ""
  set paths [$vertex path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock (?:prop|ideal)\)} [$path tag] -> name] || $name ne $clock} continue
    set time [sta::time_sta_ui [expr {[$path arrival] - $edge_time}]]
    if {$found eq "" || ($side eq "max" && $time > $found) || ($side eq "min" && $time < $found)} {
      set found $time
    }
  }
  $paths finish
  return $found
}

# ----------------------------------------------------------------------------
# Report procedures
# ----------------------------------------------------------------------------

set failures 0

proc verdict {ok item detail} {
  puts [format "%-4s %-30s %s" [expr {$ok ? "ok" : "MISS"}] $item $detail]
  if {!$ok} {
    incr ::failures
  }
}

proc finish {check} {
  if {$::failures} {
    puts "$check FAIL ($::failures misses, $::corner corner, $::mode mode)"
    exit 1
  }
  puts "$check PASS ($::corner corner, $::mode mode)"
  exit 0
}
