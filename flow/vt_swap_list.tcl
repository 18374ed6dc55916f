# Threshold swaps on the routed database, listed at SS in func
#
# Times 5_2_route.odb with the parasitics of route_eco.tcl and lists the
# swaps in vt_swaps.txt (vt_swap.tcl), leaving out the cells that the hold
# guard files of hold_guard.tcl name. vt_swap_apply.tcl makes the swaps.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
set reports $::env(REPORTS_DIR)
if { $::env(CRA_SLVT_SHARE_LIMIT) > 0 } {
  set_propagated_clock [all_clocks]
  # The timer sees extracted parasitics only through a SPEF: without it,
  # flow-6e3c803 timed the routed design at +52.8 ps and swapped nothing.
  read_spef $::env(RESULTS_DIR)/5_2_route_eco.spef
  source $::env(FLOW_HOOKS)/vt_swap.tcl
  set guards {}
  foreach name {fast_func fast_shift slow_shift} {
    set path $::env(RESULTS_DIR)/hold_guard_$name.txt
    if { ![file exists $path] } {
      utl::error FLW 931 "vt_swap_list: the hold guard file $path is missing"
    }
    lappend guards $path
  }
  vt_swap_repair $reports/vt_swap.rpt $::env(RESULTS_DIR)/vt_swaps.txt $guards
} else {
  close [open $::env(RESULTS_DIR)/vt_swaps.txt w]
}
