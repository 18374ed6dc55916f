# Keep the rows under the south pins free of logic.
#
# The south edge carries the eight decoder ports, 143 pins each at four
# tracks apart, so it is lined with pins from end to end. Cells in the rows
# under them leave the router no room to bring the pins' nets down from M5
# and M7 beside the cells' own wiring. This step fills the bottom
# CRA_PIN_ROWS_UM of the core, across the whole south edge, with fixed
# filler and decap cells once the taps and the power grid are in, so that
# global and detailed placement and every later legalisation (the tree
# stage's hold cells, the repairs, the ECO buffers) stay out of those rows;
# the filler step at the end of the route ECO stage finds them full.
#
# A placement blockage would do the same for the placers, but the detailed
# placer's check then finds the taps and end caps of those rows outside any
# row (DPL-0004), so the rows are taken by fixed fillers instead.
#
# Sourced after the power grid (POST_PDN_TCL), so that the floorplan's
# database holds the fillers.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set height [expr { round($::env(CRA_PIN_ROWS_UM) * $dbu) }]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
if { $height <= 0 || $height % $row_height != 0 } {
  error "pin_rows.tcl: CRA_PIN_ROWS_UM = $::env(CRA_PIN_ROWS_UM) is not a whole number of rows"
}
set top [expr { [$core yMin] + $height }]

# The filler step's own masters are not set in this stage, so the
# same low-threshold fillers and decaps are named here.
set masters {}
foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
  lappend masters ${name}_ASAP7_75t_L
}

# Fill every row, then keep what lies below the top of the pin rows.
set prefix PINROW_
filler_placement -prefix $prefix $masters
set kept 0
set area 0
foreach inst [$block getInsts] {
  if { ![string match "${prefix}*" [$inst getName]] } {
    continue
  }
  set box [$inst getBBox]
  if { [$box yMax] > $top } {
    odb::dbInst_destroy $inst
  } else {
    $inst setPlacementStatus FIRM
    incr kept
    set area [expr { $area + double([$box getDX]) * [$box getDY] }]
  }
}
if { $kept == 0 } {
  error "pin_rows.tcl: no filler went into the pin rows"
}
global_connect
puts [format "pin_rows.tcl: %d fixed fillers and decaps (%.1f um2) in x %.3f to %.3f um, y %.3f to %.3f um (%d rows)" \
  $kept [expr { $area / $dbu / $dbu }] \
  [expr { double([$core xMin]) / $dbu }] [expr { double([$core xMax]) / $dbu }] \
  [expr { double([$core yMin]) / $dbu }] [expr { double($top) / $dbu }] \
  [expr { $height / $row_height }]]

# Supply stacks in the pin rows.
# The rails reach M9 through a stack of vias (M2 to M9) under every strap,
# 49 along each rail, and each stack lays pads on M3 to M8 in the layers that
# the pins' nets fan out in. The pin rows hold only fillers, decaps and taps,
# which draw no current, so each of their rails keeps its westmost and
# eastmost stack and loses the others, vias and pads.
set stack_layers {M3 M4 M5 M6 M7 M8}
set stacks {}
set pads {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
      set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
      if { $y >= $top } {
        continue
      }
      if { [$box isVia] } {
        set via [$box getTechVia]
        if { $via == "NULL" } {
          set via [$box getBlockVia]
        }
        if { [[$via getBottomLayer] getName] != "M1" } {
          lappend stacks [list $net_name $y $x $box]
        }
      } elseif { [[$box getTechLayer] getName] in $stack_layers } {
        lappend pads [list $net_name $y $x $box]
      }
    }
  }
}
set removed_stacks 0
set removed_boxes 0
foreach rail [lsort -unique [lmap stack $stacks { lrange $stack 0 1 }]] {
  set xs [lsort -integer -unique [lmap stack $stacks {
    expr { [lrange $stack 0 1] == $rail ? [lindex $stack 2] : [continue] }
  }]]
  set keep [lsort -unique [list [lindex $xs 0] [lindex $xs end]]]
  incr removed_stacks [expr { [llength $xs] - [llength $keep] }]
  foreach box [concat $stacks $pads] {
    lassign $box net_name y x sbox
    if { [list $net_name $y] != $rail } {
      continue
    }
    # a pad belongs to the stack whose centre it shares, within half a micron
    set kept 0
    foreach keep_x $keep {
      if { abs($x - $keep_x) <= $dbu / 2 } {
        set kept 1
      }
    }
    if { !$kept } {
      odb::dbSBox_destroy $sbox
      incr removed_boxes
    }
  }
}
puts "pin_rows.tcl: $removed_stacks supply stacks ($removed_boxes vias and pads) taken out of the pin rows, two kept on each rail"
