# Hold guard for the threshold swaps, one mode and corner a session
#
# one_corner.sh runs this with one corner's libraries (fast or slow), and
# CRA_MODE picks the constraints (func or shift). It times the routed
# database with the parasitics that route_eco.tcl extracted and lists the
# cells with an SLVT twin whose hold slack at an output is under
# CRA_VT_HOLD_GUARD_PS, so that vt_swap_list.tcl, which times setup at SS in
# func, leaves them at LVT. It writes no database.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_HOOKS)/icg_libs.tcl
set mode [expr { [info exists ::env(CRA_MODE)] ? $::env(CRA_MODE) : "func" }]
if { $mode == "shift" } {
  # scan_en holds the clock gates' SE at 1 (icg_libs.tcl says why)
  cra_icg_timed_libs
  # as in hold_repair.tcl: the tester's port delays follow the registers'
  # mean clock arrival only with the tree taken as built
  set ::clock_tree_built 1
  file copy -force $::env(CRA_SHIFT_SDC) $::env(RESULTS_DIR)/5_2_route_shift.sdc
  load_design 5_2_route.odb 5_2_route_shift.sdc
} else {
  load_design 5_2_route.odb 5_1_grt.sdc
}
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/5_2_route_eco.spef
if { $mode == "shift" } {
  # The tester's port delays take the registers' mean clock arrival when the
  # constraints are read, so they are read again now that the wires have
  # parasitics (read first, they follow a tree without wires), and the SPEF
  # after them, since a load set later is timed wrongly until it is read.
  read_sdc $::env(RESULTS_DIR)/5_2_route_shift.sdc
  set_propagated_clock [all_clocks]
  read_spef $::env(RESULTS_DIR)/5_2_route_eco.spef
}
source $::env(FLOW_HOOKS)/vt_swap.tcl
puts [format "hold_guard ($::env(CRA_CORNER), $mode): hold WNS %.1f ps TNS %.3f ns" \
  [expr { [sta::worst_slack_cmd min] * 1e12 }] [expr { [sta::total_negative_slack_cmd min] * 1e9 }]]
vt_swap_hold_guard_write $::env(RESULTS_DIR)/hold_guard_$::env(CRA_CORNER)_$mode.txt $::env(CRA_VT_HOLD_GUARD_PS)
