# ============================================================================
# scan_insert.tcl : scan flop swap and chain stitching by odb
# ============================================================================

# ----------------------------------------------------------------------------
# Flop swap
# ----------------------------------------------------------------------------

# Every DFFHQN and DFFLQN becomes the SDFH or SDFL of the same drive and
# threshold voltage, with its scan enable on the given port. A flop of any
# other kind has no scan twin, and the swap stops on it.
proc scan_swap {enable_port} {
  set db    [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [[$block findBTerm $enable_port] getNet]

  set swapped 0
  foreach inst [$block getInsts] {
    set old_master [[$inst getMaster] getName]
    if {[regexp {^DFF([HL])QNx([123])_ASAP7_75t_(L|R|SL)$} $old_master -> edge drive vt]} {
      set master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_${vt}]
    } elseif {[regexp {^DFF} $old_master]} {
      error "scan_swap: [$inst getName] is a $old_master, which has no scan twin"
    } else {
      continue
    }

    set name   [$inst getName]
    set status [$inst getPlacementStatus]
    lassign [$inst getLocation] x y
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }

    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$inst findITerm $pin] connect $net
      }
    }
    [$inst findITerm SE] connect $enable_net
    if {$status ne "NONE"} {
      $inst setLocation $x $y
      $inst setPlacementStatus $status
    }
    incr swapped
  }

  puts "scan_swap: $swapped flops swapped for scan flops"
  return $swapped
}

# ----------------------------------------------------------------------------
# Clock domain of a flop
# ----------------------------------------------------------------------------

# Walks back from a clock pin through buffers, inverters and clock gates to
# a port. The result is the port name, with a trailing ~ where the edge that
# reaches the flop is inverted.
proc scan_clock_domain {inst} {
  set inverted [string match SDFL* [[$inst getMaster] getName]]
  set net [[$inst findITerm CLK] getNet]

  for {set depth 0} {$depth < 64} {incr depth} {
    set ports [$net getBTerms]
    if {[llength $ports]} {
      return [expr {$inverted ? "[[lindex $ports 0] getName]~" : [[lindex $ports 0] getName]}]
    }

    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      error "scan_clock_domain: clock net [$net getName] of [$inst getName] has no driver"
    }

    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$driver findITerm A] getNet]
      if {[string match *INV* $master]} {
        set inverted [expr {!$inverted}]
      }
    } else {
      error "scan_clock_domain: clock of [$inst getName] passes $master [$driver getName]"
    }
  }
  error "scan_clock_domain: clock of [$inst getName] is deeper than 64 cells"
}

# ----------------------------------------------------------------------------
# Chain stitching
# ----------------------------------------------------------------------------

# The plan lists, for each clock domain, its scan inputs and outputs in
# order. Flops are cut into one horizontal band per chain, and each chain
# runs west along the lower half of its band and back east along the upper
# half, so that both ends lie near the east edge. The SDFH output is QN, so
# every chain inverts at each flop. A flop whose name matches an avoid
# pattern (a synchronizer's first stage) never ends a chain.
proc scan_stitch {plan limit avoid} {
  set block [ord::get_db_block]

  set domains {}
  foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      lassign [$inst getLocation] x y
      dict lappend domains [scan_clock_domain $inst] [list $inst $x $y]
    }
  }

  foreach domain [dict keys $domains] {
    if {![dict exists $plan $domain]} {
      error "scan_stitch: [llength [dict get $domains $domain]] flops on $domain, which has no chains"
    }
  }

  set lengths {}
  dict for {domain ports} $plan {
    lassign $ports inputs outputs
    set flops [expr {[dict exists $domains $domain] ? [dict get $domains $domain] : {}}]
    set count [llength $inputs]
    if {[llength $flops] > $count * $limit} {
      error "scan_stitch: [llength $flops] flops on $domain exceed $count chains of $limit"
    }

    set flops [lsort -integer -index 2 $flops]
    set start 0
    for {set chain 0} {$chain < $count} {incr chain} {
      set end  [expr {([llength $flops] * ($chain + 1)) / $count}]
      set band [lrange $flops $start [expr {$end - 1}]]
      set half [expr {[llength $band] / 2}]
      set start $end

      set order [concat \
        [lsort -integer -decreasing -index 1 [lrange $band 0 [expr {$half - 1}]]] \
        [lsort -integer -increasing -index 1 [lrange $band $half end]]]
      set order [lmap entry $order {lindex $entry 0}]

      for {set last [expr {[llength $order] - 1}]} {$last > 0} {incr last -1} {
        set avoided 0
        foreach pattern $avoid {
          if {[regexp $pattern [[lindex $order $last] getName]]} {
            set avoided 1
          }
        }
        if {!$avoided} {
          break
        }
      }
      if {$last != [llength $order] - 1} {
        set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]
      }

      scan_connect $order [lindex $inputs $chain] [lindex $outputs $chain]
      lappend lengths [llength $order]
    }
  }

  puts "scan_stitch: chains of [join $lengths {, }] flops"
  return $lengths
}

# One chain, from its input port through the flops to its output port. The
# output port leaves its old driver, which is removed with whatever fed only it.
proc scan_connect {flops input output} {
  set block [ord::get_db_block]

  set in_port [$block findBTerm $input]
  set net [$in_port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $input]
    $in_port connect $net
  }

  foreach inst $flops {
    [$inst findITerm SI] connect $net
    set qn  [$inst findITerm QN]
    set net [$qn getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block [$inst getName]_scan]
      $qn connect $net
    }
  }

  set out_port [$block findBTerm $output]
  set old_net [$out_port getNet]
  $out_port disconnect
  $out_port connect $net

  scan_remove_dead $old_net
}

# Synthesis drives a tied-off output through a tie cell and often a buffer.
# Left in place, the buffer keeps the port's net name and the netlist then
# gives the port two drivers, so the whole unloaded cone is removed.
proc scan_remove_dead {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set drivers {}
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        return
      }
      lappend drivers [$iterm getInst]
    }

    set next "NULL"
    foreach inst $drivers {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          set next [$iterm getNet]
        }
      }
      odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    set net $next
  }
}
