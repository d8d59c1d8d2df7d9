# ============================================================================
# pdn.tcl : slice power grid from M1 rails to M5 straps
# ============================================================================

source flow/rop_slice/settings.tcl

set build_dir [expr {[info exists ::env(ROP_BUILD)] ? $::env(ROP_BUILD) : "build/rop_slice"}]

read_db $build_dir/scan.odb

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Standard cell grid
# ----------------------------------------------------------------------------

# The grid stops at M5, whose straps are the block pins. The top keeps M6 and
# M7 for signals over the slice and lands its M8 and M9 mesh on these straps.
# Sign-off's static drop with straps every 5.4 um was 0.80% against the 0.5%
# limit, worst at clock buffers under 1 um from a strap: the drop sits in the
# single-cut via stacks from the rails to M5 and in the rails beside them, so
# the strap pitch is set by the number of stacks that share a cell's current.
define_pdn_grid -name core -voltage_domains CORE -pins $grid_top_layer

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
# The offset keeps every strap at least 0.42 um from the pin column of each
# register file (east edges at 9.224, 27.584, 46.052 and 64.412 um). In
# slice run 12 a VDD strap over a store register file ran 0.22 um from its
# pins, and the router left two shorts between the macro's obstruction and
# its rd_data wires there through 64 passes.
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch $grid_strap_pitch -offset 0.744

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# ----------------------------------------------------------------------------
# Register files
# ----------------------------------------------------------------------------

# The macro supply pins are M4 rails across the whole macro, so the core M5
# straps that pass over it are dropped onto them.
define_pdn_grid -name macros -voltage_domains CORE -macro \
  -cells {fakeregfile_128x64 fakeregfile_64x64} \
  -halo [lrepeat 4 $macro_halo]

add_pdn_connect -grid macros -layers {M4 M5}

pdngen

write_db $build_dir/pdn.odb
