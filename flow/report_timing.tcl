# Slack at both corners, electrical checks, cells and area after a stage

# The hook's own variable (POST_CTS_TCL) names the step.
set step stage
for { set level [info level] } { $level > 0 } { incr level -1 } {
  if { [regexp {(?:PRE|POST)_(\w+)_TCL} [info level $level] -> hook] } {
    set step [string tolower $hook]
    break
  }
}

set file $::env(REPORTS_DIR)/timing_$step.rpt
set report [open $file w]
puts $report "Step: $step"
foreach scene {slow fast} {
  set corner [sta::find_scene $scene]
  puts $report [format "%-4s setup WNS %7.1f ps TNS %9.1f ns, hold WNS %7.1f ps TNS %9.1f ns" $scene \
    [expr { min(0.0, [sta::worst_slack_scene $corner max]) * 1e12 }] \
    [expr { [sta::total_negative_slack_scene_cmd $corner max] * 1e9 }] \
    [expr { min(0.0, [sta::worst_slack_scene $corner min]) * 1e12 }] \
    [expr { [sta::total_negative_slack_scene_cmd $corner min] * 1e9 }]]
}

set block [ord::get_db_block]
set dbu2 [expr { double([$block getDbUnitsPerMicron]) ** 2 }]
set cells 0
set buffers 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master getType] != "CORE" } {
    continue
  }
  incr cells
  if { [regexp {^(BUF|HB)} [$master getName]] } {
    incr buffers
  }
  set cell_area [expr { $cell_area + double([$master getWidth]) * [$master getHeight] }]
}
puts $report [format "Cells: %d (%d buffers), area %.1f um2" $cells $buffers [expr { $cell_area / $dbu2 }]]
close $report

report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
foreach scene {slow fast} {
  report_checks -path_delay max -scenes $scene -group_path_count 5 -format end >> $file
  report_checks -path_delay min -scenes $scene -group_path_count 5 -format end >> $file
}
report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 1 >> $file
report_checks -path_delay min -scenes fast -fields {slew cap fanout} -digits 1 >> $file
puts [exec head -4 $file]
