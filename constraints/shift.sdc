# clocks
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

create_clock -name link_clk -period 10000 [get_ports link_clk]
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

# scan shift with the reset synchronizers bypassed
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# the tester holds both resets released while it shifts
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports link_rst_n]

source /opt/signoff/sdc.tcl

# scan ports
set core_edge [at_mean_arrival clk]
set_input_delay {*}$core_edge -max 2000 [get_ports {scan_in[*]}]
set_input_delay {*}$core_edge -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_edge -max 2000 [get_ports {scan_out[*]}]
set_output_delay {*}$core_edge -min 0 [get_ports {scan_out[*]}]

# sample bus, at the functional budget
set_input_delay {*}$core_edge -max 560 [get_ports {in_data[*] in_cfg in_valid}]
set_input_delay {*}$core_edge -min 0 [get_ports {in_data[*] in_cfg in_valid}]
set_output_delay {*}$core_edge -max 560 [get_ports {in_ready in_error}]
set_output_delay {*}$core_edge -min 0 [get_ports {in_ready in_error}]

# output bus, at the functional budget
set link_edge [at_mean_arrival link_clk]
set_input_delay {*}$link_edge -max 1000 [get_ports out_ready]
set_input_delay {*}$link_edge -min 0 [get_ports out_ready]
set_output_delay {*}$link_edge -max 1000 [get_ports {out_data[*] out_cfg out_slice out_last out_valid}]
set_output_delay {*}$link_edge -min 0 [get_ports {out_data[*] out_cfg out_slice out_last out_valid}]

# link fifo crossing
# both shift clocks come from the tester on one edge, so the chain's steps between them, through the
# lockup latches into the scan inputs, are timed as between one clock's registers, hold included. the
# functional crossing ends at data pins, which scan_en deselects, so those paths keep the functional
# bound and no hold check.
set core_data [get_pins -of_objects [all_registers -clock clk] -filter "lib_pin_name == D"]
set link_data [get_pins -of_objects [all_registers -clock link_clk] -filter "lib_pin_name == D"]
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk] -to $link_data
set_false_path -hold -from [get_clocks clk] -to $link_data

# the read pointer and the handshake return under the same bound
set_max_delay 1250 -ignore_clock_latency -from [get_clocks link_clk] -to $core_data
set_false_path -hold -from [get_clocks link_clk] -to $core_data
