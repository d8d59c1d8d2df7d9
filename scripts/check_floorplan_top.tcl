# ============================================================================
# check_floorplan_top.tcl : floorplan and scan targets of the placed top
# ============================================================================

source $::env(KEWANEE_ROP_ROOT)/flow/kewanee_rop/settings.tcl

set database [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$::env(KEWANEE_ROP_BUILD)/place.odb"}]
if {![file exists $database]} {
  puts "FAIL database $database is missing"
  exit 1
}
read_db $database

set block    [ord::get_db_block]
set failures 0

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc verdict {ok item detail} {
  global failures
  puts [format "%-4s %-28s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $detail]
  if {!$ok} {
    incr failures
  }
}

# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------

set aspect_range   {1.3 1.5}
set channel_limit  10.0
# The spine is at least the flow's minimum and no wider than the 1.38:1
# aspect makes it with the two-row slices (75.2 um).
set spine_range    {20.0 76.0}
set die_area_limit 70000.0
set fanout_limit   15.0
set chain_limit    500
set corner_reach   40.0
set spine_chains   8
set top_layer      7

set orientations {u_slice0 R0 u_slice1 MY u_slice2 MX u_slice3 R180}

# ----------------------------------------------------------------------------
# Die
# ----------------------------------------------------------------------------

set die        [$block getDieArea]
set die_width  [um [$die xMax]]
set die_height [um [$die yMax]]
set aspect     [expr {$die_width / $die_height}]
verdict [expr {$aspect >= [lindex $aspect_range 0] && $aspect <= [lindex $aspect_range 1]}] \
  aspect [format "%.3f (%.2f x %.2f um)" $aspect $die_width $die_height]
set die_area [expr {$die_width * $die_height}]
verdict [expr {$die_area <= $die_area_limit}] "die area" [format "%.0f um2 (at most %.0f)" $die_area $die_area_limit]

# ----------------------------------------------------------------------------
# Slices
# ----------------------------------------------------------------------------

set boxes {}
dict for {name orient} $orientations {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    verdict 0 "slice $name" "missing"
    continue
  }
  set box [$inst getBBox]
  dict set boxes $name [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  set inside [expr {[$box xMin] >= [$die xMin] && [$box yMin] >= [$die yMin] &&
                    [$box xMax] <= [$die xMax] && [$box yMax] <= [$die yMax]}]
  set fixed  [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
  verdict [expr {[$inst getOrient] eq $orient && $inside && $fixed}] "slice $name" \
    "[$inst getOrient] at [lrange [dict get $boxes $name] 0 1], status [$inst getPlacementStatus]"
}

# Channels between the two slices of each pair
if {[dict size $boxes] == 4} {
  foreach {south north} {u_slice0 u_slice2 u_slice1 u_slice3} {
    set gap [expr {[lindex [dict get $boxes $north] 1] - [lindex [dict get $boxes $south] 3]}]
    verdict [expr {$gap > 0 && $gap <= $channel_limit}] "channel $south $north" [format "%.2f um" $gap]
  }
  foreach {west east} {u_slice0 u_slice1 u_slice2 u_slice3} {
    set across [expr {[lindex [dict get $boxes $east] 0] - [lindex [dict get $boxes $west] 2]}]
    verdict [expr {$across >= [lindex $spine_range 0] && $across <= [lindex $spine_range 1]}] \
      "spine $west $east" [format "%.2f um apart (%.1f to %.1f)" $across {*}$spine_range]
  }
  set spine_lx [lindex [dict get $boxes u_slice0] 2]
  set spine_ux [lindex [dict get $boxes u_slice1] 0]
  set south_uy [lindex [dict get $boxes u_slice0] 1]
}

# ----------------------------------------------------------------------------
# Rows
# ----------------------------------------------------------------------------

set stray 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set in_south [expr {[um [$box yMax]] <= $south_uy}]
  set in_spine [expr {[um [$box xMin]] >= $spine_lx && [um [$box xMax]] <= $spine_ux}]
  if {!$in_south && !$in_spine} {
    incr stray
  }
}
verdict [expr {$stray == 0}] rows "$stray of [llength [$block getRows]] rows outside the strips"

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set spine_centre [expr {($spine_lx + $spine_ux) / 2}]
set misplaced {}
set high      {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0} {
    lappend misplaced "$name unplaced"
    continue
  }
  set box   [lindex [[lindex $bpins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set x     [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
  set y     [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
  if {[string range $layer 1 end] > $top_layer} {
    lappend high "$name on $layer"
  }

  if {[regexp {^(rast|shd)_} $name]} {
    set ok [expr {$y < 1.0 && abs($x - $spine_centre) <= $south_pin_span / 2 + 1.0 && $layer in $vertical_pin_layers}]
  } elseif {[regexp {^col_} $name]} {
    set ok [expr {$y > $die_height - 1.0 && abs($x - $spine_centre) <= $north_pin_span / 2 + 1.0}]
  } elseif {[regexp {^(apb_|clk$|rst_n$)} $name]} {
    set ok [expr {$y < 1.0 && $x <= $corner_reach}]
  } elseif {[regexp {^scan_} $name]} {
    set ok [expr {$x < 1.0 && $y <= $corner_reach}]
  } else {
    set ok 0
  }
  if {!$ok} {
    lappend misplaced "$name at [format %.2f,%.2f $x $y] on $layer"
  }
}
verdict [expr {[llength $misplaced] == 0}] "pin sides" \
  "[llength $misplaced] misplaced [lrange $misplaced 0 4]"
verdict [expr {[llength $high] == 0}] "pin layers" "[llength $high] above M$top_layer [lrange $high 0 4]"

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

set high_wires 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    incr high_wires
  }
}
verdict [expr {$high_wires == 0}] "signal special wires" "$high_wires found"

set mesh_layers {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        dict set mesh_layers [[$box getTechLayer] getName] 1
      }
    }
  }
}
verdict [expr {[dict exists $mesh_layers M8] && [dict exists $mesh_layers M9]}] "supply mesh" \
  "layers [lsort [dict keys $mesh_layers]]"

# ----------------------------------------------------------------------------
# Fan-out registers
# ----------------------------------------------------------------------------

# Each slice input is driven by a spine scan register within reach of the
# pin, through at most a few inverters and buffers.
set worst     0.0
set far       {}
set unplaced  0
dict for {name orient} $orientations {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL" || [$iterm getIoType] ne "INPUT"} continue
    if {[[$iterm getMTerm] getName] in {clk scan_en} || [string match scan_in* [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set driver ""
    for {set depth 0} {$depth < 8 && $driver eq ""} {incr depth} {
      set source ""
      foreach other [$net getITerms] {
        if {[$other getIoType] eq "OUTPUT"} {
          set source [$other getInst]
        }
      }
      if {$source eq ""} break
      if {[string match SDF* [[$source getMaster] getName]]} {
        set driver $source
      } elseif {[regexp {^(INV|BUF|HB)} [[$source getMaster] getName]]} {
        set net [[$source findITerm A] getNet]
      } else {
        break
      }
    }
    if {$driver eq ""} {
      lappend far "[$iterm getName] has no register behind it"
      continue
    }
    if {![[$driver getMaster] isBlock] && [$driver getPlacementStatus] eq "NONE"} {
      incr unplaced
      continue
    }
    lassign [$driver getLocation] dx dy
    set pin [$iterm getBBox]
    set distance [expr {abs([um [$pin xMin]] - [um $dx]) + abs([um [$pin yMin]] - [um $dy])}]
    set worst [expr {max($worst, $distance)}]
    if {$distance > $fanout_limit} {
      lappend far "[$iterm getName] [format %.1f $distance] um from [$driver getName]"
    }
  }
}
verdict [expr {[llength $far] == 0 && $unplaced == 0}] "fan-out registers" \
  [format "worst %.1f um, %d beyond %.0f um, %d unplaced %s" $worst [llength $far] $fanout_limit $unplaced [lrange $far 0 2]]

# ----------------------------------------------------------------------------
# Spine scan chains
# ----------------------------------------------------------------------------

# Each chain is followed from its input port through SI and QN to its
# output port. Port and repair buffers on the way are passed over.
proc chain_step {net target} {
  set nets [list $net]
  for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
    set next_nets {}
    foreach net $nets {
      if {[lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] $target] >= 0} {
        return [list end $net]
      }
      foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
          return [list flop [$iterm getInst]]
        }
      }
      foreach iterm [$net getITerms] {
        set master [[[$iterm getInst] getMaster] getName]
        if {[$iterm getIoType] eq "INPUT" && [regexp {^(BUF|HB)} $master]} {
          set out [[$iterm getInst] findITerm Y]
          if {[$out getNet] ne "NULL"} {
            lappend next_nets [$out getNet]
          }
        }
      }
    }
    set nets $next_nets
  }
  return {none {}}
}

