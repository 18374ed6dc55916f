# Scan enable buffer tree before global routing

# scan_en is held at 0 in func mode, so repair_design leaves its 20,000 scan
# enable pins on one net. The global router then spends most of its time on
# that net, and in shift mode it breaks the slew limit. A tree grouped by
# location takes its place: BUFx4 for 24 scan enable pins each, then BUFx12
# for every 4 buffers above them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_box [$block getCoreArea]
set core_area [expr { double([$core_box dx]) * [$core_box dy] }]

set net [[$block findBTerm scan_en] getNet]
foreach iterm [$net getITerms] {
  if { [$iterm isOutputSignal] } {
    # An input buffer sits at the port.
    set net [[[$iterm getInst] findITerm Y] getNet]
    break
  }
}

set loads {}
foreach iterm [$net getITerms] {
  if { [$iterm isInputSignal] } {
    lappend loads $iterm
  }
}

set level 0
set created 0
set fanout 24
set master BUFx4_ASAP7_75t_L
while { [llength $loads] > $fanout } {
  # Loads in bands are cut into groups of $fanout. The flops go in
  # horizontal bands of 10.8 um, west to east. The buffers above them go in
  # vertical bands, south to north, each about as wide as a group is tall
  # (the side of the square that $fanout loads cover on average): in the
  # chunk-buffer row their loads sit in the pin channels between the macros,
  # and horizontal bands put the four loads of one buffer in four channels,
  # up to 173 um apart, at 388 ps of slew at their inputs (global route of
  # 42603e9).
  set band [expr { $level == 0 ? round(10.8 * $dbu) : round(sqrt($core_area / [llength $loads] * $fanout)) }]
  set keyed {}
  foreach iterm $loads {
    set box [[$iterm getInst] getBBox]
    set y [$box yMin]
    set x [$box xMin]
    if { $level == 0 } {
      set row [expr { $y / $band }]
      lappend keyed [list [expr { $row % 2 ? -$x : $x }] $row $x $y $iterm]
    } else {
      set column [expr { $x / $band }]
      lappend keyed [list [expr { $column % 2 ? -$y : $y }] $column $x $y $iterm]
    }
  }
  set keyed [lsort -integer -index 1 [lsort -integer -index 0 $keyed]]
  set next {}
  for { set first 0 } { $first < [llength $keyed] } { incr first $fanout } {
    set group [lrange $keyed $first [expr { $first + $fanout - 1 }]]
    set x_sum 0
    set y_sum 0
    foreach entry $group {
      incr x_sum [lindex $entry 2]
      incr y_sum [lindex $entry 3]
    }
    set name scan_enable_buffer_${level}_[llength $next]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $buffer setLocation [expr { $x_sum / [llength $group] }] [expr { $y_sum / [llength $group] }]
    $buffer setPlacementStatus PLACED
    # the net's own name, since Verilog readers refuse a cell and a wire of one name
    set group_net [odb::dbNet_create $block scan_enable_net_${level}_[llength $next]]
    [$buffer findITerm Y] connect $group_net
    foreach entry $group {
      set iterm [lindex $entry 4]
      $iterm disconnect
      $iterm connect $group_net
    }
    lappend next [$buffer findITerm A]
    incr created
  }
  set loads $next
  incr level
  # Groups of eight buffers spread over about 1,500 flops: the sign-off of
  # flow-67db4bc found 7 pins over the 320 ps slew limit at SS, the worst at
  # the input of a BUFx12 of this tree (scan_enable_buffer_1_61/A, 385 ps).
  # Groups of four halve the span and the load of each driver.
  set fanout 4
  set master BUFx12_ASAP7_75t_L
}
foreach iterm $loads {
  $iterm disconnect
  $iterm connect $net
}
puts "Scan enable: $created buffers in $level levels"

# Strap columns
# Each M9 strap meets every M2 rail beneath it in a via stack whose M3 pad
# blocks the M3 tracks over it. A buffer under a strap drives its 24 loads
# out through those pads, and 16 of the router's 29 markers were on such
# buffers' outputs (route-44e8290). The buffers go beside the straps.
set columns {}
foreach supply {VDD VSS} {
  foreach swire [[$block findNet $supply] getSWires] {
    foreach box [$swire getWires] {
      if { ![$box isVia] && [[$box getTechLayer] getName] == "M9" } {
        lappend columns [list [$box xMin] [$box xMax]]
      }
    }
  }
}
if { ![llength $columns] } {
  utl::error FLW 911 "scan enable tree: no M9 straps in the database"
}
set first_row [lindex [$block getRows] 0]
set site_width [[$first_row getSite] getWidth]
set row_x [lindex [$first_row getOrigin] 0]

