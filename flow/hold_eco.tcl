# Hold ECO on the routed database, one step a session
#
# The tree stage and the step after global route repair hold on estimated
# parasitics; the routed tree differs from both by tens of picoseconds, and
# sign-off of flow-f359a1d still had hold misses in func at FF (-9.5 ps, 18
# endpoints) and in shift (-61.7 ps SS, -50.4 ps FF, and output hold at 433
# outputs at SS). This stage repairs them on the routed database with the
# parasitics that route_eco.tcl extracted from it (the kit has one set of
# extraction rules, so one SPEF serves every corner), then routes the nets it
# touched again.
#
# CRA_HOLD_ECO_STEP picks the step:
#   design  one mode at one corner: slew repair on the routed parasitics.
#           Sign-off of flow-c1e7a7c had 27 pins over the 320 ps slew limit
#           at SS and 29 at FF, nearly all on net18311, a BUFx10 with 99
#           loads (339.3 ps at SS, 346.5 at FF), which the repair after
#           global route left at 263 ps on its estimates: the routed wires
#           added 29%, over the 20% margin (SLEW_MARGIN) of that repair.
#           repair_design can't serve here: with the SPEF read it has no
#           estimated parasitics and times with wire load models (EST-0027),
#           and in the trial on that database it left net18311 as it was.
#           So each signal net with an input pin over CRA_DESIGN_ECO_SLEW_PS
#           on the routed parasitics is split: a buffer halfway between the
#           driver and the middle of the farther half of its loads takes that
#           half. At the middle of that half itself, the buffer of net17313
#           in eco-51e49e4 (a BUFx2 with two loads 100 um away) sat at a load
#           and left the whole wire on the BUFx2 (363.4 ps at SS). A clock net
#           over the aim gets its buffer's next larger size instead, which
#           leaves the tree's shape as it is. Otherwise as repair.
#   repair  one mode (CRA_MODE) at one corner (one_corner.sh): hold repair with
#           the buffers that the don't-use list leaves (not the hold buffer
#           HB4xp67, whose delay costs setup at SS; config.mk, CRA_HOLD_CELLS),
#           the cells that were there locked while the new ones
#           are legalized, global route of the changed nets; the nets on every
#           new cell go to hold_eco_nets.txt. Reads and writes 5_2_route.odb.
#   route   the listed nets' wires are destroyed and the router routes them
#           from their new guides; a net on a pin that the router finds no
#           access point for (DRT-1231, seen in eco4-f88f7a6 and flow-4a9f27c)
#           has its wires destroyed too, and the router runs again. The error
#           that the router raises carries only its code, so the pins are read
#           from the router's log, which the step keeps for each attempt.
#
# The nets of the first session's cells carry stale or no parasitics in the
# sessions after it (the SPEF predates them); their wires are short, and the
# sign-off's extraction times the result.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_HOOKS)/eco_load.tcl
set step $::env(CRA_HOLD_ECO_STEP)
set mode [expr { [info exists ::env(CRA_MODE)] ? $::env(CRA_MODE) : "func" }]
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set nets_file $results/hold_eco_nets.txt
set spef $results/5_2_route_eco.spef

proc eco_summary { title } {
  set setup [sta::worst_slack_cmd max]
  set hold [sta::worst_slack_cmd min]
  return [format "hold_eco %s (%s alone, %s, routed parasitics): setup WNS %7.1f ps TNS %9.1f ns, hold WNS %7.1f ps TNS %9.1f ns" \
    $title $::env(CRA_CORNER) $::mode [expr { min(0.0, $setup) * 1e12 }] \
    [expr { [sta::total_negative_slack_cmd max] * 1e9 }] \
    [expr { min(0.0, $hold) * 1e12 }] [expr { [sta::total_negative_slack_cmd min] * 1e9 }]]
}

# Nets of the cells that earlier sessions of this stage added, as a dict
proc eco_listed_nets { path } {
  set names [dict create]
  if { [file exists $path] } {
    set stream [open $path]
    while { [gets $stream name] >= 0 } {
      if { $name != "" } {
        dict set names $name 1
      }
    }
    close $stream
  }
  return $names
}

