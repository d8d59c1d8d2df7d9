# ============================================================================
# eco_route.tcl : repair round on a routed database
# ============================================================================

# A round: eco_snapshot before the repairs (inside global_route
# -start_incremental), then eco_legalize, eco_clear_changed,
# global_route -end_incremental and eco_detailed_route.

# ----------------------------------------------------------------------------
# Threshold voltage swaps
# ----------------------------------------------------------------------------

# Only threshold voltages are swapped, by script, because repair_timing
# with the VT swap move alone stops on a segmentation fault. The flavours
# of a cell share their outline and pins, so the routed wires stay as they
# are and only the GDS is streamed again.
# Registers keep their flavour on timing paths, where a faster clock to
# output would eat hold margin, but are swapped as drivers of a slew miss.
proc eco_swap_to_slvt {pins {registers 0}} {
  set swapped 0
  foreach pin $pins {
    # A path through the top's hierarchy also holds the pins of its modules,
    # and a path from a port holds the port, whose cells are its loads.
    if {[get_property $pin is_hierarchical] || [get_property $pin is_port]} continue
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set name [[$inst getMaster] getName]
    if {[regexp {^ICG} $name] || (!$registers && [regexp {^(DFF|SDF)} $name])} continue
    if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $name -> stem]} continue
    set faster [[ord::get_db] findMaster ${stem}SL]
    if {$faster eq "NULL"} continue
    dict set ::eco_swapped [$inst getName] $name
    $inst swapMaster $faster
    incr swapped
  }
  return $swapped
}

# Paths are repaired to a margin, because sign-off extracts the layout
# afresh.
# With data_only, the clock network of each path (its pins from the
# launching register's clock pin back to the source) keeps its cells, so
# that no clock latency moves.
proc eco_data_pins {path_end} {
  set pins {}
  foreach pin [$path_end pins] {
    if {[get_property $pin is_register_clock]} break
    lappend pins $pin
  }
  return $pins
}

proc eco_swap_setup {margin {data_only 0}} {
  for {set round 1} {$round <= 20} {incr round} {
    set paths [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max $margin]
    if {![llength $paths]} break
    if {$data_only} {
      set pins [concat {*}[lmap path_end $paths {eco_data_pins [$path_end path]}]]
    } else {
      set pins [concat {*}[lmap path_end $paths {[$path_end path] pins}]]
    }
    set swapped [eco_swap_to_slvt $pins]
    puts [format "round %d: %d endpoints inside the margin, %d cells swapped to SLVT, WNS %.2f ps" \
      $round [llength $paths] $swapped [expr {[sta::worst_slack_cmd max] * 1e12}]]
    if {!$swapped} break
  }
}

# Slew misses sit on long nets, so their drivers go to SLVT as well.
proc eco_swap_slew {} {
  for {set round 1} {$round <= 3} {incr round} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set text [sta::redirect_string_end]
    set drivers {}
    foreach line [split $text "\n"] {
      if {[regexp {^(\S+)\s.*VIOLATED} $line -> name]} {
        lappend drivers {*}[get_pins -of_objects [get_nets -of_objects [get_pins $name]] -filter "direction == output"]
      }
    }
    if {![llength $drivers]} break
    puts [format "slew round %d: %d drivers, %d swapped to SLVT" $round [llength $drivers] [eco_swap_to_slvt $drivers 1]]
  }
}

# A swapped cell whose net lost its parasitics is timed without wire until
# the parasitics are read again, so hold is judged after that. A cell that
# this stage swapped and that lies on a path that misses hold goes back to
# its own flavour.
proc eco_unswap_hold {reread} {
  for {set round 1} {$round <= 5} {incr round} {
    uplevel #0 $reread
    set paths [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max 0]
    if {![llength $paths]} break
    set restored 0
    foreach pin [concat {*}[lmap path_end $paths {[$path_end path] pins}]] {
      if {[get_property $pin is_hierarchical] || [get_property $pin is_port]} continue
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      set name [$inst getName]
      if {![info exists ::eco_swapped] || ![dict exists $::eco_swapped $name]} continue
      $inst swapMaster [[ord::get_db] findMaster [dict get $::eco_swapped $name]]
      dict unset ::eco_swapped $name
      incr restored
    }
    puts [format "hold round %d: %d endpoints below zero, %d cells swapped back" $round [llength $paths] $restored]
    if {!$restored} break
  }
  uplevel #0 $reread
}

