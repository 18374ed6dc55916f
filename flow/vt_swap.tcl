# Setup repair on the routed database by threshold swaps
#
# An SLVT cell has the LVT cell's footprint and pins, so a swap needs no new
# routing. Each pass takes the cells on the paths that miss setup at SS,
# worst first, and gives each its SLVT twin; the share of SLVT cells stays
# under CRA_SLVT_SHARE_LIMIT percent. The libraries of both flavors must be
# loaded, with the SLVT cells on the don't-use list until here. The swaps
# go on to 5 ps of slack, since sign-off extracts the parasitics again.

proc vt_swap_twin { master_name } {
  if { ![regexp {^(.*)_ASAP7_75t_L$} $master_name -> base] } {
    return ""
  }
  set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
  if { $twin == "NULL" || [get_lib_cells -quiet */${base}_ASAP7_75t_SL] == "" } {
    return ""
  }
  return $twin
}

proc vt_swap_count { block } {
  set slvt 0
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] || [$master isFiller] || [$master isEndCap] } {
      continue
    }
    incr cells
    if { [string match *_ASAP7_75t_SL [$master getName]] } {
      incr slvt
    }
  }
  return [list $slvt $cells]
}

proc vt_swap_repair { report_path swaps_path } {
  set block [ord::get_db_block]
  set limit $::env(CRA_SLVT_SHARE_LIMIT)
  set report [open $report_path w]
  set swaps [open $swaps_path w]
  puts $report [format "before: setup WNS %.1f ps TNS %.3f ns" \
    [expr { [sta::worst_slack_cmd max] * 1e12 }] [expr { [sta::total_negative_slack_cmd max] * 1e9 }]]

  set margin_ps 5.0
  for { set pass 1 } { $pass <= 8 } { incr pass } {
    if { [sta::worst_slack_cmd max] * 1e12 >= $margin_ps } {
      break
    }
    lassign [vt_swap_count $block] slvt cells
    set budget [expr { int($cells * $limit / 100.0) - $slvt }]
    set swapped 0
    foreach path [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -slack_max $margin_ps] {
      foreach pin [[$path path] pins] {
        if { $swapped >= $budget } {
          break
        }
        set cell [get_cells -quiet -of_objects $pin]
        if { [llength $cell] != 1 } {
          continue
        }
        set inst [sta::sta_to_db_inst $cell]
        set twin [vt_swap_twin [[$inst getMaster] getName]]
        if { $twin != "" } {
          $inst swapMaster $twin
          puts $swaps "[$inst getName] [$twin getName]"
          incr swapped
        }
      }
    }
    lassign [vt_swap_count $block] slvt cells
    puts $report [format "pass %d: %d cells to SLVT, setup WNS %.1f ps TNS %.3f ns, SLVT %d of %d cells (%.2f%%)" \
      $pass $swapped [expr { [sta::worst_slack_cmd max] * 1e12 }] [expr { [sta::total_negative_slack_cmd max] * 1e9 }] \
      $slvt $cells [expr { 100.0 * $slvt / $cells }]]
    flush $report
    if { $swapped == 0 } {
      break
    }
  }
  close $report
  close $swaps
  puts [exec cat $report_path]
}