# Row segments and fixed cells (taps) by row
set segments {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend segments [$box yMin] [list [$box xMin] [$box xMax]]
}
set fixed {}
foreach inst [$block getInsts] {
  if { [$inst isFixed] && ![[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    dict lappend fixed [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
set ::strap_taken {}

proc site_free { x y width segments fixed } {
  set inside 0
  if { [dict exists $segments $y] } {
    foreach segment [dict get $segments $y] {
      if { $x >= [lindex $segment 0] && $x + $width <= [lindex $segment 1] } {
        set inside 1
      }
    }
  }
  if { !$inside } {
    return 0
  }
  set taken [expr { [dict exists $fixed $y] ? [dict get $fixed $y] : {} }]
  if { [dict exists $::strap_taken $y] } {
    lappend taken {*}[dict get $::strap_taken $y]
  }
  foreach span $taken {
    if { $x < [lindex $span 1] && $x + $width > [lindex $span 0] } {
      return 0
    }
  }
  return 1
}

# A buffer under a strap goes to the nearer free site beside it; 1 when moved
proc column_clear { inst columns site_width row_x segments fixed } {
  set box [$inst getBBox]
  set y [$box yMin]
  set width [expr { [$box xMax] - [$box xMin] }]
  foreach column $columns {
    lassign $column left right
    if { [$box xMax] > $left && [$box xMin] < $right } {
      set west [expr { $row_x + (($left - $width - $row_x) / $site_width) * $site_width }]
      set east [expr { $row_x + (($right - $row_x + $site_width - 1) / $site_width) * $site_width }]
      set choices [expr { [$box xMin] - $west < $east - [$box xMin] ? [list $west $east] : [list $east $west] }]
      foreach x $choices {
        if { [site_free $x $y $width $segments $fixed] } {
          $inst setLocation $x $y
          dict lappend ::strap_taken $y [list $x [expr { $x + $width }]]
          return 1
        }
      }
      return 0
    }
  }
  return 0
}

set tree_buffers {}
foreach inst [$block getInsts] {
  if { [string match scan_enable_buffer_* [$inst getName]] } {
    lappend tree_buffers $inst
  }
}

# Scan control nets
# scan_mode and scan_en are constants in func mode, so repair sees no slew
# on them or on the scan paths. The scan_mode port drove its 12 loads over
# 192 um at 0.638 ns of slew at SS, and the top of this tree, the scan hops
# and the gates behind scan_mode had 28 pins over the limit in all (sign-off
# of flow-b10952c). scan_mode gets a port buffer, and repair runs once with
# both case analyses lifted.
# Input port buffers
# Placement pulls a port's input buffer toward its loads, and the port then
# drives the wire to it: dec_data[963] reached its buffer 135 um away at
# 371 ps of slew at SS (global route of 42603e9), where repair does not
# buffer a port's own net. A buffer more than 40 um from its port goes back
# beside it, so that the wire to the loads is the buffer's, which repair
# can split. A moved buffer smaller than a BUFx6f becomes one: a BUFx2 moved
# back beside u_port_7's hdr_tag[3] port drove 150 um to its flop at 342.6 ps
# at SS, over the 320 ps limit, after routing (sign-off of flow-ba38c4d).
set port_moved 0
set port_upsized 0
set port_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
foreach bterm [$block getBTerms] {
  if { [$bterm getIoType] != "INPUT" || [$bterm getSigType] != "SIGNAL" } {
    continue
  }
  set net [$bterm getNet]
  if { $net == "NULL" || [llength [$net getITerms]] != 1 } {
    continue
  }
  set inst [[lindex [$net getITerms] 0] getInst]
  if { ![string match input* [$inst getName]] || ![string match BUF* [[$inst getMaster] getName]] } {
    continue
  }
  set port_box [$bterm getBBox]
  set px [expr { ([$port_box xMin] + [$port_box xMax]) / 2 }]
  set py [expr { ([$port_box yMin] + [$port_box yMax]) / 2 }]
  lassign [$inst getLocation] bx by
  if { abs($px - $bx) + abs($py - $by) > 40 * $dbu } {
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set x [expr { min(max($px, [$core_box xMin]), [$core_box xMax] - $width) }]
    set y [expr { min(max($py, [$core_box yMin]), [$core_box yMax] - $height) }]
    $inst setLocation $x $y
    incr port_moved
    if { [[$inst getMaster] getName] in {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx5_ASAP7_75t_L} } {
      $inst swapMaster $port_master
      incr port_upsized
    }
  }
}
puts "Input ports: $port_moved buffers moved back beside their ports, $port_upsized of them now BUFx6f"

set mode_box [[$block findBTerm scan_mode] getBBox]
insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net scan_mode \
  -load_pins [get_pins -of_objects [get_nets scan_mode] -filter "direction == input"] \
  -location [list [expr { double([$mode_box xMin]) / $dbu - 2.0 }] [expr { double([$mode_box yMin]) / $dbu }]] \
  -buffer_name scan_mode_port_buffer
unset_case_analysis [get_ports {scan_mode scan_en}]
estimate_parasitics -placement
repair_design_helper
set_case_analysis 0 [get_ports {scan_mode scan_en}]

global_connect
detailed_placement

# Once legal, each buffer under a strap goes to a free site beside it and
# stays there while the cells around it give way.
set moved {}
foreach inst $tree_buffers {
  if { [column_clear $inst $columns $site_width $row_x $segments $fixed] } {
    lappend moved $inst
  }
}
puts "Scan enable: [llength $moved] buffers moved from under a strap"
if { [llength $moved] } {
  foreach inst $moved {
    $inst setPlacementStatus FIRM
  }
  detailed_placement
  foreach inst $moved {
    $inst setPlacementStatus PLACED
  }
}
set left 0
foreach inst $tree_buffers {
  set box [$inst getBBox]
  foreach column $columns {
    if { [$box xMax] > [lindex $column 0] && [$box xMin] < [lindex $column 1] } {
      incr left
      break
    }
  }
}
puts "Scan enable: $left of [llength $tree_buffers] buffers under a strap"
check_placement -verbose
