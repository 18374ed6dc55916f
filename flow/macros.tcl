# Chunk-buffer row and context macro

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [$core xMin]
set core_ly [$core yMin]
set core_ux [$core xMax]
set core_uy [$core yMax]
set row [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]
set m4_tracks [[$block findTrackGrid [$tech findLayer M4]] getGridY]

# Macros by master and instance name
set banks [dict create]
set context ""
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { $master == "fakeram_256x128" && [regexp {u_bank_([0-3])_(low|high)} [$inst getName] -> bank half] } {
    dict set banks $bank $half $inst
  } elseif { $master == "fakeram7_64x28" && [string match *u_context* [$inst getName]] } {
    set context $inst
  }
}
if { [dict size $banks] != 4 || $context == "" } {
  error "Macros: expected four banks of two fakeram_256x128 and one fakeram7_64x28"
}

# Lowest y at or above the target that lies on a row and puts the macro's
# left-edge M4 pins on M4 tracks. Mirroring about the y axis keeps their y.
proc macro_row_y { inst target } {
  upvar core_ly core_ly row_height row_height m4_tracks m4_tracks
  set pin [lindex [[lindex [[[$inst getMaster] findMTerm {addr_in[0]}] getMPins] 0] getGeometry] 0]
  set pin_center [expr { ([$pin yMin] + [$pin yMax]) / 2 }]
  set y [expr { $core_ly + int(ceil(double($target - $core_ly) / $row_height)) * $row_height }]
  while { [lsearch -exact -integer -sorted $m4_tracks [expr { $y + $pin_center }]] < 0 } {
    incr y $row_height
  }
  return $y
}

proc on_site_grid { x } {
  upvar core_lx core_lx site_width site_width
  return [expr { $core_lx + int(floor(double($x - $core_lx) / $site_width)) * $site_width }]
}

proc place_fixed { inst x y orientation } {
  upvar dbu dbu
  place_macro -macro_name [$inst getName] -location [list [expr { double($x) / $dbu }] \
    [expr { double($y) / $dbu }]] -orientation $orientation
  $inst setPlacementStatus FIRM
}

# Chunk-buffer row across the middle, banks 0 to 3 from west to east. In each
# bank the low half is mirrored (MY) so that its pins face the high half's
# across a shared channel, and the row ends at the east edge of the core.
set macro_width [[[dict get $banks 0 low] getMaster] getWidth]
set macro_height [[[dict get $banks 0 low] getMaster] getHeight]
set channel [expr { round(12.0 * $dbu) }]
set west_column [expr { round(45.0 * $dbu) }]
set row_y [macro_row_y [dict get $banks 0 low] \
  [expr { ($core_ly + $core_uy - $macro_height) / 2 }]]
set first_high [on_site_grid [expr { $core_lx + $west_column + $macro_width + $channel }]]
set last_high [on_site_grid [expr { $core_ux - $macro_width }]]
set bank_pitch [expr { ($last_high - $first_high) / 3.0 }]
if { $bank_pitch < 2 * $macro_width + $channel } {
  error "Macros: the core is too narrow for the chunk-buffer row"
}

for { set bank 0 } { $bank < 4 } { incr bank } {
  set high_x [on_site_grid [expr { round($first_high + $bank * $bank_pitch) }]]
  set low_x [on_site_grid [expr { $high_x - $channel - $macro_width }]]
  place_fixed [dict get $banks $bank low] $low_x $row_y MY
  place_fixed [dict get $banks $bank high] $high_x $row_y R0
}

# Context macro in the west column above the row, pins facing east
set context_x [on_site_grid [expr { $core_lx + round(10.0 * $dbu) }]]
set context_y [macro_row_y $context [expr { $row_y + $macro_height + round(12.0 * $dbu) }]]
place_fixed $context $context_x $context_y MY

foreach inst [concat [dict values [dict get $banks 0]] [dict values [dict get $banks 1]] \
  [dict values [dict get $banks 2]] [dict values [dict get $banks 3]] $context] {
  set box [$inst getBBox]
  puts [format "Macro %-40s %-4s %8.3f %8.3f" [$inst getName] [$inst getOrient] \
    [expr { double([$box xMin]) / $dbu }] [expr { double([$box yMin]) / $dbu }]]
}
