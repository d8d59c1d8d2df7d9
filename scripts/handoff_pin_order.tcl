# ============================================================================
# handoff_pin_order.tcl : pin order of the slice copies and the top
# ============================================================================

proc abort {message} {
  puts "fail $message"
  exit 1
}

foreach name {HANDOFF_TOP_DB HANDOFF_SLICE_DB HANDOFF_SLICE_PINS HANDOFF_TOP_PINS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { abort "$name is not set" }
}
foreach name {HANDOFF_TOP_DB HANDOFF_SLICE_DB} {
  if {![file readable $::env($name)]} { abort "input $::env($name) is missing" }
}

# ----------------------------------------------------------------------------
# Databases
# ----------------------------------------------------------------------------

# The copies come from the top's database, the master from the slice's own,
# read beside it, so that the copies are checked against the slice that was
# built and not only against its abstract.
read_db $::env(HANDOFF_TOP_DB)
set top_block [ord::get_db_block]

set slice_db [odb::dbDatabase_create]
odb::read_db $slice_db $::env(HANDOFF_SLICE_DB)
set slice_block [[$slice_db getChip] getBlock]

set dbu [$top_block getDbUnitsPerMicron]
if {[$slice_block getDbUnitsPerMicron] != $dbu} { abort "the two databases differ in units" }

# ----------------------------------------------------------------------------
# Procedures
# ----------------------------------------------------------------------------

proc box_list {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc shift_box {box dx dy} {
  lassign $box x1 y1 x2 y2
  return [list [expr {$x1 - $dx}] [expr {$y1 - $dy}] [expr {$x2 - $dx}] [expr {$y2 - $dy}]]
}

# Edge that a box touches on an outline from (0, 0) to (width, height).
proc edge_of {box width height} {
  lassign $box x1 y1 x2 y2
  set edges {}
  if {$y1 == 0}       { lappend edges south }
  if {$x2 == $width}  { lappend edges east }
  if {$y2 == $height} { lappend edges north }
  if {$x1 == 0}       { lappend edges west }
  if {[llength $edges] != 1} { return "" }
  return [lindex $edges 0]
}

# Position along the edge, so that rows sort south, east, north, west and
# then by rising coordinate.
proc edge_key {edge box} {
  lassign $box x1 y1 x2 y2
  set rank [lsearch {south east north west} $edge]
  set along [expr {$edge in {south north} ? $x1 + $x2 : $y1 + $y2}]
  return [list $rank $along]
}

# Box of a master pin in a copy of the given orientation, measured from the
# copy's lower-left corner.
proc placed_box {box orient width height} {
  lassign $box x1 y1 x2 y2
  switch -- $orient {
    R0      { return [list $x1 $y1 $x2 $y2] }
    MY      { return [list [expr {$width - $x2}] $y1 [expr {$width - $x1}] $y2] }
    MX      { return [list $x1 [expr {$height - $y2}] $x2 [expr {$height - $y1}]] }
    R180    { return [list [expr {$width - $x2}] [expr {$height - $y2}] [expr {$width - $x1}] [expr {$height - $y1}]] }
    default { abort "orientation $orient is not one of R0, MY, MX, R180" }
  }
}

proc row {name direction edge layer box} {
  lassign $box x1 y1 x2 y2
  set centre_x [expr {($x1 + $x2) / 2.0 / $::dbu}]
  set centre_y [expr {($y1 + $y2) / 2.0 / $::dbu}]
  return [format "%-24s %-7s %-6s %-5s %10.3f %10.3f" $name [string tolower $direction] $edge $layer $centre_x $centre_y]
}

set header [format "%-24s %-7s %-6s %-5s %10s %10s" pin dir edge layer x_um y_um]

# Signal pins of a block as {name direction layer box}, boxes measured from
# the lower-left corner of the outline.
proc signal_pins {block} {
  set die [$block getDieArea]
  set pins {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set boxes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend boxes $box
      }
    }
    if {[llength $boxes] != 1} { abort "pin [$bterm getName] has [llength $boxes] shapes" }
    set box [lindex $boxes 0]
    lappend pins [list [$bterm getName] [$bterm getIoType] [[$box getTechLayer] getName] \
      [shift_box [box_list $box] [$die xMin] [$die yMin]]]
  }
  return $pins
}

proc sorted_rows {pins width height} {
  set keyed {}
  foreach pin $pins {
    lassign $pin name direction layer box
    set edge [edge_of $box $width $height]
    if {$edge eq ""} { abort "pin $name does not lie on exactly one edge" }
    lappend keyed [list {*}[edge_key $edge $box] $name $direction $edge $layer $box]
  }
  return [lsort -index 0 -integer [lsort -index 1 -integer [lsort -index 2 $keyed]]]
}

# ----------------------------------------------------------------------------
# Slice master
# ----------------------------------------------------------------------------

set slice_die    [$slice_block getDieArea]
set slice_width  [expr {[$slice_die xMax] - [$slice_die xMin]}]
set slice_height [expr {[$slice_die yMax] - [$slice_die yMin]}]
set slice_name   [$slice_block getName]

set master_rows [sorted_rows [signal_pins $slice_block] $slice_width $slice_height]
set power_count [expr {[llength [$slice_block getBTerms]] - [llength $master_rows]}]

