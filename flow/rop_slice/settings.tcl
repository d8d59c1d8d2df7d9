# ============================================================================
# settings.tcl : floorplan and scan settings of the slice
# ============================================================================

# ----------------------------------------------------------------------------
# Core
# ----------------------------------------------------------------------------

set core_utilization  0.54
set core_aspect       1.42
set core_margin_x     0.864
set core_margin_y     2.160

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# Columns from west to east. Each entry names the column, the master and a
# pattern on the instance name. The order list takes what the others leave.
# One row of four facing pairs on the pair-channel edge, which gives a
# 98 um slice and the 70,000 um2 die, did not route: its detailed route
# stood at 655 violations after thirteen passes (slice run 21), and four
# reliefs of its hotspot overflowed the global router (slice run 22).
set macro_columns {
  store_bank1  fakeregfile_128x64  {g_bank\\?\[1\\?\]}
  store_bank0  fakeregfile_128x64  {g_bank\\?\[0\\?\]}
  park         fakeregfile_64x64   {.}
  order_list   fakeregfile_128x64  {.}
}
set macro_orient      MY
set macro_channel     10.0

# Horizontal traffic crosses the columns only in the gap between the two
# macros of a column, so the gap sets the core height once it exceeds what
# the aspect ratio gives. Gaps of 26 and 32 um overflowed the global router.
set macro_gap         36.0
set macro_halo        2.0

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set pin_layer         M4
set pin_groups        {app_ ret_ rsv_ px_ cfg_ sts_ scan_}
set pin_centre        {clk clk_en rst_n}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The wrapper's ICGx1 RVT adds 72 ps at the root, so the flow puts the
# strongest LVT gate of the kit in its place.
set root_gate_master  ICGx5_ASAP7_75t_L
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers     {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_leaf_buffer BUFx12_ASAP7_75t_L
# A leaf of slice run 12 (clknet_leaf_205_gclk) held two groups of flops
# 18 um apart within the 45 um span, and its far pins read 62.2 ps of clock
# slew at TT against 60 ps, so the span is 30 um.
set clock_leaf_sinks  24
set clock_leaf_span   30
set hold_margin       10
set setup_margin      10

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set signal_layers     {M2 M5}
# M5 straps every 2.7 um: the static drop was estimated at 0.43% against
# the 0.5% limit (0.80% measured at 5.4 um, 0.37% at 2.16 um, slice runs
# 10 and 12), and the straps of 2.16 um cost 150 ps at global route.
set grid_top_layer    M5
set grid_strap_pitch  2.700

# Rows take the implant of the cells beside them, so every threshold voltage
# needs fillers of its own.
set filler_cells      [concat {*}[lmap vt {L R SL} {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set scan_chains       12
set scan_chain_limit  500
set scan_last_avoid   {{stage1} {chain\\?\[0\\?\]}}
