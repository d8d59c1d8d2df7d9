# ============================================================================
# abstract.tcl : slice LEF and one timing view per corner
# ============================================================================

source flow/common/session.tcl
source flow/rop_slice/settings.tcl

set build_dir [expr {[info exists ::env(ROP_BUILD)] ? $::env(ROP_BUILD) : "build/rop_slice"}]
set corner    $::env(ROP_CORNER)
set source    $::env(ROP_ABSTRACT_SOURCE)
set view_dir  $::env(ROP_VIEW_DIR)

# One corner per session, because with several loaded every view takes the
# slow clock-to-output. The SDC leaves clk undriven under ROP_TIMING_VIEW.
load_corners $corner
read_db $build_dir/$source.odb
load_wire_model $signal_layers

# The tree is routed on M4 and M5 at about 19 ohm/um, against the
# platform's 51 ohm/um for clock wires, as in the clock-tree stage. Without
# this the clock-tree abstract of slice run 22 (variant O) read a slice tree
# of 190.7 to 251.5 ps at the slow corner against 161.0 to 219.8 ps in the
# routed views, and with it 175.9 to 223.9 ps. The routed views read the
# extracted parasitics and are not changed by it.
set_wire_rc -clock -layer M5

# The clock is propagated once the tree exists, so that every arc of the view
# carries the insertion delay of the slice.
set ::clock_tree_built [expr {$source ne "place"}]
read_sdc constraints/rop_slice.func.sdc

# clk gets the slew that the top's clock driver beside the pin gives it, so
# that the views' arcs carry it. Largest of slice_clk_driver_0 to 3 on top
# run 11 at each corner, rounded up (ps).
set clock_transitions {
  slow     29.0
  typical  23.0
  fast     20.0
}
set_input_transition [dict get $clock_transitions $corner] [get_ports clk]

# The top times both modes against this view, so the scan enable is left
# free and its arcs stay in the model.
unset_case_analysis [get_ports scan_en]

# A routed source has extracted parasitics. The kit has one set of
# extraction rules, so the typical view takes the slow SPEF.
set spef $build_dir/${source}_$corner.spef
if {$corner eq "typical"} {
  set spef $build_dir/${source}_slow.spef
}
if {[file exists $spef]} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}

file mkdir $view_dir
write_timing_model -scene $corner -library_name rop_slice_$corner $view_dir/rop_slice_$corner.lib

# The routed slice's wires reach into the die margins beyond the core, where
# an abstract of the tree shows nothing, and top run 6, routed on one, had
# 433 wire pieces more than 0.4 um inside the slice outlines there on M2 to
# M5. Every abstract therefore obstructs the whole outline on M1 to M5,
# so the top crosses the slice on M6 and M7 only. The obstructions stay in
# this session and are not written back.
set block [ord::get_db_block]
set die   [$block getDieArea]
foreach layer {M1 M2 M3 M4 M5} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
    [$die xMin] [$die yMin] [$die xMax] [$die yMax]
}

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/rop_slice.lef
  write_verilog $view_dir/rop_slice.v
}
