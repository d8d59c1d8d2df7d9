# ============================================================================
# check_floorplan.tcl : placed slice against floorplan and scan targets
# ============================================================================

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

set target_utilization  0.54
set utilization_margin  0.005
set min_pin_channel     8.0
set flush_margin        0.1
set max_chain_length    500
set slice_chains        12
set slice_top_layer     M5
set slice_layers        {M1 M2 M3 M4 M5}
set column_order        {store_bank1 store_bank0 park order_list}

set failures 0

proc miss {message} {
  puts "MISS $message"
  incr ::failures
}

proc pass {message} {
  puts "ok   $message"
}

proc check {condition message} {
  if {[uplevel 1 [list expr $condition]]} {
    pass $message
  } else {
    miss $message
  }
}

proc finish {} {
  if {$::failures} {
    puts "check_floorplan: $::failures misses"
    exit 1
  }
  puts "check_floorplan: all targets met"
  exit 0
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/rop_slice/place.odb"}]
set settings [expr {[info exists ::env(CHECK_SETTINGS)] ? $::env(CHECK_SETTINGS) : "flow/rop_slice/settings.tcl"}]

foreach file [list $database $settings] {
  if {![file readable $file]} {
    miss "input $file is missing"
    finish
  }
}

source $settings
read_db $database

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

# ----------------------------------------------------------------------------
# Flow settings
# ----------------------------------------------------------------------------

check {abs($core_utilization - $target_utilization) < 1e-6} \
  "starting utilization setting $core_utilization is $target_utilization"
check {$macro_channel >= $min_pin_channel} \
  "pin channel setting $macro_channel um is at least $min_pin_channel um"
check {$scan_chains == $slice_chains} \
  "scan chain setting $scan_chains is $slice_chains"
check {$scan_chain_limit <= $max_chain_length} \
  "scan chain limit $scan_chain_limit is at most $max_chain_length"
check {[lindex $signal_layers 1] in $slice_layers && [lindex $signal_layers 0] in $slice_layers} \
  "signal layers $signal_layers lie within M1 to $slice_top_layer"
check {$grid_top_layer in $slice_layers} \
  "grid top layer $grid_top_layer lies within M1 to $slice_top_layer"
check {$pin_layer in $slice_layers} \
  "pin layer $pin_layer lies within M1 to $slice_top_layer"
check {[lmap {column master pattern} $macro_columns {set column}] eq $column_order} \
  "macro columns are set west to east as $column_order"

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

set property [odb::dbDoubleProperty_find $block synth_cell_area_um2]
if {$property eq "NULL"} {
  miss "database holds no synthesized cell area"
  finish
}
set synth_area [$property getValue]

set macros      {}
set macro_area  0.0
set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } else {
    set placed_area [expr {$placed_area + $area}]
  }
}

set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set starting  [expr {($synth_area + $macro_area) / $core_area}]
set placed    [expr {($placed_area + $macro_area) / $core_area}]

check {abs($starting - $target_utilization) <= $utilization_margin} \
  [format "starting utilization %.2f%% from %.1f um2 of synthesized cells is within %.1f points of %.0f%%" \
    [expr {100 * $starting}] $synth_area [expr {100 * $utilization_margin}] [expr {100 * $target_utilization}]]
puts [format "info placed utilization %.2f%%" [expr {100 * $placed}]]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

check {[llength $macros] == 8} "[llength $macros] macros are placed, 8 expected"

set columns {}
foreach inst $macros {
  set found ""
  foreach {column master pattern} $macro_columns {
    if {[[$inst getMaster] getName] eq $master && [regexp $pattern [$inst getName]] \
        && (![dict exists $columns $column] || [llength [dict get $columns $column]] < 2)} {
      set found $column
      break
    }
  }
  if {$found eq ""} {
    miss "macro [$inst getName] belongs to no column"
    continue
  }
  dict lappend columns $found $inst
}

# Pins face east when every signal pin of the macro lies on its east edge.
foreach inst $macros {
  set box [$inst getBBox]
  set west_pins 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
      continue
    }
    if {[[$iterm getBBox] xMax] < [$box xMax] - round(0.1 * $dbu)} {
      incr west_pins
    }
  }
  check {$west_pins == 0} "macro [$inst getName] ([$inst getOrient]) has all pins on its east edge"
  check {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} "macro [$inst getName] is fixed"
}

