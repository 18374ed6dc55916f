# Layout views from the final database: netlists, abstract and the figures that the checks compare

read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]
set out $::env(HANDOFF_DIR)

# Netlists
# Taps, fillers and decaps have no signal pin, so the logical netlist leaves them out.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach term [$master getMTerms] {
      if { [$term getSigType] ni {POWER GROUND} } {
        incr signals
      }
    }
    if { !$signals } {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $out/mebsuta_cra.v
write_verilog -include_pwr_gnd $out/mebsuta_cra.phys.v

# Figures for the checks
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set facts [open $out/checks/layout.txt w]
puts $facts "die [expr {[$die xMin] / double($units)}] [expr {[$die yMin] / double($units)}] [expr {[$die xMax] / double($units)}] [expr {[$die yMax] / double($units)}]"
set used {}
foreach inst [$block getInsts] {
  dict incr used [[$inst getMaster] getName]
}
dict for {master count} $used {
  puts $facts "master $master $count"
}
close $facts

# Supply ports on M8
# The grid's straps are on M9 and are already pins. The M8 landings of the
# via stacks under them become pins too, so that the abstract needs no M8
# obstruction and the top can route M8 between the straps.
set m8 [[ord::get_db_tech] findLayer M8]
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set term [$block findBTerm $name]
  set added 0
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      set shapes {}
      if { [$box isVia] } {
        set via [$box getBlockVia]
        if { $via eq "NULL" } {
          set via [$box getTechVia]
        }
        lassign [$box getViaXY] x y
        foreach shape [$via getBoxes] {
          if { [$shape getTechLayer] == $m8 } {
            lappend shapes [list [expr { [$shape xMin] + $x }] [expr { [$shape yMin] + $y }] \
              [expr { [$shape xMax] + $x }] [expr { [$shape yMax] + $y }]]
          }
        }
      } elseif { [$box getTechLayer] == $m8 } {
        lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
      foreach shape $shapes {
        set pin [odb::dbBPin_create $term]
        odb::dbBox_create $pin $m8 {*}$shape
        $pin setPlacementStatus FIRM
        incr added
      }
    }
  }
  puts "views: $added M8 shapes of $name as pins"
}

# Abstract
# Every occupied layer is covered whole; the filter keeps that cover on M1 to M7 only.
write_abstract_lef -bloat_occupied_layers $out/checks/abstract_bloated.lef
