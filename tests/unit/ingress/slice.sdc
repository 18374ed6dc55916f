# Unit timing of the ingress side alone, ideal clocks and no wires
create_clock -name clk_core -period 1.0 [get_ports clk_core]
create_clock -name clk_div4 -period 4.0 -waveform {0 2} [get_ports clk_div4]

set_clock_uncertainty -setup 0.030 [get_clocks clk_core]
set_clock_uncertainty -hold 0.010 [all_clocks]
set_clock_uncertainty -setup 0.120 -from [get_clocks clk_div4] -to [get_clocks clk_core]
set_clock_uncertainty -setup 0.120 -from [get_clocks clk_core] -to [get_clocks clk_div4]

# A restart can give one 3 ns clk_div4 cycle.
set_clock_uncertainty -setup 1.120 -from [get_clocks clk_div4] -to [get_clocks clk_div4]

# decoder pins
set_input_delay -clock clk_div4 1.8 [get_ports {dec_valid* dec_first* dec_data* dec_tag* dec_index*}]
set_output_delay -clock clk_div4 1.8 [get_ports dec_ready*]

# neighbouring core units: their flops drive us, and they keep half a cycle for what we drive
set_input_delay -clock clk_core 0.2 [get_ports {hdr_ack* hdr_accept* hdr_slot* read_valid read_slot* read_beat*}]
set_input_delay -clock clk_core 0.2 [get_ports {reset_core crossing_step}]

# block_div4 and reset_div4 are taken as clk_div4 levels, which dec_ready needs
set_input_delay -clock clk_div4 0.2 [get_ports {block_div4 reset_div4}]
set_output_delay -clock clk_core 0.5 [get_ports {hdr_req* hdr_tag* hdr_index* framing_toggle* chunk_done* read_data*}]

# The test enable of the clock gates is static in functional mode.
set_case_analysis 0 [get_ports test_enable]
