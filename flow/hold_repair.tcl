# Hold repair after the clock tree, with one corner loaded
#
# one_corner.sh runs this with one corner's libraries alone, FF first and
# then SS. With both corners in one session, a divided clock's latency up to
# its mux is taken from the slow corner at the fast one too, so hold repair
# there adds delay that sign-off, which times one corner at a time, does not
# ask for. SS has hold misses of its own: the port budgets follow each
# corner's mean tree latency, and the registers later than the mean miss by
# up to 100 ps there (global route of the trial, cts-trial-c93cb7b).
# The FF pass reads 4_1_cts.odb and the SS pass the FF pass's 4_cts.odb;
# both write 4_cts.odb. The constraints are those of the tree step
# (4_cts.sdc), which the later stages read too.

source $::env(SCRIPTS_DIR)/load.tcl
load_design [expr { $::env(CRA_CORNER) == "fast" ? "4_1_cts.odb" : "4_cts.odb" }] 4_cts.sdc
set_dont_use $::env(DONT_USE_CELLS)
# the tree's wires, as cts_prepare.tcl estimates them
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc corner_summary { title } {
  set setup [sta::worst_slack_cmd max]
  set hold [sta::worst_slack_cmd min]
  return [format "%s (%s alone): setup WNS %7.1f ps TNS %9.1f ns, hold WNS %7.1f ps TNS %9.1f ns" \
    $title $::env(CRA_CORNER) [expr { min(0.0, $setup) * 1e12 }] [expr { [sta::total_negative_slack_cmd max] * 1e9 }] \
    [expr { min(0.0, $hold) * 1e12 }] [expr { [sta::total_negative_slack_cmd min] * 1e9 }]]
}

set file $::env(REPORTS_DIR)/timing_cts_hold_$::env(CRA_CORNER).rpt
set report [open $file w]
puts $report [corner_summary "before hold repair"]
# With the chains stitched, every scan input is a hold endpoint, and the
# default limit of a fifth of the instances can stop the repair (RSZ-0060).
repair_timing_helper -hold -max_buffer_percent 40
detailed_placement
check_placement -verbose
puts $report [corner_summary "after hold repair"]
close $report
report_checks -path_delay min -group_path_count 5 -format end >> $file
report_checks -path_delay min -digits 1 >> $file
report_checks -path_delay max -group_path_count 5 -format end >> $file
puts [exec head -2 $file]

orfs_write_db $::env(RESULTS_DIR)/4_cts.odb
