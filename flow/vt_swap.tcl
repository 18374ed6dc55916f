# Setup repair on the routed database by threshold swaps
#
# An SLVT cell has the LVT cell's footprint and pins, so a swap needs no new
# routing. Each pass takes the cells on the paths that miss setup at SS,
# worst first, and gives each its SLVT twin; the share of SLVT cells stays
# under CRA_SLVT_SHARE_LIMIT percent. The libraries of both flavors must be
# loaded, with the SLVT cells on the don't-use list until here. The swaps
# go on to 5 ps of slack, since sign-off extracts the parasitics again.
#
# A swap also speeds up the short paths through the cell. In flow-67db4bc,
# 5,393 swaps took setup at SS from -114.3 to +7.9 ps, and sign-off then
# missed hold by 45 ps at SS and 56 ps at FF. A cell is therefore swapped
# only if the hold slack at each of its outputs is at least
# CRA_VT_HOLD_GUARD_PS, at SS in this session and in each mode and corner
# that hold_guard.tcl listed beforehand (func and shift at FF, shift at SS).

# Worst hold slack in ps over the outputs of a cell, in this session
proc vt_swap_hold_slack { cell } {
  set worst 1e30
  foreach pin [get_pins -quiet -of_objects $cell -filter "direction == output"] {
    set slack [get_property $pin slack_min]
    if { [string is double -strict $slack] } {
      set slack [expr { [sta::time_ui_sta $slack] * 1e12 }]
      if { $slack < $worst } {
        set worst $slack
      }
    }
  }
  return $worst
}

# Cells with a twin whose hold slack at an output is under the guard, one
# "name slack" line each, for the swaps of a later session
proc vt_swap_hold_guard_write { path guard_ps } {
  set block [ord::get_db_block]
  set stream [open $path w]
  set listed 0
  set checked 0
  foreach cell [get_cells *] {
    set inst [sta::sta_to_db_inst $cell]
    if { [vt_swap_twin [[$inst getMaster] getName]] == "" } {
      continue
    }
    incr checked
    set slack [vt_swap_hold_slack $cell]
    if { $slack < $guard_ps } {
      puts $stream "[$inst getName] [format %.1f $slack]"
      incr listed
    }
  }
  close $stream
  puts "hold_guard: $listed of $checked cells with a twin under $guard_ps ps of hold slack"
}

# The cells that the guard files list, as a dict of instance names
proc vt_swap_hold_guard_read { paths } {
  set guarded [dict create]
  foreach path $paths {
    set stream [open $path]
    while { [gets $stream line] >= 0 } {
      set split [string last " " $line]
      dict set guarded [string range $line 0 [expr { $split - 1 }]] 1
    }
    close $stream
  }
  return $guarded
}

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

proc vt_swap_repair { report_path swaps_path guard_paths } {
  set block [ord::get_db_block]
  set limit $::env(CRA_SLVT_SHARE_LIMIT)
  set guard_ps $::env(CRA_VT_HOLD_GUARD_PS)
  set guarded [vt_swap_hold_guard_read $guard_paths]
  set held_other [dict create]
  set held_here [dict create]
  set report [open $report_path w]
  set swaps [open $swaps_path w]
  puts $report [format "before: setup WNS %.1f ps TNS %.3f ns, hold WNS %.1f ps; %d cells listed under the %.0f ps hold guard" \
    [expr { [sta::worst_slack_cmd max] * 1e12 }] [expr { [sta::total_negative_slack_cmd max] * 1e9 }] \
    [expr { [sta::worst_slack_cmd min] * 1e12 }] [dict size $guarded] $guard_ps]

  set margin_ps 5.0
  for { set pass 1 } { $pass <= 8 } { incr pass } {
    if { [sta::worst_slack_cmd max] * 1e12 >= $margin_ps } {
      break
    }
    lassign [vt_swap_count $block] slvt cells
    set budget [expr { int($cells * $limit / 100.0) - $slvt }]
    set swapped 0
    # The cells on the failing paths are listed first and their hold slack
    # read before any swap: a timing query after a swap brings the timer up
    # to date, which frees the paths that find_timing_paths returned (the
    # first cut of the guard, which queried between swaps, ended in a
    # segmentation fault on the routed database of 0d339fa).
    set candidates [dict create]
    foreach path [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -slack_max $margin_ps] {
      foreach pin [[$path path] pins] {
        set cell [get_cells -quiet -of_objects $pin]
        if { [llength $cell] == 1 } {
          set inst [sta::sta_to_db_inst $cell]
          if { [vt_swap_twin [[$inst getMaster] getName]] != "" && ![dict exists $candidates [$inst getName]] } {
            dict set candidates [$inst getName] $cell
          }
        }
      }
    }
    set allowed {}
    dict for { name cell } $candidates {
      if { [dict exists $guarded $name] } {
        dict set held_other $name 1
      } elseif { [vt_swap_hold_slack $cell] < $guard_ps } {
        dict set held_here $name 1
      } else {
        lappend allowed $name
      }
    }
    foreach name $allowed {
      if { $swapped >= $budget } {
        break
      }
      set inst [$block findInst $name]
      set twin [vt_swap_twin [[$inst getMaster] getName]]
      $inst swapMaster $twin
      puts $swaps "$name [$twin getName]"
      incr swapped
    }
    lassign [vt_swap_count $block] slvt cells
    puts $report [format "pass %d: %d cells to SLVT, setup WNS %.1f ps TNS %.3f ns, hold WNS %.1f ps, SLVT %d of %d cells (%.2f%%); cells held for hold: %d listed, %d at SS" \
      $pass $swapped [expr { [sta::worst_slack_cmd max] * 1e12 }] [expr { [sta::total_negative_slack_cmd max] * 1e9 }] \
      [expr { [sta::worst_slack_cmd min] * 1e12 }] $slvt $cells [expr { 100.0 * $slvt / $cells }] \
      [dict size $held_other] [dict size $held_here]]
    flush $report
    if { $swapped == 0 } {
      break
    }
  }
  close $report
  close $swaps
  puts [exec cat $report_path]
}
