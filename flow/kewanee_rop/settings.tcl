# ============================================================================
# settings.tcl : sizes and options of the top flow, by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Floorplan (um)
# ----------------------------------------------------------------------------

# The spine takes whatever width brings the die to its aspect ratio, and
# never less than the minimum. With the two-row slices (108 um tall) this
# gives a 75.2 um spine and a 78,925 um2 die, over the 70,000 um2 goal; the
# 98 um slices of the goal's outline did not route (slice runs 21 and 22).
set die_aspect    1.38
set spine_min     20.0
set south_height  12.0
set pair_gap       6.0
set edge_margin    3.0
set core_margin    1.08
set row_halo       1.08

# Slice origins are snapped to 0.432 um in x and 2.16 um in y, the common
# multiples of the site, the row pair and the M3 to M5 track pitches.
set slice_grid_x   0.432
set slice_grid_y   2.16

# The rasterizer and shader pins stay within the spine strip, so that no
# south net runs under a slice. A 20 um spine with these pins over 80 um
# overflowed the global router by 13,446 (top run 2).
set south_pin_span   72.0
set north_pin_span   20.0
set corner_pin_step   0.30
set corner_pin_start  2.0
set vertical_pin_layers   {M3 M5 M7}
set horizontal_pin_layers {M4 M6}
set pin_depth         0.40
set tap_distance     25.0

# ----------------------------------------------------------------------------
# Placement guidance (um)
# ----------------------------------------------------------------------------

set fanout_reach      10.0
set capture_margin     5.0
set guide_density      0.45
set guide_min_depth    4.32

# ----------------------------------------------------------------------------
# Power grid (um)
# ----------------------------------------------------------------------------

set rail_width       0.018
set rail_pitch       0.54
set strip_m5_width   0.12
set strip_m5_pitch   5.4
set strip_m5_offset  0.3
set mesh_width       1.6
set mesh_pitch       6.0

# M8 straps cross the M5 straps of strips and slices through stacked vias,
# whose M6 pads may be at most 640 nm tall (M6.W.2), so each stack holds at
# most stack_rows cuts at a pitch of 78 nm (V6 spacing of 45 nm). Narrow,
# dense M8 straps give more stacks; long M8 edges need 1 um of spacing.
set m8_width         0.5
set m8_pitch         3.1
set stack_rows       6
set stack_cut_pitch  0.078

# Bumps alternate between VDD and VSS on a square array of this pitch, so
# each rail has a bump every 54 um along a row or a column.
set bump_pitch      27.0
set bump_pad        16.0
set bump_points      3

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# The strips fill only about a third of their rows. At 0.55 the quick
# placement of the scan stage diverged around the small guide regions.
set place_density    0.35
set reweight_overflow {79 64 49 29}
set legalize_displacement {1500 300}
set setup_margin     0.0
set slew_margin      20
set cap_margin       20

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers     {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set hold_margin       10

# Each delay buffer in front of the register tree adds about 25 to 40 ps at
# the slow corner.
set register_delay_cell  BUFx4_ASAP7_75t_L
set register_delay_step  30.0
set register_delay_limit 4

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set route_congestion_iterations 60
set route_end_iteration         64

# ----------------------------------------------------------------------------
# Post-route repair
# ----------------------------------------------------------------------------

# Nets changed by the repair on the routed top are timed without their
# wires until the next extraction, so setup and hold keep a margin.
set eco_setup_margin  10
set eco_hold_margin   10

# Hold slowing by threshold swaps: endpoints below the target are mended
# where the slowed cell keeps the setup floor (ps).
set eco_hold_swap_target       2.0
set eco_hold_swap_setup_floor 40.0
set eco_route_retries  3

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set spine_first_chain 48
set spine_apb_chain   55
set scan_chain_limit  500
set scan_last_avoid   {{stage1} {chain\\?\[0\\?\]}}

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# The filler next to a cell must match its threshold voltage implant.
set filler_cells {}
foreach vt {R L SL} {
  lappend filler_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
