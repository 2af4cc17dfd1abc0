# clocks
create_clock -name clk -period 1250 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

create_clock -name link_clk -period 2500 [get_ports link_clk]
set_clock_uncertainty -setup 70 [get_clocks link_clk]
set_clock_uncertainty -hold 8 [get_clocks link_clk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the macro has only a typical view, so its own delays get twice the cell margin
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x64]

# board environment
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# test controls held inactive
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source /opt/signoff/sdc.tcl

# sample bus
set core_edge [at_mean_arrival clk]
set_input_delay {*}$core_edge -max 560 [get_ports {in_data[*] in_cfg in_valid}]
set_input_delay {*}$core_edge -min 0 [get_ports {in_data[*] in_cfg in_valid}]
set_output_delay {*}$core_edge -max 560 [get_ports {in_ready in_error}]
set_output_delay {*}$core_edge -min 0 [get_ports {in_ready in_error}]

# scan ports carry no functional data, but keep the core budget so that no path is left untimed
set_input_delay {*}$core_edge -max 560 [get_ports {scan_in[*]}]
set_input_delay {*}$core_edge -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_edge -max 560 [get_ports {scan_out[*]}]
set_output_delay {*}$core_edge -min 0 [get_ports {scan_out[*]}]

# output bus
set link_edge [at_mean_arrival link_clk]
set_input_delay {*}$link_edge -max 1000 [get_ports out_ready]
set_input_delay {*}$link_edge -min 0 [get_ports out_ready]
set_output_delay {*}$link_edge -max 1000 [get_ports {out_data[*] out_cfg out_slice out_last out_valid}]
set_output_delay {*}$link_edge -min 0 [get_ports {out_data[*] out_cfg out_slice out_last out_valid}]

# link fifo crossing
# the fifo is the only crossing between the clocks. one core period keeps the bits of a gray pointer within
# one write cycle of each other and lets a word settle before the pointer that covers it is seen, and hold
# means nothing between unrelated clocks
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks link_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks link_clk]

# the read pointer and the handshake return under the same bound
set_max_delay 1250 -ignore_clock_latency -from [get_clocks link_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks link_clk] -to [get_clocks clk]

# resets
# each reset asserts without a clock, so it is bounded to one period of its own clock from the pin to its
# synchronizer and has no hold check. test_mode cuts every other path from the pin.
set reset_pins [all_registers -async_pins]
set_max_delay 1250 -ignore_clock_latency -from [get_ports rst_n] -to $reset_pins
set_false_path -hold -from [get_ports rst_n] -to $reset_pins
set_max_delay 2500 -ignore_clock_latency -from [get_ports link_rst_n] -to $reset_pins
set_false_path -hold -from [get_ports link_rst_n] -to $reset_pins