set lengths {}
set broken  {}
for {set chain $spine_first_chain} {$chain <= $spine_apb_chain} {incr chain} {
  set net     [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set target  "scan_out\[$chain\]"
  set length  0
  set reached 0
  while {$net ne "NULL" && $length <= $chain_limit + 1} {
    lassign [chain_step $net $target] kind found
    if {$kind eq "end"} {
      set reached 1
      break
    } elseif {$kind eq "flop"} {
      incr length
      set net [[$found findITerm QN] getNet]
    } else {
      break
    }
  }
  lappend lengths $length
  if {!$reached || $length == 0 || $length > $chain_limit} {
    lappend broken "chain $chain: $length flops, output [expr {$reached ? {reached} : {not reached}}]"
  }
}
verdict [expr {[llength $broken] == 0 && [llength $lengths] == $spine_chains}] "spine chains" \
  "lengths $lengths $broken"

# ----------------------------------------------------------------------------
# Strip utilization
# ----------------------------------------------------------------------------

set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [um [$box dx]] * [um [$box dy]]}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
puts [format "INFO %-28s %.1f%% of %.0f um2 of rows" "strip utilization" \
  [expr {100.0 * $cell_area / $row_area}] $row_area]

if {$failures} {
  puts "check_floorplan_top: $failures failed"
  exit 1
}
puts "check_floorplan_top: all passed"
