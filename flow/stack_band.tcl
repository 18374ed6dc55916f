# Fewer supply stacks in the south band, where the decoder pins' nets fan out.
#
# The grid (pdn.tcl) joins every M2 rail to every M9 strap of its net above it
# in a stack of one-cut vias, whose pads on M3 to M8 stand in a column under
# each strap, one on every rail of the strap's net (0.54 um apart), with a
# column every 2.7 um. In the south band the decoder pins' nets and the
# staging logic under them crowd M2 to M6, and the router's unresolved
# markers gather at those columns: in flow-e185f04 459 of its 569 M6 markers
# lay within 0.1 um of a column, where 58 would if they lay evenly.
#
# In the band y < CRA_STACK_BAND_UM, each column keeps its stack on one rail
# in CRA_STACK_KEEP_EVERY (the topmost rail of the band and every
# CRA_STACK_KEEP_EVERY-th below it). The other rails keep only their M2-to-M3
# via, and an M3 strap along the column, one track wide, joins those vias to
# the kept stacks. That takes the pads on M4 to M8 and the M3-to-M9 vias of
# the other rails out of the band.
#
# Sourced after the power grid (POST_PDN_TCL).

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
# the band is counted from the die's lower edge
set top [expr { round($::env(CRA_STACK_BAND_UM) * $dbu) }]
set keep_every $::env(CRA_STACK_KEEP_EVERY)
if { $keep_every < 1 } {
  error "stack_band.tcl: CRA_STACK_KEEP_EVERY must be 1 or more"
}
set m3 [[[$block getDataBase] getTech] findLayer M3]
set m3_width [$m3 getWidth]
set removed 0
set straps 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  # the parts of each stack by column and rail (their common centre), and
  # the rails that each column's M2-to-M3 vias stand on
  array unset parts
  array unset rails
  foreach swire [$net getSWires] {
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
        set bottom [[$via getBottomLayer] getName]
        if { $bottom == "M1" } {
          continue
        }
        if { $bottom == "M2" } {
          lappend rails($x) $y
          continue
        }
      } elseif { [[$box getTechLayer] getName] ni {M3 M4 M5 M6 M7 M8} } {
        continue
      }
      lappend parts($x,$y) $box
    }
  }
  foreach x [array names rails] {
    set ys [lsort -integer -unique $rails($x)]
    set count [llength $ys]
    if { $count < 2 } {
      continue
    }
    for { set i 0 } { $i < $count } { incr i } {
      set y [lindex $ys $i]
      if { ($count - 1 - $i) % $keep_every == 0 || ![info exists parts($x,$y)] } {
        continue
      }
      foreach box $parts($x,$y) {
        odb::dbSBox_destroy $box
        incr removed
      }
    }
    set swire [odb::dbSWire_create $net ROUTED]
    odb::dbSBox_create $swire $m3 [expr { $x - $m3_width / 2 }] [expr { [lindex $ys 0] - $m3_width }] \
      [expr { $x + $m3_width / 2 }] [expr { [lindex $ys end] + $m3_width }] STRIPE
    incr straps
  }
}
if { $straps == 0 } {
  error "stack_band.tcl: no supply column found under y = $::env(CRA_STACK_BAND_UM) um"
}
puts [format "stack_band.tcl: %d vias and pads taken out, %d M3 straps, band y < %.2f um, one stack in %d rails" \
  $removed $straps [expr { double($top) / $dbu }] $keep_every]
