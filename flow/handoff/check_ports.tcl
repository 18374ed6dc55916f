# Pins of the abstract, the timing models and the netlist with physical cells, as the tools read them

set checks $::env(HANDOFF_DIR)/checks
set stream [open $checks/ports.txt w]

# Abstract
read_lef $::env(HANDOFF_TECH_LEF)
foreach lef $::env(HANDOFF_CELL_LEFS) {
  read_lef $lef
}
read_lef $::env(HANDOFF_DIR)/mebsuta_cra.lef
set master [[ord::get_db] findMaster mebsuta_cra]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
puts $stream "lef size [expr { [$master getWidth] / double($units) }] [expr { [$master getHeight] / double($units) }]"
foreach term [$master getMTerms] {
  puts $stream "lef pin [$term getName] [$term getIoType] [$term getSigType]"
}

# Timing models
foreach corner $::env(HANDOFF_CORNERS) {
  set library [read_liberty $::env(HANDOFF_DIR)/lib/mebsuta_cra_$corner.lib]
  foreach pin [get_lib_pins mebsuta_cra_$corner/mebsuta_cra/*] {
    if { [$pin is_bus] } {
      continue
    }
    puts $stream "lib_$corner pin [get_name $pin] [get_property $pin direction]"
  }
}

# Netlist with physical cells
read_verilog $::env(HANDOFF_DIR)/mebsuta_cra.phys.v
link_design mebsuta_cra
foreach term [[ord::get_db_block] getBTerms] {
  puts $stream "phys pin [$term getName] [$term getIoType] [$term getSigType]"
}
puts $stream "phys instances [llength [[ord::get_db_block] getInsts]]"
close $stream