set previous_east ""
foreach column $column_order {
  if {![dict exists $columns $column] || [llength [dict get $columns $column]] != 2} {
    miss "column $column holds two macros"
    continue
  }
  set pair  [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} [dict get $columns $column]]
  set south [[lindex $pair 0] getBBox]
  set north [[lindex $pair 1] getBBox]

  check {[$south xMin] == [$north xMin]} "column $column is aligned"
  check {[um [expr {[$south yMin] - [$core yMin]}]] <= $flush_margin} \
    "column $column south macro is flush with the south core edge"
  check {[um [expr {[$core yMax] - [$north yMax]}]] <= $flush_margin} \
    "column $column north macro is flush with the north core edge"

  set west [expr {min([$south xMin], [$north xMin])}]
  set east [expr {max([$south xMax], [$north xMax])}]
  if {$previous_east ne ""} {
    check {$west > $previous_east} "column $column lies east of the column before it"
    check {[um [expr {$west - $previous_east}]] >= $min_pin_channel} \
      [format "pin channel west of %s is %.2f um" $column [um [expr {$west - $previous_east}]]]
  }
  set previous_east $east
}
if {$previous_east ne ""} {
  check {[um [expr {[$core xMax] - $previous_east}]] >= $min_pin_channel} \
    [format "pin channel east of the last column is %.2f um" [um [expr {[$core xMax] - $previous_east}]]]
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

set halo [expr {round($macro_halo * $dbu) - 1}]
set keepouts [lmap inst $macros {
  set box [$inst getBBox]
  list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
       [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}]

proc overlaps {box keepout} {
  lassign $keepout x0 y0 x1 y1
  return [expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}]
}

set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  foreach keepout $keepouts {
    if {[overlaps [$inst getBBox] $keepout]} {
      incr intruders
      break
    }
  }
}
check {$intruders == 0} "no cell lies within $macro_halo um of a macro ($intruders do)"

set row_intruders 0
foreach row [$block getRows] {
  foreach keepout $keepouts {
    if {[overlaps [$row getBBox] $keepout]} {
      incr row_intruders
      break
    }
  }
}
check {$row_intruders == 0} "no row runs within $macro_halo um of a macro ($row_intruders do)"

# ----------------------------------------------------------------------------
# Pins and layers
# ----------------------------------------------------------------------------

set off_edge {}
set high_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box xMax] != [$die xMax]} {
        lappend off_edge [$bterm getName]
      }
      if {[[$box getTechLayer] getName] ni $slice_layers} {
        lappend high_pins [$bterm getName]
      }
    }
  }
}
check {[llength $off_edge] == 0} "every signal pin lies on the east edge ([llength $off_edge] do not)"
check {[llength $high_pins] == 0} "every signal pin lies on M1 to $slice_top_layer ([llength $high_pins] do not)"

set high_wires 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} {
        set layer [$wire getTechLayer]
      } elseif {[$wire getTechVia] ne "NULL"} {
        set layer [[$wire getTechVia] getTopLayer]
      } else {
        set layer [[$wire getBlockVia] getTopLayer]
      }
      if {[$layer getName] ni $slice_layers} {
        incr high_wires
      }
    }
  }
}
check {$high_wires == 0} "no grid shape lies above $slice_top_layer ($high_wires do)"


# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Buffers that repair puts on a chain are passed through.
proc chain_successor {net} {
  set pending [list $net]
  set found {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI" && [string match SDF* $master]} {
        lappend found [list flop $inst]
      } elseif {[$iterm isInputSignal] && [regexp {^(BUF|HB)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        foreach input [$driver getITerms] {
          if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} {
            set next [$input getNet]
          }
        }
      }
    }
    set net $next
  }
  return ""
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
check {$scan_flops > 0} "$scan_flops scan flops are placed"

set chained 0
set visited [dict create]
for {set chain 0} {$chain < $slice_chains} {incr chain} {
  set bterm [$block findBTerm scan_in\[$chain\]]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    miss "scan_in\[$chain\] is missing or unconnected"
    continue
  }

  set net    [$bterm getNet]
  set length 0
  set roots  {}
  set last   ""
  set ending ""
  while {$length <= $scan_flops} {
    set next [chain_successor $net]
    if {[llength $next] != 1} {
      miss "chain $chain forks or stops after $length flops ([llength $next] successors)"
      break
    }
    lassign [lindex $next 0] kind object
    if {$kind eq "port"} {
      set ending $object
      break
    }
    if {[dict exists $visited $object]} {
      miss "chain $chain meets flop [$object getName] a second time"
      break
    }
    dict set visited $object 1
    incr length
    set last $object
    set root [clock_root $object]
    if {$root ni $roots} {
      lappend roots $root
    }
    set net [[$object findITerm QN] getNet]
  }
  incr chained $length

  check {$ending eq "scan_out\[$chain\]"} "chain $chain ends on scan_out\[$chain\] ($ending)"
  check {$length <= $max_chain_length} "chain $chain holds $length flops, at most $max_chain_length"
  check {[llength $roots] == 1 && [lindex $roots 0] ne ""} "chain $chain runs on one clock domain ($roots)"
  if {$last ne ""} {
    set synchronizer 0
    foreach pattern $scan_last_avoid {
      if {[regexp $pattern [$last getName]]} {
        set synchronizer 1
      }
    }
    check {!$synchronizer} "chain $chain does not end on a synchronizer first stage"
  }
}
check {$chained == $scan_flops} "every scan flop is on a chain ($chained of $scan_flops)"

set loose_enables 0
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm SE] getNet]
  for {set depth 0} {$depth < 256 && $net ne "NULL" && ![llength [$net getBTerms]]} {incr depth} {
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
        set next [[[$iterm getInst] findITerm A] getNet]
      }
    }
    set net $next
  }
  if {$net eq "NULL" || ![llength [$net getBTerms]] || [[lindex [$net getBTerms] 0] getName] ne "scan_en"} {
    incr loose_enables
  }
}
check {$loose_enables == 0} "every scan flop takes its enable from scan_en ($loose_enables do not)"

finish
