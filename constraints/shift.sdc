# Scan shift: every flop on the scan clock at the clk_core port

# Clock
create_clock -name clk_scan -period 10000 [get_ports clk_core]

# scan_mode switches the divided and ring clock roots to the clk_core port
# and replaces the synchronized resets by their ports, and scan_en selects
# the scan input of every flop.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# Uncertainty
set_clock_uncertainty -setup 300 [get_clocks clk_scan]
set_clock_uncertainty -hold 10 [get_clocks clk_scan]

# Variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Both SRAM libraries are typical only, so their delays carry 10% each way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram7_64x28}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram7_64x28}]

# Drivers and loads
# A flow that loads no RVT library takes the LVT twin of the specified driver.
set driver BUFx4_ASAP7_75t_R
if {![llength [get_lib_cells -quiet */$driver]]} {
    set driver BUFx4_ASAP7_75t_L
}
set_driving_cell -lib_cell $driver -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# Tester ports
# The tester drives and samples every port with the scan clock, resets
# included, which reach the logic through their bypass here. clk_ring is cut
# off at its mux.
set outside [at_mean_arrival clk_scan]
set tester_inputs [get_ports {scan_in* rst_n rst_ring_n dec_valid* dec_first* dec_data* dec_tag* dec_index*
    cmd_valid cmd_data* div_sync host_ready cpl_ready ring_in_valid ring_in_data ring_node_id*}]
set_input_delay {*}$outside -max 3000 $tester_inputs
set_input_delay {*}$outside -min 0 $tester_inputs
set_output_delay {*}$outside -max 3000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
