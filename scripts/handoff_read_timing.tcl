# ============================================================================
# handoff_read_timing.tcl : hand-off netlist, SPEF and SDC read by sta
# ============================================================================

set check_name handoff_read_timing
source scripts/handoff_verdicts.tcl

set level   [setting HANDOFF_LEVEL ""]
set handoff [setting HANDOFF_DIR build/handoff]
if {$level ni {rop_slice kewanee_rop}} { abort "HANDOFF_LEVEL is neither rop_slice nor kewanee_rop" }

set folder          [file join $handoff $level]
set netlist         [setting HANDOFF_NETLIST        $folder/$level.v]
set sdc             [setting HANDOFF_SDC            $folder/$level.func.sdc]
set final_log       [setting HANDOFF_FINAL_LOG      ""]
set spef(slow)      [setting HANDOFF_SPEF_SLOW      $folder/${level}_slow.spef]
set spef(fast)      [setting HANDOFF_SPEF_FAST      $folder/${level}_fast.spef]
set slice_lib(slow) [setting HANDOFF_SLICE_LIB_SLOW $handoff/rop_slice/rop_slice_slow.lib]
set slice_lib(fast) [setting HANDOFF_SLICE_LIB_FAST $handoff/rop_slice/rop_slice_fast.lib]

# The final stage prints its slack with two decimals, so a difference up to
# half of the last digit is rounding.
set tolerance 0.005

if {![info exists ::env(FLOW_HOME)]} { abort "FLOW_HOME is not set" }
foreach file [list $netlist $sdc $final_log $spef(slow) $spef(fast)] {
  if {$file eq "" || ![file readable $file]} { abort "input '$file' is missing" }
}

# ----------------------------------------------------------------------------
# Figures of the final stage
# ----------------------------------------------------------------------------

set channel [open $final_log]
set text [read $channel]
close $channel
foreach side {max min} {
  set found [regexp -all -inline -line "^worst slack $side (-?\[0-9\]+\\.\[0-9\]+)$" $text]
  if {![llength $found]} { abort "$final_log has no line 'worst slack $side'" }
  set logged($side) [lindex $found end]
}

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# Two corners in one session, as in the final stage, whose figures are the
# worst over both.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
define_corners slow fast
suppress_msg 1111 1140 1212
foreach corner {slow fast} {
  set process [dict get {slow SS fast FF} $corner]
  foreach vt {LVT RVT SLVT} {
    foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_${group}_${vt}_${process}_nldm_$release
    }
  }
  if {$level eq "kewanee_rop"} {
    if {![file readable $slice_lib($corner)]} { abort "input $slice_lib($corner) is missing" }
    read_liberty -corner $corner $slice_lib($corner)
  }
}

# The register files ship a typical view only, read last because their time
# unit is the nanosecond and the first library sets the unit of the SDC.
foreach corner {slow fast} {
  read_liberty -corner $corner $lib_dir/fakeregfile_128x64.lib
  read_liberty -corner $corner $lib_dir/fakeregfile_64x64.lib
}
if {abs([sta::time_sta_ui 1e-12] - 1.0) > 1e-6} { abort "session time unit is not 1 ps" }

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

read_verilog $netlist
suppress_msg 198 199
if {[catch {link_design $level} message]} { abort "$level does not link: $message" }

set cells 0
set unknown {}
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical]} continue
  incr cells
  if {[get_property $cell liberty_cell] in {"" NULL}} {
    set master [get_property $cell ref_name]
    if {![regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
      dict incr unknown $master
    }
  }
}
verdict [expr {$cells > 0 && ![dict size $unknown]}] "netlist $level links" \
  "$cells cells, [dict size $unknown] masters other than taps without a timing view $unknown"

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

foreach corner {slow fast} {
  read_spef -corner $corner $spef($corner)
}

# A driver may lack parasitics only where nothing is loaded, such as an
# unused register file output.
set readback_dir [setting HANDOFF_READBACK_DIR $handoff/readback]
file mkdir $readback_dir
set annotation [file join $readback_dir ${level}_parasitics.txt]
report_parasitic_annotation -report_unannotated > $annotation
set channel [open $annotation]
set sections {}
set section ""
set loaded {}
set partial 0
set bare 0
foreach line [split [read $channel] "\n"] {
  if {[regexp {^Found \d+ unannotated} $line]} {
    set section whole
    lappend sections $section
  } elseif {[regexp {^Found \d+ partially} $line]} {
    set section partial
    lappend sections $section
  } elseif {[regexp {^ (\S+)$} $line -> name]} {
    if {$section eq "partial"} {
      incr partial
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq "" && [get_ports -quiet $name] ne ""} {
      set pin [sta::get_port_pin [get_ports $name]]
    }
    set loads 0
    if {$pin ni {"" NULL}} {
      set net [get_nets -quiet -of_objects $pin]
      if {$net ni {"" NULL}} {
        foreach other [get_pins -quiet -of_objects $net] {
          if {$other ne $pin && [get_property $other direction] eq "input"} {
            incr loads
          }
        }
      }
    }
    if {$loads} {
      lappend loaded $name
    } else {
      incr bare
    }
  } elseif {[string trim $line] ne ""} {
    abort "unparsed line in $annotation: $line"
  }
}
close $channel
if {$sections ne {whole partial}} { abort "$annotation lacks a section of report_parasitic_annotation" }
verdict [expr {![llength $loaded] && !$partial}] "spef $level annotation" \
  "[llength $loaded] loaded and $partial partly annotated drivers lack parasitics [lrange $loaded 0 3], $bare without loads"

# ----------------------------------------------------------------------------
# Constraints and slack
# ----------------------------------------------------------------------------

read_sdc $sdc

set coverage [file join $readback_dir ${level}_setup.txt]
check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks > $coverage
set channel [open $coverage]
set warnings [string trim [read $channel]]
close $channel
verdict [expr {$warnings eq ""}] "sdc $level coverage" \
  [expr {$warnings eq "" ? "no unclocked register, no unconstrained endpoint" : [lindex [split $warnings "\n"] 0]}]

set measured(max) [sta::time_sta_ui [sta::worst_slack_cmd max]]
set measured(min) [sta::time_sta_ui [sta::worst_slack_cmd min]]
foreach {side check} {max setup min hold} {
  set difference [expr {$measured($side) - $logged($side)}]
  verdict [expr {abs($difference) <= $tolerance}] "$level worst $check slack" \
    [format "%.2f ps read back, %.2f ps in the final stage, difference %.3f ps (tolerance %.3f ps)" \
      $measured($side) $logged($side) $difference $tolerance]
}

if {$failures} {
  puts "handoff_read_timing FAIL ($failures misses, $level)"
  exit 1
}
puts "handoff_read_timing PASS ($level)"
exit 0
