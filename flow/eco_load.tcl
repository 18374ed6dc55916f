# The routed database with its parasitics, for the ECO sessions after the
# threshold swaps (hold_trim.tcl, hold_eco.tcl), one mode and corner a session
#
# In shift, the port delays follow the registers' mean clock arrival only with
# the tree taken as built, and they are read again once the wires have
# parasitics (read first, they follow a tree without wires), and the SPEF
# after them, since a load set later is timed wrongly until it is read (as in
# hold_guard.tcl). The clock gates' arcs are made unconditional first
# (icg_libs.tcl says why).

source $::env(FLOW_HOOKS)/icg_libs.tcl

proc eco_load_routed { mode spef } {
  if { ![file exists $spef] } {
    utl::error FLW 931 "eco_load: the routed database's parasitics $spef are missing"
  }
  if { $mode == "shift" } {
    cra_icg_timed_libs
    set ::clock_tree_built 1
    set sdc 5_2_route_shift.sdc
  } else {
    set sdc 5_1_grt.sdc
  }
  load_design 5_2_route.odb $sdc
  set_dont_use $::env(DONT_USE_CELLS)
  set_propagated_clock [all_clocks]
  read_spef $spef
  read_sdc $::env(RESULTS_DIR)/$sdc
  set_propagated_clock [all_clocks]
  read_spef $spef
}
