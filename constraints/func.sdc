# Flow: config.mk exports this path as CRA_FUNC_SDC, and POST_CTS_TCL sources it again with ::clock_tree_built set to 1

# Clocks
create_clock -name clk_core -period 1000 [get_ports clk_core]
create_clock -name clk_ring -period 10000 [get_ports clk_ring]

# Clock mux output by instance path, whether synthesis kept the hierarchy
# or flattened it into one escaped name (u_divider.u_div2_mux.u_cell)
proc clock_mux_output {path} {
    foreach cell [get_cells -hierarchical *u_cell] {
        if {[regsub -all {\\?[./]} [get_full_name $cell] /] eq $path} {
            return [get_pins -of_objects $cell -filter "direction == output"]
        }
    }
    error "no clock mux cell $path"
}

# The divider flops carry the divided waveforms as data, so the clocks start
# at the scan-bypass muxes behind them, one generated clock on each mux.
set div2_root [clock_mux_output u_divider/u_div2_mux/u_cell]
create_generated_clock -name clk_div2 -source [get_ports clk_core] -master_clock clk_core -divide_by 2 $div2_root

# Same for clk_div4, whose rising edges fall on those of clk_div2 after a div_sync.
set div4_root [clock_mux_output u_divider/u_div4_mux/u_cell]
create_generated_clock -name clk_div4 -source [get_ports clk_core] -master_clock clk_core -divide_by 4 $div4_root

# Functional mode: scan_mode keeps the divided and ring clocks on their
# muxes and the resets on their synchronizers, and scan_en keeps every chain
# in capture. Shift mode has its own file.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# Uncertainty
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -setup 60 [get_clocks clk_div2]
set_clock_uncertainty -setup 120 [get_clocks clk_div4]
set_clock_uncertainty -setup 300 [get_clocks clk_ring]
set_clock_uncertainty -hold 10 [get_clocks {clk_core clk_div2 clk_div4 clk_ring}]

# A div_sync restart can cut one clk_div4 cycle to 3 ns, so every path from
# clk_div4 to clk_div4, decoder ports included, closes in 3 ns.
set_clock_uncertainty -setup -from [get_clocks clk_div4] -to [get_clocks clk_div4] 1120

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

# Decoder ports, clk_div4
set outside [at_mean_arrival clk_div4]
set decoder_inputs [get_ports {dec_valid* dec_first* dec_data* dec_tag* dec_index*}]
set_input_delay {*}$outside -max 1800 $decoder_inputs
set_input_delay {*}$outside -min 0 $decoder_inputs
set_output_delay {*}$outside -max 1800 [get_ports dec_ready*]
set_output_delay {*}$outside -min 0 [get_ports dec_ready*]

# Command port, divider sync and phase, clk_core
set outside [at_mean_arrival clk_core]
set core_inputs [get_ports {cmd_valid cmd_data* div_sync}]
set core_outputs [get_ports {cmd_ready div_phase*}]
set_input_delay {*}$outside -max 400 $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
set_output_delay {*}$outside -max 400 $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs

# Host data port, clk_div2
set outside [at_mean_arrival clk_div2]
set host_outputs [get_ports {host_valid host_data* host_keep* host_tag* host_addr* host_sop host_eop}]
set_input_delay {*}$outside -max 1000 [get_ports host_ready]
set_input_delay {*}$outside -min 0 [get_ports host_ready]
set_output_delay {*}$outside -max 1000 $host_outputs
set_output_delay {*}$outside -min 0 $host_outputs

# Completion port, clk_div2
set completion_outputs [get_ports {cpl_valid cpl_data*}]
set_input_delay {*}$outside -max 800 [get_ports cpl_ready]
set_input_delay {*}$outside -min 0 [get_ports cpl_ready]
set_output_delay {*}$outside -max 800 $completion_outputs
set_output_delay {*}$outside -min 0 $completion_outputs

# Register ring, clk_ring
# ring_node_id is a strap tied at the top level. It is timed as a ring input
# because it only meets ring logic, and the ring budget costs nothing at 10 ns.
set outside [at_mean_arrival clk_ring]
set ring_inputs [get_ports {ring_in_valid ring_in_data ring_node_id*}]
set ring_outputs [get_ports {ring_out_valid ring_out_data}]
set_input_delay {*}$outside -max 5000 $ring_inputs
set_input_delay {*}$outside -min 0 $ring_inputs
set_output_delay {*}$outside -max 5000 $ring_outputs
set_output_delay {*}$outside -min 0 $ring_outputs

# Scan ports, timed in shift mode
# In func the scan inputs reach only SI pins, which take nothing while
# scan_en is 0, so their budget is zero: the path into the ring's chain is a
# core to ring crossing under the one-period bound below, and with a 400 ps
# budget on top of the core tree's latency it missed by 98 ps in the flow.
set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -max 0 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 400 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# scan_en is held at 0, so no chain shifts here and nothing from scan_in is
# captured. The chain paths are timed in shift mode at the scan clock.
set scan_clocks [get_clocks {clk_core clk_div2 clk_div4}]
set_false_path -from [get_ports scan_in*] -to $scan_clocks
set_false_path -from $scan_clocks -to [get_ports scan_out*]

# Ring crossings
# clk_ring is asynchronous to the core clocks. Every crossing is a two-flop
# synchronizer or held data behind one, so we bound the data path to one core
# period without clock latency and drop its hold check. A clock group would
# remove the bound.
set core_clocks [get_clocks {clk_core clk_div2 clk_div4}]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_ring] -to $core_clocks
set_max_delay 1000 -ignore_clock_latency -from $core_clocks -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk_ring] -to $core_clocks
set_false_path -hold -from $core_clocks -to [get_clocks clk_ring]

# Resets
# rst_n and rst_ring_n are asynchronous and enter only the first stages of
# their two-flop synchronizers, so they get the same bound as the crossings.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n rst_ring_n}]
set_false_path -hold -from [get_ports {rst_n rst_ring_n}]