# Splits each signal net with an input pin over the aim; names the nets in the report.
# A net that an earlier session of this stage split (listed in the nets file)
# carries the parasitics of the net before the split, which the SPEF predates:
# in eco-8811ea5 the FF session split 3 such nets again. It is left to
# sign-off's extraction.
proc eco_split_slow_nets { report aim_ps listed } {
  set slow [dict create]
  set clocked [dict create]
  set stale 0
  foreach pin [get_pins -hierarchical *] {
    if { [get_property $pin direction] != "input" } {
      continue
    }
    set slew [get_property $pin slew_max]
    if { [string is double -strict $slew] && [sta::time_ui_sta $slew] * 1e12 > $aim_ps } {
      set net [get_nets -of_objects $pin]
      if { [llength $net] == 1 && ![[sta::sta_to_db_net $net] isSpecial] \
             && [[sta::sta_to_db_net $net] getSigType] == "CLOCK" } {
        dict set clocked [get_full_name $net] 1
      } elseif { [llength $net] == 1 && ![[sta::sta_to_db_net $net] isSpecial] \
             && [[sta::sta_to_db_net $net] getSigType] == "SIGNAL" } {
        set name [get_full_name $net]
        if { [dict exists $listed [[sta::sta_to_db_net $net] getName]] } {
          if { ![dict exists $slow $name] } {
            dict set slow $name 0
            incr stale
          }
        } else {
          dict set slow $name 1
        }
      }
    }
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  dict for { name fresh } $slow {
    if { !$fresh } {
      puts $report "hold_eco design: $name was split by an earlier session, its parasitics are stale: left as it is"
      continue
    }
    set net [get_nets $name]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    set loads [get_pins -of_objects $net -filter "direction == input"]
    if { [llength $driver] != 1 } {
      puts $report "hold_eco design: $name has no driving pin, left as it is"
      continue
    }
    lassign [[sta::sta_to_db_pin $driver] getAvgXY] found driver_x driver_y
    set ranked {}
    foreach load $loads {
      lassign [[sta::sta_to_db_pin $load] getAvgXY] found x y
      lappend ranked [list [expr { abs($x - $driver_x) + abs($y - $driver_y) }] $x $y $load]
    }
    set ranked [lsort -real -index 0 $ranked]
    set far [lrange $ranked [expr { [llength $ranked] / 2 }] end]
    set x [expr { [tcl::mathop::+ {*}[lmap r $far { lindex $r 1 }]] / double([llength $far]) }]
    set y [expr { [tcl::mathop::+ {*}[lmap r $far { lindex $r 2 }]] / double([llength $far]) }]
    set x [expr { ($x + $driver_x) / 2.0 }]
    set y [expr { ($y + $driver_y) / 2.0 }]
    insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -net $name -load_pins [lmap r $far { lindex $r 3 }] \
      -location [list [expr { $x / $dbu }] [expr { $y / $dbu }]] -buffer_name eco_slew -net_name eco_slew_net
    puts $report [format "hold_eco design: %s (%d loads) split, %d far loads on a buffer at (%.1f, %.1f) um" \
      $name [llength $ranked] [llength $far] [expr { $x / $dbu }] [expr { $y / $dbu }]]
  }
  puts $report "hold_eco design: [expr { [dict size $slow] - $stale }] nets over $aim_ps ps split, $stale split earlier left"

  # clock nets: a larger buffer
  set larger [dict create BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L]
  set resized {}
  dict for { name unused } $clocked {
    set driver [get_pins -quiet -of_objects [get_nets $name] -filter "direction == output"]
    if { [llength $driver] != 1 } {
      puts $report "hold_eco design: clock net $name has no driving pin, left as it is"
      continue
    }
    set inst [[sta::sta_to_db_pin $driver] getInst]
    set master [[$inst getMaster] getName]
    if { ![dict exists $larger $master] } {
      puts $report "hold_eco design: clock net $name is driven by $master, which has no larger size here: left as it is"
      continue
    }
    $inst swapMaster [[ord::get_db] findMaster [dict get $larger $master]]
    $inst setPlacementStatus PLACED
    lappend resized [$inst getName]
    puts $report "hold_eco design: clock net $name, [$inst getName] from $master to [dict get $larger $master]"
  }
  return $resized
}

if { $step == "repair" || $step == "design" } {
  eco_load_routed $mode $spef
  if { ![grt::have_routes] } {
    utl::error FLW 932 "hold_eco: the routed database has no global route guides"
  }

  set block [ord::get_db_block]
  # cells that were there: 0 placed (locked for the legalizer), 1 as they
  # were, 2 resized (legalized and routed again like a new cell)
  set before {}
  set locked 0
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] == "PLACED" } {
      dict set before [$inst getName] 0
      $inst setPlacementStatus LOCKED
      incr locked
    } else {
      dict set before [$inst getName] 1
    }
  }

  set file $reports/hold_eco_$::env(CRA_CORNER)_$mode[expr { $step == "design" ? "_design" : "" }].rpt
  set report [open $file w]
  puts $report [eco_summary "before"]
  puts [eco_summary "before"]
  # The SPEF is the routed design's, so the margin against the estimates
  # (HOLD_SLACK_MARGIN, 15 ps) gives way to a small one of its own; at 15 ps
  # the func pass at FF on flow-f359a1d's database took 1,398 buffers for 18
  # endpoints under zero.
  set ::env(HOLD_SLACK_MARGIN) $::env(CRA_HOLD_ECO_MARGIN_PS)
  global_route -start_incremental
  if { $step == "design" } {
    puts $report [format "hold_eco design before: %d slew, %d capacitance violations" \
      [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
    foreach name [eco_split_slow_nets $report $::env(CRA_DESIGN_ECO_SLEW_PS) [eco_listed_nets $nets_file]] {
      dict set before $name 2
    }
  } else {
    repair_timing_helper -hold -max_buffer_percent 10
  }
  detailed_placement
  check_placement -verbose

  # New cells and their nets; the old cells become PLACED again
  set added 0
  set stream [open $nets_file a]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [dict exists $before $name] && [dict get $before $name] != 2 } {
      if { [dict get $before $name] == 0 } {
        $inst setPlacementStatus PLACED
      }
    } else {
      if { ![dict exists $before $name] } {
        incr added
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if { $net != "NULL" && ![$net isSpecial] } {
          puts $stream [$net getName]
        }
      }
    }
  }
  close $stream
  global_route -end_incremental -congestion_report_file \
    $reports/congestion_hold_eco_$::env(CRA_CORNER)_$mode.rpt
  puts $report "hold_eco: $added cells added, $locked cells held in place"
  puts $report [eco_summary "after (new nets without routed parasitics)"]
  if { $step == "design" } {
    puts $report [format "hold_eco design after (new nets without routed parasitics): %d slew, %d capacitance violations" \
      [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  }
  close $report
  report_checks -path_delay min -group_path_count 5 -format end >> $file
  report_checks -path_delay min -digits 1 >> $file
  puts [exec cat $file | head -4]
  orfs_write_db $results/5_2_route.odb

} elseif { $step == "route" } {
  load_design 5_2_route.odb 5_1_grt.sdc
  set block [ord::get_db_block]
  set names [eco_listed_nets $nets_file]
  proc destroy_wire { net } {
    set wire [$net getWire]
    if { $wire != "NULL" } {
      odb::dbWire_destroy $wire
      return 1
    }
    return 0
  }
  set destroyed 0
  foreach name [dict keys $names] {
    set net [$block findNet $name]
    if { $net == "NULL" } {
      utl::error FLW 933 "hold_eco: listed net $name is not in the database"
    }
    incr destroyed [destroy_wire $net]
  }
  puts "hold_eco: [dict size $names] nets listed, $destroyed routed wires destroyed"
  if { [dict size $names] == 0 } {
    puts "hold_eco: no cells were added, no routing"
  } else {
    set route_args [list -output_drc $reports/5_route_drc_hold_eco.rpt -verbose 1 \
      -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)]
    foreach {setting flag} {dbProcessNode -db_process_node VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer \
                               VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer} {
      if { [env_var_exists_and_non_empty $setting] } {
        lappend route_args $flag $::env($setting)
      }
    }
    set attempts 0
    while { 1 } {
      incr attempts
      # The error that the router raises carries only its code (DRT-1231);
      # the pins are named in its log, so the log is kept as well
      utl::teeStringBegin
      set failed [catch { detailed_route {*}$route_args } message]
      set route_log [utl::teeStringEnd]
      if { !$failed } {
        break
      }
      # DRT-1231: a pin without access point; its net's wires go too
      set pins [regexp -all -inline {Pin (\S+) does not have access point} $route_log]
      if { $attempts >= 6 || [llength $pins] == 0 } {
        utl::error FLW 934 "hold_eco: detailed route failed after $attempts attempts: $message"
      }
      set freed 0
      foreach {-> pin_name} $pins {
        # the log names the instance as the database does, brackets escaped
        set split [string last / $pin_name]
        set inst [$block findInst [string range $pin_name 0 [expr { $split - 1 }]]]
        if { $inst == "NULL" } {
          utl::error FLW 935 "hold_eco: no instance for pin $pin_name of DRT-1231"
        }
        set iterm [$inst findITerm [string range $pin_name [expr { $split + 1 }] end]]
        if { $iterm == "NULL" || [$iterm getNet] == "NULL" } {
          utl::error FLW 935 "hold_eco: no net on pin $pin_name of DRT-1231"
        }
        set net [$iterm getNet]
        set destroyed [destroy_wire $net]
        incr freed $destroyed
        puts "hold_eco: attempt $attempts stopped on $pin_name, net [$net getName] ([$net getITermCount] pins), [expr { $destroyed ? {its wires destroyed} : {already unrouted} }]"
      }
      if { $freed == 0 } {
        utl::error FLW 934 "hold_eco: detailed route failed on pins whose nets are already unrouted, attempt $attempts"
      }
    }
    puts "hold_eco: routed after $attempts attempts"
  }
  check_antennas -report_file $reports/drt_antennas_hold_eco.log
  if { ![design_is_routed] } {
    utl::error FLW 936 "hold_eco: the design has unrouted nets"
  }
  orfs_write_db $results/5_2_route.odb
} else {
  utl::error FLW 930 "hold_eco: no step $step"
}
