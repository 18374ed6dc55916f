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
