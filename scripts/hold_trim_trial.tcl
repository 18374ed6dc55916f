# Hold buffer trim on the routed database, one step a session: a trial, not
# a stage of the flow
#
# Run as the flow's ECO sessions are, from the checkout with one corner:
#   CRA_TRIM_STEP=list CRA_MODE=func bash flow/one_corner.sh VARS slow scripts/hold_trim_trial.tcl
# with CRA_TRIM_SETUP_PS and CRA_TRIM_KEEP_PS in VARS. On flow-c1e7a7c's
# routed database (trial trim-c1e7a7c, runs/hold-cells.rst) the list and
# margin steps found the five hold buffers of the cmd_valid stem and none
# that hold allows out: in shift at FF the stem has 10.9 ps of hold slack and
# its branch buffer 17.7 ps against its own 20.7 ps of delay. The remove
# step, run with the keep margin at -100 ps to see a removal, stopped in
# global_route -end_incremental with GRT-0703 on a merged net: removal
# needs that net's guides rebuilt, which this script does not do.
#
# Hold is repaired at FF, one corner a session (hold_repair.tcl says why),
# where setup has room to spare, so the repair puts its buffers where they
# serve the most endpoints, even on paths that miss setup at SS. Each stage
# before routing repaired with a margin on estimated parasitics and left its
# buffers in. In sign-off of flow-c1e7a7c, cmd_valid reached
# u_core.u_commands.operation_valid through five hold buffers (about 145 ps
# at SS) and missed setup at SS by 65.4 ps, while the hold slack at FF on
# that stem was +29.4 ps and +36.2 ps on its branch (probe on that run's
# database): more delay than hold needs.
#
# This stage takes out hold buffers (hold* cells that the repairs inserted)
# on paths under CRA_TRIM_SETUP_PS of setup slack at SS, where hold allows it
# in each mode and corner that sign-off's misses came from: func at SS and FF,
# shift at SS and FF. CRA_TRIM_STEP picks the step:
#   list    func at SS: the hold buffers on the paths under the setup limit,
#           worst path first (hold_trim_candidates.txt), and this session's
#           hold figures for them
#   margin  one mode at one corner: the hold figures for the listed buffers
#   remove  func at FF: takes buffers out, in the listed order, while the
#           hold slack that this session times, less the buffer's delay, and
#           the bound from the figures of the other sessions stay at
#           CRA_TRIM_KEEP_PS or more; the surviving net of each goes to
#           hold_eco_nets.txt for the hold ECO's routing step
# A session's figures for a buffer are the worst hold slack at its output
# (over every path through it) and its own delay at that corner. Removing a
# set of buffers takes at most the sum of their delays off any path through
# one of them, so the set is allowed in another session if the least slack
# among its buffers there is at least that sum plus the keep margin.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_HOOKS)/eco_load.tcl
set step $::env(CRA_TRIM_STEP)
set mode [expr { [info exists ::env(CRA_MODE)] ? $::env(CRA_MODE) : "func" }]
set corner $::env(CRA_CORNER)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set candidates_file $results/hold_trim_candidates.txt
set keep_ps $::env(CRA_TRIM_KEEP_PS)

proc trim_ps { value } {
  return [expr { [sta::time_ui_sta $value] * 1e12 }]
}

# Worst hold slack at the buffer's output and its delay, in ps; the delay is
# the larger of its rise and fall delays on the early paths
proc trim_figures { name } {
  set a [get_pins $name/A]
  set y [get_pins $name/Y]
  set slack [get_property $y slack_min]
  if { ![string is double -strict $slack] } {
    return {}
  }
  set delay 0.0
  foreach edge {rise fall} {
    set from [get_property $a arrival_min_$edge]
    set to [get_property $y arrival_min_$edge]
    if { [string is double -strict $from] && [string is double -strict $to] } {
      set delay [expr { max($delay, [trim_ps $to] - [trim_ps $from]) }]
    }
  }
  return [list [trim_ps $slack] $delay]
}

proc trim_read_candidates { path } {
  if { ![file exists $path] } {
    utl::error FLW 950 "hold_trim: the candidate list $path is missing"
  }
  set names {}
  set stream [open $path]
  while { [gets $stream line] >= 0 } {
    if { [llength $line] == 2 } {
      lappend names [lindex $line 0]
    } elseif { $line != "" } {
      utl::error FLW 951 "hold_trim: unread line in $path: $line"
    }
  }
  close $stream
  return $names
}

proc trim_write_figures { names path } {
  set stream [open $path w]
  foreach name $names {
    set figures [trim_figures $name]
    # an untimed buffer gives no figures, and so can't be taken out
    if { [llength $figures] == 2 } {
      puts $stream "$name [format %.2f [lindex $figures 0]] [format %.2f [lindex $figures 1]]"
    }
  }
  close $stream
}

proc trim_read_figures { path } {
  if { ![file exists $path] } {
    utl::error FLW 952 "hold_trim: the hold figures $path are missing"
  }
  set figures [dict create]
  set stream [open $path]
  while { [gets $stream line] >= 0 } {
    if { [llength $line] == 3 && [string is double -strict [lindex $line 1]] \
           && [string is double -strict [lindex $line 2]] } {
      dict set figures [lindex $line 0] [lrange $line 1 2]
    } elseif { $line != "" } {
      utl::error FLW 951 "hold_trim: unread line in $path: $line"
    }
  }
  close $stream
  return $figures
}

set figures_of { { func slow } { shift fast } { shift slow } }