# Hold misses left after the swap-backs are mended by slowing one cell of
# each path a step (SLVT to LVT, LVT to RVT): a cell of its data side, the
# launching register or the capture register, whichever keeps the most
# setup slack above setup_floor ps; no wire moves. Constraints and parasitics are read again
# before each round, since a swapped master is timed wrongly until then.
proc eco_slow_hold {reread target setup_floor {rounds 6}} {
  set slowed_total 0
  for {set round 1} {$round <= $rounds} {incr round} {
    uplevel #0 $reread
    set paths [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
      -slack_max $target]
    if {![llength $paths]} break
    set slowed 0
    set taken [dict create]
    # Pin properties start a timing update that frees the paths found, so
    # every path's pins are taken first.
    set path_pins [lmap path_end $paths {eco_data_pins [$path_end path]}]
    foreach data_pins $path_pins {
      set best ""
      set best_slack ""
      foreach pin $data_pins {
        if {[get_property $pin is_hierarchical] || [get_property $pin is_port]} continue
        # The capture register counts as well (a slower flavour has a
        # shorter hold time): its data pin and outputs keep the floor.
        if {$pin eq [lindex $data_pins 0]} {
          set checked [concat [list $pin] [get_pins -of_objects [get_cells -of_objects $pin] \
            -filter "direction == output"]]
        } elseif {[get_property $pin direction] eq "output"} {
          set checked [list $pin]
        } else {
          continue
        }
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        set name [[$inst getMaster] getName]
        if {[regexp {^ICG} $name]} continue
        if {![regexp {^(.*_ASAP7_75t_)(SL|L)$} $name -> stem vt]} continue
        set slower [[ord::get_db] findMaster ${stem}[expr {$vt eq "SL" ? "L" : "R"}]]
        if {$slower eq "NULL"} continue
        set setup ""
        foreach checked_pin $checked {
          set slack [get_property $checked_pin slack_max]
          if {![string is double -strict $slack]} continue
          if {$setup eq "" || $slack < $setup} { set setup $slack }
        }
        if {$setup eq "" || $setup < $setup_floor} continue
        if {$best eq "" || $setup > $best_slack} {
          set best $inst
          set best_master $slower
          set best_slack $setup
        }
      }
      if {$best eq "" || [dict exists $taken [$best getName]]} continue
      dict set taken [$best getName] [list $best $best_master]
    }
    # A swap invalidates the paths found, so the swaps wait until every
    # path has been read.
    dict for {name swap} $taken {
      lassign $swap inst master
      $inst swapMaster $master
      incr slowed
    }
    incr slowed_total $slowed
    puts [format "hold slowing round %d: %d endpoints below %.1f ps, %d cells slowed" \
      $round [llength $paths] $target $slowed]
    if {!$slowed} break
  }
  uplevel #0 $reread
  return $slowed_total
}

# Pins over the slew limit
proc eco_slew_misses {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  return [regexp -all -line {VIOLATED} [sta::redirect_string_end]]
}

# ----------------------------------------------------------------------------
# Routed state
# ----------------------------------------------------------------------------

proc eco_net_pins {net} {
  set pins [lmap bterm [$net getBTerms] {$bterm getName}]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$inst getMaster] getName] [[$iterm getMTerm] getName] \
      [$inst getLocation] [$inst getOrient]]
  }
  return [lsort $pins]
}

proc eco_signal_nets {block} {
  return [lmap net [$block getNets] {expr {[$net isSpecial] ? [continue] : $net}}]
}

