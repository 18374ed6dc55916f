# Trial of hold cells: the func hold repair of the tree stage on a run's
# database, with the cells that HB names allowed, and the hold cells it
# inserts counted by master and in the two pin rows beneath decoder ports 3
# and 6/7. It writes no database.
#   HB="*/HB4xp67_ASAP7_75t_L" bash flow/one_corner.sh VARS fast scripts/hold_cell_trial.tcl
# Without HB the platform's don't-use list stands, and the repair takes BUFx2.
# Record: runs/hold-cells.rst.

source $::env(SCRIPTS_DIR)/load.tcl
set mode [expr { [info exists ::env(CRA_MODE)] ? $::env(CRA_MODE) : "func" }]
if { $mode == "shift" } {
  # The tester's port delays follow the registers' mean clock arrival only
  # when the constraints are read with the tree built; otherwise they are
  # taken against an ideal clock and every port wants 400 ps of hold delay.
  set ::clock_tree_built 1
  file copy -force $::env(CRA_SHIFT_SDC) $::env(RESULTS_DIR)/4_cts_shift.sdc
  load_design 4_cts.odb 4_cts_shift.sdc
} else {
  load_design [expr { $::env(CRA_CORNER) == "fast" ? "4_1_cts.odb" : "4_cts.odb" }] 4_cts.sdc
}
set_dont_use $::env(DONT_USE_CELLS)
if {[info exists ::env(HB)]} { unset_dont_use [get_lib_cells $::env(HB)] }
# the tree's wires, as cts_prepare.tcl estimates them
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc corner_summary { title } {
  set setup [sta::worst_slack_cmd max]
  set hold [sta::worst_slack_cmd min]
  return [format "%s (%s alone, $::mode): setup WNS %7.1f ps TNS %9.1f ns, hold WNS %7.1f ps TNS %9.1f ns" \
    $title $::env(CRA_CORNER) [expr { min(0.0, $setup) * 1e12 }] [expr { [sta::total_negative_slack_cmd max] * 1e9 }] \
    [expr { min(0.0, $hold) * 1e12 }] [expr { [sta::total_negative_slack_cmd min] * 1e9 }]]
}

puts "TRIAL before [sta::worst_slack_cmd min]"
set n0 [llength [get_cells hold*]]
repair_timing_helper -hold -max_buffer_percent 40
puts "TRIAL after [sta::worst_slack_cmd min] setup [sta::worst_slack_cmd max]"
set m {}
foreach c [get_cells hold*] { dict incr m [get_property $c ref_name] }
puts "TRIAL masters $m"
set block [ord::get_db_block]
foreach box {{110 0 132 15} {198 0 222 15}} {
  lassign $box x0 y0 x1 y1
  set a 0.0; set k 0
  foreach inst [$block getInsts] {
    if {![string match hold* [$inst getName]]} continue
    set bb [$inst getBBox]
    set cx [expr {([$bb xMin] + [$bb xMax])/2000.0}]
    set cy [expr {([$bb yMin] + [$bb yMax])/2000.0}]
    if {$cx < $x0 || $cx > $x1 || $cy < $y0 || $cy > $y1} continue
    incr k
    set a [expr {$a + [[$inst getMaster] getWidth]*[[$inst getMaster] getHeight]/1e6}]
  }
  puts "TRIAL box $box hold cells $k area $a"
}
