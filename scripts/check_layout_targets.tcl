# ============================================================================
# check_layout_targets.tcl : SLVT, utilization, channels and chains per level
# ============================================================================

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set failures 0

proc verdict {ok item detail} {
  puts [format "%-4s %-30s %s" [expr {$ok ? "ok" : "MISS"}] $item $detail]
  if {!$ok} {
    incr ::failures
  }
}

proc abort {message} {
  puts "FAIL $message"
  exit 1
}

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

set slvt_limit         0.32
set target_utilization 0.54
set utilization_margin 0.005
set channel_limit      10.0
set chain_limit        500

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

set level [setting CHECK_LEVEL rop_slice]
if {$level ni {rop_slice kewanee_rop}} { abort "level $level is unknown" }

set database [setting CHECK_DB       build/$level/final.odb]
set synth_db [setting CHECK_SYNTH_DB build/rop_slice/synth.odb]
set slice_db [setting CHECK_SLICE_DB build/rop_slice/final.odb]

set inputs [list $database]
if {$level eq "rop_slice"} {
  lappend inputs $synth_db
} else {
  lappend inputs $slice_db
}
foreach file $inputs {
  if {![file readable $file]} { abort "input $file is missing" }
}

puts "level    $level"
puts "database $database"

# ----------------------------------------------------------------------------
# Cell census
# ----------------------------------------------------------------------------

# Taps, fillers and decaps are physical only and are not counted as cells.
proc is_physical {master} {
  return [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]
}

proc census {block} {
  set cells 0
  set slvt  0
  set area  0.0
  set macro_area 0.0
  set dbu [[$block getTech] getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $size}]
      continue
    }
    if {[is_physical $master]} continue
    incr cells
    set area [expr {$area + $size}]
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  return [list $cells $slvt $area $macro_area]
}

# Each database is read into a database of its own, so that the slice and
# the top can be counted in one session.
proc load {file} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  set chip [$db getChip]
  if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} { abort "$file holds no block" }
  return [$chip getBlock]
}

set block [load $database]
set dbu   [[$block getTech] getDbUnitsPerMicron]
lassign [census $block] cells slvt cell_area macro_area
if {$cells == 0} { abort "$database holds no standard cells" }

set share [expr {double($slvt) / $cells}]
verdict [expr {$share <= $slvt_limit}] "SLVT share, $level" \
  [format "%.1f%% (%d of %d cells), limit %.0f%%" [expr {100 * $share}] $slvt $cells [expr {100 * $slvt_limit}]]

if {$level eq "kewanee_rop"} {
  set slices 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "rop_slice"} {
      incr slices
    }
  }
  lassign [census [load $slice_db]] slice_cells slice_slvt
  set all_cells [expr {$cells + $slices * $slice_cells}]
  set all_slvt  [expr {$slvt + $slices * $slice_slvt}]
  set share [expr {double($all_slvt) / $all_cells}]
  verdict [expr {$slices == 4 && $share <= $slvt_limit}] "SLVT share, assembled block" \
    [format "%.1f%% (%d of %d cells, %d slices)" [expr {100 * $share}] $all_slvt $all_cells $slices]
}

# ----------------------------------------------------------------------------
# Starting utilization
# ----------------------------------------------------------------------------

