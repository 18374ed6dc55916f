# Hold repair after the clock tree, with one corner loaded
#
# one_corner.sh runs this with one corner's libraries alone, FF first and
# then SS. With both corners in one session, a divided clock's latency up to
# its mux is taken from the slow corner at the fast one too, so hold repair
# there adds delay that sign-off, which times one corner at a time, does not
# ask for. SS has hold misses of its own: the port budgets follow each
# corner's mean tree latency, and the registers later than the mean miss by
# up to 100 ps there (global route of the trial, cts-trial-c93cb7b).
# The func decoder port pass (below) reads 4_1_cts.odb and every later pass 4_cts.odb, which
# each writes. The func passes take the constraints of the tree step
# (4_cts.sdc), which the later stages read too.
#
# In shift mode the clock muxes pass clk_core straight to the divided trees,
# which then run ahead of their func latency by the divider flop's
# clock-to-output, and the D pins stay timed because the scan flops' hold
# checks do not depend on scan_en. flow-6e3c803 had 1,436 hold misses in
# shift at FF, none of them repaired, so passes with the shift constraints
# (CRA_MODE=shift) follow the func ones.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_HOOKS)/icg_libs.tcl
set mode [expr { [info exists ::env(CRA_MODE)] ? $::env(CRA_MODE) : "func" }]
# CRA_HOLD_SCOPE=decoder: the first passes at FF, func and then shift, on
# the decoder ports' paths alone.
#
# In shift the tester's port delays count from the mean clock arrival of all
# registers, and the clk_div4 port registers behind the divided clock mux's
# bypass delay (cts.tcl) are about 40 ps later than that mean at FF: on the
# tree-stage database of cts-144891f, before any hold pass, the decoder
# inputs missed shift hold at FF by up to 69.5 ps on 1,038 endpoints, against
# 30.3 ps before the bypass delay (flow-c1e7a7c). The general shift pass,
# with BUFx2 alone, then took 6,218 buffers, and the decoder inputs' hold
# buffers rose from 858 to 2,643, 308 and 362 of them in the bottom 12 um of
# the pin rows under decoder ports at x 78-102 and 198-222 um, where the
# router of route-6296e94 left all but 15 of its 585 markers. The shift
# decoder pass gives those paths the kit's hold buffer as the func one does.
set scope [expr { [info exists ::env(CRA_HOLD_SCOPE)] ? $::env(CRA_HOLD_SCOPE) : "all" }]
if { $scope == "decoder" && $::env(CRA_CORNER) != "fast" } {
  utl::error FLW 910 "hold_repair: the decoder port passes are passes at FF"
}
if { $mode == "shift" } {
  # scan_en holds the clock gates' SE at 1 (icg_libs.tcl says why)
  cra_icg_timed_libs
  # The tester's port delays follow the registers' mean clock arrival only
  # when the constraints are read with the tree built; otherwise they are
  # taken against an ideal clock and every port wants 400 ps of hold delay.
  set ::clock_tree_built 1
  file copy -force $::env(CRA_SHIFT_SDC) $::env(RESULTS_DIR)/4_cts_shift.sdc
  load_design 4_cts.odb 4_cts_shift.sdc
} else {
  load_design [expr { $scope == "decoder" ? "4_1_cts.odb" : "4_cts.odb" }] 4_cts.sdc
}
set_dont_use $::env(DONT_USE_CELLS)
# the tree's wires, as cts_prepare.tcl estimates them
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
estimate_parasitics -placement
if { $mode == "shift" } {
  # The tester's port delays take the registers' mean clock arrival when the
  # constraints are read: read them again now that the wires have parasitics
  # (read first, they follow a tree without wires, as in grt_hold.tcl and
  # hold_guard.tcl), and estimate again, since a load set later is timed
  # wrongly until then.
  read_sdc $::env(RESULTS_DIR)/4_cts_shift.sdc
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
}

# The decoder passes' exceptions come after the shift constraints are read
# again: with an exception on every register clock pin, the mean clock
# arrival that those constraints measure had not ended after 25 minutes.
if { $scope == "decoder" } {
  # The decoder port passes: hold is timed from the decoder inputs alone, and
  # the delay comes from the kit's hold buffer (config.mk, CRA_HOLD_CELLS).
  # Those ports' paths have over 1 ns of setup slack at SS, so the hold
  # buffer's 2.5 times larger delay there costs nothing, while the paths
  # inside, timed at FF alone, would take it out of SS setup.
  unset_dont_use [get_lib_cells $::env(CRA_HOLD_CELLS)]
  set_false_path -hold -from [all_registers -clock_pins]
  set macro_clocks [get_pins -quiet -of_objects [get_cells -hierarchical *u_macro] -filter "direction == input && name == clk"]
  if { [llength $macro_clocks] != 9 } {
    utl::error FLW 911 "hold_repair: [llength $macro_clocks] SRAM clock pins found, 9 expected"
  }
  set_false_path -hold -from $macro_clocks
  set other_inputs {}
  foreach port [all_inputs] {
    if { ![string match dec_* [get_full_name $port]] } {
      lappend other_inputs $port
    }
  }
  set_false_path -hold -from $other_inputs
}

proc corner_summary { title } {
  set setup [sta::worst_slack_cmd max]
  set hold [sta::worst_slack_cmd min]
  return [format "%s (%s alone, $::mode): setup WNS %7.1f ps TNS %9.1f ns, hold WNS %7.1f ps TNS %9.1f ns" \
    $title $::env(CRA_CORNER) [expr { min(0.0, $setup) * 1e12 }] [expr { [sta::total_negative_slack_cmd max] * 1e9 }] \
    [expr { min(0.0, $hold) * 1e12 }] [expr { [sta::total_negative_slack_cmd min] * 1e9 }]]
}

set file $::env(REPORTS_DIR)/timing_cts_hold_$::env(CRA_CORNER)[expr { $mode == "shift" ? "_shift" : "" }][expr { $scope == "decoder" ? "_decoder" : "" }].rpt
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
