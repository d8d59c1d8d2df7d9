# ============================================================================
# handoff_read_views.tcl : hand-off LEF and Liberty read by OpenROAD
# ============================================================================

source flow/common/session.tcl

set check_name handoff_read_views
source scripts/handoff_verdicts.tcl

set handoff [setting HANDOFF_DIR build/handoff]
set levels  {rop_slice kewanee_rop}
set netlist [setting HANDOFF_KEWANEE_ROP_NETLIST $handoff/kewanee_rop/kewanee_rop.v]
set inputs  [list $netlist]
foreach level $levels {
  set key [string toupper $level]
  set lef($level) [setting HANDOFF_${key}_LEF $handoff/$level/$level.lef]
  lappend inputs $lef($level)
  foreach corner {slow fast} {
    set lib($level,$corner) [setting HANDOFF_${key}_LIB_[string toupper $corner] $handoff/$level/${level}_$corner.lib]
    lappend inputs $lib($level,$corner)
  }
}
foreach file $inputs {
  if {![file readable $file]} { abort "input $file is missing" }
}

# ----------------------------------------------------------------------------
# Views as integration reads them
# ----------------------------------------------------------------------------

# The top netlist is linked against the slice's abstract and timing views,
# as the top's own build links it, and the top's views are read beside it.
load_corners {slow fast}
foreach level $levels {
  foreach corner {slow fast} {
    read_liberty -corner $corner $lib($level,$corner)
  }
}

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach level $levels {
  read_lef $lef($level)
}

read_verilog $netlist
if {[catch {link_design kewanee_rop} message]} { abort "kewanee_rop does not link: $message" }
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Procedures
# ----------------------------------------------------------------------------

proc find_master {name} {
  foreach library [[ord::get_db] getLibs] {
    set master [$library findMaster $name]
    if {$master ne "NULL" && $master ne ""} {
      return $master
    }
  }
  return ""
}

# Signal pins as a sorted list of {name direction}.
proc lef_pins {master} {
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    lappend pins [list [$mterm getName] [string tolower [$mterm getIoType]]]
  }
  return [lsort -index 0 $pins]
}

proc supply_pins {master} {
  set names {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      lappend names [$mterm getName]
    }
  }
  return [lsort $names]
}

# write_timing_model lists the supplies as plain inputs, without pg_pin
# groups, so they are set apart by the LEF's supply names.
proc liberty_pins {cell supplies} {
  set pins {}
  foreach pin [get_lib_pins -quiet -of_objects $cell] {
    if {[$pin is_bus] || [get_property $pin name] in $supplies} continue
    lappend pins [list [get_property $pin name] [get_property $pin direction]]
  }
  return [lsort -index 0 $pins]
}

proc liberty_supplies {cell supplies} {
  set names {}
  foreach pin [get_lib_pins -quiet -of_objects $cell] {
    if {[get_property $pin name] in $supplies} {
      lappend names "[get_property $pin name] ([get_property $pin direction])"
    }
  }
  return $names
}

proc port_pins {block} {
  set pins {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    lappend pins [list [$bterm getName] [string tolower [$bterm getIoType]]]
  }
  return [lsort -index 0 $pins]
}

# The first few names that one list holds and the other does not.
proc difference {first second} {
  set only {}
  foreach item $first {
    if {$item ni $second} {
      lappend only [join $item " "]
    }
  }
  foreach item $second {
    if {$item ni $first} {
      lappend only [join $item " "]
    }
  }
  return [lrange $only 0 4]
}

# ----------------------------------------------------------------------------
# Abstracts and timing views
# ----------------------------------------------------------------------------

foreach level $levels {
  set master [find_master $level]
  if {$master eq ""} {
    verdict 0 "lef $level" "no macro $level in $lef($level)"
    continue
  }
  set pins($level) [lef_pins $master]
  set supplies [supply_pins $master]
  verdict [expr {[$master getType] eq "BLOCK" && [llength $pins($level)] > 0}] "lef $level" \
    [format "%s, %.3f x %.3f um, %d signal pins" [$master getType] \
      [expr {[$master getWidth] / 1000.0}] [expr {[$master getHeight] / 1000.0}] [llength $pins($level)]]

  foreach corner {slow fast} {
    set cell [get_lib_cells -quiet ${level}_$corner/$level]
    if {$cell eq ""} {
      verdict 0 "liberty $level $corner" "no cell $level in library ${level}_$corner"
      continue
    }
    set found [liberty_pins $cell $supplies]
    set clock [get_lib_pins -quiet ${level}_$corner/$level/clk]
    set clocked [expr {$clock ne "" && [get_property $clock is_register_clock]}]
    set detail [expr {$found eq $pins($level) ? "[llength $found] signal pins equal the LEF's by name and direction"
                                              : "signal pins differ from the LEF: [difference $found $pins($level)]"}]
    append detail ", clk [expr {$clocked ? {clocks the arcs} : {is no register clock}}]"
    append detail ", supplies as pins: [expr {[llength [liberty_supplies $cell $supplies]] ? [join [liberty_supplies $cell $supplies] {, }] : {none}}]"
    verdict [expr {$found eq $pins($level) && $clocked}] "liberty $level $corner" $detail
  }
}

# ----------------------------------------------------------------------------
# Top netlist
# ----------------------------------------------------------------------------

set ports [port_pins $block]
verdict [expr {[info exists pins(kewanee_rop)] && $ports eq $pins(kewanee_rop)}] "netlist kewanee_rop ports" \
  "[llength $ports] ports against the LEF's [expr {[info exists pins(kewanee_rop)] ? [llength $pins(kewanee_rop)] : 0}]\
   [expr {[info exists pins(kewanee_rop)] ? [difference $ports $pins(kewanee_rop)] : {}}]"

# Every master of the netlist must have a timing view at both corners,
# except the taps, which carry no timing.
set masters {}
set copies  {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  dict incr masters $name
  if {$name eq "rop_slice"} {
    lappend copies [$inst getName]
  }
}
set missing {}
dict for {name count} $masters {
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
  set views [llength [get_lib_cells -quiet */$name]]
  if {$views != 2} {
    lappend missing "$name ($views views)"
  }
}
verdict [expr {![llength $missing]}] "netlist kewanee_rop masters" \
  "[dict size $masters] masters, [llength $missing] without one view at each corner [lrange $missing 0 4]"
verdict [expr {[llength $copies] == 4}] "netlist kewanee_rop slice copies" "[lsort $copies] linked to rop_slice"

# Every copy must have its clk connected.
set unconnected {}
foreach name $copies {
  set inst [$block findInst $name]
  set clock_net [[$inst findITerm clk] getNet]
  if {$clock_net eq "NULL" || $clock_net eq ""} {
    lappend unconnected "$name/clk"
  }
}
verdict [expr {![llength $unconnected]}] "netlist kewanee_rop slice clocks" \
  "[expr {[llength $copies] - [llength $unconnected]}] of [llength $copies] copies have clk connected"

if {$failures} {
  puts "handoff_read_views FAIL ($failures misses)"
  exit 1
}
puts "handoff_read_views PASS"
exit 0
