# ============================================================================
# floorplan.tcl : slice outline, macro columns, pins and taps
# ============================================================================

source flow/common/session.tcl
source flow/rop_slice/settings.tcl

set build_dir [expr {[info exists ::env(ROP_BUILD)] ? $::env(ROP_BUILD) : "build/rop_slice"}]

load_corners slow
read_db $build_dir/synth.odb
read_sdc constraints/rop_slice.func.sdc

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set cell_area  0.0
set macro_area 0.0
set macros     {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
odb::dbDoubleProperty_create $block synth_cell_area_um2 $cell_area

# The height leaves a routing gap between the two macros of a column, and is
# a whole number of row pairs so that mirrored copies keep the row pattern.
# The width lies on the common grid of sites and M5 tracks.
set tallest 0.0
foreach inst $macros {
  set tallest [expr {max($tallest, [[$inst getMaster] getHeight] / double($dbu))}]
}
set core_area   [expr {($cell_area + $macro_area) / $core_utilization}]
set core_height [expr {max(sqrt($core_area / $core_aspect), 2 * $tallest + $macro_gap)}]
set core_height [expr {ceil($core_height / 0.54) * 0.54}]
set core_width  [expr {ceil($core_area / $core_height / 0.432) * 0.432}]

set die_width   [expr {$core_width  + 2 * $core_margin_x}]
set die_height  [expr {$core_height + 2 * $core_margin_y}]
set core_urx    [expr {$core_margin_x + $core_width}]
set core_ury    [expr {$core_margin_y + $core_height}]

puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um" \
  $cell_area $macro_area $core_width $core_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y $core_urx $core_ury]

source $platform_dir/openRoad/make_tracks.tcl
load_wire_model $signal_layers

# ----------------------------------------------------------------------------
# Macro columns
# ----------------------------------------------------------------------------

# First match wins, so a pattern that takes any instance of its master only
# sees what the columns before it have left.
set column_members {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros] {
  set placed 0
  foreach {column master pattern} $macro_columns {
    if {[[$inst getMaster] getName] eq $master && [regexp $pattern [$inst getName]] \
        && [llength [dict get [dict merge [list $column {}] $column_members] $column]] < 2} {
      dict lappend column_members $column $inst
      set placed 1
      break
    }
  }
  if {!$placed} {
    error "floorplan: macro [$inst getName] fits no column"
  }
}

# The first of each column by name goes south, the second north. Macro y lies
# on the M4 pitch of 48 nm so that the macro pins stay on track.
set x [expr {$core_margin_x}]
foreach {column master pattern} $macro_columns {
  set members [expr {[dict exists $column_members $column] ? [dict get $column_members $column] : {}}]
  if {[llength $members] != 2} {
    error "floorplan: column $column holds [llength $members] macros, not 2"
  }

  foreach inst $members side {south north} {
    set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
    if {$side eq "south"} {
      set y [expr {ceil($core_margin_y / 0.048) * 0.048}]
    } else {
      set y [expr {floor(($core_ury - $height) / 0.048) * 0.048}]
    }
    $inst setOrient $macro_orient
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
  }

  set width [expr {[[[lindex $members 0] getMaster] getWidth] / double($dbu)}]
  set x [expr {ceil(($x + $width + $macro_channel) / 0.108) * 0.108}]
}

if {$x > $core_urx} {
  error "floorplan: macro columns end at $x um, beyond the core at $core_urx um"
}

# ----------------------------------------------------------------------------
# Rows and taps
# ----------------------------------------------------------------------------

tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master  TAPCELL_ASAP7_75t_L \
  -halo_width_x   $macro_halo \
  -halo_width_y   $macro_halo

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Pins run south to north in data flow order on the spine edge, with the
# clock group at the middle of the edge where the top tree arrives.
proc pin_key {name} {
  regexp {^([^\[]+)(?:\[(\d+)\])?$} $name -> base bit
  return [list $base [expr {$bit eq "" ? 0 : $bit}]]
}

set ordered {}
foreach prefix $pin_groups {
  set group {}
  foreach bterm [$block getBTerms] {
    if {[string match $prefix* [$bterm getName]]} {
      lappend group [list {*}[pin_key [$bterm getName]] [$bterm getName]]
    }
  }
  foreach entry [lsort -index 0 [lsort -integer -index 1 $group]] {
    lappend ordered [lindex $entry 2]
  }
}
set middle  [expr {[llength $ordered] / 2}]
set ordered [linsert $ordered $middle {*}$pin_centre]

if {[llength $ordered] != [llength [$block getBTerms]]} {
  error "floorplan: [llength $ordered] pins ordered, [llength [$block getBTerms]] in the netlist"
}

set pin_low   [expr {$core_margin_y + 2.0}]
set pin_high  [expr {$core_ury - 2.0}]
set pin_pitch [expr {($pin_high - $pin_low) / ([llength $ordered] - 1)}]

foreach name $ordered index [lsearch -all $ordered *] {
  set y [expr {0.012 + 0.048 * round(($pin_low + $index * $pin_pitch - 0.012) / 0.048)}]
  place_pin -pin_name $name -layer $pin_layer -location [list [expr {$die_width - 0.15}] $y] \
    -pin_size {0.3 0.024} -force_to_die_boundary
}

# ----------------------------------------------------------------------------
# Tie cells
# ----------------------------------------------------------------------------

repair_tie_fanout -separation 0 [get_lib_pins TIELOx1_ASAP7_75t_L/L]
repair_tie_fanout -separation 0 [get_lib_pins TIEHIx1_ASAP7_75t_L/H]

report_design_area
write_db $build_dir/floorplan.odb
