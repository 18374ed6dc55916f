# Core outline sized from the synthesized netlist

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if { $site != "NULL" } {
    break
  }
}
set site_width [$site getWidth]
set row_height [$site getHeight]

# Cell and macro area
# Flops count at the size of their scan twin, since scan_replace.tcl swaps them
# right after the floorplan and the start utilization holds for the scan netlist.
set cell_area 0
set macro_area 0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + [$master getWidth] * [$master getHeight] }]
    continue
  }
  if { [regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} [$master getName] -> drive vt] } {
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if { $twin != "NULL" } {
      set master $twin
      incr flop_count
    }
  }
  set cell_area [expr { $cell_area + [$master getWidth] * [$master getHeight] }]
}

# Core of the target utilization and aspect ratio, on the row and site grid
set utilization [expr { $::env(CORE_TARGET_UTILIZATION) / 100.0 }]
set ratio $::env(CORE_WIDTH_TO_HEIGHT)
set core_area [expr { double($cell_area + $macro_area) / $utilization }]
set rows [expr { round(sqrt($core_area / $ratio) / $row_height) }]
set core_height [expr { $rows * $row_height }]
set core_width [expr { round($core_height * $ratio / $site_width) * $site_width }]

set margin [expr { round($::env(CORE_MARGIN_UM) * $dbu) }]
set die_width [expr { $core_width + 2 * $margin }]
set die_height [expr { $core_height + 2 * $margin }]

# Outline cap
# The outline is fixed at the sign-off limit on die area, so an RTL change
# that adds cells raises the start utilization instead of the die.
set die_limit [expr { $::env(CRA_DIE_AREA_MAX_UM2) * $dbu * $dbu }]
while { double($die_width) * $die_height > $die_limit } {
  incr rows -1
  set core_height [expr { $rows * $row_height }]
  set core_width [expr { round($core_height * $ratio / $site_width) * $site_width }]
  set die_width [expr { $core_width + 2 * $margin }]
  set die_height [expr { $core_height + 2 * $margin }]
}

set die_box [list 0 0 $die_width $die_height]
set core_box [list $margin $margin [expr { $margin + $core_width }] [expr { $margin + $core_height }]]
set ::env(DIE_AREA) [lmap value $die_box { format %.3f [expr { double($value) / $dbu }] }]
set ::env(CORE_AREA) [lmap value $core_box { format %.3f [expr { double($value) / $dbu }] }]

puts "Floorplan: cells [format %.1f [expr { $cell_area / double($dbu * $dbu) }]] um2\
  ($flop_count flops as scan flops), macros [format %.1f [expr { $macro_area / double($dbu * $dbu) }]] um2"
puts "Floorplan: core area $::env(CORE_AREA) um at\
  [format %.1f [expr { 100.0 * ($cell_area + $macro_area) / ($core_width * $core_height) }]]% utilization"
