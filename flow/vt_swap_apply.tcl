# Threshold swaps listed by route_eco.tcl, on the routed database with its patches

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc

set block [ord::get_db_block]
set stream [open $::env(RESULTS_DIR)/vt_swaps.txt]
set swapped 0
while { [gets $stream line] >= 0 } {
  # instance names keep their escapes, so the line is split, not read as a list
  set split [string last " " $line]
  set name [string range $line 0 [expr { $split - 1 }]]
  set master_name [string range $line [expr { $split + 1 }] end]
  set inst [$block findInst $name]
  set master [[ord::get_db] findMaster $master_name]
  if { $inst == "NULL" || $master == "NULL" } {
    utl::error FLW 921 "vt_swap_apply: no instance $name or master $master_name"
  }
  $inst swapMaster $master
  incr swapped
}
close $stream
puts "vt_swap_apply: $swapped cells to SLVT"
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
