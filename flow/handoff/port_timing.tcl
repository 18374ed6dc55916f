# Port timing on which the netlist and the model are compared
# Each input is launched and each output captured at its clock port with no
# budget, from an ideal driver and into the SDC's 10 fF.

set ring_ports [get_ports {ring_in_valid ring_in_data ring_node_id* ring_out_valid ring_out_data rst_ring_n}]
set_drive 0 [all_inputs]
set_load 10 [all_outputs]
foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  if { $name in {clk_core clk_ring} || $direction ni {input output} } {
    continue
  }
  set clock [expr { $port in $ring_ports ? "clk_ring" : "clk_core" }]
  if { $direction eq "input" } {
    set_input_delay 0 -clock [get_clocks $clock] $port
  } else {
    set_output_delay 0 -clock [get_clocks $clock] $port
  }
}