# The partition core was sized from the synthesized netlist, so its cells
# are counted from that netlist and set against the final core.
if {$level eq "rop_slice"} {
  lassign [census [load $synth_db]] synth_cells synth_slvt synth_area
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set starting [expr {($synth_area + $macro_area) / $core_area}]
  verdict [expr {abs($starting - $target_utilization) <= $utilization_margin}] "starting utilization" \
    [format "%.2f%% (%.0f um2 synthesized, %.0f um2 macros, core %.0f um2), target %.0f%%" \
      [expr {100 * $starting}] $synth_area $macro_area $core_area [expr {100 * $target_utilization}]]
  puts [format "info final utilization %.2f%%" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
}

# ----------------------------------------------------------------------------
# Channels between partitions
# ----------------------------------------------------------------------------

# The slices of each pair face each other north and south across a channel.
# West and east are parted by the spine strip, which is no channel.
if {$level eq "kewanee_rop"} {
  foreach {south north} {u_slice0 u_slice2 u_slice1 u_slice3} {
    set lower [$block findInst $south]
    set upper [$block findInst $north]
    if {$lower eq "NULL" || $upper eq "NULL"} {
      verdict 0 "channel $south $north" "instance missing"
      continue
    }
    set lower_box [$lower getBBox]
    set upper_box [$upper getBBox]
    set overlap [expr {min([$lower_box xMax], [$upper_box xMax]) - max([$lower_box xMin], [$upper_box xMin])}]
    set gap [expr {double([$upper_box yMin] - [$lower_box yMax]) / $dbu}]
    verdict [expr {$overlap > 0 && $gap >= 0 && $gap <= $channel_limit}] "channel $south $north" \
      [format "%.2f um, limit %.0f um, facing over %.2f um" $gap $channel_limit [expr {double($overlap) / $dbu}]]
  }
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

proc is_repeater {inst} {
  return [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]
}

# Next stop on a chain from a net: a scan flop's SI, a slice scan input, or
# a port. Repeaters on the way are passed through.
proc chain_next {net target} {
  set nets [list $net]
  set found {}
  for {set depth 0} {$depth < 16 && [llength $nets]} {incr depth} {
    set next_nets {}
    foreach net $nets {
      foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $target} {
          lappend found [list port $bterm]
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set pin  [[$iterm getMTerm] getName]
        if {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
          lappend found [list slice $iterm]
        } elseif {$pin eq "SI"} {
          lappend found [list flop $inst]
        } elseif {[is_repeater $inst]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next_nets [$output getNet]
            }
          }
        }
      }
    }
    set nets $next_nets
  }
  return $found
}

# The clock domain of a flop is the port that its clock pin leads back to,
# through the tree's buffers, inverters and clock gates.
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set source [$driver getInst]
    set input "NULL"
    foreach pin {A CLK} {
      if {[$source findITerm $pin] ne "NULL"} {
        set input [$source findITerm $pin]
        break
      }
    }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return ""
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SI] ne "NULL"} {
    incr scan_flops
  }
}

set chains {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
    lappend chains $index
  }
}
set chains [lsort -integer $chains]
if {![llength $chains]} { abort "$database has no scan_in port" }

set chained    0
set longest    0
set visited    [dict create]
set slice_hops 0
foreach chain $chains {
  set target "scan_out\[$chain\]"
  set net    [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set ports  {}
  set hops   {}
  set ending ""
  while {$net ne "NULL" && $length <= $scan_flops} {
    set next [chain_next $net $target]
    if {[llength $next] != 1} {
      set ending "[llength $next] successors after $length flops"
      break
    }
    lassign [lindex $next 0] kind object
    if {$kind eq "port"} {
      set ending $target
      break
    }
    if {$kind eq "slice"} {
      # A slice chain is counted at its own level. Its output must lead
      # on to the port of the same chain.
      set slice [$object getInst]
      regexp {\[(\d+)\]} [[$object getMTerm] getName] -> bit
      set output [$slice findITerm "scan_out\[$bit\]"]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        set ending "[$slice getName] scan_out\[$bit\] unconnected"
        break
      }
      set expected [format "u_slice%d/%d" [expr {$chain / 12}] [expr {$chain % 12}]]
      if {"[$slice getName]/$bit" ne $expected} {
        set ending "[$slice getName] scan_in\[$bit\], expected $expected"
        break
      }
      incr slice_hops
      lappend hops "[$slice getName] chain $bit"
      set net [$output getNet]
      continue
    }
    if {[dict exists $visited $object]} {
      set ending "flop [$object getName] met twice"
      break
    }
    dict set visited $object 1
    incr length
    set port [clock_port $object]
    if {$port ni $ports} {
      lappend ports $port
    }
    set net [[$object findITerm QN] getNet]
  }
  incr chained $length
  set longest [expr {max($longest, $length)}]
  set ok [expr {$ending eq $target && $length <= $chain_limit && ($length > 0 || [llength $hops])
                && [llength $ports] <= 1 && "" ni $ports}]
  set detail "$length flops, domain [expr {[llength $ports] ? $ports : {none}}], ends on $ending"
  if {[llength $hops]} {
    set detail "through [join $hops {, }], ends on $ending"
  }
  verdict $ok "chain $chain" $detail
}

verdict [expr {$chained == $scan_flops}] "scan flops on chains" "$chained of $scan_flops"
verdict [expr {$longest <= $chain_limit}] "longest chain" "$longest flops, limit $chain_limit"
if {$level eq "kewanee_rop"} {
  verdict [expr {$slice_hops == 48}] "slice chains reached" "$slice_hops of 48"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$failures} {
  puts "check_layout_targets FAIL ($failures misses, $level)"
  exit 1
}
puts "check_layout_targets PASS ($level)"
exit 0
