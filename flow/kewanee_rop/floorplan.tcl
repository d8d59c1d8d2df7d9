# ============================================================================
# floorplan.tcl : die, slices, rows and pins of the top
# ============================================================================

source $::env(KEWANEE_ROP_ROOT)/flow/kewanee_rop/load.tcl
load_stage synth

set block [ord::get_db_block]
set tech  [ord::get_db_tech]

proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc dbu {um} {
  return [ord::microns_to_dbu $um]
}

# ----------------------------------------------------------------------------
# Die from the slice outline
# ----------------------------------------------------------------------------

set slice_master [[ord::get_db] findMaster rop_slice]
set slice_width  [um [$slice_master getWidth]]
set slice_height [um [$slice_master getHeight]]

set south_y [snap $south_height $slice_grid_y]
set north_y [snap [expr {$south_y + $slice_height + $pair_gap}] $slice_grid_y]
set height  [expr {$north_y + $slice_height + $edge_margin}]

set spine_width [expr {max($spine_min, $die_aspect * $height - 2 * ($slice_width + $edge_margin))}]
set west_x  [snap_up $edge_margin $slice_grid_x]
set east_x  [snap_up [expr {$west_x + $slice_width + $spine_width}] $slice_grid_x]

set die_width  [snap_up [expr {$east_x + $slice_width + $edge_margin}] $slice_grid_x]
set die_height [snap_up [expr {$north_y + $slice_height + $edge_margin}] $slice_grid_y]

initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
                   [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

puts [format "die %.3f x %.3f um (%.2f:1), slice %.3f x %.3f um, spine %.3f um" $die_width $die_height \
  [expr {$die_width / $die_height}] $slice_width $slice_height [expr {$east_x - $west_x - $slice_width}]]

# ----------------------------------------------------------------------------
# Slices
# ----------------------------------------------------------------------------

# Every copy keeps its pins on the spine side: the west pair is the master
# and its mirror in x, the east pair is mirrored in y.
set slice_sites [list \
  u_slice0 R0   $west_x $south_y \
  u_slice1 MY   $east_x $south_y \
  u_slice2 MX   $west_x $north_y \
  u_slice3 R180 $east_x $north_y]

foreach {name orient x y} $slice_sites {
  place_macro -macro_name $name -location [list $x $y] -orientation $orient
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "%-9s %-5s %9.3f %9.3f" $name $orient [um [$box xMin]] [um [$box yMin]]]
}

# ----------------------------------------------------------------------------
# Rows in the two strips
# ----------------------------------------------------------------------------

set core     [$block getCoreArea]
set core_lx  [um [$core xMin]]
set core_ly  [um [$core yMin]]
set core_ux  [um [$core xMax]]
set core_uy  [um [$core yMax]]

set west_box [[$block findInst u_slice0] getBBox]
set east_box [[$block findInst u_slice1] getBBox]
set spine_lx [expr {[um [$west_box xMax]] + $row_halo}]
set spine_ux [expr {[um [$east_box xMin]] - $row_halo}]
set south_uy [expr {[um [$west_box yMin]] - $row_halo}]

# Rows below the slices span the die, rows beside them only the spine.
set site      [[lindex [$block getRows] 0] getSite]
set site_w    [um [$site getWidth]]
set row_index 0
foreach row [$block getRows] {
  set box    [$row getBBox]
  set row_ly [um [$box yMin]]
  set row_uy [um [$box yMax]]
  set orient [$row getOrient]
  odb::dbRow_destroy $row

  if {$row_uy <= $south_uy + 1e-6} {
    set lx $core_lx
    set ux $core_ux
  } else {
    set lx [expr {$core_lx + [snap_up [expr {$spine_lx - $core_lx}] $site_w]}]
    set ux $spine_ux
  }
  set sites [expr {int(floor(($ux - $lx) / $site_w + 1e-6))}]
  odb::dbRow_create $block ROW_$row_index $site [dbu $lx] [dbu $row_ly] $orient HORIZONTAL \
    $sites [$site getWidth]
  incr row_index
}

