# Port timing of the netlist with its parasitics, or of the wrapped timing model, at one corner

set corner $::env(HANDOFF_CORNER)
set checks $::env(HANDOFF_DIR)/checks
set role $::env(HANDOFF_ROLE)
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}

if { $role eq "netlist" } {
  read_verilog $::env(HANDOFF_DIR)/mebsuta_cra.v
  link_design mebsuta_cra
  read_spef $::env(HANDOFF_DIR)/spef/mebsuta_cra_$corner.spef
  read_sdc $checks/ports_$corner.sdc
} else {
  read_verilog $checks/model_top.v
  link_design mebsuta_cra_top
  create_clock -name clk_core -period 1000 [get_ports clk_core]
  create_clock -name clk_ring -period 10000 [get_ports clk_ring]
  # The model's clock tree arcs take the latency to the block's registers only with propagated clocks.
  set_propagated_clock [all_clocks]
}
source [file dirname [info script]]/port_timing.tcl

source [file dirname [info script]]/port_slack.tcl
# A clock port's slack covers the block's own paths in the netlist, which the model leaves out.
write_port_slacks $checks/timing_${corner}_$role.slack {clk_core clk_ring}
if { $role eq "netlist" } {
  write_port_slacks $checks/netlist_$corner.ports
}
