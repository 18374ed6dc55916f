# Static drop of two power grids on one placed database, with OpenROAD's
# own grid solver (PDNSim), for comparing grids before routing.
#
#   ODB=... SDC=... GRIDS="a.tcl b.tcl" openroad -exit scripts/ir_grid_compare.tcl
#
# Each grid script is a pdn.tcl: the database's grid is ripped up and the
# script's grid built in its place.
# Give one grid a session: a second pdngen in one session stops with
# ORD-2008 (unknown master term type). Power is the typical libraries' at a
# uniform input activity of 0.1 with the constraints' clocks, so the figures
# compare grids; they are not the sign-off drop, which uses the workload's
# activity and the kit's resistances. Prints one line per grid and net.
set platform $::env(FLOW_HOME)/platforms/asap7
read_db $::env(ODB)
foreach lib [concat [glob $platform/lib/NLDM/*_LVT_TT_*.lib*] [glob $platform/lib/NLDM/*_SLVT_TT_*.lib*] \
               $platform/lib/NLDM/fakeram_256x128.lib $platform/lib/NLDM/fakeram7_64x28.lib] {
  read_liberty $lib
}
read_sdc $::env(SDC)
source $platform/setRC.tcl
# as in final_prepare.tcl: the platform gives the strap layers no resistance
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.5e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.5e-1
set_power_activity -input -activity 0.1
estimate_parasitics -placement
foreach grid $::env(GRIDS) {
  pdngen -ripup
  pdngen -reset
  source $grid
  pdngen
  foreach {net volts} {VDD 0.7 VSS 0.0} {
    set_pdnsim_net_voltage -net $net -voltage $volts
    set file /tmp/ir_grid_compare_[file rootname [file tail $grid]]_$net.csv
    analyze_power_grid -net $net -source_type FULL -voltage_file $file
    # the figures from the solver's own voltages; a value that is not a
    # number (an unsolved grid, nan power) stops the script
    set stream [open $file]
    gets $stream
    set worst 0.0
    set count 0
    while { [gets $stream line] >= 0 } {
      set volts_here [lindex [split $line ,] end]
      if { ![string is double -strict $volts_here] || [string match -nocase *nan* $volts_here]
           || [string match -nocase *inf* $volts_here] } {
        error "ir_grid_compare: $net voltage $volts_here in $file"
      }
      set drop [expr { abs($volts - $volts_here) }]
      if { $drop > $worst } {
        set worst $drop
      }
      incr count
    }
    close $stream
    if { $count == 0 } {
      error "ir_grid_compare: no voltages in $file"
    }
    puts [format "ir_grid_compare: grid %s net %s worst drop %.2f mV (%.2f%% of 0.7 V) over %d pins" \
      $grid $net [expr { $worst * 1e3 }] [expr { $worst / 0.7 * 100 }] $count]
  }
}