# Masters and net pins as routed
proc eco_snapshot {block} {
  set ::eco_masters [dict create]
  foreach inst [$block getInsts] {
    dict set ::eco_masters [$inst getName] [[$inst getMaster] getName]
  }
  set ::eco_pins [dict create]
  foreach net [eco_signal_nets $block] {
    dict set ::eco_pins [$net getName] [eco_net_pins $net]
  }
}

# ----------------------------------------------------------------------------
# Legalization of new and resized cells
# ----------------------------------------------------------------------------

# Cells that kept their master are locked, so only new and resized cells
# move and the routed wires of their neighbours stay valid.
proc eco_legalize {block args} {
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $::eco_masters $name]} continue
    if {[dict get $::eco_masters $name] ne [[$inst getMaster] getName]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement {*}$args
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# ----------------------------------------------------------------------------
# Changed nets
# ----------------------------------------------------------------------------

# A wire left on a net whose pins moved or changed would route to the old
# pin shapes, so it is removed and the net is routed afresh from its guide.
proc eco_clear_wire {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  odb::dbWire_destroy $wire
  return 1
}

proc eco_clear_changed {block} {
  set changed 0
  set cleared 0
  foreach net [eco_signal_nets $block] {
    set name [$net getName]
    if {[dict exists $::eco_pins $name] && [dict get $::eco_pins $name] eq [eco_net_pins $net]} continue
    incr changed
    incr cleared [eco_clear_wire $net]
  }
  set added [expr {[llength [$block getInsts]] - [dict size $::eco_masters]}]
  puts "changed nets $changed, wires removed $cleared, cells added $added"
}

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

# The router can stop with DRT-1231 on a pin of an untouched net next to a
# moved cell, whose stored access points no longer hold. The wire of each
# such net is removed too and the route is run again.
proc eco_unreached_nets {block text} {
  set nets {}
  foreach {line pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
    set split [string last / $pin]
    set inst  [$block findInst [string range $pin 0 [expr {$split - 1}]]]
    if {$inst eq "NULL"} continue
    set iterm [$inst findITerm [string range $pin [expr {$split + 1}] end]]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return [lsort -unique $nets]
}

proc eco_detailed_route {block retries args} {
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$args} message]
    set text [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    set nets [eco_unreached_nets $block $text]
    if {$attempt > $retries || ![llength $nets]} {
      error $message
    }
    foreach net $nets {
      eco_clear_wire $net
    }
    puts "detailed route attempt $attempt stopped on pin access, wires removed from [llength $nets] nets"
  }
}

# ----------------------------------------------------------------------------
# Router violations left by the detailed route
# ----------------------------------------------------------------------------

# Signal nets named in a detailed-route report
proc eco_report_nets {block report} {
  set nets {}
  set file [open $report]
  foreach {match name} [regexp -all -inline {net:(\S+)} [read $file]] {
    if {$name in {VDD VSS}} continue
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "net $name of the router's report $report is not in the database"
    }
    lappend nets $net
  }
  close $file
  return [lsort -unique $nets]
}

# One round: the wires of the nets in the report are removed, the nets get
# new guides from an incremental global route, and the router runs again.
# The round writes a report of its own and copies it over the given one,
# which then names what is left; before the first round the router's own
# report is kept beside it (_first). Returns the number of nets repaired.
proc eco_route_round {block report round args} {
  set stem [file rootname $report]
  set nets [eco_report_nets $block $report]
  if {![llength $nets]} {
    return 0
  }
  if {$round == 1} {
    file copy -force $report ${stem}_first.rpt
  }
  puts "router violations round $round: wires removed from [llength $nets] nets: [lmap net $nets {$net getName}]"
  global_route -start_incremental
  foreach net $nets {
    eco_clear_wire $net
  }
  global_route -end_incremental
  global_connect
  eco_detailed_route $block 3 -output_drc ${stem}_round$round.rpt {*}$args
  file copy -force ${stem}_round$round.rpt $report
  return [llength $nets]
}