if { $step == "list" } {
  if { $mode != "func" || $corner != "slow" } {
    utl::error FLW 953 "hold_trim: the list step runs in func at the slow corner"
  }
  eco_load_routed $mode $results/5_2_route_eco.spef
  set limit_ps $::env(CRA_TRIM_SETUP_PS)
  set listed [dict create]
  set paths 0
  # names first: no timing query between find_timing_paths and the walk
  foreach path [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 \
                  -slack_max [sta::time_sta_ui [expr { $limit_ps * 1e-12 }]] -sort_by_slack] {
    incr paths
    # a path end's slack is in seconds
    set slack [format %.2f [expr { [$path slack] * 1e12 }]]
    foreach pin [[$path path] pins] {
      set cell [get_cells -quiet -of_objects $pin]
      if { [llength $cell] != 1 } {
        continue
      }
      set name [get_full_name $cell]
      set master [get_property $cell ref_name]
      if { [regexp {^hold[0-9]+$} $name] && [regexp {^(BUF|HB)} $master] && ![dict exists $listed $name] } {
        dict set listed $name $slack
      }
    }
  }
  set stream [open $candidates_file w]
  dict for { name slack } $listed {
    puts $stream "$name $slack"
  }
  close $stream
  trim_write_figures [dict keys $listed] $results/hold_trim_figures_slow_func.txt
  puts "hold_trim: [dict size $listed] hold buffers on $paths paths under $limit_ps ps of setup slack at SS"

} elseif { $step == "margin" } {
  eco_load_routed $mode $results/5_2_route_eco.spef
  set names [trim_read_candidates $candidates_file]
  trim_write_figures $names $results/hold_trim_figures_${corner}_$mode.txt
  puts "hold_trim: hold figures of [llength $names] buffers in $mode at the $corner corner"

} elseif { $step == "remove" } {
  if { $mode != "func" || $corner != "fast" } {
    utl::error FLW 953 "hold_trim: the remove step runs in func at the fast corner"
  }
  eco_load_routed $mode $results/5_2_route_eco.spef
  set names [trim_read_candidates $candidates_file]
  set others [dict create]
  set bound [dict create]
  foreach session $figures_of {
    lassign $session other_mode other_corner
    dict set others $session [trim_read_figures $results/hold_trim_figures_${other_corner}_$other_mode.txt]
    # least slack among the removed buffers, and the sum of their delays
    dict set bound $session [list 1e30 0.0]
  }
  set block [ord::get_db_block]
  set report [open $reports/hold_trim.rpt w]
  puts $report [format "hold_trim before (fast alone, func, routed parasitics): setup WNS %.1f ps, hold WNS %.1f ps; %d candidates" \
    [expr { min(0.0, [sta::worst_slack_cmd max]) * 1e12 }] [expr { min(0.0, [sta::worst_slack_cmd min]) * 1e12 }] [llength $names]]
  global_route -start_incremental
  set removed 0
  set nets_out [open $results/hold_eco_nets.txt a]
  foreach name $names {
    set figures [trim_figures $name]
    if { [llength $figures] != 2 } {
      puts $report "$name: kept, untimed at FF in func"
      continue
    }
    lassign $figures slack delay
    set reason ""
    if { $slack - $delay < $keep_ps } {
      set reason [format "func FF %.1f - %.1f ps" $slack $delay]
    }
    set next [dict create]
    foreach session $figures_of {
      set table [dict get $others $session]
      lassign [dict get $bound $session] least total
      if { ![dict exists $table $name] } {
        set reason "untimed in [join $session { }]"
        break
      }
      lassign [dict get $table $name] other_slack other_delay
      set least [expr { min($least, $other_slack) }]
      set total [expr { $total + $other_delay }]
      if { $reason == "" && $least - $total < $keep_ps } {
        set reason [format "%s %.1f - %.1f ps" [join $session { }] $least $total]
      }
      dict set next $session [list $least $total]
    }
    if { $reason != "" } {
      puts $report "$name: kept, $reason under $keep_ps ps"
      continue
    }
    # remove_buffers with no instance strips every buffer: one found
    # instance a call, and the count checked after it
    set inst [$block findInst $name]
    if { $inst == "NULL" || [llength [get_cells -quiet $name]] != 1 } {
      utl::error FLW 954 "hold_trim: listed buffer $name is not in the database"
    }
    set in_net [[$inst findITerm A] getNet]
    set out_net [[$inst findITerm Y] getNet]
    set net_names [list [$in_net getName] [$out_net getName]]
    set count [llength [$block getInsts]]
    remove_buffers [get_cells $name]
    if { [llength [$block getInsts]] != $count - 1 } {
      utl::error FLW 955 "hold_trim: removing $name took [expr { $count - [llength [$block getInsts]] }] instances"
    }
    foreach net_name $net_names {
      if { [$block findNet $net_name] != "NULL" } {
        puts $nets_out $net_name
      }
    }
    set bound $next
    incr removed
    puts $report [format "%s: removed, func FF %.1f - %.1f ps" $name $slack $delay]
  }
  close $nets_out
  global_route -end_incremental -congestion_report_file $reports/congestion_hold_trim.rpt
  puts $report [format "hold_trim after (fast alone, func, merged nets without routed parasitics): %d buffers removed, setup WNS %.1f ps, hold WNS %.1f ps" \
    $removed [expr { min(0.0, [sta::worst_slack_cmd max]) * 1e12 }] [expr { min(0.0, [sta::worst_slack_cmd min]) * 1e12 }]]
  close $report
  puts [exec tail -n 1 $reports/hold_trim.rpt]
  orfs_write_db $results/5_2_route.odb

} else {
  utl::error FLW 956 "hold_trim: no step $step"
}
