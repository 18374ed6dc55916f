# Hold repair after global routing, with global route parasitics, one corner
# and one mode a session
#
# The tree stage repairs hold on placement parasitics, which take every clock
# wire as M5. The router puts the leaf nets on M2 and M3 (the platform's
# clock layer range leaves leaf nets out), and on the routed database of
# flow-ba38c4d the clock tree came out 70 ps later on average than that
# estimate and its core skew went from 81.5 to 172.7 ps at SS, so that hold
# missed by 100.6 ps in func and 141.2 ps in shift at SS after routing. Global
# route parasitics follow the routed layers: on the global route of the same
# tree the core mean was 532.7 ps against 527.1 ps routed. This step repairs
# hold again with them, FF then SS in func, then in shift, like
# hold_repair.tcl and for its reasons, and routes the nets it touched
# incrementally. Each session reads and writes 5_1_grt.odb.
#
# flow.mk runs it in func mode only. On the global route of flow-ba38c4d's
# tree, routed apart (variant gh, runs/tree-leaves.rst), the four sessions
# inserted 10,766 buffers: sign-off timing of that routed database (no
# threshold swaps) had func hold at -7.6 ps SS and -18.6 ps FF, but setup at
# -200.8 ps SS over 1,717 endpoints and 207 router markers where the buffers
# crowded the port rows. In shift mode the divided trees run about 175 ps
# ahead of the core tree at FF, so shift hold on the clk_div4 to core paths
# (port entries into the SRAM write data) asks for delay that func setup at
# SS does not have; the cure is in the tree, not here.

source $::env(SCRIPTS_DIR)/load.tcl
set mode [expr { [info exists ::env(CRA_MODE)] ? $::env(CRA_MODE) : "func" }]
if { $mode == "shift" } {
  set ::clock_tree_built 1
  file copy -force $::env(CRA_SHIFT_SDC) $::env(RESULTS_DIR)/5_1_grt_shift.sdc
  load_design 5_1_grt.odb 5_1_grt_shift.sdc
} else {
  load_design 5_1_grt.odb 5_1_grt.sdc
}
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
# The port budgets follow the registers' mean clock arrival, which the SDC
# takes when it is read: read again now that the wires have parasitics, or
# the budgets follow a tree without wires (591 of 818 shift hold misses at
# FF were ports in that reading).
read_sdc $::env(RESULTS_DIR)/[expr { $mode == "shift" ? "5_1_grt_shift.sdc" : "5_1_grt.sdc" }]
set_propagated_clock [all_clocks]

proc corner_summary { title } {
  set setup [sta::worst_slack_cmd max]
  set hold [sta::worst_slack_cmd min]
  return [format "%s (%s alone, $::mode, global route parasitics): setup WNS %7.1f ps TNS %9.1f ns, hold WNS %7.1f ps TNS %9.1f ns" \
    $title $::env(CRA_CORNER) [expr { min(0.0, $setup) * 1e12 }] [expr { [sta::total_negative_slack_cmd max] * 1e9 }] \
    [expr { min(0.0, $hold) * 1e12 }] [expr { [sta::total_negative_slack_cmd min] * 1e9 }]]
}

set file $::env(REPORTS_DIR)/timing_grt_hold_$::env(CRA_CORNER)[expr { $mode == "shift" ? "_shift" : "" }].rpt
set report [open $file w]
puts $report [corner_summary "before hold repair"]
global_route -start_incremental
repair_timing_helper -hold -max_buffer_percent 40
detailed_placement
global_route -end_incremental -congestion_report_file \
  $::env(REPORTS_DIR)/congestion_grt_hold_$::env(CRA_CORNER)_$mode.rpt
check_placement -verbose
estimate_parasitics -global_routing
puts $report [corner_summary "after hold repair"]
close $report
report_checks -path_delay min -group_path_count 5 -format end >> $file
report_checks -path_delay min -digits 1 >> $file
report_checks -path_delay max -group_path_count 5 -format end >> $file
puts [exec head -2 $file]

orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
