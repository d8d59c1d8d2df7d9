# ============================================================================
# kewanee_rop.shift.sdc : scan shift mode constraints of the top
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk     -period 10000 [get_ports clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold   8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Scan enable is held high for the whole shift. It is also the slice clock
# gates' test enable, so every slice clock runs.
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# Cells that ship only a typical view get 10% either way, because their
# slow and fast delays are not known.
set typical_only [get_lib_cells -quiet {*/fakeregfile_*}]
if {[llength $typical_only]} {
  set_timing_derate -early 0.90 -cell_delay $typical_only
  set_timing_derate -late  1.10 -cell_delay $typical_only
}

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# The slice's timing views give its input pins no transition limit, so the
# kit's limit (320 ps) is set on the whole design and every repair stage of
# the top sees it at the slice pins too. Without it a 320 um unbuffered top
# net reached a slice's scan input at 1,142 ps (top run 21).
set_max_transition 320 [current_design]

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

set core_arrival [at_mean_arrival clk]
set apb_arrival  [at_mean_arrival apb_clk]

# Chain 55 is the spine's apb_clk chain, every other chain is on clk.
set scan_core_inputs  {}
set scan_core_outputs {}
for {set chain 0} {$chain < 55} {incr chain} {
  lappend scan_core_inputs  "scan_in\[$chain\]"
  lappend scan_core_outputs "scan_out\[$chain\]"
}
set scan_core_inputs  [get_ports $scan_core_inputs]
set scan_core_outputs [get_ports $scan_core_outputs]
set scan_apb_inputs   [get_ports {scan_in[55]}]
set scan_apb_outputs  [get_ports {scan_out[55]}]

set_input_delay  {*}$core_arrival -max 4000 $scan_core_inputs
set_input_delay  {*}$core_arrival -min    0 $scan_core_inputs
set_output_delay {*}$core_arrival -max 4000 $scan_core_outputs
set_output_delay {*}$core_arrival -min    0 $scan_core_outputs
set_input_delay  {*}$apb_arrival  -max 4000 $scan_apb_inputs
set_input_delay  {*}$apb_arrival  -min    0 $scan_apb_inputs
set_output_delay {*}$apb_arrival  -max 4000 $scan_apb_outputs
set_output_delay {*}$apb_arrival  -min    0 $scan_apb_outputs

# ----------------------------------------------------------------------------
# Functional ports
# ----------------------------------------------------------------------------

# The tester holds the functional inputs and ignores the functional outputs
# during shift. They keep the scan ports' budget so that the flop inputs
# they reach are still checked.
set core_inputs [get_ports {rast_valid rast_flush rast_qx[*] rast_qy[*] rast_cov[*] rast_seq[*]
                            shd_valid shd_qx[*] shd_qy[*] shd_seq[*] shd_mask[*] shd_color[*]
                            col_credit}]
set core_outputs [get_ports {rast_ready shd_ready col_valid col_last col_data[*]}]
set apb_inputs   [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs  [get_ports {apb_prdata[*] apb_pready apb_pslverr}]

set_input_delay  {*}$core_arrival -max 4000 $core_inputs
set_input_delay  {*}$core_arrival -min    0 $core_inputs
set_output_delay {*}$core_arrival -max 4000 $core_outputs
set_output_delay {*}$core_arrival -min    0 $core_outputs
set_input_delay  {*}$apb_arrival  -max 4000 $apb_inputs
set_input_delay  {*}$apb_arrival  -min    0 $apb_inputs
set_output_delay {*}$apb_arrival  -max 4000 $apb_outputs
set_output_delay {*}$apb_arrival  -min    0 $apb_outputs

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# Both resets are asynchronous to their clocks and are sampled by a reset
# synchronizer. The zero input delay only gives the timer a start point.
set_input_delay 0 -clock clk     [get_ports rst_n]
set_input_delay 0 -clock apb_clk [get_ports apb_rst_n]

# The path to the first synchronizer stage is bounded at one core period.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n apb_rst_n}]
# The synchronizer takes the reset at any time, so it has no hold check.
set_false_path -hold -from [get_ports {rst_n apb_rst_n}]

# ----------------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------------

# Chains never mix the two clocks, so the only paths between them are the
# functional crossings, which keep the bound of the functional mode.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks clk]
# Crossing data is caught by a synchronizer or held by its handshake, so
# there is no hold check.
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks clk]

# The same bound holds towards the APB side.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_clk]
# Crossing data is caught by a synchronizer or held by its handshake, so
# there is no hold check.
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_clk]
