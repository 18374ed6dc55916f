# Scan enable buffer tree before global routing

# scan_en is held at 0 in func mode, so repair_design leaves its 20,000 scan
# enable pins on one net. The global router then spends most of its time on
# that net, and in shift mode it breaks the slew limit. A tree grouped by
# location takes its place: BUFx4 for 24 scan enable pins each, then BUFx12
# for every 8 buffers above them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band [expr { round(10.8 * $dbu) }]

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
  # Loads in horizontal bands, west to east, are cut into groups of $fanout.
  set keyed {}
  foreach iterm $loads {
    set box [[$iterm getInst] getBBox]
    set y [$box yMin]
    set x [$box xMin]
    set row [expr { $y / $band }]
    lappend keyed [list [expr { $row % 2 ? -$x : $x }] $row $x $y $iterm]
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
  set fanout 8
  set master BUFx12_ASAP7_75t_L
}
foreach iterm $loads {
  $iterm disconnect
  $iterm connect $net
}
puts "Scan enable: $created buffers in $level levels"

global_connect
detailed_placement
check_placement -verbose
