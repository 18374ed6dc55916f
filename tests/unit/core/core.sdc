# Unit timing of the core control alone, ideal clock and no wires
create_clock -name clk_core -period 1.0 [get_ports clk_core]
set_clock_uncertainty -setup 0.030 [get_clocks clk_core]
set_clock_uncertainty -hold 0.010 [get_clocks clk_core]

# command port pins
set_input_delay -clock clk_core 0.4 [get_ports {cmd_valid cmd_data*}]
set_output_delay -clock clk_core 0.4 [get_ports cmd_ready]

# Header requests come from clk_div4 flops and go straight into flops.
set_input_delay -clock clk_core 0.5 [get_ports {hdr_req* hdr_tag* hdr_index*}]

# chunk_done and the read data come straight from flops of the write arbiter and the chunk
# buffer, so the core takes them at clock-to-output plus a wire across the block.
set_input_delay -clock clk_core 0.3 [get_ports {chunk_done* read_data*}]

# other neighbours drive the core from their flops
set_input_delay -clock clk_core 0.2 [get_ports {reset_core block_core host_credit completion_credit}]
set_input_delay -clock clk_core 0.2 [get_ports {timeout_limit* tag_clear_valid tag_clear_tag*}]

# The write arbiter decodes read_beat in the cycle it sees it, and the ports take the header
# answers across to clk_div4.
set_output_delay -clock clk_core 0.8 [get_ports {read_valid read_slot* read_beat* hdr_ack* hdr_accept* hdr_slot*}]
set_output_delay -clock clk_core 0.5 [get_ports {host_push host_line* completion_push completion_entry*}]
set_output_delay -clock clk_core 0.5 [get_ports {count_* free_slots* free_credits* open_commands*}]