set lines {}
lappend lines "# Pin order of $slice_name and its placed copies, written by scripts/handoff_pin_order.tcl."
lappend lines "# Offsets are to the pin centre from the lower-left corner of the master or copy (um)."
lappend lines "# The $power_count supply pins are straps across the block and are not listed."
lappend lines ""
lappend lines [format "master %s %.3f x %.3f um" $slice_name [expr {$slice_width / double($dbu)}] [expr {$slice_height / double($dbu)}]]
lappend lines $header
foreach item $master_rows {
  lassign $item rank along name direction edge layer box
  lappend lines [row $name $direction $edge $layer $box]
}

# ----------------------------------------------------------------------------
# Placed copies
# ----------------------------------------------------------------------------

set copies {}
foreach inst [$top_block getInsts] {
  if {[[$inst getMaster] getName] eq $slice_name} {
    lappend copies [list [$inst getName] $inst]
  }
}
if {![llength $copies]} { abort "the top holds no copy of $slice_name" }

set misses {}
foreach item [lsort -index 0 $copies] {
  lassign $item inst_name inst
  set orient [$inst getOrient]
  set bbox   [$inst getBBox]
  set width  [expr {[$bbox xMax] - [$bbox xMin]}]
  set height [expr {[$bbox yMax] - [$bbox yMin]}]
  if {$orient in {R0 MY MX R180} && ($width != $slice_width || $height != $slice_height)} {
    lappend misses "$inst_name is [expr {$width / double($dbu)}] x [expr {$height / double($dbu)}] um"
  }

  lappend lines ""
  lappend lines [format "copy %s %s at %.3f %.3f um" $inst_name $orient \
    [expr {[$bbox xMin] / double($dbu)}] [expr {[$bbox yMin] / double($dbu)}]]
  lappend lines $header

  set matched 0
  foreach master_row $master_rows {
    lassign $master_row rank along name direction master_edge layer master_box
    set iterm [$inst findITerm $name]
    if {$iterm eq "NULL" || $iterm eq ""} {
      lappend misses "$inst_name has no pin $name"
      continue
    }
    set mterm [$iterm getMTerm]
    set layers {}
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        lappend layers [[$shape getTechLayer] getName]
      }
    }
    set box  [shift_box [box_list [$iterm getBBox]] [$bbox xMin] [$bbox yMin]]
    set edge [edge_of $box $width $height]
    set copy_layer [lindex [lsort -unique $layers] 0]
    lappend lines [row $name [$mterm getIoType] $edge $copy_layer $box]

    set expected [placed_box $master_box $orient $slice_width $slice_height]
    if {$box ne $expected} {
      lappend misses "$inst_name/$name at {$box}, the master and $orient give {$expected}"
    } elseif {[llength [lsort -unique $layers]] != 1 || $copy_layer ne $layer} {
      lappend misses "$inst_name/$name on [lsort -unique $layers], the master on $layer"
    } elseif {[$mterm getIoType] ne $direction} {
      lappend misses "$inst_name/$name is [$mterm getIoType], the master's pin $direction"
    } else {
      incr matched
    }
  }
  if {[llength [$inst getITerms]] != [llength [$slice_block getBTerms]]} {
    lappend misses "$inst_name has [llength [$inst getITerms]] pins, the master [llength [$slice_block getBTerms]]"
  }
  puts [format "%-4s %-30s %d of %d pins follow the master and %s" \
    [expr {$matched == [llength $master_rows] ? "pass" : "fail"}] "pin order $inst_name" \
    $matched [llength $master_rows] $orient]
}

# ----------------------------------------------------------------------------
# Top pins
# ----------------------------------------------------------------------------

set top_die    [$top_block getDieArea]
set top_width  [expr {[$top_die xMax] - [$top_die xMin]}]
set top_height [expr {[$top_die yMax] - [$top_die yMin]}]
set top_rows   [sorted_rows [signal_pins $top_block] $top_width $top_height]
set top_power [expr {[llength [$top_block getBTerms]] - [llength $top_rows]}]

set top_lines {}
lappend top_lines "# Pin order of [$top_block getName], written by scripts/handoff_pin_order.tcl."
lappend top_lines "# Offsets are to the pin centre from the lower-left corner of the block (um)."
lappend top_lines "# The $top_power supply pins are straps across the block and are not listed."
lappend top_lines ""
lappend top_lines [format "block %s %.3f x %.3f um" [$top_block getName] \
  [expr {$top_width / double($dbu)}] [expr {$top_height / double($dbu)}]]
lappend top_lines $header
foreach item $top_rows {
  lassign $item rank along name direction edge layer box
  lappend top_lines [row $name $direction $edge $layer $box]
}
puts [format "%-4s %-30s %d signal pins on the edges" pass "pin order [$top_block getName]" [llength $top_rows]]

# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

# Nothing is written unless every copy follows the master.
if {[llength $misses]} {
  foreach miss [lrange $misses 0 19] {
    puts "fail $miss"
  }
  puts "handoff_pin_order FAIL ([llength $misses] misses)"
  exit 1
}

foreach {name content} [list $::env(HANDOFF_SLICE_PINS) $lines $::env(HANDOFF_TOP_PINS) $top_lines] {
  file mkdir [file dirname $name]
  set channel [open $name w]
  puts $channel [join $content "\n"]
  close $channel
}
puts "handoff_pin_order PASS"
