# Cells, utilization and slow-corner timing after a placement step

# The hook's own variable (POST_GLOBAL_PLACE_TCL) names the step.
set step placement
for { set level [info level] } { $level > 0 } { incr level -1 } {
  if { [regexp {POST_(\w+)_TCL} [info level $level] -> hook] } {
    set step [string tolower $hook]
    break
  }
}

set block [ord::get_db_block]
set dbu2 [expr { double([$block getDbUnitsPerMicron]) ** 2 }]
set core [$block getCoreArea]
set core_area [expr { double([$core dx]) * [$core dy] }]

set cells 0
set taps 0
set flops 0
set cell_area 0.0
set macro_area 0.0
set vt_counts [dict create L 0 R 0 SL 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { double([$master getWidth]) * [$master getHeight] }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
    continue
  }
  set name [$master getName]
  if { [string match TAPCELL* $name] } {
    incr taps
  } else {
    incr cells
  }
  if { [regexp {^(SDF|DFF)} $name] } {
    incr flops
  }
  if { [regexp {_ASAP7_75t_(SL|L|R)$} $name -> vt] } {
    dict incr vt_counts $vt
  }
  set cell_area [expr { $cell_area + $area }]
}

estimate_parasitics -placement

set report [open $::env(REPORTS_DIR)/placement_$step.rpt w]
puts $report "Step: $step"
puts $report [format "Cells: %d (%d flops), taps %d" $cells $flops $taps]
puts $report [format "Cell area: %.1f um2, macros %.1f um2, core %.1f um2" \
  [expr { $cell_area / $dbu2 }] [expr { $macro_area / $dbu2 }] [expr { $core_area / $dbu2 }]]
puts $report [format "Utilization: %.1f%%" [expr { 100.0 * ($cell_area + $macro_area) / $core_area }]]
puts $report [format "Vt: LVT %d, RVT %d, SLVT %d (%.1f%% SLVT)" [dict get $vt_counts L] \
  [dict get $vt_counts R] [dict get $vt_counts SL] \
  [expr { 100.0 * [dict get $vt_counts SL] / max(1, $cells + $taps) }]]
close $report

set file $::env(REPORTS_DIR)/placement_$step.rpt
report_worst_slack -max -digits 1 >> $file
report_tns -digits 1 >> $file
report_checks -path_delay max -group_path_count 10 -format end >> $file
report_checks -path_delay max -fields {slew cap fanout} -digits 1 >> $file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
puts [exec head -9 $file]
