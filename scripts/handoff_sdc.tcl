# ============================================================================
# handoff_sdc.tcl : resolved SDC of one level and mode
# ============================================================================

source flow/common/session.tcl

set level  $::env(HANDOFF_LEVEL)
set mode   $::env(HANDOFF_MODE)
set build  $::env(HANDOFF_BUILD)
set output $::env(HANDOFF_SDC)

if {$level ni {rop_slice kewanee_rop}} { error "level $level is neither rop_slice nor kewanee_rop" }
if {$mode ni {func shift}} { error "mode $mode is neither func nor shift" }
if {[info exists ::env(ROP_TIMING_VIEW)]} { error "ROP_TIMING_VIEW is set, which leaves clk undriven" }

# The budgets of each SDC are placed at a reference register near the mean
# clock arrival, which the SDC picks when it is read. It is picked here as
# the level's final stage picks it, so that the written SDC times the final
# database as that stage did: the slice reads its parasitics first, the top
# reads them after.
load_corners {slow fast}
if {$level eq "kewanee_rop"} {
  read_liberty -corner slow $::env(HANDOFF_SLICE_LIB_SLOW)
  read_liberty -corner fast $::env(HANDOFF_SLICE_LIB_FAST)
}
read_db $build/final.odb

if {$level eq "rop_slice"} {
  read_spef -corner slow $build/final_slow.spef
  read_spef -corner fast $build/final_fast.spef
}

set ::clock_tree_built 1
read_sdc constraints/$level.$mode.sdc

file mkdir [file dirname $output]
write_sdc -no_timestamp $output