# The slices' own tap master, so that the top's database holds the master
# of every tap in the GDS. With the RVT tap here, sign-off's n-well check of
# the top found no tap for the slices' n-wells.
tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master  TAPCELL_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

proc bus_bits {name low high} {
  set bits {}
  for {set bit $low} {$bit <= $high} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# Pins are centred on a track of their own layer.
proc place_on_track {name layer_name along edge} {
  global block tech pin_depth die_width die_height
  set layer [$tech findLayer $layer_name]
  set grid  [$block findTrackGrid $layer]
  set width [um [$layer getWidth]]
  if {$edge in {south north}} {
    set tracks [$grid getGridX]
  } else {
    set tracks [$grid getGridY]
  }
  set index [lsearch -bisect -integer $tracks [dbu $along]]
  set along [um [lindex $tracks [expr {max($index, 0)}]]]
  switch $edge {
    south { set location [list $along [expr {$pin_depth / 2}]]
            set size [list $width $pin_depth] }
    north { set location [list $along [expr {$die_height - $pin_depth / 2}]]
            set size [list $width $pin_depth] }
    west  { set location [list [expr {$pin_depth / 2}] $along]
            set size [list $pin_depth $width] }
  }
  place_pin -pin_name $name -layer $layer_name -location $location -pin_size $size
}

# Spreads the pins evenly over a span of one edge, turning through the layers.
proc place_spread {names edge centre span layers} {
  set count [llength $names]
  set step  [expr {$span / $count}]
  set start [expr {$centre - $span / 2 + $step / 2}]
  set index 0
  foreach name $names {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    place_on_track $name $layer [expr {$start + $index * $step}] $edge
    incr index
  }
}

set spine_centre [expr {([um [$west_box xMax]] + [um [$east_box xMin]]) / 2}]

# South edge, centred on the spine. Each slice's color and mask bits sit on
# its own side of the spine, and the narrow control pins in the middle.
set rast_pins [concat rast_valid rast_flush rast_ready \
  [bus_bits rast_qx 0 3] [bus_bits rast_qy 0 3] [bus_bits rast_cov 0 15] [bus_bits rast_seq 0 9]]
set shd_control [concat shd_valid shd_ready \
  [bus_bits shd_qx 0 3] [bus_bits shd_qy 0 3] [bus_bits shd_seq 0 9]]
set south_pins [concat \
  [bus_bits shd_color 256 383] [bus_bits shd_mask 8 11] \
  [bus_bits shd_color 0 127]   [bus_bits shd_mask 0 3] \
  $rast_pins $shd_control \
  [bus_bits shd_mask 4 7]      [bus_bits shd_color 128 255] \
  [bus_bits shd_mask 12 15]    [bus_bits shd_color 384 511]]
place_spread $south_pins south $spine_centre $south_pin_span $vertical_pin_layers

# North edge, at the spine
set north_pins [concat \
  [bus_bits col_data 64 95] [bus_bits col_data 0 31] \
  col_valid col_last col_credit \
  [bus_bits col_data 32 63] [bus_bits col_data 96 127]]
place_spread $north_pins north $spine_centre $north_pin_span $vertical_pin_layers

# Southwest corner, clocks and resets nearest the corner
set corner_pins [concat clk apb_clk rst_n apb_rst_n \
  apb_psel apb_penable apb_pwrite apb_pready apb_pslverr \
  [bus_bits apb_paddr 0 11] [bus_bits apb_pwdata 0 31] [bus_bits apb_prdata 0 31]]
set corner_span [expr {[llength $corner_pins] * $corner_pin_step}]
place_spread $corner_pins south [expr {$corner_pin_start + $corner_span / 2}] $corner_span $vertical_pin_layers

# West edge, beside the corner
set scan_pins [list scan_en]
for {set chain 0} {$chain < 56} {incr chain} {
  lappend scan_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set scan_span [expr {[llength $scan_pins] * $corner_pin_step}]
place_spread $scan_pins west [expr {$corner_pin_start + $scan_span / 2}] $scan_span $horizontal_pin_layers

# Every port must have been placed above.
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] has no place in the floorplan"
  }
}

write_db $build_dir/floorplan.odb
